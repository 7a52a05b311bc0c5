// Per-queue page counts with one charge port and one release port.
module voq_queue_counts (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  // admission read, start beat in the input stage
  input  logic       admit_read,
  input  logic [7:0] admit_queue,
  output logic [8:0] admit_count,

  // charge, start beat in the beat stage
  input  logic       charge_valid,
  input  logic [6:0] charge_pages,

  // release, one page freed by the reader
  input  logic       release_valid,
  input  logic [7:0] release_queue,

  output logic       busy
);

  logic [8:0] count [256];
  logic [255:0] count_valid;

  // WRITE PORT
  logic       write_valid;
  logic [7:0] write_queue;
  logic [8:0] write_value;

  // RELEASE QUEUE
  // Releases wait here while admission holds the read port, and merge by queue.
  logic       pending_valid  [2];
  logic [7:0] pending_queue  [2];
  logic [6:0] pending_amount [2];

  logic apply_release;
  assign apply_release = pending_valid[0] && !admit_read;

  // READ PORT WITH WRITE BYPASS
  logic [7:0] read_queue;
  logic [8:0] read_value;

  assign read_queue = admit_read ? admit_queue : pending_queue[0];

  always_comb begin
    if (write_valid && write_queue == read_queue)
      read_value = write_value;
    else if (count_valid[read_queue])
      read_value = count[read_queue];
    else
      read_value = 9'd0;
  end

  assign admit_count = read_value;

  // READ STAGE
  logic       stage_charge;
  logic       stage_release;
  logic [7:0] stage_queue;
  logic [8:0] stage_value;
  logic [6:0] stage_amount;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_charge  <= 1'b0;
      stage_release <= 1'b0;
    end else begin
      stage_charge  <= admit_read;
      stage_release <= apply_release;
    end
  end

  always_ff @(posedge clk) begin
    stage_queue  <= read_queue;
    stage_value  <= read_value;
    stage_amount <= pending_amount[0];
  end

  // WRITE STAGE
  always_comb begin
    write_valid = 1'b0;
    write_queue = stage_queue;
    write_value = stage_value;
    if (stage_charge && charge_valid) begin
      write_valid = 1'b1;
      write_value = stage_value + 9'(charge_pages);
    end else if (stage_release) begin
      write_valid = 1'b1;
      write_value = stage_value - 9'(stage_amount);
    end
  end

  // One gate for every sixteen valid flags, which are set a bit at a time
  for (genvar g = 0; g < 16; g++) begin : g_valid
    logic        write_here;
    logic        valid_clk;
    logic [15:0] valid_q;

    assign write_here = write_valid && write_queue[7:4] == 4'(g);

    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || write_here),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!reset_n)
        valid_q <= '0;
      else if (write_here)
        valid_q[write_queue[3:0]] <= 1'b1;
    end

    assign count_valid[16*g +: 16] = valid_q;
  end

  // One gate per queue replaces the hold multiplexer of its count
  for (genvar q = 0; q < 256; q++) begin : g_count
    logic       count_clk;
    logic [8:0] value;

    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_queue == 8'(q)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      value <= write_value;
    end

    assign count[q] = value;
  end

  // RELEASE QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
    end else begin
      if (apply_release) begin
        pending_valid[0]  <= pending_valid[1];
        pending_queue[0]  <= pending_queue[1];
        pending_amount[0] <= pending_amount[1];
        pending_valid[1]  <= 1'b0;
        if (release_valid) begin
          if (pending_valid[1] && pending_queue[1] == release_queue) begin
            pending_amount[0] <= pending_amount[1] + 7'd1;
          end else if (pending_valid[1]) begin
            pending_valid[1]  <= 1'b1;
            pending_queue[1]  <= release_queue;
            pending_amount[1] <= 7'd1;
          end else begin
            pending_valid[0]  <= 1'b1;
            pending_queue[0]  <= release_queue;
            pending_amount[0] <= 7'd1;
          end
        end
      end else if (release_valid) begin
        if (pending_valid[1] && pending_queue[1] == release_queue) begin
          pending_amount[1] <= pending_amount[1] + 7'd1;
        end else if (!pending_valid[1] && pending_valid[0] && pending_queue[0] == release_queue) begin
          pending_amount[0] <= pending_amount[0] + 7'd1;
        end else if (!pending_valid[0]) begin
          pending_valid[0]  <= 1'b1;
          pending_queue[0]  <= release_queue;
          pending_amount[0] <= 7'd1;
        end else begin
          pending_valid[1]  <= 1'b1;
          pending_queue[1]  <= release_queue;
          pending_amount[1] <= 7'd1;
        end
      end
    end
  end

  assign busy = pending_valid[0] || stage_release;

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

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && checks_on && release_valid && !apply_release)
      assert (!pending_valid[1] || pending_queue[1] == release_queue)
        else $error("release queue overflow");
    if (reset_n && checks_on && stage_release)
      assert (stage_value >= 9'(stage_amount))
        else $error("queue %0d page count below zero", stage_queue);
  end

endmodule
