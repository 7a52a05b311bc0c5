// Head and tail tables, non-empty vector and the enqueue and dequeue pipeline.
module voq_pointer_manager #(
  parameter int SLOT_W = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // descriptor of a packet whose last page is allocated
  input  logic              descriptor_valid,
  input  logic [SLOT_W-1:0] descriptor_slot,
  input  logic [37:0]       descriptor_word,

  // enqueue from the tracker
  input  logic              enqueue_valid,
  input  logic [SLOT_W-1:0] enqueue_slot,
  input  logic [7:0]        enqueue_queue,
  output logic              enqueue_take,

  // dequeue from the scheduler
  input  logic              dequeue_valid,
  input  logic [7:0]        dequeue_queue,
  output logic              dequeue_take,
  input  logic              pick_valid,
  input  logic [7:0]        pick_queue,

  // queue state
  output logic [255:0]      available,
  output logic [255:0]      nonempty,
  output logic              enqueued,

  // dequeued packet to the reader
  output logic              packet_valid,
  output logic [7:0]        packet_queue,
  output logic [7:0]        packet_first,
  output logic [13:0]       packet_bytes,

  // page links
  output logic              link_valid,
  output logic [7:0]        link_page,
  output logic [31:0]       link_word,
  output logic [7:0]        lookup_page,
  input  logic              lookup_hit,
  input  logic [31:0]       lookup_word,
  output logic              fill_request,
  output logic [7:0]        fill_page,
  input  logic              fill_grant,
  input  logic              fill_return,
  input  logic [31:0]       read_word,
  input  logic [2:0]        link_pending,

  // fills still waiting for their link word
  output logic [1:0]        fill_held,
  output logic [7:0]        fill_held_page [2],

  output logic              busy
);

  // STAGE REGISTERS
  logic        s3_valid;
  logic        s3_enqueue;
  logic [7:0]  s3_queue;
  logic        s3_forward4;
  logic        s3_forward5;

  logic        s4_valid;
  logic        s4_enqueue;
  logic [7:0]  s4_queue;
  logic [7:0]  s4_tail;
  logic        s4_nonempty;
  logic        s4_head_write;
  logic        s4_link_write;
  logic        s4_fill;
  logic [7:0]  s4_page;
  logic [31:0] s4_word;

  logic        s5_enqueue;
  logic [7:0]  s5_tail;

  // FILL QUEUE
  logic        fill_valid     [2];
  logic [7:0]  fill_queue     [2];
  logic [7:0]  fill_last      [2];
  logic        fill_have      [2];
  logic [31:0] fill_word      [2];
  logic        fill_requested;
  logic        fill_write;

  // ISSUE
  logic [2:0] enqueues_ahead;
  logic [1:0] dequeues_ahead;
  logic [1:0] fills;
  logic       s2_valid;
  logic       s2_enqueue;
  logic [7:0] s2_queue;

  assign enqueues_ahead  = 3'(s3_valid && s3_enqueue) + 3'(s4_valid && s4_enqueue);
  assign dequeues_ahead  = 2'(s3_valid && !s3_enqueue) + 2'(s4_valid && !s4_enqueue);
  assign fills           = 2'(fill_valid[0]) + 2'(fill_valid[1]);

  // The descriptor write goes first, and at most two link writes may wait behind an enqueue.
  assign enqueue_take = enqueue_valid && !descriptor_valid && (link_pending + enqueues_ahead <= 3'd2);
  assign dequeue_take = dequeue_valid && !enqueue_take && (3'(fills) + 3'(dequeues_ahead) < 3'd2);
  assign s2_valid     = enqueue_take || dequeue_take;
  assign s2_enqueue   = enqueue_take;
  assign s2_queue     = enqueue_take ? enqueue_queue : dequeue_queue;

  // TABLES
  // Only the low byte of each tail entry and the low 30 bits of a descriptor are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  tail_read;
  logic [255:0] descriptor_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  head_read;
  logic [63:0]  tail_mask;
  logic [63:0]  head_mask;
  logic         head_write;
  logic [7:0]   head_queue;
  logic [31:0]  head_word;

  assign tail_mask = s4_queue[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
  assign head_mask = head_queue[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};

  voq_pointer_ram u_tail_table (
    .clk           (clk),
    .read_enable   (s2_valid),
    .read_address  (s2_queue[7:1]),
    .read_data     (tail_read),
    .write_enable  (s4_valid && s4_enqueue),
    .write_address (s4_queue[7:1]),
    .write_data    ({2{24'd0, s4_tail}}),
    .write_mask    (tail_mask)
  );

  voq_pointer_ram u_head_table (
    .clk           (clk),
    .read_enable   (dequeue_take),
    .read_address  (s2_queue[7:1]),
    .read_data     (head_read),
    .write_enable  (head_write),
    .write_address (head_queue[7:1]),
    .write_data    ({2{head_word}}),
    .write_mask    (head_mask)
  );

  voq_descriptor_ram u_descriptors (
    .clk          (clk),
    .enable       (descriptor_valid || enqueue_take),
    .write_enable (descriptor_valid),
    .address      (6'(descriptor_valid ? descriptor_slot : enqueue_slot)),
    .write_data   ({218'd0, descriptor_word}),
    .read_data    (descriptor_read)
  );

  // STAGE 2 TO 3
  // The queue compares for the tail forward are made here, from flops, a cycle ahead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_enqueue  <= s2_enqueue;
    s3_queue    <= s2_queue;
    s3_forward4 <= s3_valid && s3_queue == s2_queue;
    s3_forward5 <= s4_valid && s4_queue == s2_queue;
  end

  // STAGE 3
  logic [7:0]  tail_now;
  logic [7:0]  tail_forward;
  logic        nonempty_forward;
  logic [31:0] head_entry;
  logic [31:0] new_entry;
  logic        last_packet;

  assign tail_now   = s3_queue[0] ? tail_read[39:32] : tail_read[7:0];
  assign head_entry = s3_queue[0] ? head_read[63:32] : head_read[31:0];
  assign new_entry  = {2'b00, descriptor_read[29:0]};

  always_comb begin
    if (s3_forward4 && s4_enqueue)
      tail_forward = s4_tail;
    else if (s3_forward5 && s5_enqueue)
      tail_forward = s5_tail;
    else
      tail_forward = tail_now;

    // The non-empty vector already holds the update of the operation now in stage 5
    if (s3_forward4)
      nonempty_forward = s4_nonempty;
    else
      nonempty_forward = nonempty[s3_queue];
  end

  assign last_packet = tail_forward == head_entry[29:22];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid      <= 1'b0;
      s4_head_write <= 1'b0;
      s4_link_write <= 1'b0;
      s4_fill       <= 1'b0;
    end else begin
      s4_valid      <= s3_valid;
      s4_head_write <= s3_valid && s3_enqueue && !nonempty_forward;
      s4_link_write <= s3_valid && s3_enqueue && nonempty_forward;
      s4_fill       <= s3_valid && !s3_enqueue && !last_packet;
    end
  end

  always_ff @(posedge clk) begin
    s4_enqueue  <= s3_enqueue;
    s4_queue    <= s3_queue;
    s4_tail     <= s3_enqueue ? new_entry[29:22] : tail_forward;
    s4_nonempty <= s3_enqueue || !last_packet;
    s4_page     <= s3_enqueue ? tail_forward : head_entry[29:22];
    s4_word     <= s3_enqueue ? new_entry : head_entry;
  end

  // STAGE 4
  assign link_valid  = s4_link_write;
  assign link_page   = s4_page;
  assign link_word   = s4_word;
  assign lookup_page = s4_page;
  assign enqueued    = s4_valid && s4_enqueue;

  assign packet_valid = s4_valid && !s4_enqueue;
  assign packet_queue = s4_queue;
  assign packet_first = s4_word[7:0];
  assign packet_bytes = s4_word[21:8];

  always_ff @(posedge clk) begin
    s5_enqueue  <= s4_valid && s4_enqueue;
    s5_tail     <= s4_tail;
  end

  // HEAD WRITE PORT
  // An enqueue into an empty queue writes first and a pending dequeue fill waits.
  assign fill_write = fill_valid[0] && fill_have[0] && !s4_head_write;
  assign head_write = s4_head_write || fill_write;
  assign head_queue = s4_head_write ? s4_queue : fill_queue[0];
  assign head_word  = s4_head_write ? s4_word : fill_word[0];

  // FILL QUEUE UPDATE
  assign fill_request = fill_valid[0] && !fill_have[0] && !fill_requested;
  assign fill_page    = fill_last[0];

  logic push_fill;
  assign push_fill = s4_valid && s4_fill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid[0]  <= 1'b0;
      fill_valid[1]  <= 1'b0;
      fill_requested <= 1'b0;
    end else begin
      if (fill_grant)
        fill_requested <= 1'b1;
      if (fill_return) begin
        fill_have[0]   <= 1'b1;
        fill_word[0]   <= read_word;
        fill_requested <= 1'b0;
      end

      if (fill_write) begin
        fill_valid[0] <= fill_valid[1];
        fill_queue[0] <= fill_queue[1];
        fill_last[0]  <= fill_last[1];
        // Clears the word-present bit of an entry 0 that empties, so no fill joins over a bit left high
        fill_have[0]  <= fill_valid[1] && fill_have[1];
        fill_word[0]  <= fill_word[1];
        fill_valid[1] <= 1'b0;
        if (push_fill && fill_valid[1]) begin
          fill_valid[1] <= 1'b1;
          fill_queue[1] <= s4_queue;
          fill_last[1]  <= s4_page;
          fill_have[1]  <= lookup_hit;
          fill_word[1]  <= lookup_word;
        end else if (push_fill) begin
          fill_valid[0] <= 1'b1;
          fill_queue[0] <= s4_queue;
          fill_last[0]  <= s4_page;
          fill_have[0]  <= lookup_hit;
          fill_word[0]  <= lookup_word;
        end
      end else if (push_fill) begin
        if (fill_valid[0]) begin
          fill_valid[1] <= 1'b1;
          fill_queue[1] <= s4_queue;
          fill_last[1]  <= s4_page;
          fill_have[1]  <= lookup_hit;
          fill_word[1]  <= lookup_word;
        end else begin
          fill_valid[0] <= 1'b1;
          fill_queue[0] <= s4_queue;
          fill_last[0]  <= s4_page;
          fill_have[0]  <= lookup_hit;
          fill_word[0]  <= lookup_word;
        end
      end
    end
  end

  assign fill_held[0]      = fill_valid[0] && !fill_have[0];
  assign fill_held[1]      = fill_valid[1] && !fill_have[1];
  assign fill_held_page[0] = fill_last[0];
  assign fill_held_page[1] = fill_last[1];

  // QUEUE STATE
  // Each vector changes a bit at a time, so a gate for every sixteen queues
  // clocks only the group that a pick, head write or last stage names.
  for (genvar g = 0; g < 16; g++) begin : g_state
    logic        pick_here;
    logic        head_here;
    logic        stage_here;
    logic        available_clk;
    logic        nonempty_clk;
    logic [15:0] available_q;
    logic [15:0] nonempty_q;

    assign pick_here  = pick_valid && pick_queue[7:4] == 4'(g);
    assign head_here  = head_write && head_queue[7:4] == 4'(g);
    assign stage_here = s4_valid && s4_queue[7:4] == 4'(g);

    voq_clock_gate u_available_gate (
      .clk         (clk),
      .enable      (!reset_n || pick_here || head_here),
      .test_enable (scan_en),
      .gated_clk   (available_clk)
    );

    voq_clock_gate u_nonempty_gate (
      .clk         (clk),
      .enable      (!reset_n || stage_here),
      .test_enable (scan_en),
      .gated_clk   (nonempty_clk)
    );

    always_ff @(posedge available_clk) begin
      if (!reset_n) begin
        available_q <= '0;
      end else begin
        if (pick_here)
          available_q[pick_queue[3:0]] <= 1'b0;
        if (head_here)
          available_q[head_queue[3:0]] <= 1'b1;
      end
    end

    always_ff @(posedge nonempty_clk) begin
      if (!reset_n)
        nonempty_q <= '0;
      else if (stage_here)
        nonempty_q[s4_queue[3:0]] <= s4_nonempty;
    end

    assign available[16*g +: 16] = available_q;
    assign nonempty[16*g +: 16]  = nonempty_q;
  end

  assign busy = s3_valid || s4_valid || fill_valid[0];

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
    if (reset_n && checks_on && push_fill)
      assert (!(fill_valid[1] && !fill_write))
        else $error("dequeue fill queue overflow");
    if (reset_n && checks_on && fill_return)
      assert (fill_valid[0] && !fill_have[0])
        else $error("link read returned to no fill");
    if (reset_n && checks_on && pick_valid)
      assert (available[pick_queue])
        else $error("queue %0d picked while not available", pick_queue);
  end

endmodule
