// Top node of the register ring and the ring output register.
module voq_top_ring (
  input  logic             clk,
  input  logic             power_on,         // both resets asserted together
  input  logic             ring_clk,
  input  logic             ring_reset_n,

  input  logic [1:0][11:0] credits_available,
  input  logic [7:0]       slice_ready,

  input  logic             pin_in_valid,
  input  logic [41:0]      pin_in_data,
  output logic             node_out_valid,
  output logic [41:0]      node_out_data,

  input  logic             tail_valid,       // from the last slice
  input  logic [41:0]      tail_data,
  output logic             pin_out_valid,
  output logic [41:0]      pin_out_data
);

  // SNAPSHOT, CORE SIDE
  // The snapshot is held while a toggle crosses to the ring clock and back,
  // so the ring side always copies settled data. This side is cleared only at
  // power-on, because the credits available must stay readable through a
  // core reset. A ring reset alone leaves the handshake in step.
  logic [31:0] core_snapshot;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        acknowledge_toggle;
  logic        request_sync;
  logic [31:0] ring_snapshot;

  voq_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (power_on) begin
      request_toggle <= 1'b0;
      core_snapshot  <= '0;
    end else if (acknowledge_sync == request_toggle) begin
      request_toggle <= ~request_toggle;
      core_snapshot  <= {slice_ready, credits_available[1], credits_available[0]};
    end
  end

  // SNAPSHOT, RING SIDE
  // The copy is cleared only at power-on. A ring reset alone keeps it,
  // because the first word that the node serves after the reset can meet the
  // first copy at the same edge and would read a cleared value.
  logic ring_power_on;
  logic copy;

  voq_sync u_request_sync (
    .clk (ring_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  voq_sync u_power_on_sync (
    .clk (ring_clk),
    .d   (power_on),
    .q   (ring_power_on)
  );

  assign copy = ring_reset_n & (request_sync != acknowledge_toggle);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (copy) begin
      acknowledge_toggle <= request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_power_on) begin
      ring_snapshot <= '0;
    end else if (copy) begin
      ring_snapshot <= core_snapshot;
    end
  end

  // NODE
  logic        in_done;
  logic [3:0]  in_hop;
  logic [3:0]  in_address;
  logic        serve;
  logic        pass;
  logic [31:0] read_data;

  assign in_done    = pin_in_data[40];
  assign in_hop     = pin_in_data[39:36];
  assign in_address = pin_in_data[35:32];
  assign serve = pin_in_valid & ~in_done & (in_hop == 4'd0);
  assign pass  = pin_in_valid & ~in_done & (in_hop != 4'd0);

  always_comb begin
    case (in_address)
      4'd0:    read_data = {20'd0, ring_snapshot[11:0]};
      4'd1:    read_data = {20'd0, ring_snapshot[23:12]};
      4'd2:    read_data = {24'd0, ring_snapshot[31:24]};
      default: read_data = '0;
    endcase
  end

  // registers are read only, a write is only marked done
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= pin_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_out_data <= pin_in_data;
    if (serve) begin
      node_out_data[40] <= 1'b1;
      if (!pin_in_data[41]) begin
        node_out_data[31:0] <= read_data;
      end
    end else if (pass) begin
      node_out_data[39:36] <= in_hop - 4'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pin_out_valid <= 1'b0;
    end else begin
      pin_out_valid <= tail_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    pin_out_data <= tail_data;
  end

endmodule
