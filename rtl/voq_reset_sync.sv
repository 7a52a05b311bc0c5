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

  // test bypass
  assign reset_n = test_mode ? reset_pin_n : held_n;

endmodule
