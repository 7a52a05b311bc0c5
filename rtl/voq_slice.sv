// One hardened slice of the virtual output queue buffer.
module voq_slice #(
  parameter int INFLIGHT = 8
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_queue,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [13:0]  in_bytes,

  output logic         ret_slot,
  output logic [6:0]   ret_pages,
  output logic         ready,
  output logic         in_hold,

  output logic         req_valid,
  output logic         req_port,
  output logic [8:0]   req_beats,
  input  logic [1:0]   send,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_queue,
  output logic         out_sop,
  output logic         out_eop,
  output logic [13:0]  out_bytes,

  input  logic         ring_in_valid,
  input  logic [41:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [41:0]  ring_out_data
);

  localparam int SLOT_W  = $clog2(INFLIGHT);
  localparam int STAGING = 16;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // EDGE REGISTERS AND CLOCK ROOT
  logic reset_n;
  logic beat_valid;
  logic [1:0] send_strobe;
  logic busy;
  logic core_busy;
  logic core_clk;
  logic input_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid  <= 1'b0;
      send_strobe <= 2'b00;
      busy        <= 1'b1;
    end else begin
      beat_valid  <= in_valid;
      send_strobe <= send;
      busy        <= core_busy || beat_valid || send_strobe != 2'b00;
    end
  end

  voq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (busy || beat_valid || send_strobe != 2'b00 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // The input registers load only with a beat, from the valid pin of the spine flop
  voq_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  logic [255:0] beat_data;
  logic [7:0]   beat_queue;
  logic         beat_sop;
  logic         beat_eop;
  logic [13:0]  beat_bytes;

  always_ff @(posedge input_clk) begin
    beat_data  <= in_data;
    beat_queue <= in_queue;
    beat_sop   <= in_sop;
    beat_eop   <= in_eop;
    beat_bytes <= in_bytes;
  end

  // RING NODE AND THRESHOLDS
  logic [8:0] page_limit;
  logic [8:0] page_reserve;
  logic       thresholds_valid;
  logic       enqueued;
  logic       sent;
  logic       drop_valid;
  logic [6:0] drop_pages;
  logic [8:0] charged_pages;

  voq_slice_ring u_ring (
    .clk              (clk),
    .reset_n          (reset_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .page_limit       (page_limit),
    .page_reserve     (page_reserve),
    .thresholds_valid (thresholds_valid),
    .enqueued         (enqueued),
    .sent             (sent),
    .dropped          (drop_valid),
    .charged_pages    (charged_pages)
  );

  // PAGE WRITER
  logic              admit_read;
  logic [8:0]        admit_count;
  logic              charge_valid;
  logic [6:0]        charge_pages;
  logic              free_valid;
  logic [7:0]        free_page;
  logic [7:0]        free_queue;
  logic [5:0]        candidate [4];
  logic [3:0]        has_free;
  logic [3:0]        has_two;
  logic [6:0]        free_count [4];
  logic [3:0]        avoid_banks;
  logic              alloc_valid;
  logic [7:0]        alloc_page;
  logic [SLOT_W-1:0] free_slot;
  logic              start_valid;
  logic [7:0]        start_queue;
  logic              page_valid;
  logic [SLOT_W-1:0] page_slot;
  logic              page_last;
  logic              descriptor_valid;
  logic [SLOT_W-1:0] descriptor_slot;
  logic [37:0]       descriptor_word;
  logic              alloc_link_valid;
  logic [7:0]        alloc_link_page;
  logic [7:0]        alloc_link_next;
  logic              row_pending;
  logic              row_valid;
  logic [1:0]        row_bank;
  logic [7:0]        row_address;
  logic [SLOT_W-1:0] row_slot;
  logic              row_end;
  logic              writer_busy;

  voq_page_writer #(.SLOT_W(SLOT_W)) u_writer (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .in_valid         (beat_valid),
    .in_queue         (beat_queue),
    .in_sop           (beat_sop),
    .in_eop           (beat_eop),
    .in_bytes         (beat_bytes),
    .page_limit       (page_limit),
    .page_reserve     (page_reserve),
    .admit_read       (admit_read),
    .admit_count      (admit_count),
    .charge_valid     (charge_valid),
    .charge_pages     (charge_pages),
    .release_valid    (free_valid),
    .charged_pages    (charged_pages),
    .candidate        (candidate),
    .has_free         (has_free),
    .has_two          (has_two),
    .free_count       (free_count),
    .avoid_banks      (avoid_banks),
    .alloc_valid      (alloc_valid),
    .alloc_page       (alloc_page),
    .free_slot        (free_slot),
    .start_valid      (start_valid),
    .start_queue      (start_queue),
    .page_valid       (page_valid),
    .page_slot        (page_slot),
    .page_last        (page_last),
    .descriptor_valid (descriptor_valid),
    .descriptor_slot  (descriptor_slot),
    .descriptor_word  (descriptor_word),
    .link_valid       (alloc_link_valid),
    .link_page        (alloc_link_page),
    .link_next        (alloc_link_next),
    .row_pending      (row_pending),
    .row_valid        (row_valid),
    .row_bank         (row_bank),
    .row_address      (row_address),
    .row_slot         (row_slot),
    .row_end          (row_end),
    .drop_valid       (drop_valid),
    .drop_pages       (drop_pages),
    .busy             (writer_busy)
  );

  voq_free_pages u_free_pages (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_page  (alloc_page),
    .free_valid  (free_valid),
    .free_page   (free_page),
    .candidate   (candidate),
    .has_free    (has_free),
    .has_two     (has_two),
    .free_count  (free_count)
  );

  logic counts_busy;

  voq_queue_counts u_counts (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .admit_read    (admit_read),
    .admit_queue   (beat_queue),
    .admit_count   (admit_count),
    .charge_valid  (charge_valid),
    .charge_pages  (charge_pages),
    .release_valid (free_valid),
    .release_queue (free_queue),
    .busy          (counts_busy)
  );

  // STAGING AND BANKS
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [7:0]        read_row;
  logic [255:0]      bank_data [4];
  logic [1:0]        land_valid;
  logic [SLOT_W-1:0] land_slot [2];
  logic              staging_hold;
  logic              staging_busy;

  voq_page_staging #(.SLOT_W(SLOT_W), .DEPTH(STAGING)) u_staging (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .row_pending (row_pending),
    .row_valid   (row_valid),
    .row_bank    (row_bank),
    .row_address (row_address),
    .row_slot    (row_slot),
    .row_end     (row_end),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_row    (read_row),
    .read_data   (bank_data),
    .land_valid  (land_valid),
    .land_slot   (land_slot),
    .hold        (staging_hold),
    .busy        (staging_busy)
  );

  assign in_hold = staging_hold;

  // ENQUEUE TRACKER
  logic              enqueue_valid;
  logic [SLOT_W-1:0] enqueue_slot;
  logic [7:0]        enqueue_queue;
  logic              enqueue_take;
  logic              complete_valid;
  logic [SLOT_W-1:0] complete_slot;
  logic [7:0]        complete_queue;
  logic              complete_waiting;
  logic              tracker_busy;

  voq_enqueue_tracker #(.INFLIGHT(INFLIGHT), .SLOT_W(SLOT_W)) u_tracker (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .start_valid      (start_valid),
    .start_queue      (start_queue),
    .free_slot        (free_slot),
    .page_valid       (page_valid),
    .page_slot        (page_slot),
    .page_last        (page_last),
    .land_valid       (land_valid),
    .land_slot        (land_slot),
    .enqueue_valid    (enqueue_valid),
    .enqueue_slot     (enqueue_slot),
    .enqueue_queue    (enqueue_queue),
    .enqueue_take     (enqueue_take),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .complete_queue   (complete_queue),
    .complete_waiting (complete_waiting),
    .busy             (tracker_busy)
  );

  // POINTER MANAGER AND PAGE LINKS
  logic         dequeue_valid;
  logic [7:0]   dequeue_queue;
  logic         dequeue_take;
  logic         pick_valid;
  logic [7:0]   pick_queue;
  logic [255:0] available;
  logic [255:0] nonempty;
  logic         packet_valid;
  logic [7:0]   packet_queue;
  logic [7:0]   packet_first;
  logic [13:0]  packet_bytes;
  logic         tail_link_valid;
  logic [7:0]   tail_link_page;
  logic [31:0]  tail_link_word;
  logic [7:0]   lookup_page;
  logic         lookup_hit;
  logic [31:0]  lookup_word;
  logic         fill_request;
  logic [7:0]   fill_page;
  logic         fill_grant;
  logic         fill_return;
  logic         prefetch_request;
  logic [7:0]   prefetch_page;
  logic         prefetch_grant;
  logic         prefetch_return;
  logic [31:0]  link_read_word;
  logic [2:0]   link_pending;
  logic         pointer_busy;
  logic         links_busy;
  logic [1:0]   fill_held;
  logic [7:0]   fill_held_page [2];

  voq_pointer_manager #(.SLOT_W(SLOT_W)) u_pointers (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .descriptor_valid (descriptor_valid),
    .descriptor_slot  (descriptor_slot),
    .descriptor_word  (descriptor_word),
    .enqueue_valid    (enqueue_valid),
    .enqueue_slot     (enqueue_slot),
    .enqueue_queue    (enqueue_queue),
    .enqueue_take     (enqueue_take),
    .dequeue_valid    (dequeue_valid),
    .dequeue_queue    (dequeue_queue),
    .dequeue_take     (dequeue_take),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .available        (available),
    .nonempty         (nonempty),
    .enqueued         (enqueued),
    .packet_valid     (packet_valid),
    .packet_queue     (packet_queue),
    .packet_first     (packet_first),
    .packet_bytes     (packet_bytes),
    .link_valid       (tail_link_valid),
    .link_page        (tail_link_page),
    .link_word        (tail_link_word),
    .lookup_page      (lookup_page),
    .lookup_hit       (lookup_hit),
    .lookup_word      (lookup_word),
    .fill_request     (fill_request),
    .fill_page        (fill_page),
    .fill_grant       (fill_grant),
    .fill_return      (fill_return),
    .read_word        (link_read_word),
    .link_pending     (link_pending),
    .fill_held        (fill_held),
    .fill_held_page   (fill_held_page),
    .busy             (pointer_busy)
  );

  voq_page_links u_links (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .alloc_valid      (alloc_link_valid),
    .alloc_page       (alloc_link_page),
    .alloc_next       (alloc_link_next),
    .enqueue_valid    (tail_link_valid),
    .enqueue_page     (tail_link_page),
    .enqueue_word     (tail_link_word),
    .lookup_page      (lookup_page),
    .lookup_hit       (lookup_hit),
    .lookup_word      (lookup_word),
    .fill_request     (fill_request),
    .fill_page        (fill_page),
    .fill_grant       (fill_grant),
    .prefetch_request (prefetch_request),
    .prefetch_page    (prefetch_page),
    .prefetch_grant   (prefetch_grant),
    .fill_return      (fill_return),
    .prefetch_return  (prefetch_return),
    .read_word        (link_read_word),
    .pending_count    (link_pending),
    .busy             (links_busy)
  );

  // DEQUEUE SCHEDULER AND PAGE READER
  logic [1:0] port_room;
  logic       scheduler_busy;
  logic       reader_busy;

  voq_dequeue_scheduler u_scheduler (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .available     (available),
    .port_room     (port_room),
    .pick_valid    (pick_valid),
    .pick_queue    (pick_queue),
    .dequeue_valid (dequeue_valid),
    .dequeue_queue (dequeue_queue),
    .dequeue_take  (dequeue_take),
    .busy          (scheduler_busy)
  );

  voq_page_reader u_reader (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet_queue     (packet_queue),
    .packet_first     (packet_first),
    .packet_bytes     (packet_bytes),
    .pick_valid       (pick_valid),
    .pick_port        (pick_queue[7]),
    .port_room        (port_room),
    .send             (send_strobe),
    .sent             (sent),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .bank_data        (bank_data),
    .avoid_banks      (avoid_banks),
    .prefetch_request (prefetch_request),
    .prefetch_page    (prefetch_page),
    .prefetch_grant   (prefetch_grant),
    .prefetch_return  (prefetch_return),
    .read_word        (link_read_word[7:0]),
    .fill_held        (fill_held),
    .fill_held_page   (fill_held_page),
    .free_valid       (free_valid),
    .free_page        (free_page),
    .free_queue       (free_queue),
    .req_valid        (req_valid),
    .req_port         (req_port),
    .req_beats        (req_beats),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_queue        (out_queue),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_bytes        (out_bytes),
    .busy             (reader_busy)
  );

  // SLOT AND PAGE RETURNS
  logic [5:0] slots_owed;
  logic [8:0] pages_owed;
  logic [6:0] pages_now;

  assign pages_now = (pages_owed > 9'd127) ? 7'd127 : pages_owed[6:0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slots_owed <= 6'(INFLIGHT);
      pages_owed <= 9'd256;
      ret_slot   <= 1'b0;
      ret_pages  <= 7'd0;
      ready      <= 1'b0;
    end else begin
      slots_owed <= slots_owed - 6'(slots_owed != 6'd0) + 6'(enqueued) + 6'(drop_valid);
      pages_owed <= pages_owed - 9'(pages_now) + 9'(free_valid) + (drop_valid ? 9'(drop_pages) : 9'd0);
      ret_slot   <= slots_owed != 6'd0;
      ret_pages  <= pages_now;
      if (slots_owed == 6'd0 && pages_owed == 9'd0 && thresholds_valid)
        ready <= 1'b1;
    end
  end

  // IDLE DETECT
  assign core_busy = writer_busy || counts_busy || staging_busy || tracker_busy ||
                     pointer_busy || links_busy || scheduler_busy || reader_busy ||
                     charged_pages != 9'd0 || slots_owed != 6'd0 || pages_owed != 9'd0 ||
                     ret_slot || ret_pages != 7'd0 || !ready;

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

  // ELIGIBILITY CHECK
  // A packet whose last row lands in cycle t must have its queue non-empty in cycle t+5,
  // unless its enqueue could not be taken in cycle t+2.
  logic              check_valid     [1:5];
  logic [7:0]        check_queue     [1:5];
  logic [SLOT_W-1:0] check_slot      [1:5];
  logic              check_contended [1:5];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 1; i <= 5; i++)
        check_valid[i] <= 1'b0;
    end else begin
      check_valid[1] <= complete_valid;
      for (int i = 2; i <= 5; i++)
        check_valid[i] <= check_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    check_queue[1]     <= complete_queue;
    check_slot[1]      <= complete_slot;
    check_contended[1] <= complete_waiting;
    for (int i = 2; i <= 5; i++) begin
      check_queue[i]     <= check_queue[i-1];
      check_slot[i]      <= check_slot[i-1];
      check_contended[i] <= check_contended[i-1];
    end
    check_contended[3] <= check_contended[2] || !(enqueue_take && enqueue_slot == check_slot[2]);
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on && check_valid[5] && !check_contended[5])
      assert (nonempty[check_queue[5]])
        else $error("queue %0d not eligible five cycles after its last page landed", check_queue[5]);
  end

endmodule
