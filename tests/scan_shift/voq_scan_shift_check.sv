module voq_scan_shift_check #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS = 5.0;        // shift clock, 10 ns on every chain
  localparam int  EXTRA   = 96;         // pattern bits checked at scan_out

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
    int          length [CHAINS];
    int          invert [CHAINS];
    logic [30:0] state [CHAINS];
    logic        sent [CHAINS][$];
    int          errors [CHAINS];
    int          checked [CHAINS];
    int          cycles;
    int          failed;

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        $display("SCAN SHIFT FAIL: chain %0d: length and inversion not given", c);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[c] > cycles)
        cycles = length[c];
      state[c]   = 31'h2545_f491 ^ (31'(c) * 31'h0bad_c0de);
      errors[c]  = 0;
      checked[c] = 0;
    end
    cycles += EXTRA;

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
              $display("SCAN SHIFT FAIL: chain %0d, edge %0d: scan_out %b, expected %b", c, n,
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
        $display("SCAN SHIFT FAIL: chain %0d of %0d stages: %0d of %0d bits wrong", c, length[c], errors[c],
                 checked[c]);
        failed++;
      end else begin
        $display("SCAN SHIFT PASS: chain %0d of %0d stages: %0d bits arrived after %0d edges%s", c, length[c],
                 checked[c], length[c], invert[c] ? ", inverted" : "");
      end
    end
    $display("SCAN SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
