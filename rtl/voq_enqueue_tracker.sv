// Deferred-enqueue table of the packets between their start beat and their enqueue.
module voq_enqueue_tracker #(
  parameter int INFLIGHT = 16,
  parameter int SLOT_W   = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // start beat of an admitted packet
  input  logic              start_valid,
  input  logic [7:0]        start_queue,
  output logic [SLOT_W-1:0] free_slot,

  // page allocated for a packet
  input  logic              page_valid,
  input  logic [SLOT_W-1:0] page_slot,
  input  logic              page_last,

  // last row of a page written, two ports
  input  logic [1:0]        land_valid,
  input  logic [SLOT_W-1:0] land_slot [2],

  // enqueue request to the pointer manager
  output logic              enqueue_valid,
  output logic [SLOT_W-1:0] enqueue_slot,
  output logic [7:0]        enqueue_queue,
  input  logic              enqueue_take,

  // packet complete, for the eligibility check
  output logic              complete_valid,
  output logic [SLOT_W-1:0] complete_slot,
  output logic [7:0]        complete_queue,
  output logic              complete_waiting,

  output logic              busy
);

  logic [INFLIGHT-1:0] slot_valid;
  logic [INFLIGHT-1:0] slot_allocated;
  logic [6:0]          slot_pending [INFLIGHT];   // pages allocated and not yet landed
  logic [INFLIGHT-1:0] slot_older   [INFLIGHT];   // older packets of the same queue
  logic [INFLIGHT-1:0] ready;

  // QUEUE TABLE
  logic       table_clk;
  logic [7:0] slot_queue [INFLIGHT];

  voq_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    slot_queue[free_slot] <= start_queue;
  end

  // FREE SLOT CANDIDATE
  logic [INFLIGHT-1:0] take_mask;
  logic [INFLIGHT-1:0] start_mask;
  logic [INFLIGHT-1:0] valid_next;
  logic [SLOT_W-1:0]   lowest_free;

  assign take_mask  = enqueue_take ? (INFLIGHT'(1) << enqueue_slot) : '0;
  assign start_mask = start_valid ? (INFLIGHT'(1) << free_slot) : '0;
  assign valid_next = (slot_valid & ~take_mask) | start_mask;

  always_comb begin
    lowest_free = '0;
    for (int s = INFLIGHT - 1; s >= 0; s--) begin
      if (!valid_next[s]) begin
        lowest_free = SLOT_W'(s);
      end
    end
  end

  // LANDING COUNTS
  logic [1:0] landed [INFLIGHT];

  always_comb begin
    for (int s = 0; s < INFLIGHT; s++) begin
      landed[s] = 2'(land_valid[0] && land_slot[0] == SLOT_W'(s)) +
                  2'(land_valid[1] && land_slot[1] == SLOT_W'(s));
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid     <= '0;
      slot_allocated <= '0;
      free_slot      <= '0;
      for (int s = 0; s < INFLIGHT; s++) begin
        slot_pending[s] <= 7'd0;
        slot_older[s]   <= '0;
      end
    end else begin
      slot_valid <= valid_next;
      free_slot  <= lowest_free;
      for (int s = 0; s < INFLIGHT; s++) begin
        slot_pending[s] <= slot_pending[s] + 7'(page_valid && page_slot == SLOT_W'(s)) - 7'(landed[s]);
        slot_older[s]   <= slot_older[s] & ~take_mask;
        if (start_mask[s]) begin
          slot_allocated[s] <= 1'b0;
          for (int j = 0; j < INFLIGHT; j++)
            slot_older[s][j] <= slot_valid[j] && !take_mask[j] && slot_queue[j] == start_queue;
        end
        if (page_valid && page_last && page_slot == SLOT_W'(s))
          slot_allocated[s] <= 1'b1;
      end
    end
  end

  // READY TO ENQUEUE
  // Registered one cycle after the last landing, excluding the slot taken this cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < INFLIGHT; s++)
        ready[s] <= slot_valid[s] && !take_mask[s] && slot_allocated[s] && slot_pending[s] == 7'd0 && slot_older[s] == '0;
    end
  end

  // ENQUEUE SELECT
  // At most one enqueue every other cycle, so the head table's holding register and the
  // link write slots keep up with any burst of completions.
  logic taken;

  always_ff @(posedge clk) begin
    if (!reset_n)
      taken <= 1'b0;
    else
      taken <= enqueue_take;
  end

  always_comb begin
    enqueue_valid = 1'b0;
    enqueue_slot  = '0;
    for (int s = INFLIGHT - 1; s >= 0; s--) begin
      if (ready[s] && !taken) begin
        enqueue_valid = 1'b1;
        enqueue_slot  = SLOT_W'(s);
      end
    end
  end

  assign enqueue_queue = slot_queue[enqueue_slot];

  // COMPLETION
  always_comb begin
    complete_valid   = 1'b0;
    complete_slot    = '0;
    for (int s = 0; s < INFLIGHT; s++) begin
      if (slot_valid[s] && slot_allocated[s] && landed[s] != 2'd0 && slot_pending[s] == 7'(landed[s])) begin
        complete_valid = 1'b1;
        complete_slot  = SLOT_W'(s);
      end
    end
  end

  assign complete_queue   = slot_queue[complete_slot];
  assign complete_waiting = slot_older[complete_slot] != '0;

  assign busy = slot_valid != '0;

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
    if (reset_n && checks_on && start_valid)
      assert (!slot_valid[free_slot])
        else $error("no free in-flight slot at a start beat");
    if (reset_n && checks_on && enqueue_take)
      assert (ready[enqueue_slot])
        else $error("enqueue of a slot that is not ready");
  end

endmodule
