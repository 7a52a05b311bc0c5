module voq_scan_shift_tb;

  logic       clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Both chains shift on one waveform: they share no flop, and shift mode
  // runs both clocks at the same period.
  voq_slice dut (
    .clk            (clk),
    .ring_clk       (clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_data        (256'd0),
    .in_queue       (8'd0),
    .in_sop         (1'b0),
    .in_eop         (1'b0),
    .in_bytes       (14'd0),
    .ret_slot       (),
    .ret_pages      (),
    .ready          (),
    .in_hold        (),
    .req_valid      (),
    .req_port       (),
    .req_beats      (),
    .send           (2'd0),
    .out_valid      (),
    .out_data       (),
    .out_queue      (),
    .out_sop        (),
    .out_eop        (),
    .out_bytes      (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (42'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  voq_scan_shift_check #(.CHAINS(2)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
