module voq_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 5.0;        // shift clock, 10 ns on both chains
  localparam int  EXTRA   = 96;         // pattern bits checked at scan_out
  localparam int  CHAINS  = 2;

  logic       clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  int         length [CHAINS];
  int         invert [CHAINS];
  string      names [CHAINS] = '{"clk", "ring_clk"};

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

  initial begin
    clk = 0;
    forever #HALF_NS clk = ~clk;
  end

  // PATTERN
  // A 31-bit LFSR per chain, seeded apart, so that a chain one stage short
  // or long fails as surely as a broken one.
  function automatic logic [30:0] next_state(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    logic [30:0] state [CHAINS];
    logic        sent [CHAINS][$];
    int          cycles;
    int          errors [CHAINS];
    int          checked [CHAINS];
    int          failed;

    if (!$value$plusargs("clk_length=%d", length[0]) || !$value$plusargs("ring_length=%d", length[1])
        || !$value$plusargs("clk_invert=%d", invert[0]) || !$value$plusargs("ring_invert=%d", invert[1])) begin
      $display("SCAN SHIFT FAIL: chain lengths and inversions not given");
      $finish;
    end
    state[0] = 31'h2545_f491;
    state[1] = 31'h1bad_c0de;
    cycles = (length[0] > length[1] ? length[0] : length[1]) + EXTRA;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c]  = 0;
      checked[c] = 0;
    end

    // SHIFT
    // Outputs are read and inputs changed after the falling edge, once any
    // lockup latch has opened. After rising edge n the last stage holds the
    // bit taken at edge n - length + 1.
    for (int c = 0; c < CHAINS; c++) begin
      state[c]   = next_state(state[c]);
      scan_in[c] = state[c][0];
      sent[c].push_back(state[c][0]);
    end
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      #(HALF_NS + 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && checked[c] < EXTRA) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][n - length[c]] ^ 1'(invert[c]))) begin
            if (errors[c] == 0)
              $display("SCAN SHIFT FAIL: %s chain, edge %0d: scan_out %b, expected %b", names[c], n,
                       scan_out[c], sent[c][n - length[c]] ^ 1'(invert[c]));
            errors[c]++;
          end
        end
        state[c]   = next_state(state[c]);
        scan_in[c] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] != EXTRA) begin
        $display("SCAN SHIFT FAIL: %s chain of %0d stages: %0d of %0d bits wrong", names[c], length[c],
                 errors[c], checked[c]);
        failed++;
      end else begin
        $display("SCAN SHIFT PASS: %s chain of %0d stages: %0d bits arrived after %0d edges%s", names[c],
                 length[c], checked[c], length[c], invert[c] ? ", inverted" : "");
      end
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
