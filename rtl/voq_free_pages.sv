// Free-page bitmaps of the four banks with registered allocation candidates.
module voq_free_pages (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       alloc_valid,
  input  logic [7:0] alloc_page,
  input  logic       free_valid,
  input  logic [7:0] free_page,

  output logic [5:0] candidate [4],
  output logic [3:0] has_free,
  output logic [3:0] has_two,
  output logic [6:0] free_count [4]
);

  logic [63:0] bitmap      [4];
  logic [63:0] bitmap_next [4];

  // NEXT BITMAPS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bitmap_next[b] = bitmap[b];
      if (free_valid && free_page[7:6] == 2'(b))
        bitmap_next[b][free_page[5:0]] = 1'b1;
      if (alloc_valid && alloc_page[7:6] == 2'(b))
        bitmap_next[b][alloc_page[5:0]] = 1'b0;
    end
  end

  // LOWEST FREE SLOT AND POPULATION FLAGS
  logic [5:0] lowest    [4];
  logic [3:0] any_free;
  logic [3:0] two_free;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lowest[b] = 6'd0;
      for (int s = 63; s >= 0; s--) begin
        if (bitmap_next[b][s])
          lowest[b] = 6'(s);
      end
    end
  end

  // Two-or-more is built as a tree of (any, two) pairs to keep it shallow
  always_comb begin
    logic [63:0] any_level;
    logic [63:0] two_level;
    for (int b = 0; b < 4; b++) begin
      any_level = bitmap_next[b];
      two_level = '0;
      for (int width = 32; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          two_level[i] = two_level[2*i] | two_level[2*i+1] | (any_level[2*i] & any_level[2*i+1]);
          any_level[i] = any_level[2*i] | any_level[2*i+1];
        end
      end
      any_free[b] = any_level[0];
      two_free[b] = two_level[0];
    end
  end

  // STATE
  // Sixteen pages a gate: only the groups that an allocation or a free names
  // take the clock.
  for (genvar g = 0; g < 16; g++) begin : g_bitmap
    logic        bitmap_clk;
    logic [15:0] bitmap_q;

    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (!reset_n || (free_valid && free_page[7:4] == 4'(g)) || (alloc_valid && alloc_page[7:4] == 4'(g))),
      .test_enable (scan_en),
      .gated_clk   (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      if (!reset_n)
        bitmap_q <= '1;
      else
        bitmap_q <= bitmap_next[g/4][16*(g%4) +: 16];
    end

    assign bitmap[g/4][16*(g%4) +: 16] = bitmap_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 4; b++)
        candidate[b] <= 6'd0;
      has_free <= 4'hf;
      has_two  <= 4'hf;
      for (int b = 0; b < 4; b++)
        free_count[b] <= 7'd64;
    end else begin
      for (int b = 0; b < 4; b++)
        candidate[b] <= lowest[b];
      has_free <= any_free;
      has_two  <= two_free;
      for (int b = 0; b < 4; b++)
        free_count[b] <= free_count[b] + 7'(free_valid && free_page[7:6] == 2'(b)) - 7'(alloc_valid && alloc_page[7:6] == 2'(b));
    end
  end

  // CHECK ENABLE
  // Checks wait until reset has been low for eight cycles in a row, because a
  // random start can leave a short false pulse on the reset registers. Only the
  // checks read these two, which take their declared values after the
  // simulator's random fill.
  logic [7:0] reset_history = 8'd0;
  logic       checks_on     = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !reset_n};
    checks_on     <= checks_on || reset_history == 8'hff;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n && checks_on && alloc_valid)
      assert (bitmap[alloc_page[7:6]][alloc_page[5:0]])
        else $error("page %0h allocated while not free", alloc_page);
    if (reset_n && checks_on && free_valid)
      assert (!bitmap[free_page[7:6]][free_page[5:0]])
        else $error("page %0h freed twice", free_page);
  end

endmodule
