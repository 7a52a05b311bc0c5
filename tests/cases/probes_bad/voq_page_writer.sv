// Page writer: admission, page allocation and row addresses for the staging buffer.
module voq_page_writer #(
  parameter int SLOT_W = 4
) (
  input  logic              clk,
  input  logic              reset_n,

  // input stage
  input  logic              in_valid,
  input  logic [7:0]        in_queue,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [13:0]       in_bytes,

  // thresholds
  input  logic [8:0]        page_limit,
  input  logic [8:0]        page_reserve,

  // queue page counts
  output logic              admit_read,
  input  logic [8:0]        admit_count,
  output logic              charge_valid,
  output logic [6:0]        charge_pages,
  input  logic              release_valid,
  output logic [8:0]        charged_pages,

  // free pages
  input  logic [5:0]        candidate [4],
  input  logic [3:0]        has_free,
  input  logic [3:0]        has_two,
  input  logic [6:0]        free_count [4],
  input  logic [3:0]        avoid_banks,
  output logic              alloc_valid,
  output logic [7:0]        alloc_page,

  // tracker
  input  logic [SLOT_W-1:0] free_slot,
  output logic              start_valid,
  output logic [7:0]        start_queue,
  output logic              page_valid,
  output logic [SLOT_W-1:0] page_slot,
  output logic              page_last,

  // descriptor and link writes
  output logic              descriptor_valid,
  output logic [SLOT_W-1:0] descriptor_slot,
  output logic [37:0]       descriptor_word,
  output logic              link_valid,
  output logic [7:0]        link_page,
  output logic [7:0]        link_next,

  // row addresses to the staging buffer
  output logic              row_pending,
  output logic              row_valid,
  output logic [1:0]        row_bank,
  output logic [7:0]        row_address,
  output logic [SLOT_W-1:0] row_slot,
  output logic              row_end,

  // dropped packet
  output logic              drop_valid,
  output logic [6:0]        drop_pages,

  output logic              busy
);

  // INPUT STAGE
  logic [8:0]  beat_count;
  logic [8:0]  beat_index;
  logic [6:0]  pages_needed;
  logic [9:0]  limit_left;
  logic [9:0]  reserve_need;
  logic        over_limit;
  logic        over_reserve;

  assign beat_index   = in_sop ? 9'd0 : beat_count;
  assign pages_needed = in_bytes[13:7] + 7'(in_bytes[6:0] != 7'd0);
  assign admit_read   = in_valid && in_sop;

  // Limit less pages is formed beside the count lookup, so only a compare follows it.
  assign limit_left   = {1'b0, page_limit} - 10'(pages_needed);
  assign over_limit   = limit_left[9] || 10'(admit_count) > limit_left;
  assign reserve_need = 10'(charged_pages) + 10'(pages_needed) + 10'(page_reserve);
  assign over_reserve = admit_count != 9'd0 && reserve_need > 10'd256;

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_count <= 9'd0;
    else if (in_valid)
      beat_count <= beat_index + 9'd1;
  end

  // BANK CHOICE
  // A page goes to a bank that the reader does not hold where possible, then to one other
  // than the bank of the page allocated just before, and among those to the one with the
  // most free pages. Spreading the free pages makes it less likely that a full slice has
  // them all in the bank being read.
  logic       s1_valid;
  logic       s1_sop;
  logic       s1_eop;
  logic       s1_drop;
  logic       s1_page_first;
  logic [1:0] s1_beat;
  logic [1:0] s1_bank;
  logic [6:0] s1_pages;
  logic [7:0] s1_queue;
  logic [13:0] s1_bytes;

  logic       packet_drop;
  logic [SLOT_W-1:0] packet_slot;
  logic [6:0] packet_pages;
  logic [6:0] packet_page_index;
  logic [7:0] packet_page;
  logic [7:0] packet_first;
  logic [7:0] packet_queue;
  logic [13:0] packet_bytes;

  logic       drop_now;
  logic       keep;
  logic       allocate;
  logic [3:0] usable;
  logic [1:0] last_bank;
  logic [1:0] recent_bank;
  logic [3:0] recent_mask;
  logic [8:0] ranked [4];
  logic       low_pair;
  logic       high_pair;
  logic [1:0] choice;

  assign drop_now    = s1_sop ? s1_drop : packet_drop;
  assign keep        = s1_valid && !drop_now;
  assign allocate    = keep && s1_page_first;
  assign recent_bank = allocate ? s1_bank : last_bank;
  assign recent_mask = 4'b0001 << recent_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      usable[b] = has_free[b] && !(allocate && s1_bank == 2'(b) && !has_two[b]);
      ranked[b] = usable[b] ? {1'b1, !recent_mask[b], free_count[b]} : 9'd0;
    end
    low_pair  = ranked[1] > ranked[0];
    high_pair = ranked[3] > ranked[2];
    if ((high_pair ? ranked[3] : ranked[2]) > (low_pair ? ranked[1] : ranked[0]))
      choice = high_pair ? 2'd3 : 2'd2;
    else
      choice = low_pair ? 2'd1 : 2'd0;
  end

  // BEAT STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_sop        <= in_sop;
      s1_eop        <= in_eop;
      s1_drop       <= over_limit || over_reserve;
      s1_page_first <= beat_index[1:0] == 2'd0;
      s1_beat       <= beat_index[1:0];
      s1_bank       <= choice;
      s1_pages      <= pages_needed;
      s1_queue      <= in_queue;
      s1_bytes      <= in_bytes;
    end
  end

  // BEAT STAGE
  logic [7:0] new_page;
  logic [6:0] page_index;
  logic [6:0] pages_total;
  logic       last_page;
  logic [5:0] row_page;

  assign new_page    = {s1_bank, candidate[s1_bank]};
  assign page_index  = s1_sop ? 7'd0 : packet_page_index;
  assign pages_total = s1_sop ? s1_pages : packet_pages;
  assign last_page   = page_index == pages_total - 7'd1;
  assign row_page    = s1_page_first ? new_page[5:0] : packet_page[5:0];

  assign start_valid  = keep && s1_sop;
  assign start_queue  = s1_queue;
  assign charge_valid = start_valid;
  assign charge_pages = s1_pages;

  assign alloc_valid = allocate;
  assign alloc_page  = new_page;
  assign page_valid  = allocate;
  assign page_slot   = s1_sop ? free_slot : packet_slot;
  assign page_last   = last_page;

  assign link_valid = allocate && !s1_sop;
  assign link_page  = packet_page;
  assign link_next  = new_page;

  assign drop_valid = s1_valid && s1_sop && s1_drop;
  assign drop_pages = s1_pages;

  assign row_pending = s1_valid;
  assign row_valid   = keep;
  assign row_bank    = s1_page_first ? s1_bank : packet_page[7:6];
  assign row_address = {row_page, s1_beat};
  assign row_slot    = page_slot;
  assign row_end     = s1_eop || s1_beat == 2'd3;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_drop <= 1'b1;
      last_bank   <= 2'd0;
    end else begin
      if (s1_valid && s1_sop)
        packet_drop <= s1_drop;
      if (allocate)
        last_bank <= s1_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_sop) begin
      packet_slot  <= free_slot;
      packet_pages <= s1_pages;
      packet_queue <= s1_queue;
      packet_bytes <= s1_bytes;
    end
    if (allocate) begin
      packet_page       <= new_page;
      packet_page_index <= page_index + 7'd1;
      if (s1_sop)
        packet_first <= new_page;
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!reset_n)
      descriptor_valid <= 1'b0;
    else
      descriptor_valid <= allocate && last_page;
  end

  always_ff @(posedge clk) begin
    if (allocate && last_page) begin
      descriptor_slot <= page_slot;
      descriptor_word <= {s1_sop ? s1_queue : packet_queue,
                          new_page,
                          s1_sop ? s1_bytes : packet_bytes,
                          s1_sop ? new_page : packet_first};
    end
  end

  // CHARGED PAGES
  always_ff @(posedge clk) begin
    if (!reset_n)
      charged_pages <= 9'd0;
    else
      charged_pages <= charged_pages + (start_valid ? 9'(s1_pages) : 9'd0) - 9'(release_valid);
  end

  assign busy = s1_valid;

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
    if (reset_n && checks_on && allocate)
      assert (has_free[s1_bank])
        else $error("page allocated from bank %0d without a free page", s1_bank);
  end

endmodule
