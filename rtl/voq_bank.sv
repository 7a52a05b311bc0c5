// Page bank port: the reader's row goes first, otherwise one staged row is written.
module voq_bank (
  input  logic         clk,

  input  logic         read_enable,
  input  logic [7:0]   read_row,

  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  output logic [255:0] read_data
);

  voq_bank_ram u_ram (
    .clk          (clk),
    .enable       (read_enable || write_enable),
    .write_enable (!read_enable && write_enable),
    .address      (read_enable ? read_row : write_row),
    .write_data   (write_data),
    .read_data    (read_data)
  );

endmodule
