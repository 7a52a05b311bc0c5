module voq_probes;

  timeunit 1ns;
  timeprecision 1ps;

  import voq_ref_pkg::*;

  localparam int CONTENTION_LEAST = 24;   // read cycles against a waiting write in slice 5
  localparam int TRACKER_MOST     = 7;    // tracker slots busy at once, from the interface notes

  string  test_name;
  int     failures;

  initial begin
    test_name = "workload";
    failures  = 0;
    void'($value$plusargs("test=%s", test_name));
  end

  function automatic void probe_fail(string text);
    failures++;
    $display("PROBE FAIL %s", text);
  endfunction

  // LAUNCHES
  // A start beat leaves its FIFO in a cycle with pop high. The bench counts the edge that
  // ends a cycle, which is one more than it reads at the falling edge inside the cycle.
  longint launch_cycle[int unsigned];
  int     launches;

  initial
    launches = 0;

  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on && voq_tb.rst_n) begin
      for (int n = 0; n < 2; n++)
        if (voq_tb.dut.head_valid[n] && voq_tb.dut.head_sop[n] && voq_tb.dut.pop[n]) begin
          launch_cycle[voq_tb.dut.head_data[n][31:0]] = voq_tb.cycle + 1;
          launches++;
        end
    end
  end

  // Every launch lies in the window that the reference model infers from the pins, and the
  // packets of each queue leave in the order of their launches.
  function automatic void check_launches();
    voq_packet p;
    voq_packet by_queue[int][$];
    int        windows;
    int        order_errors;
    int        judged;

    windows      = 0;
    order_errors = 0;
    judged       = 0;
    foreach (launch_cycle[uid]) begin
      if (!voq_tb.model.packets.exists(uid))
        continue;
      p = voq_tb.model.packets[uid];
      if (p.sop_cycle < 0)
        continue;
      if (launch_cycle[uid] < p.sop_cycle + 1 || (p.launch_by >= 0 && launch_cycle[uid] >= p.launch_by)) begin
        windows++;
        if (windows <= 5)
          probe_fail($sformatf("%s launched in cycle %0d, outside the model's window %0d to %0d",
                               p.name(), launch_cycle[uid], p.sop_cycle + 1, p.launch_by - 1));
      end
      if (p.state == PACKET_DONE)
        by_queue[p.queue].push_back(p);
    end

    foreach (by_queue[q]) begin
      by_queue[q].sort(x) with (launch_cycle[x.uid]);
      for (int i = 1; i < by_queue[q].size(); i++) begin
        judged++;
        if (by_queue[q][i].out_sop_cycle < by_queue[q][i - 1].out_sop_cycle) begin
          order_errors++;
          if (order_errors <= 5)
            probe_fail($sformatf("%s launched in cycle %0d after %s in cycle %0d, but left first",
                                 by_queue[q][i].name(), launch_cycle[by_queue[q][i].uid],
                                 by_queue[q][i - 1].name(), launch_cycle[by_queue[q][i - 1].uid]));
        end
      end
    end
    $display("PROBE launches: %0d start beats, %0d pairs in one queue judged, %0d outside the model's windows, %0d out of order",
             launches, judged, windows, order_errors);
  endfunction

  // SLICE 5 BANKS
  // A cycle of contention is one in which the reader takes the bank that the oldest staged
  // row waits for.
  longint contention;
  longint hold_cycles;
  longint first_contention;
  longint last_contention;
  int     staging_most;

  initial begin
    contention       = 0;
    hold_cycles      = 0;
    first_contention = -1;
    last_contention  = -1;
    staging_most     = 0;
  end

  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on && voq_tb.rst_n) begin
      if (voq_tb.dut.u_slice_5.u_staging.first_ready
          && voq_tb.dut.u_slice_5.u_staging.read_hit[voq_tb.dut.u_slice_5.u_staging.first_bank]) begin
        if (first_contention < 0 && test_name == "full_buffer")
          $display("PROBE slice 5 first contention in cycle %0d on bank %0d, free pages by bank %0d %0d %0d %0d",
                   voq_tb.cycle + 1, voq_tb.dut.u_slice_5.u_staging.first_bank,
                   voq_tb.dut.u_slice_5.u_free_pages.free_count[0], voq_tb.dut.u_slice_5.u_free_pages.free_count[1],
                   voq_tb.dut.u_slice_5.u_free_pages.free_count[2], voq_tb.dut.u_slice_5.u_free_pages.free_count[3]);
        if (first_contention < 0)
          first_contention = voq_tb.cycle + 1;
        last_contention = voq_tb.cycle + 1;
        contention++;
      end
      if (voq_tb.dut.u_slice_5.in_hold)
        hold_cycles++;
      if (int'(voq_tb.dut.u_slice_5.u_staging.count) > staging_most)
        staging_most = int'(voq_tb.dut.u_slice_5.u_staging.count);
    end
  end

  // CLAIMS ON SLICE 0
  longint claim_cycles;
  longint claim_run;
  longint claim_longest;

  initial begin
    claim_cycles  = 0;
    claim_run     = 0;
    claim_longest = 0;
  end

  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on && voq_tb.rst_n) begin
      if (voq_tb.dut.u_admit.claim_valid[0] && voq_tb.dut.u_admit.claim_target[0][0]) begin
        claim_cycles++;
        claim_run++;
        if (claim_run > claim_longest)
          claim_longest = claim_run;
      end
      else
        claim_run = 0;
    end
  end

  // TRACKER SLOTS
  // Slots of the deferred-enqueue tracker busy at once, the most in each slice, and the most
  // rows that slice 7 holds in staging, the writer's stage and its input register.
  int tracker_most[SLICES];
  int rows_held_7;

  initial begin
    foreach (tracker_most[s])
      tracker_most[s] = 0;
    rows_held_7 = 0;
  end

  always @(negedge voq_tb.clk) begin
    int busy[SLICES];
    int rows;
    if (voq_tb.checks_on && voq_tb.rst_n) begin
      busy[0] = $countones(voq_tb.dut.u_slice_0.u_tracker.slot_valid);
      busy[1] = $countones(voq_tb.dut.u_slice_1.u_tracker.slot_valid);
      busy[2] = $countones(voq_tb.dut.u_slice_2.u_tracker.slot_valid);
      busy[3] = $countones(voq_tb.dut.u_slice_3.u_tracker.slot_valid);
      busy[4] = $countones(voq_tb.dut.u_slice_4.u_tracker.slot_valid);
      busy[5] = $countones(voq_tb.dut.u_slice_5.u_tracker.slot_valid);
      busy[6] = $countones(voq_tb.dut.u_slice_6.u_tracker.slot_valid);
      busy[7] = $countones(voq_tb.dut.u_slice_7.u_tracker.slot_valid);
      foreach (busy[s])
        if (busy[s] > tracker_most[s])
          tracker_most[s] = busy[s];
      rows = int'(voq_tb.dut.u_slice_7.u_staging.count) + int'(voq_tb.dut.u_slice_7.row_pending)
           + int'(voq_tb.dut.u_slice_7.beat_valid);
      if (rows > rows_held_7)
        rows_held_7 = rows;
    end
  end

  // ENQUEUES CUT BY A CORE RESET
  // Cycles in which slice 3 has an enqueue in the last stage of its pointer pipeline that the
  // reset has already made invalid.
  int enqueue_cut;

  initial
    enqueue_cut = 0;

  always @(negedge voq_tb.clk)
    if (voq_tb.checks_on && voq_tb.dut.u_slice_3.u_pointers.s4_enqueue && !voq_tb.dut.u_slice_3.u_pointers.s4_valid)
      enqueue_cut++;

  // STROBES
  // A strobe registered at a slice edge must find the slice's core busy, because the reader
  // holds its packet until the last strobe. Also counted: cycles in which a core reset reaches
  // a slice with a port 1 strobe still in its edge register.
  int strobes;
  int idle_strobes;
  int cut_strobes;

  initial begin
    strobes      = 0;
    idle_strobes = 0;
    cut_strobes  = 0;
  end

  function automatic void strobe_cycle(int slice, bit reset_n, logic [1:0] strobe, bit core_busy);
    if (!reset_n && strobe[1])
      cut_strobes++;
    if (reset_n && strobe != 2'b00) begin
      strobes++;
      if (!core_busy) begin
        idle_strobes++;
        if (idle_strobes <= 5)
          probe_fail($sformatf("slice %0d strobed in cycle %0d while its core was idle", slice, voq_tb.cycle + 1));
      end
    end
  endfunction

  // LINK WORDS
  // Every read of a slice's link macro follows a write of that word since the word was last
  // read. A reader prefetch never meets a waiting write of its page; the closest approach is
  // the fewest cycles from a link write joining the write queue to a prefetch of its page.
  bit     link_written[SLICES][256];
  longint link_queued[SLICES][256];
  int     link_reads;
  int     link_rereads;
  int     prefetch_waits;
  longint prefetch_closest;

  initial begin
    foreach (link_written[s, w]) begin
      link_written[s][w] = 1;
      link_queued[s][w]  = -1;
    end
    link_reads       = 0;
    link_rereads     = 0;
    prefetch_waits   = 0;
    prefetch_closest = -1;
  end

  function automatic void link_cycle(int slice, bit reset_n, bit alloc_valid, logic [7:0] alloc_page,
                                     bit enqueue_valid, logic [7:0] enqueue_page, bit enable, bit write,
                                     logic [7:0] address, bit prefetch_request, bit prefetch_pending,
                                     bit prefetch_grant, logic [7:0] prefetch_page);
    if (!reset_n)
      return;
    if (alloc_valid)
      link_queued[slice][alloc_page] = voq_tb.cycle;
    if (enqueue_valid)
      link_queued[slice][enqueue_page] = voq_tb.cycle;
    if (enable && write)
      link_written[slice][address] = 1;
    else if (enable) begin
      link_reads++;
      if (!link_written[slice][address]) begin
        link_rereads++;
        if (link_rereads <= 5)
          probe_fail($sformatf("slice %0d read link word %0h in cycle %0d without a write since its last read",
                               slice, address, voq_tb.cycle + 1));
      end
      link_written[slice][address] = 0;
    end
    if (prefetch_request && prefetch_pending)
      prefetch_waits++;
    if (prefetch_grant && link_queued[slice][prefetch_page] >= 0
        && (prefetch_closest < 0 || voq_tb.cycle - link_queued[slice][prefetch_page] < prefetch_closest))
      prefetch_closest = voq_tb.cycle - link_queued[slice][prefetch_page];
  endfunction

  // HEAD FILL QUEUE
  // A dequeue never joins the fill queue while both entries wait, because a dequeue is taken
  // only with fewer than two fills and dequeues ahead of it. Also counted: fills that join as
  // another leaves, those of them whose link word still waits in the write queue, and cycles
  // in which entry 1 waits for its word while another page passes the last pointer stage.
  // A fill that joins an empty fill queue sets entry 0's word-present bit from its own
  // lookup, over the bit that the entry's last occupant left. same_queue must reach a join
  // over a bit left high whose own word is not queued, where a bit kept from before would
  // write the head table with a word that no link read returned, unless the bench stopped
  // on an error first.
  int fill_pushes;
  int full_pushes;
  int fill_crossings;
  int crossing_hits;
  int entry1_passed;
  int empty_joins;
  int joins_over_high;
  int joins_over_low;

  initial begin
    fill_pushes    = 0;
    full_pushes    = 0;
    fill_crossings = 0;
    crossing_hits  = 0;
    entry1_passed  = 0;
    empty_joins     = 0;
    joins_over_high = 0;
    joins_over_low  = 0;
  end

  function automatic void fill_cycle(int slice, bit reset_n, bit push, bit write, bit valid0, bit valid1, logic have0,
                                     bit have1, bit hit, logic [7:0] stage_page, logic [7:0] last1);
    if (!reset_n)
      return;
    if (push) begin
      fill_pushes++;
      if (valid1) begin
        full_pushes++;
        if (full_pushes <= 5)
          probe_fail($sformatf("slice %0d pushed a fill in cycle %0d while both fill entries were busy", slice, voq_tb.cycle + 1));
      end
      if (write && !valid1) begin
        fill_crossings++;
        if (hit)
          crossing_hits++;
      end
      if (!write && !valid0) begin
        empty_joins++;
        if (have0 === 1'b1 && !hit)
          joins_over_high++;
        if (have0 !== 1'b1 && hit)
          joins_over_low++;
      end
    end
    if (valid1 && !have1 && !write && !(push && valid0) && stage_page != last1)
      entry1_passed++;
  endfunction

  // LONE TRACKER SLOT
  // Cycles in which slot 5 of slice 3 is the only slot ready to enqueue and the select is free.
  int lone_slot5;

  initial
    lone_slot5 = 0;

  always @(negedge voq_tb.clk)
    if (voq_tb.checks_on && voq_tb.dut.u_slice_3.reset_n && voq_tb.dut.u_slice_3.u_tracker.ready == 8'h20
        && !voq_tb.dut.u_slice_3.u_tracker.taken)
      lone_slot5++;

  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on) begin
      fill_cycle(0, voq_tb.dut.u_slice_0.reset_n, voq_tb.dut.u_slice_0.u_pointers.push_fill,
                 voq_tb.dut.u_slice_0.u_pointers.fill_write, voq_tb.dut.u_slice_0.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_0.u_pointers.fill_valid[1], voq_tb.dut.u_slice_0.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_0.u_pointers.fill_have[1], voq_tb.dut.u_slice_0.u_pointers.lookup_hit, voq_tb.dut.u_slice_0.u_pointers.s4_page,
                 voq_tb.dut.u_slice_0.u_pointers.fill_last[1]);
      fill_cycle(1, voq_tb.dut.u_slice_1.reset_n, voq_tb.dut.u_slice_1.u_pointers.push_fill,
                 voq_tb.dut.u_slice_1.u_pointers.fill_write, voq_tb.dut.u_slice_1.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_1.u_pointers.fill_valid[1], voq_tb.dut.u_slice_1.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_1.u_pointers.fill_have[1], voq_tb.dut.u_slice_1.u_pointers.lookup_hit, voq_tb.dut.u_slice_1.u_pointers.s4_page,
                 voq_tb.dut.u_slice_1.u_pointers.fill_last[1]);
      fill_cycle(2, voq_tb.dut.u_slice_2.reset_n, voq_tb.dut.u_slice_2.u_pointers.push_fill,
                 voq_tb.dut.u_slice_2.u_pointers.fill_write, voq_tb.dut.u_slice_2.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_2.u_pointers.fill_valid[1], voq_tb.dut.u_slice_2.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_2.u_pointers.fill_have[1], voq_tb.dut.u_slice_2.u_pointers.lookup_hit, voq_tb.dut.u_slice_2.u_pointers.s4_page,
                 voq_tb.dut.u_slice_2.u_pointers.fill_last[1]);
      fill_cycle(3, voq_tb.dut.u_slice_3.reset_n, voq_tb.dut.u_slice_3.u_pointers.push_fill,
                 voq_tb.dut.u_slice_3.u_pointers.fill_write, voq_tb.dut.u_slice_3.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_3.u_pointers.fill_valid[1], voq_tb.dut.u_slice_3.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_3.u_pointers.fill_have[1], voq_tb.dut.u_slice_3.u_pointers.lookup_hit, voq_tb.dut.u_slice_3.u_pointers.s4_page,
                 voq_tb.dut.u_slice_3.u_pointers.fill_last[1]);
      fill_cycle(4, voq_tb.dut.u_slice_4.reset_n, voq_tb.dut.u_slice_4.u_pointers.push_fill,
                 voq_tb.dut.u_slice_4.u_pointers.fill_write, voq_tb.dut.u_slice_4.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_4.u_pointers.fill_valid[1], voq_tb.dut.u_slice_4.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_4.u_pointers.fill_have[1], voq_tb.dut.u_slice_4.u_pointers.lookup_hit, voq_tb.dut.u_slice_4.u_pointers.s4_page,
                 voq_tb.dut.u_slice_4.u_pointers.fill_last[1]);
      fill_cycle(5, voq_tb.dut.u_slice_5.reset_n, voq_tb.dut.u_slice_5.u_pointers.push_fill,
                 voq_tb.dut.u_slice_5.u_pointers.fill_write, voq_tb.dut.u_slice_5.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_5.u_pointers.fill_valid[1], voq_tb.dut.u_slice_5.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_5.u_pointers.fill_have[1], voq_tb.dut.u_slice_5.u_pointers.lookup_hit, voq_tb.dut.u_slice_5.u_pointers.s4_page,
                 voq_tb.dut.u_slice_5.u_pointers.fill_last[1]);
      fill_cycle(6, voq_tb.dut.u_slice_6.reset_n, voq_tb.dut.u_slice_6.u_pointers.push_fill,
                 voq_tb.dut.u_slice_6.u_pointers.fill_write, voq_tb.dut.u_slice_6.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_6.u_pointers.fill_valid[1], voq_tb.dut.u_slice_6.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_6.u_pointers.fill_have[1], voq_tb.dut.u_slice_6.u_pointers.lookup_hit, voq_tb.dut.u_slice_6.u_pointers.s4_page,
                 voq_tb.dut.u_slice_6.u_pointers.fill_last[1]);
      fill_cycle(7, voq_tb.dut.u_slice_7.reset_n, voq_tb.dut.u_slice_7.u_pointers.push_fill,
                 voq_tb.dut.u_slice_7.u_pointers.fill_write, voq_tb.dut.u_slice_7.u_pointers.fill_valid[0],
                 voq_tb.dut.u_slice_7.u_pointers.fill_valid[1], voq_tb.dut.u_slice_7.u_pointers.fill_have[0],
                 voq_tb.dut.u_slice_7.u_pointers.fill_have[1], voq_tb.dut.u_slice_7.u_pointers.lookup_hit, voq_tb.dut.u_slice_7.u_pointers.s4_page,
                 voq_tb.dut.u_slice_7.u_pointers.fill_last[1]);
    end
  end

  // PAGE RELEASE HOLDS
  // Cycles in which fill entry 1 alone holds back the release of the page at the head of the
  // reader's release queue, and cycles in which the head is released while fill entry 0 is busy
  // and the empty entry 1 still names that page without its word.
  int entry1_holds;
  int stale_entry1;

  initial begin
    entry1_holds = 0;
    stale_entry1 = 0;
  end

  function automatic void release_cycle(bit reset_n, logic [2:0] count, bit last, logic [7:0] page, bit blocked,
                                        logic [1:0] held, logic [7:0] held_page0, logic [7:0] held_page1,
                                        bit valid0, bit valid1, bit have1);
    if (!reset_n || count == 3'd0 || !last)
      return;
    if (held[1] && held_page1 == page && !(held[0] && held_page0 == page))
      entry1_holds++;
    if (!blocked && valid0 && !valid1 && !have1 && held_page1 == page)
      stale_entry1++;
  endfunction

  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on) begin
      strobe_cycle(0, voq_tb.dut.u_slice_0.reset_n, voq_tb.dut.u_slice_0.send_strobe, voq_tb.dut.u_slice_0.core_busy);
      strobe_cycle(1, voq_tb.dut.u_slice_1.reset_n, voq_tb.dut.u_slice_1.send_strobe, voq_tb.dut.u_slice_1.core_busy);
      strobe_cycle(2, voq_tb.dut.u_slice_2.reset_n, voq_tb.dut.u_slice_2.send_strobe, voq_tb.dut.u_slice_2.core_busy);
      strobe_cycle(3, voq_tb.dut.u_slice_3.reset_n, voq_tb.dut.u_slice_3.send_strobe, voq_tb.dut.u_slice_3.core_busy);
      strobe_cycle(4, voq_tb.dut.u_slice_4.reset_n, voq_tb.dut.u_slice_4.send_strobe, voq_tb.dut.u_slice_4.core_busy);
      strobe_cycle(5, voq_tb.dut.u_slice_5.reset_n, voq_tb.dut.u_slice_5.send_strobe, voq_tb.dut.u_slice_5.core_busy);
      strobe_cycle(6, voq_tb.dut.u_slice_6.reset_n, voq_tb.dut.u_slice_6.send_strobe, voq_tb.dut.u_slice_6.core_busy);
      strobe_cycle(7, voq_tb.dut.u_slice_7.reset_n, voq_tb.dut.u_slice_7.send_strobe, voq_tb.dut.u_slice_7.core_busy);
    end
  end

  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on) begin
      link_cycle(0, voq_tb.dut.u_slice_0.reset_n,
                 voq_tb.dut.u_slice_0.u_links.alloc_valid, voq_tb.dut.u_slice_0.u_links.alloc_page,
                 voq_tb.dut.u_slice_0.u_links.enqueue_valid, voq_tb.dut.u_slice_0.u_links.enqueue_page,
                 voq_tb.dut.u_slice_0.u_links.port_enable, voq_tb.dut.u_slice_0.u_links.port_write,
                 voq_tb.dut.u_slice_0.u_links.port_address, voq_tb.dut.u_slice_0.u_links.prefetch_request,
                 voq_tb.dut.u_slice_0.u_links.prefetch_pending, voq_tb.dut.u_slice_0.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_0.u_links.prefetch_page);
      link_cycle(1, voq_tb.dut.u_slice_1.reset_n,
                 voq_tb.dut.u_slice_1.u_links.alloc_valid, voq_tb.dut.u_slice_1.u_links.alloc_page,
                 voq_tb.dut.u_slice_1.u_links.enqueue_valid, voq_tb.dut.u_slice_1.u_links.enqueue_page,
                 voq_tb.dut.u_slice_1.u_links.port_enable, voq_tb.dut.u_slice_1.u_links.port_write,
                 voq_tb.dut.u_slice_1.u_links.port_address, voq_tb.dut.u_slice_1.u_links.prefetch_request,
                 voq_tb.dut.u_slice_1.u_links.prefetch_pending, voq_tb.dut.u_slice_1.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_1.u_links.prefetch_page);
      link_cycle(2, voq_tb.dut.u_slice_2.reset_n,
                 voq_tb.dut.u_slice_2.u_links.alloc_valid, voq_tb.dut.u_slice_2.u_links.alloc_page,
                 voq_tb.dut.u_slice_2.u_links.enqueue_valid, voq_tb.dut.u_slice_2.u_links.enqueue_page,
                 voq_tb.dut.u_slice_2.u_links.port_enable, voq_tb.dut.u_slice_2.u_links.port_write,
                 voq_tb.dut.u_slice_2.u_links.port_address, voq_tb.dut.u_slice_2.u_links.prefetch_request,
                 voq_tb.dut.u_slice_2.u_links.prefetch_pending, voq_tb.dut.u_slice_2.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_2.u_links.prefetch_page);
      link_cycle(3, voq_tb.dut.u_slice_3.reset_n,
                 voq_tb.dut.u_slice_3.u_links.alloc_valid, voq_tb.dut.u_slice_3.u_links.alloc_page,
                 voq_tb.dut.u_slice_3.u_links.enqueue_valid, voq_tb.dut.u_slice_3.u_links.enqueue_page,
                 voq_tb.dut.u_slice_3.u_links.port_enable, voq_tb.dut.u_slice_3.u_links.port_write,
                 voq_tb.dut.u_slice_3.u_links.port_address, voq_tb.dut.u_slice_3.u_links.prefetch_request,
                 voq_tb.dut.u_slice_3.u_links.prefetch_pending, voq_tb.dut.u_slice_3.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_3.u_links.prefetch_page);
      link_cycle(4, voq_tb.dut.u_slice_4.reset_n,
                 voq_tb.dut.u_slice_4.u_links.alloc_valid, voq_tb.dut.u_slice_4.u_links.alloc_page,
                 voq_tb.dut.u_slice_4.u_links.enqueue_valid, voq_tb.dut.u_slice_4.u_links.enqueue_page,
                 voq_tb.dut.u_slice_4.u_links.port_enable, voq_tb.dut.u_slice_4.u_links.port_write,
                 voq_tb.dut.u_slice_4.u_links.port_address, voq_tb.dut.u_slice_4.u_links.prefetch_request,
                 voq_tb.dut.u_slice_4.u_links.prefetch_pending, voq_tb.dut.u_slice_4.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_4.u_links.prefetch_page);
      link_cycle(5, voq_tb.dut.u_slice_5.reset_n,
                 voq_tb.dut.u_slice_5.u_links.alloc_valid, voq_tb.dut.u_slice_5.u_links.alloc_page,
                 voq_tb.dut.u_slice_5.u_links.enqueue_valid, voq_tb.dut.u_slice_5.u_links.enqueue_page,
                 voq_tb.dut.u_slice_5.u_links.port_enable, voq_tb.dut.u_slice_5.u_links.port_write,
                 voq_tb.dut.u_slice_5.u_links.port_address, voq_tb.dut.u_slice_5.u_links.prefetch_request,
                 voq_tb.dut.u_slice_5.u_links.prefetch_pending, voq_tb.dut.u_slice_5.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_5.u_links.prefetch_page);
      link_cycle(6, voq_tb.dut.u_slice_6.reset_n,
                 voq_tb.dut.u_slice_6.u_links.alloc_valid, voq_tb.dut.u_slice_6.u_links.alloc_page,
                 voq_tb.dut.u_slice_6.u_links.enqueue_valid, voq_tb.dut.u_slice_6.u_links.enqueue_page,
                 voq_tb.dut.u_slice_6.u_links.port_enable, voq_tb.dut.u_slice_6.u_links.port_write,
                 voq_tb.dut.u_slice_6.u_links.port_address, voq_tb.dut.u_slice_6.u_links.prefetch_request,
                 voq_tb.dut.u_slice_6.u_links.prefetch_pending, voq_tb.dut.u_slice_6.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_6.u_links.prefetch_page);
      link_cycle(7, voq_tb.dut.u_slice_7.reset_n,
                 voq_tb.dut.u_slice_7.u_links.alloc_valid, voq_tb.dut.u_slice_7.u_links.alloc_page,
                 voq_tb.dut.u_slice_7.u_links.enqueue_valid, voq_tb.dut.u_slice_7.u_links.enqueue_page,
                 voq_tb.dut.u_slice_7.u_links.port_enable, voq_tb.dut.u_slice_7.u_links.port_write,
                 voq_tb.dut.u_slice_7.u_links.port_address, voq_tb.dut.u_slice_7.u_links.prefetch_request,
                 voq_tb.dut.u_slice_7.u_links.prefetch_pending, voq_tb.dut.u_slice_7.u_links.prefetch_grant,
                 voq_tb.dut.u_slice_7.u_links.prefetch_page);
    end
  end
  always @(negedge voq_tb.clk) begin
    if (voq_tb.checks_on) begin
      release_cycle(voq_tb.dut.u_slice_0.reset_n, voq_tb.dut.u_slice_0.u_reader.release_count,
                    voq_tb.dut.u_slice_0.u_reader.release_last[voq_tb.dut.u_slice_0.u_reader.release_head],
                    voq_tb.dut.u_slice_0.u_reader.release_page[voq_tb.dut.u_slice_0.u_reader.release_head],
                    voq_tb.dut.u_slice_0.u_reader.release_blocked, voq_tb.dut.u_slice_0.fill_held,
                    voq_tb.dut.u_slice_0.fill_held_page[0], voq_tb.dut.u_slice_0.fill_held_page[1],
                    voq_tb.dut.u_slice_0.u_pointers.fill_valid[0], voq_tb.dut.u_slice_0.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_0.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_1.reset_n, voq_tb.dut.u_slice_1.u_reader.release_count,
                    voq_tb.dut.u_slice_1.u_reader.release_last[voq_tb.dut.u_slice_1.u_reader.release_head],
                    voq_tb.dut.u_slice_1.u_reader.release_page[voq_tb.dut.u_slice_1.u_reader.release_head],
                    voq_tb.dut.u_slice_1.u_reader.release_blocked, voq_tb.dut.u_slice_1.fill_held,
                    voq_tb.dut.u_slice_1.fill_held_page[0], voq_tb.dut.u_slice_1.fill_held_page[1],
                    voq_tb.dut.u_slice_1.u_pointers.fill_valid[0], voq_tb.dut.u_slice_1.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_1.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_2.reset_n, voq_tb.dut.u_slice_2.u_reader.release_count,
                    voq_tb.dut.u_slice_2.u_reader.release_last[voq_tb.dut.u_slice_2.u_reader.release_head],
                    voq_tb.dut.u_slice_2.u_reader.release_page[voq_tb.dut.u_slice_2.u_reader.release_head],
                    voq_tb.dut.u_slice_2.u_reader.release_blocked, voq_tb.dut.u_slice_2.fill_held,
                    voq_tb.dut.u_slice_2.fill_held_page[0], voq_tb.dut.u_slice_2.fill_held_page[1],
                    voq_tb.dut.u_slice_2.u_pointers.fill_valid[0], voq_tb.dut.u_slice_2.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_2.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_3.reset_n, voq_tb.dut.u_slice_3.u_reader.release_count,
                    voq_tb.dut.u_slice_3.u_reader.release_last[voq_tb.dut.u_slice_3.u_reader.release_head],
                    voq_tb.dut.u_slice_3.u_reader.release_page[voq_tb.dut.u_slice_3.u_reader.release_head],
                    voq_tb.dut.u_slice_3.u_reader.release_blocked, voq_tb.dut.u_slice_3.fill_held,
                    voq_tb.dut.u_slice_3.fill_held_page[0], voq_tb.dut.u_slice_3.fill_held_page[1],
                    voq_tb.dut.u_slice_3.u_pointers.fill_valid[0], voq_tb.dut.u_slice_3.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_3.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_4.reset_n, voq_tb.dut.u_slice_4.u_reader.release_count,
                    voq_tb.dut.u_slice_4.u_reader.release_last[voq_tb.dut.u_slice_4.u_reader.release_head],
                    voq_tb.dut.u_slice_4.u_reader.release_page[voq_tb.dut.u_slice_4.u_reader.release_head],
                    voq_tb.dut.u_slice_4.u_reader.release_blocked, voq_tb.dut.u_slice_4.fill_held,
                    voq_tb.dut.u_slice_4.fill_held_page[0], voq_tb.dut.u_slice_4.fill_held_page[1],
                    voq_tb.dut.u_slice_4.u_pointers.fill_valid[0], voq_tb.dut.u_slice_4.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_4.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_5.reset_n, voq_tb.dut.u_slice_5.u_reader.release_count,
                    voq_tb.dut.u_slice_5.u_reader.release_last[voq_tb.dut.u_slice_5.u_reader.release_head],
                    voq_tb.dut.u_slice_5.u_reader.release_page[voq_tb.dut.u_slice_5.u_reader.release_head],
                    voq_tb.dut.u_slice_5.u_reader.release_blocked, voq_tb.dut.u_slice_5.fill_held,
                    voq_tb.dut.u_slice_5.fill_held_page[0], voq_tb.dut.u_slice_5.fill_held_page[1],
                    voq_tb.dut.u_slice_5.u_pointers.fill_valid[0], voq_tb.dut.u_slice_5.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_5.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_6.reset_n, voq_tb.dut.u_slice_6.u_reader.release_count,
                    voq_tb.dut.u_slice_6.u_reader.release_last[voq_tb.dut.u_slice_6.u_reader.release_head],
                    voq_tb.dut.u_slice_6.u_reader.release_page[voq_tb.dut.u_slice_6.u_reader.release_head],
                    voq_tb.dut.u_slice_6.u_reader.release_blocked, voq_tb.dut.u_slice_6.fill_held,
                    voq_tb.dut.u_slice_6.fill_held_page[0], voq_tb.dut.u_slice_6.fill_held_page[1],
                    voq_tb.dut.u_slice_6.u_pointers.fill_valid[0], voq_tb.dut.u_slice_6.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_6.u_pointers.fill_have[1]);
      release_cycle(voq_tb.dut.u_slice_7.reset_n, voq_tb.dut.u_slice_7.u_reader.release_count,
                    voq_tb.dut.u_slice_7.u_reader.release_last[voq_tb.dut.u_slice_7.u_reader.release_head],
                    voq_tb.dut.u_slice_7.u_reader.release_page[voq_tb.dut.u_slice_7.u_reader.release_head],
                    voq_tb.dut.u_slice_7.u_reader.release_blocked, voq_tb.dut.u_slice_7.fill_held,
                    voq_tb.dut.u_slice_7.fill_held_page[0], voq_tb.dut.u_slice_7.fill_held_page[1],
                    voq_tb.dut.u_slice_7.u_pointers.fill_valid[0], voq_tb.dut.u_slice_7.u_pointers.fill_valid[1],
                    voq_tb.dut.u_slice_7.u_pointers.fill_have[1]);
    end
  end

  // POWER-ON
  // The edges around the end of each power-on in the ring_reset run, with the credit pulse of
  // port 0 at its pin, in the five input registers and in the count.
  string  history[$];
  bit     pins_were_low;
  int     after_end;

  initial begin
    pins_were_low = 0;
    after_end     = 0;
  end

  always @(negedge voq_tb.clk) begin
    string line;
    if (test_name == "ring_reset" && voq_tb.checks_on) begin
      line = $sformatf("PROBE edge %0d: rst_n %0b ring_rst_n %0b egr0_credit %0b registers %05b power_on %0b credit_count %0d",
                       voq_tb.cycle + 1, voq_tb.rst_n, voq_tb.ring_rst_n, voq_tb.egr0_credit,
                       {voq_tb.dut.u_egress.credit_delay[4][0], voq_tb.dut.u_egress.credit_delay[3][0],
                        voq_tb.dut.u_egress.credit_delay[2][0], voq_tb.dut.u_egress.credit_delay[1][0],
                        voq_tb.dut.u_egress.credit_delay[0][0]},
                       voq_tb.dut.power_on, voq_tb.dut.u_port_arb.credit_count[0]);
      if (!voq_tb.rst_n && !voq_tb.ring_rst_n)
        pins_were_low = 1;
      if (pins_were_low && (voq_tb.rst_n || voq_tb.ring_rst_n) || after_end > 0) begin
        while (history.size() > 0)
          $display("%s", history.pop_front());
        $display("%s", line);
        if (pins_were_low && !voq_tb.dut.power_on && voq_tb.rst_n && voq_tb.ring_rst_n) begin
          pins_were_low = 0;
          after_end     = 7;
        end
        if (after_end > 0)
          after_end--;
      end
      else begin
        history.push_back(line);
        if (history.size() > 3)
          void'(history.pop_front());
      end
    end
  end

  // THRESHOLD COPIES
  // Changes of the queue page limit that slices 4 and 5 use in the core domain, against the
  // reset pins.
  logic [8:0] limit_seen[2];
  bit         limit_known;

  initial
    limit_known = 0;

  always @(negedge voq_tb.clk) begin
    logic [8:0] limit_now[2];
    if ((test_name == "ring_reset" || test_name == "core_reset") && voq_tb.checks_on) begin
      limit_now[0] = voq_tb.dut.u_slice_4.page_limit;
      limit_now[1] = voq_tb.dut.u_slice_5.page_limit;
      for (int k = 0; k < 2; k++)
        if (limit_known && limit_now[k] !== limit_seen[k])
          $display("PROBE cycle %0d: slice %0d core page limit %0d, rst_n %0b ring_rst_n %0b",
                   voq_tb.cycle + 1, 4 + k, limit_now[k], voq_tb.rst_n, voq_tb.ring_rst_n);
      limit_seen  = limit_now;
      limit_known = 1;
    end
  end

  always @(voq_tb.rst_n or voq_tb.ring_rst_n)
    if ((test_name == "ring_reset" || test_name == "core_reset") && voq_tb.checks_on)
      $display("PROBE cycle %0d: rst_n %0b ring_rst_n %0b", voq_tb.cycle + 1, voq_tb.rst_n, voq_tb.ring_rst_n);

  // VERDICT
  final begin
    check_launches();
    $display("PROBE tracker: most slots busy by slice %0d %0d %0d %0d %0d %0d %0d %0d; slice 7 held at most %0d rows",
             tracker_most[0], tracker_most[1], tracker_most[2], tracker_most[3],
             tracker_most[4], tracker_most[5], tracker_most[6], tracker_most[7], rows_held_7);
    foreach (tracker_most[s])
      if (tracker_most[s] > TRACKER_MOST)
        probe_fail($sformatf("slice %0d had %0d tracker slots busy, more than %0d", s, tracker_most[s], TRACKER_MOST));
    $display("PROBE strobes: %0d registered at the slice edges, %0d into an idle core; %0d cut by a core reset on port 1",
             strobes, idle_strobes, cut_strobes);
    if (prefetch_closest >= 0)
      $display("PROBE links: %0d reads, %0d without a write since the last read; %0d prefetch requests met a waiting write, the closest prefetch came %0d cycles after its page's write was queued",
               link_reads, link_rereads, prefetch_waits, prefetch_closest);
    else
      $display("PROBE links: %0d reads, %0d without a write since the last read; %0d prefetch requests met a waiting write, no prefetch read a page whose write was queued in the run",
               link_reads, link_rereads, prefetch_waits);
    $display("PROBE release: %0d cycles held by fill entry 1 alone, %0d cycles released past an empty entry 1 that names the page",
             entry1_holds, stale_entry1);
    $display("PROBE fills: %0d pushed, %0d into a full queue, %0d as another left (%0d of them with the link word still queued); entry 1 passed by another page %0d cycles",
             fill_pushes, full_pushes, fill_crossings, crossing_hits, entry1_passed);
    $display("PROBE fills into an empty queue: %0d, %0d over a word-present bit left high with their word not queued, %0d over a bit left low with their word queued",
             empty_joins, joins_over_high, joins_over_low);
    $display("PROBE slice 3: slot 5 alone ready to enqueue in %0d cycles", lone_slot5);
    if (prefetch_waits > 0)
      probe_fail($sformatf("%0d prefetch requests met a waiting write of their page", prefetch_waits));
    // A run stops soon after the bench's first error, so the reach is judged only without one
    if (test_name == "same_queue" && voq_tb.model.errors == 0 && joins_over_high == 0)
      probe_fail("no fill joined an empty fill queue over a word-present bit left high");
    if (test_name == "core_reset" && cut_strobes == 0)
      probe_fail("no core reset reached a slice with a port 1 strobe in its edge register");
    if (test_name == "core_reset") begin
      $display("PROBE slice 3: %0d cycles with an enqueue cut by a core reset in the last pointer stage", enqueue_cut);
      if (enqueue_cut == 0)
        probe_fail("no core reset reached slice 3 with an enqueue in its last pointer stage");
    end
    if (test_name == "full_buffer") begin
      $display("PROBE slice 5: %0d cycles of a read against a waiting write on one bank, cycles %0d to %0d; in_hold high %0d cycles; staging held at most %0d rows",
               contention, first_contention, last_contention, hold_cycles, staging_most);
      $display("PROBE slice 0: claimed by stream 0 for %0d cycles, the longest claim %0d cycles", claim_cycles, claim_longest);
      if (contention < CONTENTION_LEAST)
        probe_fail($sformatf("slice 5 saw %0d cycles of bank contention, fewer than %0d", contention, CONTENTION_LEAST));
      if (hold_cycles == 0)
        probe_fail("slice 5 never raised in_hold");
      if (claim_longest == 0)
        probe_fail("stream 0 never claimed slice 0");
      if (lone_slot5 == 0)
        probe_fail("slot 5 of slice 3 was never the only slot ready to enqueue");
      if (stale_entry1 == 0)
        probe_fail("no slice released a page past an empty fill entry 1 that names it");
      if (tracker_most[7] < TRACKER_MOST)
        probe_fail($sformatf("slice 7 had at most %0d tracker slots busy, fewer than %0d", tracker_most[7], TRACKER_MOST));
    end
    if (failures == 0)
      $display("PROBE PASS");
  end

endmodule

bind voq_tb voq_probes u_probes ();
