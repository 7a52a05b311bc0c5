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
      if (tracker_most[7] < TRACKER_MOST)
        probe_fail($sformatf("slice 7 had at most %0d tracker slots busy, fewer than %0d", tracker_most[7], TRACKER_MOST));
    end
    if (failures == 0)
      $display("PROBE PASS");
  end

endmodule

bind voq_tb voq_probes u_probes ();
