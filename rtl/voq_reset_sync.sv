// Reset synchronizer with a minimum asserted time and a test bypass.
module voq_reset_sync #(
  parameter int HOLD_CYCLES = 0      // extra cycles held after the pin rises, at most 31
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic       pin_sync_n;
  logic [4:0] hold_count;
  logic       held_n;

  // SYNCHRONIZER
  voq_sync u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (pin_sync_n)
  );

  // HOLD
  // The core reset is stretched so that returns and requests still on their
  // way from the slices when it starts are flushed before the top leaves reset.
  always_ff @(posedge clk) begin
    if (!pin_sync_n) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    held_n <= pin_sync_n & (hold_count == 5'd0);
  end

  // TEST BYPASS
  // The bypass is a kit cell, so that synthesis cannot fold the pin into the
  // mission path, where the case analysis on test_mode must cut it.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin_n),
    .B1 (test_mode_n),
    .B2 (held_n),
    .Y  (reset_n)
  );

endmodule
