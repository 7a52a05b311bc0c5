// Last merge stage as the egress output registers, and the credit input registers.
module voq_egress (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [1:0]        west_valid,
  input  logic [1:0][282:0] west_beat,

  input  logic [1:0]        south_send,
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

  output logic [1:0]        pin_valid,
  output logic [1:0][255:0] pin_data,
  output logic [1:0][10:0]  pin_queue,
  output logic [1:0]        pin_sop,
  output logic [1:0]        pin_eop,
  output logic [1:0][13:0]  pin_bytes,

  input  logic [1:0]        pin_credit,
  output logic [1:0]        credit
);

  // OUTPUT REGISTERS
  // Column 3 merges straight into the registers beside the east pins.
  logic [1:0][282:0] beat;

  voq_gather #(
    .COLUMN (3)
  ) u_merge (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .west_valid      (west_valid),
    .west_beat       (west_beat),
    .south_send      (south_send),
    .south_out_valid (south_out_valid),
    .south_out_data  (south_out_data),
    .south_out_queue (south_out_queue),
    .south_out_sop   (south_out_sop),
    .south_out_eop   (south_out_eop),
    .south_out_bytes (south_out_bytes),
    .north_send      (north_send),
    .north_out_valid (north_out_valid),
    .north_out_data  (north_out_data),
    .north_out_queue (north_out_queue),
    .north_out_sop   (north_out_sop),
    .north_out_eop   (north_out_eop),
    .north_out_bytes (north_out_bytes),
    .east_valid      (pin_valid),
    .east_beat       (beat)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign pin_data[p]  = beat[p][255:0];
    assign pin_queue[p] = beat[p][266:256];
    assign pin_sop[p]   = beat[p][267];
    assign pin_eop[p]   = beat[p][268];
    assign pin_bytes[p] = beat[p][282:269];
  end

  // CREDIT INPUT
  // Outside the core reset, so that no pulse is lost while the core is reset.
  // The pulses pass five registers, one more than power-on takes to end after
  // a reset pin rises, so a credit returned in the first cycle after power-on
  // is counted and not cleared.
  logic [4:0][1:0] credit_delay;

  always_ff @(posedge clk) begin
    credit_delay <= {credit_delay[3:0], pin_credit};
  end

  assign credit = credit_delay[4];

endmodule
