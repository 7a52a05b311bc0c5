// Page staging buffer that writes its two oldest rows into the banks around the reads.
module voq_page_staging #(
  parameter int SLOT_W = 4,
  parameter int DEPTH  = 16
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // beat from the input registers
  input  logic              beat_valid,
  input  logic [255:0]      beat_data,

  // row address of the same beat, one cycle later
  input  logic              row_pending,
  input  logic              row_valid,
  input  logic [1:0]        row_bank,
  input  logic [7:0]        row_address,
  input  logic [SLOT_W-1:0] row_slot,
  input  logic              row_end,

  // row read, decided in this cycle
  input  logic              read_valid,
  input  logic [1:0]        read_bank,
  input  logic [7:0]        read_row,
  output logic [255:0]      read_data [4],

  // last row of a page written
  output logic [1:0]        land_valid,
  output logic [SLOT_W-1:0] land_slot [2],

  output logic              hold,
  output logic              busy
);

  localparam int PW   = $clog2(DEPTH);
  localparam int HIGH = DEPTH - 7;

  function automatic logic [PW-1:0] advance(logic [PW-1:0] pointer, logic [1:0] step);
    logic [PW:0] sum;
    sum = (PW+1)'(pointer) + (PW+1)'(step);
    return (sum >= (PW+1)'(DEPTH)) ? PW'(sum - (PW+1)'(DEPTH)) : PW'(sum);
  endfunction

  logic [PW-1:0] head;
  logic [PW-1:0] tail;
  logic [PW:0]   count;            // rows between head and tail
  logic          second_done;      // row after the head already written

  // ENTRIES
  // The data of a beat is stored from the input registers one cycle before its row
  // address is known, in the entry after the row that the writer commits now.
  logic [PW-1:0]     data_index;
  logic [255:0]      entry_data [DEPTH];
  logic [DEPTH-1:0]  entry_clk;
  logic [1:0]        entry_bank [DEPTH];
  logic [7:0]        entry_row  [DEPTH];
  logic [SLOT_W-1:0] entry_slot [DEPTH];
  logic [DEPTH-1:0]  entry_end;

  assign data_index = advance(tail, 2'(row_valid));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    voq_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && data_index == PW'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= beat_data;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      entry_bank[tail] <= row_bank;
      entry_row[tail]  <= row_address;
      entry_slot[tail] <= row_slot;
      entry_end[tail]  <= row_end;
    end
  end

  // OLDEST TWO ROWS
  logic [PW-1:0] second;
  logic          first_ready;
  logic          second_ready;
  logic [1:0]    first_bank;
  logic [1:0]    second_bank;
  logic [3:0]    read_hit;
  logic          first_go;
  logic          second_go;

  assign second       = advance(head, 2'd1);
  assign first_ready  = count != '0;
  assign second_ready = count > (PW+1)'(1) && !second_done;
  assign first_bank   = entry_bank[head];
  assign second_bank  = entry_bank[second];
  assign read_hit     = read_valid ? (4'b0001 << read_bank) : 4'b0000;
  assign first_go     = first_ready && !read_hit[first_bank];
  assign second_go    = second_ready && second_bank != first_bank && !read_hit[second_bank];

  // BANKS
  // The two oldest rows are always one even and one odd entry, so each is read through a
  // multiplexer of half the depth and each bank picks the even or the odd row.
  logic [PW-1:0] even_index;
  logic [PW-1:0] odd_index;
  logic [255:0]  even_data;
  logic [255:0]  odd_data;

  assign even_index = head[0] ? second : head;
  assign odd_index  = head[0] ? head : second;

  assign even_data = entry_data[{even_index[PW-1:1], 1'b0}];
  assign odd_data  = entry_data[{odd_index[PW-1:1], 1'b1}];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic first_here;
    logic even_row;

    assign first_here = first_bank == 2'(b);
    assign even_row   = first_here == !head[0];

    voq_bank u_bank (
      .clk          (clk),
      .read_enable  (read_hit[b]),
      .read_row     (read_row),
      .write_enable ((first_go && first_here) || (second_go && second_bank == 2'(b))),
      .write_row    (first_here ? entry_row[head] : entry_row[second]),
      .write_data   (even_row ? even_data : odd_data),
      .read_data    (read_data[b])
    );
  end

  assign land_valid[0] = first_go && entry_end[head];
  assign land_valid[1] = second_go && entry_end[second];
  assign land_slot[0]  = entry_slot[head];
  assign land_slot[1]  = entry_slot[second];

  // POINTERS
  logic [1:0]  released;
  logic [PW:0] count_next;

  assign released   = first_go ? 2'd1 + 2'(second_done || second_go) : 2'd0;
  assign count_next = count + (PW+1)'(row_valid) - (PW+1)'(released);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      second_done <= 1'b0;
      hold        <= 1'b0;
    end else begin
      head        <= advance(head, released);
      tail        <= advance(tail, 2'(row_valid));
      count       <= count_next;
      second_done <= !first_go && (second_done || second_go);
      hold        <= count_next + (PW+1)'(beat_valid) + (PW+1)'(2) >= (PW+1)'(HIGH);
    end
  end

  assign busy = count != '0 || row_pending || beat_valid;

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
  // Rows in the entries, in the writer's stage and in the input registers never exceed the depth.
  always_ff @(posedge clk) begin
    if (reset_n && checks_on)
      assert (count + (PW+1)'(row_pending) + (PW+1)'(beat_valid) <= (PW+1)'(DEPTH))
        else $error("page staging overflow");
  end

endmodule
