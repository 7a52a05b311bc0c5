// Egress merge stage for one column, one bus per port.
module voq_gather #(
  parameter int COLUMN = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [1:0]        west_valid,
  input  logic [1:0][282:0] west_beat,

  input  logic [1:0]        south_send,       // strobes as seen at the slice pins
  input  logic              south_out_valid,
  input  logic [255:0]      south_out_data,
  input  logic [7:0]        south_out_queue,
  input  logic              south_out_sop,
  input  logic              south_out_eop,
  input  logic [13:0]       south_out_bytes,

  input  logic [1:0]        north_send,
  input  logic              north_out_valid,
  input  logic [255:0]      north_out_data,
  input  logic [7:0]        north_out_queue,
  input  logic              north_out_sop,
  input  logic              north_out_eop,
  input  logic [13:0]       north_out_bytes,

  output logic [1:0]        east_valid,
  output logic [1:0][282:0] east_beat         // {bytes, eop, sop, queue, data}
);

  logic [2:0][1:0] south_delay;
  logic [2:0][1:0] north_delay;
  logic [282:0]    south_beat;
  logic [282:0]    north_beat;

  // BEAT ALIGNMENT
  // A strobe at the slice pin in cycle t puts its beat on the slice outputs
  // in cycle t+3, so the strobe is delayed three times to select it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      south_delay <= '0;
      north_delay <= '0;
    end else begin
      south_delay <= {south_delay[1:0], south_send};
      north_delay <= {north_delay[1:0], north_send};
    end
  end

  // global queue ID
  assign south_beat = {south_out_bytes, south_out_eop, south_out_sop,
                       south_out_queue, 1'b0, 2'(COLUMN), south_out_data};
  assign north_beat = {north_out_bytes, north_out_eop, north_out_sop,
                       north_out_queue, 1'b1, 2'(COLUMN), north_out_data};

  // CHECK ENABLE
  // Checks wait until reset has been low for eight cycles in a row, because a
  // random start can leave a short false pulse on the reset registers. Only the
  // checks read these two, which take their declared values after the
  // simulator's random fill.
  logic [7:0] reset_history = 8'd0;
  logic       checks_on     = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !reset_n};
    checks_on     <= checks_on || reset_history == 8'hff;
  end

  // MERGE
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic         south_select;
    logic         north_select;
    logic         take;
    logic         beat_clk;
    logic [282:0] merged;
    logic [255:0] data_q;
    logic [24:0]  label_q;          // bytes and queue
    logic [1:0]   framing_q;

    assign south_select = south_delay[2][p];
    assign north_select = north_delay[2][p];
    assign take = west_valid[p] | south_select | north_select;

    assign merged = ({283{west_valid[p]}} & west_beat[p])
                  | ({283{south_select}} & south_beat)
                  | ({283{north_select}} & north_beat);

    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= merged[255:0];
    end

    // Framing, queue and length are cleared by reset, so that no control pin is ever unknown.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        east_valid[p] <= 1'b0;
        framing_q     <= '0;
        label_q       <= '0;
      end else begin
        east_valid[p] <= take;
        if (take) begin
          framing_q <= merged[268:267];
          label_q   <= {merged[282:269], merged[266:256]};
        end
      end
    end

    assign east_beat[p] = {label_q[24:11], framing_q, label_q[10:0], data_q};

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (reset_n && checks_on) begin
        assert ($onehot0({west_valid[p], south_select, north_select}))
          else $error("column %0d: two beats for port %0d in one cycle", COLUMN, p);
        assert (!south_select || (south_out_valid && south_out_queue[7] == 1'(p)))
          else $error("column %0d: south slice beat missing or on the wrong port", COLUMN);
        assert (!north_select || (north_out_valid && north_out_queue[7] == 1'(p)))
          else $error("column %0d: north slice beat missing or on the wrong port", COLUMN);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(south_send[0] && south_send[1]) && !(north_send[0] && north_send[1]))
        else $error("column %0d: one slice strobed for both ports", COLUMN);
    end
  end

endmodule
