// Spine register for both ingress buses under one column.
module voq_spine_stage #(
  parameter int COLUMN = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [1:0]        in_enable,      // a beat for this column or beyond may arrive next edge
  input  logic [1:0][7:0]   in_target,      // one-hot slice, zero when idle
  input  logic [1:0][279:0] in_payload,

  output logic [1:0][7:0]   out_target,
  output logic [1:0][279:0] out_payload,
  output logic [1:0]        east_enable     // the beat held goes on east
);

  for (genvar n = 0; n < 2; n++) begin : g_stream
    logic         payload_clk;
    logic [279:0] payload_q;

    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload_q <= in_payload[n];
    end

    assign out_payload[n] = payload_q;

    // slices of this column and every column to the east
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_target[n] <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          out_target[n][s] <= in_target[n][s] & (s % 4 >= COLUMN);
        end
      end
    end

    always_comb begin
      east_enable[n] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (s % 4 > COLUMN) begin
          east_enable[n] = east_enable[n] | out_target[n][s];
        end
      end
    end
  end

endmodule
