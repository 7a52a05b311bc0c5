// Stream select from a column's spine register to one slice input.
module voq_steer (
  input  logic         take_0,           // stream 0 beat for this slice
  input  logic         take_1,
  input  logic [279:0] payload_0,
  input  logic [279:0] payload_1,

  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [7:0]   in_queue,
  output logic         in_sop,
  output logic         in_eop,
  output logic [13:0]  in_bytes
);

  logic [279:0] payload;

  assign payload = take_1 ? payload_1 : payload_0;

  assign in_valid = take_0 | take_1;
  assign {in_bytes, in_eop, in_sop, in_queue, in_data} = payload;

endmodule
