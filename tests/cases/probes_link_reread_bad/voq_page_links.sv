// Page link memory on a fixed schedule: writes in one cycle, reads in the next.
module voq_page_links (
  input  logic        clk,
  input  logic        reset_n,

  // link of a packet's previous page, from the page writer
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_page,
  input  logic [7:0]  alloc_next,

  // link of a queue's tail page, from the pointer manager
  input  logic        enqueue_valid,
  input  logic [7:0]  enqueue_page,
  input  logic [31:0] enqueue_word,

  // pending-write lookup for a dequeue
  input  logic [7:0]  lookup_page,
  output logic        lookup_hit,
  output logic [31:0] lookup_word,

  // reads, the reader prefetch ahead of the head fill
  input  logic        fill_request,
  input  logic [7:0]  fill_page,
  output logic        fill_grant,
  input  logic        prefetch_request,
  input  logic [7:0]  prefetch_page,
  output logic        prefetch_grant,

  output logic        fill_return,
  output logic        prefetch_return,
  output logic [31:0] read_word,

  output logic [2:0]  pending_count,
  output logic        busy
);

  // PENDING WRITES
  logic [7:0]  fifo_page [4];
  logic [31:0] fifo_word [4];
  logic [1:0]  fifo_head;
  logic [2:0]  fifo_count;

  // SCHEDULE
  logic        write_phase;
  logic        pop;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_word;
  logic        return_fill;
  logic        return_prefetch;

  // A prefetch goes first because a strobe may need its page four cycles later. It waits
  // while its page has a link write pending, so it never reads a word older than the write.
  logic prefetch_pending;

  assign pop            = write_phase && fifo_count != 3'd0;
  assign prefetch_grant = !write_phase && prefetch_request && !prefetch_pending;
  assign fill_grant     = !write_phase && fill_request && !prefetch_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_phase     <= 1'b0;
      port_enable     <= 1'b0;
      port_write      <= 1'b0;
      return_fill     <= 1'b0;
      return_prefetch <= 1'b0;
      fill_return     <= 1'b0;
      prefetch_return <= 1'b0;
    end else begin
      write_phase     <= !write_phase;
      // Enabled on a fill's request, so a write slot without a write reads the fill's word once more
      port_enable     <= pop || fill_request || prefetch_grant;
      port_write      <= pop;
      return_fill     <= fill_grant;
      return_prefetch <= prefetch_grant;
      fill_return     <= return_fill;
      prefetch_return <= return_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      port_address <= fifo_page[fifo_head];
      port_word    <= fifo_word[fifo_head];
    end else if (prefetch_grant) begin
      port_address <= prefetch_page;
    end else begin
      port_address <= fill_page;
    end
  end

  // FIFO UPDATE
  logic [1:0] tail;
  logic [2:0] pushes;

  assign tail   = fifo_head + fifo_count[1:0];
  assign pushes = 3'(alloc_valid) + 3'(enqueue_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_head  <= fifo_head + 2'(pop);
      fifo_count <= fifo_count + pushes - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      fifo_page[tail] <= alloc_page;
      fifo_word[tail] <= {24'd0, alloc_next};
    end
    if (enqueue_valid) begin
      fifo_page[tail + 2'(alloc_valid)] <= enqueue_page;
      fifo_word[tail + 2'(alloc_valid)] <= enqueue_word;
    end
  end

  // LOOKUP, NEWEST MATCH WINS
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_word = fifo_word[fifo_head];
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < fifo_count && fifo_page[fifo_head + 2'(i)] == lookup_page) begin
        lookup_hit  = 1'b1;
        lookup_word = fifo_word[fifo_head + 2'(i)];
      end
    end
  end

  always_comb begin
    prefetch_pending = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < fifo_count && fifo_page[fifo_head + 2'(i)] == prefetch_page)
        prefetch_pending = 1'b1;
    end
  end

  // MEMORY
  voq_link_ram u_ram (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_word),
    .read_data    (read_word)
  );

  assign pending_count = fifo_count;
  assign busy = fifo_count != 3'd0 || port_enable || return_fill || return_prefetch;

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
    if (reset_n && checks_on)
      assert (fifo_count + pushes <= 3'd4 + 3'(pop))
        else $error("link write queue overflow");
  end

endmodule
