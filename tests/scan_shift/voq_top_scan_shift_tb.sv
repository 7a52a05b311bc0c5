module voq_top_scan_shift_tb;

  logic       clk;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // Shift mode runs clk and ring_clk at the same period, so both take one
  // waveform. Test mode passes the reset pins, which stay high.
  voq_top dut (
    .clk            (clk),
    .ring_clk       (clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (1'b0),
    .ing0_ready     (),
    .ing0_data      (256'd0),
    .ing0_queue     (11'd0),
    .ing0_sop       (1'b0),
    .ing0_eop       (1'b0),
    .ing0_bytes     (14'd0),
    .ing1_valid     (1'b0),
    .ing1_ready     (),
    .ing1_data      (256'd0),
    .ing1_queue     (11'd0),
    .ing1_sop       (1'b0),
    .ing1_eop       (1'b0),
    .ing1_bytes     (14'd0),
    .egr0_valid     (),
    .egr0_data      (),
    .egr0_queue     (),
    .egr0_sop       (),
    .egr0_eop       (),
    .egr0_bytes     (),
    .egr0_credit    (1'b0),
    .egr1_valid     (),
    .egr1_data      (),
    .egr1_queue     (),
    .egr1_sop       (),
    .egr1_eop       (),
    .egr1_bytes     (),
    .egr1_credit    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (42'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  voq_scan_shift_check #(.CHAINS(9)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
