module voq_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Both resets are held for 64 clk cycles (16 ring cycles). The core outputs are driven from reset
  // within L_reset (6 cycles) and the ring needs 8 ring cycles, so every control output must be known
  // from the first clk edge after release on.
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM   = 0;      // clk cycles after release
  localparam int CHECK_CYCLES = 400;    // past L_init (42) with room
  localparam int CONTROL      = 8;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [8:0]   scan_out;
  logic [1:0]   ing_ready;
  logic [1:0]   egr_valid;
  logic [1:0]   egr_sop;
  logic [1:0]   egr_eop;
  logic [10:0]  egr_queue [2];
  logic [13:0]  egr_bytes [2];
  logic [255:0] egr_data [2];
  logic         ring_out_valid;
  logic [41:0]  ring_out_data;

  voq_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .ing0_valid     (1'b0),
    .ing0_ready     (ing_ready[0]),
    .ing0_data      (256'd0),
    .ing0_queue     (11'd0),
    .ing0_sop       (1'b0),
    .ing0_eop       (1'b0),
    .ing0_bytes     (14'd0),
    .ing1_valid     (1'b0),
    .ing1_ready     (ing_ready[1]),
    .ing1_data      (256'd0),
    .ing1_queue     (11'd0),
    .ing1_sop       (1'b0),
    .ing1_eop       (1'b0),
    .ing1_bytes     (14'd0),
    .egr0_valid     (egr_valid[0]),
    .egr0_data      (egr_data[0]),
    .egr0_queue     (egr_queue[0]),
    .egr0_sop       (egr_sop[0]),
    .egr0_eop       (egr_eop[0]),
    .egr0_bytes     (egr_bytes[0]),
    .egr0_credit    (1'b0),
    .egr1_valid     (egr_valid[1]),
    .egr1_data      (egr_data[1]),
    .egr1_queue     (egr_queue[1]),
    .egr1_sop       (egr_sop[1]),
    .egr1_eop       (egr_eop[1]),
    .egr1_bytes     (egr_bytes[1]),
    .egr1_credit    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (42'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  string  names [CONTROL] = '{"ing0_ready/ing1_ready", "egr0_valid/egr1_valid", "egr0_sop/egr1_sop",
                              "egr0_eop/egr1_eop", "egr0_queue/egr1_queue", "egr0_bytes/egr1_bytes",
                              "ring_out_valid", "scan_out"};
  logic   unknown [CONTROL];
  int     first_seen [CONTROL];
  int     seen [CONTROL];

  always_comb begin
    unknown[0] = $isunknown(ing_ready);
    unknown[1] = $isunknown(egr_valid);
    unknown[2] = $isunknown(egr_sop);
    unknown[3] = $isunknown(egr_eop);
    unknown[4] = $isunknown({egr_queue[0], egr_queue[1]});
    unknown[5] = $isunknown({egr_bytes[0], egr_bytes[1]});
    unknown[6] = $isunknown(ring_out_valid);
    unknown[7] = $isunknown(scan_out);
  end

  // RESET AND WATCH
  // Outputs are sampled at the falling clk edge, mid-cycle; ring outputs change only on ring_clk
  // edges, which never meet a falling clk edge.
  initial begin
    int failed;
    for (int i = 0; i < CONTROL; i++) begin
      first_seen[i] = -1;
      seen[i]       = 0;
    end
    rst_n      = 0;
    ring_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n      = 1;
    ring_rst_n = 1;

    repeat (CHECK_FROM) @(negedge clk);
    for (int cycle = CHECK_FROM; cycle < CHECK_FROM + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROL; i++) begin
        if (unknown[i] !== 1'b0) begin
          if (first_seen[i] < 0)
            first_seen[i] = cycle;
          seen[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CONTROL; i++) begin
      if (seen[i] != 0) begin
        $display("RESET X FAIL: %s unknown in %0d of %0d cycles, first %0d cycles after release",
                 names[i], seen[i], CHECK_CYCLES, first_seen[i]);
        failed++;
      end else begin
        $display("RESET X PASS: %s known from %0d cycles after release", names[i], CHECK_FROM);
      end
    end
    if (failed != 0)
      $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROL);
    else
      $display("RESET X PASS: every control output known after reset");
    $finish;
  end

endmodule
