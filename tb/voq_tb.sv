module voq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import voq_ref_pkg::*;
  import voq_agent_pkg::*;

  // The receiver buffer is the minimum that the interface notes state for the egress credit loop.
  localparam int  RECEIVER_BEATS   = 15;     // minimum receiver buffer of the interface notes
  localparam int  RESET_ENTRY      = 6;      // clk edges before a core reset must show at the ports
  localparam int  RING_RESET_ENTRY = 8;      // ring_clk edges before a ring reset must show at ring_out
  localparam int  READY_TIMEOUT    = 3000;
  localparam int  CORE_INIT        = 34;     // clk cycles from rst_n rising to ingN_ready after a core reset alone
  localparam int  RING_TIMEOUT     = 2000;
  localparam int  WATCHDOG         = 40000;
  localparam int  QUIET_CYCLES     = 64;     // counter snapshots and thresholds settle within this
  localparam real RING_HALF_NS     = 2.0;

  // PINS
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         ing0_valid;
  logic         ing0_ready;
  logic [255:0] ing0_data;
  logic [10:0]  ing0_queue;
  logic         ing0_sop;
  logic         ing0_eop;
  logic [13:0]  ing0_bytes;
  logic         ing1_valid;
  logic         ing1_ready;
  logic [255:0] ing1_data;
  logic [10:0]  ing1_queue;
  logic         ing1_sop;
  logic         ing1_eop;
  logic [13:0]  ing1_bytes;
  logic         egr0_valid;
  logic [255:0] egr0_data;
  logic [10:0]  egr0_queue;
  logic         egr0_sop;
  logic         egr0_eop;
  logic [13:0]  egr0_bytes;
  logic         egr0_credit;
  logic         egr1_valid;
  logic [255:0] egr1_data;
  logic [10:0]  egr1_queue;
  logic         egr1_sop;
  logic         egr1_eop;
  logic [13:0]  egr1_bytes;
  logic         egr1_credit;
  logic         ring_in_valid;
  logic [41:0]  ring_in_data;
  logic         ring_out_valid;
  logic [41:0]  ring_out_data;

  voq_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (ing0_valid),
    .ing0_ready     (ing0_ready),
    .ing0_data      (ing0_data),
    .ing0_queue     (ing0_queue),
    .ing0_sop       (ing0_sop),
    .ing0_eop       (ing0_eop),
    .ing0_bytes     (ing0_bytes),
    .ing1_valid     (ing1_valid),
    .ing1_ready     (ing1_ready),
    .ing1_data      (ing1_data),
    .ing1_queue     (ing1_queue),
    .ing1_sop       (ing1_sop),
    .ing1_eop       (ing1_eop),
    .ing1_bytes     (ing1_bytes),
    .egr0_valid     (egr0_valid),
    .egr0_data      (egr0_data),
    .egr0_queue     (egr0_queue),
    .egr0_sop       (egr0_sop),
    .egr0_eop       (egr0_eop),
    .egr0_bytes     (egr0_bytes),
    .egr0_credit    (egr0_credit),
    .egr1_valid     (egr1_valid),
    .egr1_data      (egr1_data),
    .egr1_queue     (egr1_queue),
    .egr1_sop       (egr1_sop),
    .egr1_eop       (egr1_eop),
    .egr1_bytes     (egr1_bytes),
    .egr1_credit    (egr1_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CLOCKS
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk starts off the clk grid, as the two are unrelated
  real ring_half_ns;

  initial begin
    ring_half_ns = RING_HALF_NS;
    ring_clk     = 0;
    #1.3;
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // BENCH STATE
  voq_ref_model model;
  voq_random    random;
  voq_source    source[2];
  voq_receiver  receiver[2];
  string        test_name;
  int           seed;
  int           max_errors;
  bit           verdict_given;
  bit           keep_going;

  longint       cycle;
  longint       watchdog;
  longint       first_error_cycle;
  bit           checks_on;
  bit           reset_acted;     // the first core reset has reached the outputs
  int           reset_edges;
  bit           awaiting_ready[2];
  longint       ready_up_cycle[2];
  longint       first_take_cycle[2];
  int           stall_run[2];
  int           stall_max;
  longint       last_ingress;

  // throughput window
  longint       window_from;
  longint       window_to;
  longint       window_in;
  longint       window_out;
  longint       window_stall[2];
  real          window_from_ns;
  real          window_to_ns;

  // ring
  longint       ring_cycle;
  int           ring_reset_edges;
  bit           ring_reset_acted;  // the first ring reset has reached ring_out
  logic [41:0]  ring_send_word[$];
  int           ring_send_seq[$];
  logic [41:0]  ring_wait_word[$];
  int           ring_wait_seq[$];
  logic [41:0]  ring_reply[int];
  longint       ring_wait_taken[$];
  int           ring_next_seq;
  int           ring_pin_seq;
  bit           ring_pin_drop;
  int           ring_dropped;
  int           ring_latency;
  int           reset_entry;

  initial begin
    rst_n         = 0;
    ring_rst_n    = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = '0;
    ing0_valid    = 0;
    ing0_data     = '0;
    ing0_queue    = '0;
    ing0_sop      = 0;
    ing0_eop      = 0;
    ing0_bytes    = '0;
    ing1_valid    = 0;
    ing1_data     = '0;
    ing1_queue    = '0;
    ing1_sop      = 0;
    ing1_eop      = 0;
    ing1_bytes    = '0;
    egr0_credit   = 0;
    egr1_credit   = 0;
    ring_in_valid = 0;
    ring_in_data  = '0;
  end

  // FAILURE
  // $finish lets the current time step run on, so the verdict is printed once only.
  function automatic void verdict(bit pass, string text);
    if (verdict_given)
      return;
    verdict_given = 1;
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s", test_name, text);
    $finish;
  endfunction

  function automatic void fail_now(string text);
    if (!verdict_given)
      $display("ERROR cycle %0d: %s", cycle, text);
    verdict(0, text);
  endfunction

  // A run stops soon after its first error unless +max_errors asks for more.
  function automatic void error_limit();
    if (model.errors == 0)
      return;
    if (first_error_cycle < 0)
      first_error_cycle = cycle;
    if (model.errors >= max_errors || (!keep_going && cycle > first_error_cycle + 200))
      verdict(0, $sformatf("%0d errors", model.errors));
  endfunction

  // CLOCK EDGE
  // Outputs are read as the edge found them; inputs for the next cycle are set with nonblocking writes.
  always @(posedge clk) begin
    bit ready[2];
    bit take[2];

    cycle++;
    model.cycle = cycle;
    if (cycle > watchdog)
      fail_now($sformatf("watchdog: the run passed %0d cycles", watchdog));
    error_limit();

    // core reset entry and exit
    if (!rst_n) begin
      if (reset_edges == 0 && checks_on)
        model.core_reset_assert();
      reset_edges++;
      awaiting_ready[0] = 1;
      awaiting_ready[1] = 1;
    end
    else begin
      if (reset_edges > 0) begin
        model.core_reset_release();
        if (checks_on && (ing0_ready !== 1'b0 || ing1_ready !== 1'b0))
          model.error("ingress ready is high in the first cycle after the core reset");
      end
      reset_edges = 0;
    end
    if (reset_edges > 0 && reset_entry < 0 && ing0_ready === 1'b0 && ing1_ready === 1'b0
        && egr0_valid === 1'b0 && egr1_valid === 1'b0)
      reset_entry = reset_edges;
    if (reset_edges > RESET_ENTRY)
      reset_acted = 1;
    if (reset_edges > RESET_ENTRY) begin
      if (ing0_ready !== 1'b0 || ing1_ready !== 1'b0)
        model.error("ingress ready is not low during the core reset");
      if ({egr0_valid, egr0_sop, egr0_eop, egr1_valid, egr1_sop, egr1_eop} !== 6'b0)
        model.error("egress valid, sop or eop is not low during the core reset");
    end
    if (checks_on && rst_n) begin
      if ($isunknown({ing0_ready, ing1_ready, egr0_valid, egr1_valid}))
        model.error("ready or valid is unknown");
      if (egr0_valid === 1'b1 && $isunknown({egr0_sop, egr0_eop, egr0_queue, egr0_bytes}))
        model.error("egress 0 control is unknown");
      if (egr1_valid === 1'b1 && $isunknown({egr1_sop, egr1_eop, egr1_queue, egr1_bytes}))
        model.error("egress 1 control is unknown");
    end

    // ingress
    // Outputs are judged only once the first reset has acted, since the block starts in any state.
    ready[0] = reset_acted && ing0_ready === 1'b1;
    ready[1] = reset_acted && ing1_ready === 1'b1;
    for (int s = 0; s < 2; s++) begin
      take[s] = source[s].valid && ready[s];
      if (ready[s] && awaiting_ready[s] && rst_n) begin
        awaiting_ready[s] = 0;
        ready_up_cycle[s] = cycle;
        first_take_cycle[s] = -1;
      end
      if (take[s] && first_take_cycle[s] < 0)
        first_take_cycle[s] = cycle;
      if (take[s])
        last_ingress = cycle;
      if (source[s].valid && !ready[s] && rst_n)
        stall_run[s]++;
      else
        stall_run[s] = 0;
      if (stall_run[s] > stall_max)
        stall_max = stall_run[s];
      if (ready[s])
        model.ingress_ready(s);
      source[s].clock(ready[s]);
    end

    // egress
    if (reset_acted && egr0_valid === 1'b1) begin
      receiver[0].clock(1);
      model.egress_beat(0, egr0_data, int'(egr0_queue), egr0_sop, egr0_eop, int'(egr0_bytes));
    end
    if (reset_acted && egr1_valid === 1'b1) begin
      receiver[1].clock(1);
      model.egress_beat(1, egr1_data, int'(egr1_queue), egr1_sop, egr1_eop, int'(egr1_bytes));
    end

    // credits, which the block counts in every cycle
    if (egr0_credit)
      model.credit(0);
    if (egr1_credit)
      model.credit(1);

    // throughput window
    if (cycle == window_from)
      window_from_ns = $realtime;
    if (cycle == window_to)
      window_to_ns = $realtime;
    if (cycle >= window_from && cycle < window_to) begin
      window_in  += longint'(take[0]) + longint'(take[1]);
      window_out += longint'(egr0_valid === 1'b1) + longint'(egr1_valid === 1'b1);
      for (int s = 0; s < 2; s++)
        window_stall[s] += longint'(source[s].valid && !take[s]);
    end

    // next cycle
    for (int s = 0; s < 2; s++)
      source[s].next();
    receiver[0].next();
    receiver[1].next();
    ing0_valid  <= source[0].valid;
    ing0_data   <= source[0].data;
    ing0_queue  <= source[0].queue;
    ing0_sop    <= source[0].sop;
    ing0_eop    <= source[0].eop;
    ing0_bytes  <= source[0].bytes;
    ing1_valid  <= source[1].valid;
    ing1_data   <= source[1].data;
    ing1_queue  <= source[1].queue;
    ing1_sop    <= source[1].sop;
    ing1_eop    <= source[1].eop;
    ing1_bytes  <= source[1].bytes;
    egr0_credit <= receiver[0].credit;
    egr1_credit <= receiver[1].credit;
  end

  // RING
  function automatic logic [41:0] ring_word(bit write, int hop, int address, longint data);
    return {write, 1'b0, 4'(hop), 4'(address), 32'(data)};
  endfunction

  function automatic void ring_response(logic [41:0] word);
    logic [41:0] sent;
    logic [41:0] expected;
    int          hop;
    int          seq;
    int          latency;

    if (ring_wait_word.size() == 0) begin
      model.error($sformatf("ring_out word 0x%011h with no word outstanding", word));
      return;
    end
    sent     = ring_wait_word.pop_front();
    seq      = ring_wait_seq.pop_front();
    latency  = int'(ring_cycle - ring_wait_taken.pop_front());
    hop      = int'(sent[39:36]);
    expected = sent;
    if (ring_latency < 0)
      ring_latency = latency;
    else if (latency != ring_latency)
      model.error($sformatf("ring: word 0x%011h took %0d ring cycles, earlier words %0d", sent, latency, ring_latency));
    if (sent[40]) begin
      if (word !== sent)
        model.error($sformatf("ring: word 0x%011h sent as done left as 0x%011h", sent, word));
      ring_reply[seq] = word;
      return;
    end
    if (hop <= 8) begin
      expected[40]    = 1'b1;
      expected[39:36] = 4'd0;
    end
    else
      expected[39:36] = 4'(hop - 9);
    if (word[41:32] !== expected[41:32])
      model.error($sformatf("ring: sent 0x%011h, got 0x%011h, expected header 0x%03h", sent, word, expected[41:32]));
    else if ((sent[41] || hop > 8) && word[31:0] !== expected[31:0])
      model.error($sformatf("ring: sent 0x%011h, got 0x%011h with other data", sent, word));
    ring_reply[seq] = word;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;

    // word leaving the ring
    // The ring is judged only once its first reset has acted, since it starts in any state.
    if (ring_reset_edges > RING_RESET_ENTRY) begin
      ring_reset_acted = 1;
      if (ring_out_valid !== 1'b0)
        model.error("ring_out_valid is not low during the ring reset");
    end
    else if (ring_reset_acted && ring_out_valid === 1'b1)
      ring_response(ring_out_data);
    else if (checks_on && ring_rst_n && $isunknown(ring_out_valid))
      model.error("ring_out_valid is unknown");

    // word taken at this edge; one that arrives during or just after the ring reset is dropped
    if (ring_in_valid) begin
      if (ring_rst_n && !ring_pin_drop) begin
        ring_wait_word.push_back(ring_in_data);
        ring_wait_seq.push_back(ring_pin_seq);
        ring_wait_taken.push_back(ring_cycle);
      end
      else
        ring_dropped++;
    end
    ring_pin_drop <= 1'b0;

    // next word
    if (ring_send_word.size() > 0 && ring_rst_n) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_send_word.pop_front();
      ring_pin_seq  <= ring_send_seq.pop_front();
    end
    else
      ring_in_valid <= 1'b0;
  end

  function automatic int ring_send(logic [41:0] word);
    int seq;
    seq = ring_next_seq;
    ring_next_seq++;
    ring_send_word.push_back(word);
    ring_send_seq.push_back(seq);
    return seq;
  endfunction

  function automatic int ring_issue(bit write, int hop, int address, longint data);
    return ring_send(ring_word(write, hop, address, data));
  endfunction

  // A word with no reply is reported and forgotten, so later replies still match.
  task automatic ring_collect(int seq, output logic [41:0] word, output bit ok);
    int waited;
    waited = 0;
    word   = '0;
    ok     = 0;
    while (!ring_reply.exists(seq)) begin
      @(negedge clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        model.error($sformatf("ring: no reply to word %0d", seq));
        foreach (ring_wait_seq[i])
          if (ring_wait_seq[i] == seq) begin
            ring_wait_seq.delete(i);
            ring_wait_word.delete(i);
            ring_wait_taken.delete(i);
            break;
          end
        return;
      end
    end
    word = ring_reply[seq];
    ok   = 1;
    ring_reply.delete(seq);
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] value, output bit ok);
    logic [41:0] word;
    ring_collect(ring_issue(0, node, address, 0), word, ok);
    value = word[31:0];
  endtask

  // Node 0 is the top, node s + 1 is slice s.
  task automatic ring_write(int node, int address, longint value);
    logic [41:0] word;
    bit          ok;
    if (node > 0 && address <= 1)
      model.threshold_write(node - 1, address, int'(value));
    ring_collect(ring_issue(1, node, address, value), word, ok);
    if (node > 0 && address >= 2 && address <= 5)
      model.clear_counters(node - 1);
  endtask

  task automatic ring_idle();
    int waited;
    waited = 0;
    while (ring_send_word.size() > 0 || ring_wait_word.size() > 0 || ring_in_valid) begin
      @(negedge clk);
      waited++;
      if (waited > RING_TIMEOUT)
        fail_now("ring: words still outstanding");
    end
  endtask

  task automatic settle_thresholds();
    step(QUIET_CYCLES);
    model.thresholds_settled();
  endtask

  // A word put straight on the pins at a ring_clk falling edge, for the cycles around a ring reset.
  task automatic ring_force(logic [41:0] word, bit dropped, output int seq);
    seq           = ring_next_seq;
    ring_next_seq++;
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    ring_pin_seq  = seq;
    ring_pin_drop = dropped;
  endtask

  // REGISTER CHECKS
  task automatic check_slices(bit [7:0] slices);
    int          seqs[$];
    int          where[$];
    logic [41:0] word;
    bit          ok;
    longint      low;
    longint      high;

    for (int s = 0; s < SLICES; s++)
      if (slices[s])
        for (int a = 0; a < 6; a++) begin
          seqs.push_back(ring_issue(0, s + 1, a, 0));
          where.push_back(s * 16 + a);
        end
    foreach (seqs[i]) begin
      ring_collect(seqs[i], word, ok);
      if (!ok)
        continue;
      model.slice_register(where[i] / 16, where[i] % 16, low, high);
      if (longint'(word[31:0]) < low || longint'(word[31:0]) > high)
        model.error($sformatf("ring: slice %0d register %0d reads %0d, expected %0d to %0d",
                              where[i] / 16, where[i] % 16, word[31:0], low, high));
    end
  endtask

  task automatic check_top();
    logic [31:0] value;
    bit          ok;
    for (int p = 0; p < 2; p++) begin
      ring_read(0, p, value, ok);
      if (ok && longint'(value) != model.credits_held(p))
        model.error($sformatf("ring: egress %0d credits read %0d, expected %0d", p, value, model.credits_held(p)));
    end
    ring_read(0, 2, value, ok);
    if (ok && value !== 32'hff)
      model.error($sformatf("ring: slices ready reads 0x%0h", value));
  endtask

  // TRAFFIC
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int queue_id(int slice, int local_queue);
    return local_queue * 8 + slice;
  endfunction

  function automatic voq_packet send(int stream, int queue, int bytes, int gap = 0, fate_t fate = FATE_AUTO);
    voq_packet p;
    p     = model.create(stream, queue, bytes, fate);
    p.gap = gap;
    source[stream].push(p);
    return p;
  endfunction

  function automatic int random_bytes(int most, int jumbo_percent);
    int pick;
    pick = random.range(0, 99);
    if (pick < jumbo_percent)
      return random.range(4097, most);
    if (pick < 45)
      return random.range(64, 256 < most ? 256 : most);
    if (pick < 80)
      return random.range(64, 1600 < most ? 1600 : most);
    return random.range(64, 4096 < most ? 4096 : most);
  endfunction

  // Keep both sources supplied for a number of cycles.
  task automatic feed(int cycles, int most, int jumbo_percent, int gap_most, bit [7:0] slices, bit [1:0] ports);
    longint deadline;
    int     slice;
    int     port;
    deadline = cycle + cycles;
    while (cycle < deadline) begin
      for (int s = 0; s < 2; s++)
        if (source[s].pending.size() < 2) begin
          do slice = random.range(0, 7); while (!slices[slice]);
          do port = random.range(0, 1); while (!ports[port]);
          void'(send(s, queue_id(slice, port * 128 + random.range(0, 127)), random_bytes(most, jumbo_percent),
                     random.chance(50) ? 0 : random.range(0, gap_most)));
        end
      step(1);
    end
  endtask

  task automatic wait_sources(int timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (!source[0].idle() || !source[1].idle()) begin
      step(1);
      if (cycle > deadline)
        fail_now("ingress sources did not finish");
    end
  endtask

  task automatic wait_done(voq_packet p, int timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (p.state != PACKET_DONE) begin
      step(1);
      if (cycle > deadline) begin
        model.error($sformatf("%s did not leave within %0d cycles", p.name(), timeout));
        return;
      end
    end
  endtask

  task automatic wait_state(voq_packet p, packet_state_t state, int timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (p.state < state) begin
      step(1);
      if (cycle > deadline)
        fail_now($sformatf("%s did not reach state %s within %0d cycles", p.name(), state.name(), timeout));
    end
  endtask

  // Wait until a packet's start beat has surely left its ingress FIFO.
  task automatic wait_launch(voq_packet p, int timeout);
    longint deadline;
    deadline = cycle + timeout;
    while (p.launch_by < 0) begin
      step(1);
      if (cycle > deadline) begin
        model.error($sformatf("%s did not leave its ingress FIFO within %0d cycles", p.name(), timeout));
        return;
      end
    end
  endtask

  // Wait until every packet has left or must have been dropped, then until the credits are back.
  task automatic drain(int timeout);
    longint start;
    longint last;
    receiver[0].normal();
    receiver[1].normal();
    source[0].pause_percent = 0;
    source[1].pause_percent = 0;
    start = cycle;
    forever begin
      step(1);
      if (cycle - start > timeout) begin
        model.error($sformatf("drain: %0d packets still open after %0d cycles", model.unresolved, timeout));
        model.report_open(8);
        return;
      end
      if (!source[0].idle() || !source[1].idle())
        continue;
      last = model.egress_last[0] > model.egress_last[1] ? model.egress_last[0] : model.egress_last[1];
      if (last_ingress > last)
        last = last_ingress;
      if (cycle - last > 20 && model.unresolved_may_pass() == 0) begin
        model.settle();
        break;
      end
      if (cycle - last > 400 && model.unresolved_must_pass() == 0) begin
        model.settle();
        break;
      end
      if (cycle - last > 2000) begin
        model.error($sformatf("drain: %0d packets that must leave are missing", model.unresolved_must_pass()));
        model.report_open(8);
        return;
      end
    end
    quiet();
  endtask

  task automatic quiet();
    longint deadline;
    deadline = cycle + 4 * RECEIVER_BEATS + 200;
    while (!receiver[0].quiet() || !receiver[1].quiet()) begin
      step(1);
      if (cycle > deadline)
        fail_now("receivers still hold beats or credits");
    end
    ring_idle();
    step(QUIET_CYCLES);
  endtask

  task automatic wait_ready(string what);
    longint deadline;
    deadline = cycle + READY_TIMEOUT;
    while (ing0_ready !== 1'b1 || ing1_ready !== 1'b1) begin
      step(1);
      if (cycle > deadline)
        fail_now($sformatf("ingress ready did not rise within %0d cycles of the %s", READY_TIMEOUT, what));
    end
  endtask

  task automatic power_on();
    longint released;
    rst_n      = 0;
    ring_rst_n = 0;
    step(64);
    rst_n      = 1;
    ring_rst_n = 1;
    released   = cycle;
    wait_ready("power-on reset");
    $display("FIGURE init_cycles %0d", cycle - released);
    receiver[0].owed = RECEIVER_BEATS;
    receiver[1].owed = RECEIVER_BEATS;
    step(RECEIVER_BEATS + QUIET_CYCLES);
    checks_on = 1;
  endtask

  task automatic throughput_window(longint from, longint length);
    window_from = from;
    window_to   = from + length;
    window_in   = 0;
    window_out  = 0;
    window_stall[0] = 0;
    window_stall[1] = 0;
  endtask

  // RUN: SUSTAINED WORKLOAD
  // The two streams send packets of equal length in lockstep and to opposite ports, so each
  // port is offered exactly one beat a cycle. The first pair is the longest, which leaves
  // enough stored to cover store-and-forward on every later pair. Even slices hold port 0
  // queues and odd slices port 1 queues: a slice serves one port at a time, and a port
  // could otherwise idle behind a slice busy with the other port, which is not the
  // throughput being measured.
  task automatic run_workload();
    localparam int WARMUP = 600;
    localparam int WINDOW = 2000;
    int     lengths[6];
    int     k;
    int     bytes;
    int     port;
    longint first;
    real    ingress_gbps;
    real    egress_gbps;

    lengths = '{64, 256, 576, 1024, 1280, 1500};
    k       = 0;
    first   = -1;
    forever begin
      while (source[0].pending.size() < 3 && source[1].pending.size() < 3) begin
        bytes = k == 0 ? 1500 : lengths[random.range(0, 5)];
        for (int s = 0; s < 2; s++) begin
          port = (k + s) % 2;
          void'(send(s, queue_id(2 * ((k / 2 + 2 * s) % 4) + port, port * 128 + random.range(0, 127)), bytes));
        end
        k++;
      end
      step(1);
      if (first < 0 && source[0].beats > 0) begin
        first = cycle;
        throughput_window(first + WARMUP, WINDOW);
      end
      if (first >= 0 && cycle >= window_to + 2)
        break;
    end

    ingress_gbps = real'(window_in) * 256.0 / (real'(WINDOW) * period_ns);
    egress_gbps  = real'(window_out) * 256.0 / (real'(WINDOW) * period_ns);
    $display("FIGURE workload_start_ns %0.1f", window_from_ns);
    $display("FIGURE workload_end_ns %0.1f", window_to_ns);
    $display("FIGURE ingress_gbps %0.3f", ingress_gbps);
    $display("FIGURE egress_gbps %0.3f", egress_gbps);
    if (window_in * 256.0 < 512.0 * WINDOW * period_ns)
      model.error($sformatf("ingress %0.3f Gb/s over the window, below 512", ingress_gbps));
    if (window_out * 256.0 < 512.0 * WINDOW * period_ns)
      model.error($sformatf("egress %0.3f Gb/s over the window, below 512", egress_gbps));
    drain(8000);
  endtask

  // RUN: SUSTAINED STREAMS
  // Both streams offer a beat in every cycle, to random queues of their own port in slices
  // of their own: stream 0 to port 0 of slices 0 to 3, stream 1 to port 1 of slices 4 to 7.
  // +length picks one packet length in bytes, and +length=0 draws each length from
  // +shortest to +longest. The mixed window holds a hundred packets of the longest length
  // on each stream, so that the mix, not the phase of a few long packets, sets the figure.
  // A port can never send faster than its stream arrives, and it idles whenever the next
  // packet has not yet landed, so each stream opens with a packet of the longest length.
  // That stores enough during the warm-up to cover store-and-forward on every later packet.
  task automatic run_sustained();
    localparam int WARMUP = 3000;
    int     length;
    int     shortest;
    int     longest;
    int     window;
    int     bytes;
    int     sent[2];
    longint first;
    real    ingress_gbps;
    real    egress_gbps;

    length   = 1500;
    shortest = 64;
    longest  = 9216;
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("shortest=%d", shortest));
    void'($value$plusargs("longest=%d", longest));
    window = length == 0 ? 100 * ((longest + 31) / 32) : 17000;
    if (window < 17000)
      window = 17000;
    watchdog = cycle + WARMUP + window + 40000;

    first = -1;
    sent  = '{0, 0};
    forever begin
      for (int s = 0; s < 2; s++)
        if (source[s].pending.size() < 2) begin
          if (length != 0)
            bytes = length;
          else if (sent[s] == 0)
            bytes = longest;
          else
            bytes = random.range(shortest, longest);
          void'(send(s, queue_id(4 * s + random.range(0, 3), 128 * s + random.range(0, 127)), bytes));
          sent[s]++;
        end
      step(1);
      if (first < 0 && source[0].beats > 0) begin
        first = cycle;
        throughput_window(first + WARMUP, window);
      end
      if (first >= 0 && cycle >= window_to + 2)
        break;
    end

    ingress_gbps = real'(window_in) * 256.0 / (real'(window) * period_ns);
    egress_gbps  = real'(window_out) * 256.0 / (real'(window) * period_ns);
    $display("FIGURE sustained_window_cycles %0d", window);
    $display("FIGURE sustained_ingress_beats %0d", window_in);
    $display("FIGURE sustained_egress_beats %0d", window_out);
    $display("FIGURE sustained_ingress_gbps %0.3f", ingress_gbps);
    $display("FIGURE sustained_egress_gbps %0.3f", egress_gbps);
    $display("FIGURE sustained_stream0_stall_cycles %0d", window_stall[0]);
    $display("FIGURE sustained_stream1_stall_cycles %0d", window_stall[1]);

    // every packet is checked before the rates are judged
    drain(20000);
    if (window_in < 2 * window)
      model.error($sformatf("ingress %0.3f Gb/s over the window, below 512", ingress_gbps));
    if (window_out < 2 * window)
      model.error($sformatf("egress %0.3f Gb/s over the window, below 512", egress_gbps));
  endtask

  // RUN: RANDOM TRAFFIC
  task automatic run_random();
    ring_write(6, 0, 60);
    ring_write(7, 1, 40);
    settle_thresholds();
    source[0].pause_percent = 3;
    source[1].pause_percent = 3;
    for (int phase = 0; phase < 6; phase++) begin
      for (int p = 0; p < 2; p++) begin
        receiver[p].normal();
        receiver[p].drain_percent    = random.range(40, 100);
        receiver[p].withhold_percent = random.chance(50) ? 0 : random.range(5, 50);
        receiver[p].withhold         = random.chance(15);
      end
      feed(450, 9216, 4, 8, 8'hff, 2'b11);
    end
    drain(20000);
    check_slices(8'hff);
    check_top();
  endtask

  // RUN: ONE QUEUE
  task automatic run_same_queue();
    localparam int GAP = 50;
    int        queue;
    voq_packet first;
    voq_packet second;
    voq_packet list[$];
    longint    lone_low;
    longint    lone_high;
    longint    latency;
    longint    most;

    queue     = queue_id(2, 9);
    lone_low  = 1 << 30;
    lone_high = 0;

    // lone packets
    for (int i = 0; i < 8; i++) begin
      first = send(0, queue, 64);
      wait_done(first, 1000);
      latency = first.out_sop_cycle - first.eop_cycle;
      if (latency < lone_low)
        lone_low = latency;
      if (latency > lone_high)
        lone_high = latency;
      step(GAP + i % 3);
    end
    $display("FIGURE same_queue_lone_latency_cycles %0d", lone_high);
    if (lone_high - lone_low > 2)
      model.error($sformatf("lone 64-byte packets to one queue took %0d to %0d cycles, end beat in to start beat out", lone_low, lone_high));

    // pairs two cycles apart: the second enqueue reads the tail that the first writes
    most = 0;
    for (int i = 0; i < 8; i++) begin
      first  = send(0, queue, 64);
      second = send(0, queue, 64 + 32 * (i % 2));
      wait_done(second, 1000);
      latency = second.out_sop_cycle - second.eop_cycle;
      if (latency > most)
        most = latency;
      step(GAP + i % 3);
    end
    $display("FIGURE same_queue_pair_latency_cycles %0d", most);

    // back to back, an enqueue every other cycle
    for (int i = 0; i < 64; i++)
      list.push_back(send(0, queue, 64));
    wait_sources(2000);
    foreach (list[i])
      wait_done(list[i], 2000);
    most = 0;
    foreach (list[i])
      if (list[i].out_sop_cycle - list[i].eop_cycle > most)
        most = list[i].out_sop_cycle - list[i].eop_cycle;
    $display("FIGURE same_queue_stream_latency_cycles %0d", most);
    step(GAP);

    // both streams to the one queue
    for (int i = 0; i < 32; i++) begin
      void'(send(0, queue, 64));
      void'(send(1, queue, 64 + 32 * (i % 3)));
    end
    drain(4000);

    for (int s = 0; s < SLICES; s++)
      deep_queues(s);
    drain(4000);

    fills_meet(4);
    fill_after_queued_word(5);
  endtask

  // Dequeues of three queues of one slice meet in the head fill queue. Stream 0 keeps a
  // backlog of short packets in two queues, so that each of their dequeues waits for a link
  // read and a second fill often waits behind the first while the backlog's enqueues pass.
  // Stream 1 sends pairs of short packets to a third queue, which is empty when each pair
  // arrives, so the first of a pair can be dequeued while the link write to the second still
  // waits. The pairs' spacing moves through a range against the backlog's fills.
  task automatic fills_meet(int slice);
    int backlog[2];
    int pairs;
    backlog[0] = queue_id(slice, 20);
    backlog[1] = queue_id(slice, 22);
    pairs      = queue_id(slice, 21);
    for (int i = 0; i < 64; i++)
      void'(send(0, backlog[i % 2], 64));
    for (int i = 0; i < 24; i++) begin
      void'(send(1, pairs, 64, 12 + i % 8));
      void'(send(1, pairs, 64));
    end
    drain(4000);
  endtask

  // A dequeue can find the link word that it needs still in the link write queue while
  // another fill waits for its link read. It then joins the head fill queue as the second
  // entry with its word in hand, and after both entries have left, the empty first entry
  // still holds that word-present bit high. A fill that joins the empty queue next must take
  // its own lookup result instead. Stream 0 sends six short packets in turn to two queues of
  // port 0, so that a dequeue of one meets the link write to its own next packet while the
  // other's fill waits. Stream 1 sends two short packets to an empty queue of port 1, the
  // second after a gap, so that the first is dequeued with the second already linked, just
  // after the fill queue has emptied. The gap moves through eight values, and each round
  // ends with a drain.
  task automatic fill_after_queued_word(int slice);
    int backlog;
    int pair;
    backlog = queue_id(slice, 30);
    pair    = queue_id(slice, 160);
    for (int gap = 0; gap < 8; gap++) begin
      for (int i = 0; i < 6; i++)
        void'(send(0, backlog + 8 * (i % 2), 64));
      void'(send(1, pair, 64, 4));
      void'(send(1, pair, 64, gap));
      drain(2000);
    end
  endtask

  // Short packets pile up in six queues of one slice while the receivers keep their
  // credits. They are then read at the full rate of both ports, so that dequeues follow
  // each other while the head of the queue before is still being fetched, and more
  // packets of mixed length arrive at those queues during the reads.
  task automatic deep_queues(int slice);
    int queue;
    receiver[0].withhold = 1;
    receiver[1].withhold = 1;
    for (int i = 0; i < 24; i++) begin
      queue = queue_id(slice, (i % 2) * 128 + 60 + 3 * slice + (i / 2) % 3);
      void'(send(i % 2, queue, i % 7 == 3 ? 160 : 64));
    end
    wait_sources(2000);
    step(12);
    receiver[0].normal();
    receiver[1].normal();
    for (int i = 0; i < 12; i++) begin
      queue = queue_id(slice, (i % 2) * 128 + 60 + 3 * slice + (i / 2) % 3);
      void'(send(1 - i % 2, queue, random.range(64, 640)));
    end
    wait_sources(2000);
    step(40);
  endtask

  // RUN: FULL BUFFER
  task automatic run_full_buffer();
    int        far_queue;
    int        other_queue;
    int        sink_bytes;
    int        slice;
    voq_packet sink;
    longint    deadline;

    // two jumbo packets against a queue page limit of 100
    far_queue = queue_id(7, 5);
    ring_write(8, 0, 100);
    settle_thresholds();
    void'(send(0, far_queue, 9216));
    void'(send(0, far_queue, 9216, 0, FATE_DROP));
    void'(send(0, far_queue, 64, 0, FATE_PASS));
    drain(4000);
    check_slices(8'h80);

    // free-page reserve: with port 0 out of credits, a packet to a non-empty queue that
    // would leave fewer than 32 uncharged pages is dropped, one to an empty queue is not
    ring_write(8, 0, 256);
    ring_write(8, 1, 32);
    settle_thresholds();
    receiver[0].drain    = 0;
    receiver[0].withhold = 1;
    sink_bytes = RECEIVER_BEATS * 32 + 512 > 9216 ? 9216 : RECEIVER_BEATS * 32 + 512;
    sink = send(1, queue_id(0, 3), sink_bytes);
    deadline = cycle + 3000;
    while (model.credits_held(0) > 0) begin
      step(1);
      if (cycle > deadline)
        fail_now("egress 0 did not use up its credits");
    end
    other_queue = queue_id(7, 6);
    for (int i = 0; i < 3; i++)
      void'(send(0, far_queue, 9216, 0, FATE_PASS));
    void'(send(0, far_queue, 4096, 0, FATE_DROP));
    void'(send(0, other_queue, 1024, 0, FATE_PASS));
    wait_sources(4000);
    step(100);
    drain(6000);
    check_slices(8'h80);
    ring_write(8, 1, 0);

    // backpressure: both streams collide on the far column with egress stopped
    ring_write(4, 0, 40);
    settle_thresholds();
    for (int p = 0; p < 2; p++) begin
      receiver[p].drain    = 0;
      receiver[p].withhold = 1;
    end
    stall_max = 0;
    // slices 0 and 6 fill with single pages, and packets of several pages then wait for
    // them ahead of and behind the traffic to slices 3 and 7, landing as pages come free
    for (int i = 0; i < 512; i++)
      void'(send(i % 2, queue_id(i % 4 < 2 ? 0 : 6, random.range(0, 255)), 64));
    for (int i = 0; i < 24; i++)
      void'(send(i % 2, queue_id(i % 4 < 2 ? 0 : 6, random.range(0, 255)), random.range(129, 640)));
    for (int i = 0; i < 300; i++)
      for (int s = 0; s < 2; s++) begin
        slice = random.chance(50) ? 3 : 7;
        if (slice == 3)
          void'(send(s, queue_id(3, random.range(0, 1) * 128 + random.range(0, 3)), 64));
        else
          void'(send(s, queue_id(7, random.range(0, 255)), random.chance(80) ? 64 : 128));
      end
    for (int i = 0; i < 40; i++)
      void'(send(i % 2, queue_id(i % 4 < 2 ? 0 : 6, random.range(0, 255)), random.range(129, 640)));
    deadline = cycle + 3000;
    while (stall_max < 150) begin
      step(1);
      if (cycle > deadline) begin
        model.error($sformatf("ingress never held off for 150 cycles with the buffer full (longest %0d)", stall_max));
        break;
      end
    end
    $display("FIGURE full_buffer_stall_cycles %0d", stall_max);

    // pages come free one at a time while the writer fills them again
    for (int p = 0; p < 2; p++) begin
      receiver[p].normal();
      receiver[p].drain_percent = 35;
    end
    step(800);
    drain(8000);
    check_slices(8'hc9);
    check_top();
    ring_write(4, 0, 256);

    bank_conflict();
    in_flight_most(7, 24);
    in_flight_most(3, 6);
    claim_against_small();
    last_pages(0);
    last_pages(1);
  endtask

  // The reader holds a bank against the writer. A one-page packet for port 0 waits at the
  // reader, whose bank the writer then avoids, so port-1 packets fill the other three banks
  // of slice 5. A 32-beat packet for port 0 and a 40-page packet for port 1 are then written
  // into that bank alone, and port 0 reads its packets while the 40-page one arrives.
  task automatic bank_conflict();
    localparam int SLICE = 5;
    voq_packet marker;
    voq_packet sent;
    voq_packet incoming;
    voq_packet last_fill;
    longint    paused;

    hold_ports();
    marker = send(0, queue_id(SLICE, 3), 64, 0, FATE_PASS);
    wait_state(marker, PACKET_LANDED, 500);
    step(20);
    for (int i = 0; i < 24; i++)
      last_fill = send(i % 2, queue_id(SLICE, 128 + i), 1024, 0, FATE_PASS);
    wait_state(last_fill, PACKET_LANDED, 3000);
    step(20);
    sent = send(0, queue_id(SLICE, 4), 1024, 0, FATE_PASS);
    wait_state(sent, PACKET_LANDED, 500);
    step(20);

    // port 0 starts once the incoming packet is under way
    incoming = send(1, queue_id(SLICE, 132), 40 * 128, 0, FATE_PASS);
    wait_state(incoming, PACKET_INGRESS, 500);
    while (source[1].current == incoming && source[1].index < 8)
      step(1);
    receiver[0].normal();
    wait_done(sent, 1000);
    wait_state(incoming, PACKET_LANDED, 2000);

    // port 0 sends every beat back to back, and the incoming packet only pauses at ingress
    paused = incoming.eop_cycle - incoming.sop_cycle - (incoming.beats - 1);
    $display("FIGURE bank_conflict_ingress_pause_cycles %0d", paused);
    $display("FIGURE bank_conflict_egress_cycles %0d", sent.out_eop_cycle - sent.out_sop_cycle + 1);
    if (sent.out_eop_cycle - sent.out_sop_cycle != sent.beats - 1)
      model.error($sformatf("%s took %0d cycles to leave with the bank contended", sent.name(), sent.out_eop_cycle - sent.out_sop_cycle + 1));
    if (paused <= 0)
      model.error($sformatf("%s never paused at ingress while port 0 read its bank", incoming.name()));
    drain(4000);
    check_slices(8'h01 << SLICE);
    check_top();
  endtask

  // The most packets in flight that a slice of column 3 can hold (slices 3 and 7). The column
  // is the farthest from admission, so the most beats reach it after its hold rises. Port 1 packets fill three
  // banks as in bank_conflict, so every free page lies in the bank that port 0 then reads for
  // 32 strobes. Short packets of both streams arrive meanwhile, and their rows wait in staging
  // behind the reads until the hold stops admission. Their arrival moves against the reads by
  // one cycle a round. They are all for port 0, so each is read from that bank as soon as it
  // is enqueued. A burst of six fills the six lowest tracker slots, and its youngest packet,
  // in the highest of them, lands last and is then the only one ready to enqueue.
  task automatic in_flight_most(int slice, int count);
    voq_packet marker;
    voq_packet sent;
    voq_packet last_fill;
    voq_packet sink;
    voq_packet burst[$];
    longint    deadline;

    // the slice's last strobe is for port 0, whose marker the writer then avoids
    wait_done(send(0, queue_id(slice, 2), 64, 0, FATE_PASS), 1000);
    hold_ports();
    marker = send(0, queue_id(slice, 3), 64, 0, FATE_PASS);
    wait_state(marker, PACKET_LANDED, 500);
    step(20);
    for (int i = 0; i < 24; i++)
      last_fill = send(i % 2, queue_id(slice, 128 + i), 1024, 0, FATE_PASS);
    wait_state(last_fill, PACKET_LANDED, 3000);
    step(20);

    for (int offset = 0; offset < 4; offset++) begin
      sent = send(0, queue_id(slice, 4), 1024, 0, FATE_PASS);
      wait_state(sent, PACKET_LANDED, 500);
      step(20);
      receiver[0].withhold = 0;
      step(offset);
      burst.delete();
      for (int i = 0; i < count; i++)
        burst.push_back(send(i % 2, queue_id(slice, 8 + i % 6), 64, 0, FATE_PASS));
      foreach (burst[i])
        wait_done(burst[i], 2000);
      step(20);

      // port 0 spends its credits again
      receiver[0].withhold = 1;
      sink = send(0, queue_id(0, 127), RECEIVER_BEATS * 32, 0, FATE_PASS);
      deadline = cycle + 2000;
      while (model.credits_held(0) > 0 || sink.state != PACKET_DONE) begin
        step(1);
        if (cycle > deadline)
          fail_now("egress 0 did not use up its credits");
      end
    end
    drain(4000);
    check_slices(8'h01 << slice);
    check_top();
  endtask

  // A 9,216-byte packet on stream 0 waits for pages of slice 0 while stream 1 sends 128-byte
  // packets there. Its claim stops them, and pages come free one every four cycles as port 1
  // drains, so it launches within four cycles a page plus the time for the first credits.
  task automatic claim_against_small();
    voq_packet jumbo;
    voq_packet last_fill;
    voq_packet behind[$];
    longint    released;
    longint    waited;
    longint    bound;
    longint    resumed;

    hold_ports();
    receiver[0].normal();
    for (int i = 0; i < 31; i++)
      last_fill = send(i % 2, queue_id(0, 128 + i), 1024, 0, FATE_PASS);
    wait_state(last_fill, PACKET_LANDED, 3000);
    step(20);
    for (int i = 0; i < 100; i++)
      void'(send(1, queue_id(0, 160 + i % 64), 128, 0, FATE_PASS));
    step(20);
    jumbo = send(0, queue_id(0, 7), 9216, 0, FATE_PASS);
    for (int i = 0; i < 8; i++)
      behind.push_back(send(0, queue_id(3, 20 + i), 256, 0, FATE_PASS));
    wait_state(jumbo, PACKET_INGRESS, 500);
    step(4);
    released = cycle;
    receiver[1].normal();

    bound = 4 * jumbo.pages + 64;
    wait_launch(jumbo, 2000);
    waited = jumbo.launch_by - jumbo.sop_cycle;
    $display("FIGURE claim_launch_cycles %0d", waited);
    if (jumbo.launch_by - released > bound)
      model.error($sformatf("%s launched %0d cycles after pages began to free, more than %0d", jumbo.name(), jumbo.launch_by - released, bound));

    // stream 0 goes on to slice 3 once the jumbo packet is in
    wait_state(behind[0], PACKET_INGRESS, 1000);
    resumed = behind[0].sop_cycle - jumbo.eop_cycle;
    $display("FIGURE claim_resume_cycles %0d", resumed);
    if (resumed > 16)
      model.error($sformatf("stream 0 started its next packet %0d cycles after the jumbo packet's end beat", resumed));
    drain(6000);
    check_slices(8'h09);
    check_top();
  endtask

  // Back-to-back page starts in the only bank with free pages. Spending the credits on port 1
  // and then on port 0 leaves slice 0 empty with port 0 strobed last. Port 0 then holds the
  // first of 256 single pages, so the writer fills banks 2 and 3 in turn before the banks of
  // the held packets: page k of bank 2 goes to packet 2k + 6 and of bank 3 to packet 2k + 7.
  // The packets of one aligned group of four pages go to a port 1 queue, and eight port 1
  // credits free exactly that group. Two packets of five beats then take it, the second
  // starting in the cycle after the first opens its second page. The parity picks the bank
  // of each group, so the two calls cover every group of both banks.
  task automatic last_pages(int parity);
    voq_packet sink;
    voq_packet freed[$];
    bit        to_port1[256];
    int        first;

    to_port1 = '{default: 0};
    for (int p = 1; p >= 0; p--) begin
      receiver[p].withhold = 1;
      sink = send(p, queue_id(0, p * 128 + 127), RECEIVER_BEATS * 32, 0, FATE_PASS);
      wait_done(sink, 2000);
    end
    step(40);

    for (int w = 1; w < 16; w++) begin
      first = 8 * w + 6 + (w + parity) % 2;
      for (int k = 0; k < 4; k++)
        to_port1[first + 2 * k] = 1;
    end
    for (int i = 0; i < 256; i++) begin
      if (to_port1[i])
        freed.push_back(send(0, queue_id(0, 128 + 9), 64, 0, FATE_PASS));
      else
        void'(send(0, queue_id(0, 9), 64, 0, FATE_PASS));
    end
    wait_sources(4000);
    step(40);

    for (int w = 1; w < 16; w++) begin
      release_port1(freed, 4);
      void'(send(0, queue_id(0, 9), 160, 0, FATE_PASS));
      void'(send(0, queue_id(0, 9), 160, 0, FATE_PASS));
      wait_sources(500);
      step(12);
    end

    drain(8000);
  endtask

  // Port 1 credits for a number of held 64-byte packets, which then leave and free their pages.
  task automatic release_port1(ref voq_packet held[$], input int count);
    longint deadline;
    receiver[1].forced = 2 * count;
    deadline = cycle + 500;
    for (int k = 0; k < count; k++) begin
      while (held[0].state != PACKET_DONE) begin
        step(1);
        if (cycle > deadline)
          fail_now("port 1 did not send its held packets");
      end
      void'(held.pop_front());
    end
    step(12);
  endtask

  // RUN: NEAR AND FAR COLUMNS ALTERNATING ON BOTH PORTS
  task automatic run_egress_alternate();
    longint start;
    start = cycle;
    for (int i = 0; i < 320; i++) begin
      void'(send(0, queue_id(i % 2 == 0 ? 0 : 7, random.range(0, 127)), 64));
      void'(send(1, queue_id(i % 2 == 0 ? 3 : 4, 128 + random.range(0, 127)), 64));
    end
    throughput_window(cycle + 60, 240);
    step(300);
    while (!source[0].idle() || !source[1].idle()) begin
      step(170);
      for (int p = 0; p < 2; p++)
        receiver[p].withhold = 1;
      step(10 + random.range(0, 20));
      for (int p = 0; p < 2; p++)
        receiver[p].withhold = 0;
      if (cycle - start > 5000)
        break;
    end
    $display("FIGURE alternate_egress_gbps %0.3f", real'(window_out) * 256.0 / (240.0 * period_ns));
    drain(4000);
    check_top();

    // every slice alone on each port after every slice, both ports at once
    fork
      lone_sequence(0);
      lone_sequence(1);
    join
    drain(4000);
    check_top();

    // a lone packet to the idle port, then to an idle queue of the busy group
    take_turns("port", 0, 0, 3, 8, 16, 128 + 41, 12);
    take_turns("queue", 1, 0, 32, 1, 15, 47, 32);
  endtask

  // Short packets pile up in some queues of one port of a slice while that port has no
  // credits, and the port then runs at full rate. A packet to another queue of the slice,
  // sent soon after, must start leaving within a few packets of the backlog, because the
  // slice takes its two ports and the queues of a group in turn.
  task automatic take_turns(string what, int slice, int port, int first, int spacing, int queues,
                            int lone_queue, int most);
    voq_packet backlog[$];
    voq_packet lone;
    int        ahead;
    receiver[port].withhold = 1;
    for (int i = 0; i < 96; i++)
      backlog.push_back(send(i % 2, queue_id(slice, port * 128 + first + spacing * (i % queues)), 64));
    wait_sources(2000);
    step(20);

    receiver[port].withhold = 0;
    step(16);
    lone = send(port, queue_id(slice, lone_queue), 64);
    wait_done(lone, 2000);

    ahead = 0;
    foreach (backlog[i])
      if (backlog[i].out_sop_cycle > lone.eop_cycle && backlog[i].out_sop_cycle < lone.out_sop_cycle)
        ahead++;
    $display("FIGURE %s_turn_ahead_packets %0d", what, ahead);
    if (ahead > most)
      model.error($sformatf("slice %0d sent %0d packets of its backlog between the end beat of %s and its start", slice, ahead, lone.name()));
    drain(4000);
  endtask

  // Packets to one port whose slices follow a sequence that holds every ordered pair of
  // slices once. A packet is sent only when the one two places ahead of it has started
  // leaving, so it is the only request of its port when the arbiter reaches it.
  task automatic lone_sequence(int port);
    bit        used[SLICES][SLICES];
    int        order[$];
    bit        found;
    voq_packet sent[$];
    longint    deadline;

    order.push_back(0);
    do begin
      found = 0;
      for (int next = SLICES - 1; next >= 0 && !found; next--)
        if (!used[order[$]][next]) begin
          used[order[$]][next] = 1;
          order.push_back(next);
          found = 1;
        end
    end while (found);

    foreach (order[i]) begin
      deadline = cycle + 1000;
      while ((i >= 2 && sent[i - 2].state < PACKET_EGRESS) || (i >= 1 && sent[i - 1].state < PACKET_LANDED)) begin
        step(1);
        if (cycle > deadline) begin
          model.error($sformatf("egress %0d: the packet to slice %0d after slice %0d did not start leaving", port, order[i - 1], i >= 2 ? order[i - 2] : 0));
          return;
        end
      end
      if (i >= 1)
        step(10);
      sent.push_back(send(port, queue_id(order[i], port * 128 + random.range(0, 127)), 64));
    end
  endtask

  // RUN: CREDITS WITHHELD AND RETURNED IN BURSTS
  task automatic run_credit_starve();
    // both held, then returned together
    for (int p = 0; p < 2; p++)
      receiver[p].withhold = 1;
    feed(300, 2048, 0, 4, 8'hff, 2'b11);
    for (int p = 0; p < 2; p++)
      receiver[p].withhold = 0;
    feed(200, 2048, 0, 4, 8'hff, 2'b11);

    // port 0 full and silent while port 1 runs
    receiver[0].drain    = 0;
    receiver[0].withhold = 1;
    feed(400, 2048, 0, 4, 8'hff, 2'b11);
    receiver[0].normal();

    // port 1 trickles
    receiver[1].credit_every = 4;
    feed(400, 2048, 0, 4, 8'hff, 2'b11);
    receiver[1].normal();

    // short starvations on both
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 2; p++)
        receiver[p].withhold = 1;
      feed(60 + random.range(0, 60), 2048, 0, 4, 8'hff, 2'b11);
      for (int p = 0; p < 2; p++)
        receiver[p].withhold = 0;
      feed(20 + random.range(0, 40), 2048, 0, 4, 8'hff, 2'b11);
    end
    drain(8000);
    check_top();

    port_independence();
  endtask

  // EACH EGRESS PORT INDEPENDENT OF THE OTHER
  // Power-on with both receivers silent, so that the ports pick their packets before either
  // has a credit.
  task automatic cold_start();
    drain(4000);
    ring_idle();
    @(negedge clk);
    rst_n      = 0;
    ring_rst_n = 0;
    step(64);
    model.power_on();
    rst_n      = 1;
    ring_rst_n = 1;
    wait_ready("power-on");
    step(QUIET_CYCLES);
  endtask

  // Cycles without a beat on a port from the start beat of the first packet to the end beat
  // of the last.
  function automatic int idle_cycles(voq_packet packets[$], output int beats);
    longint first;
    longint last;
    first = -1;
    last  = -1;
    beats = 0;
    foreach (packets[i]) begin
      beats += packets[i].beats;
      if (first < 0 || packets[i].out_sop_cycle < first)
        first = packets[i].out_sop_cycle;
      if (packets[i].out_eop_cycle > last)
        last = packets[i].out_eop_cycle;
    end
    return int'(last - first + 1) - beats;
  endfunction

  // A jumbo packet for port 1 in one slice, then short packets for port 0 in every slice.
  // Port 1 gets four credits and stops in mid-packet, as behind a receiver whose buffer
  // stays full. Port 0 must then send everything outside that slice at one beat a cycle.
  task automatic starved_neighbour(int held_slice);
    voq_packet lone;
    voq_packet others[$];
    voq_packet free_slices[$];
    int        beats;
    int        idle;

    cold_start();
    lone = send(1, queue_id(held_slice, 128 + random.range(0, 127)), 9216, 0, FATE_PASS);
    for (int i = 0; i < 64; i++)
      others.push_back(send(0, queue_id(i % SLICES, random.range(0, 127)), random.range(64, 700), 0, FATE_PASS));
    wait_sources(4000);
    step(20);

    receiver[1].drain = 0;
    receiver[1].owed  = 4;
    wait_state(lone, PACKET_EGRESS, 200);
    step(20);
    receiver[0].owed = RECEIVER_BEATS;

    foreach (others[i])
      if (others[i].queue % SLICES != held_slice)
        free_slices.push_back(others[i]);
    foreach (free_slices[i])
      wait_done(free_slices[i], 3000);
    idle = idle_cycles(free_slices, beats);
    $display("FIGURE starved_neighbour_slice%0d_idle_cycles %0d", held_slice, idle);
    if (idle != 0)
      model.error($sformatf("egress 0 idled %0d cycles over %0d beats from slices that port 1 does not hold, while port 1 was stopped in mid-packet on slice %0d",
                            idle, beats, held_slice));

    receiver[1].normal();
    receiver[1].owed = RECEIVER_BEATS - 4;
    drain(6000);
    check_top();
  endtask

  // Both ports backlogged in every slice before their receivers return the first credit.
  // While every slice holds packets of a port, the port must send a beat in every cycle.
  task automatic both_backlogged();
    voq_packet backlog[2][$];
    voq_packet packets[$];
    voq_packet counted[$];
    int        left[SLICES];
    int        beats;
    int        idle;
    bit        busy;

    cold_start();
    for (int i = 0; i < 120; i++)
      for (int p = 0; p < 2; p++)
        backlog[p].push_back(send(p, queue_id(i % SLICES, p * 128 + 16 * p + random.range(0, 15)),
                                  random.range(128, 900), 0, FATE_PASS));
    wait_sources(6000);
    step(20);
    receiver[0].owed = RECEIVER_BEATS;
    receiver[1].owed = RECEIVER_BEATS;
    for (int p = 0; p < 2; p++) begin
      packets = backlog[p];
      foreach (packets[i])
        wait_done(packets[i], 6000);
    end

    // count the packets that started while the port still had packets waiting in every slice
    for (int p = 0; p < 2; p++) begin
      counted.delete();
      packets = backlog[p];
      packets.sort() with (item.out_sop_cycle);
      foreach (left[s])
        left[s] = 0;
      foreach (packets[i])
        left[packets[i].queue % SLICES]++;
      foreach (packets[i]) begin
        busy = 1;
        foreach (left[s])
          if (left[s] < 2)
            busy = 0;
        if (!busy)
          break;
        counted.push_back(packets[i]);
        left[packets[i].queue % SLICES]--;
      end
      idle = idle_cycles(counted, beats);
      $display("FIGURE both_backlogged_egress%0d_idle_cycles %0d", p, idle);
      $display("FIGURE both_backlogged_egress%0d_cycles %0d", p, idle + beats);
      if (idle != 0)
        model.error($sformatf("egress %0d idled %0d cycles over %0d beats while every slice held its packets", p, idle, beats));
    end
    drain(6000);
    check_top();
  endtask

  task automatic port_independence();
    both_backlogged();
    starved_neighbour(0);
    starved_neighbour(1);
  endtask

  // RUN: ENQUEUE AGAINST DEQUEUE ON A ONE-PACKET QUEUE
  // The second packet's end beat follows the first's by gap plus its length, which moves its
  // enqueue across the dequeue of the first.
  task automatic run_race();
    int        slices[3];
    int        first_bytes[3];
    int        second_bytes[3];
    int        queue;
    voq_packet first;
    voq_packet second;

    slices       = '{1, 6, 3};
    first_bytes  = '{64, 320, 64};
    second_bytes = '{64, 64, 192};
    for (int c = 0; c < 3; c++) begin
      queue = queue_id(slices[c], (c % 2) * 128 + 17 + c);
      for (int gap = 0; gap <= 12; gap++) begin
        first  = send(0, queue, first_bytes[c]);
        second = send(0, queue, second_bytes[c], gap);
        wait_done(second, 1000);
        step(12);
      end
      // the second packet from the other stream, waiting on the slice lock
      for (int offset = 0; offset <= 6; offset++) begin
        first  = send(0, queue, first_bytes[c]);
        second = send(1, queue, second_bytes[c], offset);
        wait_done(second, 1000);
        step(12);
      end
    end
    drain(2000);
    launch_order();
  endtask

  // Slice 1 is full and stream 0's packet to it waits at the head of its FIFO. Packet A of
  // stream 0 for queue 0 is offered behind it, ten cycles after the waiting packet's start
  // beat, and packet B of stream 1 for queue 0 ten cycles after A. B launches at once and
  // leaves first, and A follows once slice 1 has drained.
  task automatic launch_order();
    voq_packet head;
    voq_packet early;
    voq_packet late;
    voq_packet last_fill;
    longint    origin;
    longint    offered;

    hold_ports();
    receiver[0].normal();
    for (int i = 0; i < 32; i++)
      last_fill = send(i % 2, queue_id(1, 128 + i), 1024, 0, FATE_PASS);
    wait_state(last_fill, PACKET_LANDED, 3000);
    step(20);
    head  = send(0, queue_id(1, 200), 64, 0, FATE_PASS);
    early = send(0, queue_id(0, 0), 64, 8, FATE_PASS);
    wait_state(head, PACKET_INGRESS, 500);
    origin  = head.sop_cycle;
    offered = -1;
    while (cycle < origin + 20) begin
      step(1);
      if (offered < 0 && source[0].current == early && source[0].valid)
        offered = cycle + 1;
    end
    late = send(1, queue_id(0, 0), 64, 0, FATE_PASS);
    wait_done(late, 500);
    receiver[1].normal();
    wait_done(early, 3000);
    $display("launch order, cycles after the waiting packet's start beat: A offered %0d, taken %0d, left %0d; B taken %0d, left %0d",
             offered - origin, early.sop_cycle - origin, early.out_sop_cycle - origin,
             late.sop_cycle - origin, late.out_sop_cycle - origin);
    if (late.out_sop_cycle < 0 || early.out_sop_cycle < late.out_sop_cycle)
      model.error($sformatf("%s left before %s", early.name(), late.name()));
    drain(4000);
  endtask

  // RUN: CORE RESET IN MID-TRAFFIC
  task automatic run_core_reset();
    voq_packet   jumbo;
    voq_packet   after[$];
    logic [31:0] value;
    bit          ok;
    longint      deadline;
    longint      released;
    int          first_bytes;

    for (int s = 0; s < SLICES; s++) begin
      ring_write(s + 1, 0, 240);
      ring_write(s + 1, 1, 2);
    end
    settle_thresholds();

    // port 1 goes idle holding all its credits, port 0 stays busy
    feed(400, 2048, 0, 2, 8'hff, 2'b11);
    feed(300, 2048, 0, 0, 8'hff, 2'b01);
    wait_sources(2000);
    receiver[1].withhold = 1;
    for (int i = 0; i < 6; i++)
      void'(send(1, queue_id(i, random.range(0, 127)), 1024));
    wait_sources(2000);
    jumbo = send(0, queue_id(7, 77), 9216);
    deadline = cycle + 2000;
    while (!(source[0].current == jumbo && source[0].index >= 40)) begin
      step(1);
      if (cycle > deadline)
        fail_now($sformatf("the stream 0 jumbo packet did not start (stream 0 at beat %0d of packet %0d, %0d pending; stream 1 %0d pending)",
                           source[0].index, source[0].current == null ? 0 : source[0].current.uid, source[0].pending.size(), source[1].pending.size()));
    end

    // reset: credits returned during it count
    reset_entry = -1;
    rst_n = 0;
    step(4);
    receiver[0].withhold = 1;
    step(8);
    receiver[0].forced = 3;
    step(20);
    // the reset gives back the credits of the beats that it discards
    for (int p = 0; p < 2; p++) begin
      ring_read(0, p, value, ok);
      if (ok && longint'(value) != model.credits_held(p))
        model.error($sformatf("during the core reset egress %0d shows %0d credits available, expected %0d", p, value, model.credits_held(p)));
    end
    ring_read(0, 2, value, ok);
    if (ok && value !== 32'h0)
      model.error($sformatf("during the core reset the slices ready register reads 0x%0h", value));
    $display("FIGURE core_reset_entry_cycles %0d", reset_entry);
    while (reset_edges < 110)
      step(1);
    first_bytes = (RECEIVER_BEATS - 4) * 32 > 9216 ? 9216 : (RECEIVER_BEATS - 4) * 32;
    after.push_back(send(1, queue_id(2, 200), first_bytes, 0, FATE_PASS));
    after.push_back(send(0, queue_id(6, 130), 128, 0, FATE_PASS));
    step(9);
    receiver[0].forced = 1;
    step(1);
    rst_n = 1;
    released = cycle;
    wait_ready("core reset");
    $display("FIGURE core_reset_init_cycles %0d", cycle - released);
    if (cycle - released != CORE_INIT)
      model.error($sformatf("ready rose %0d cycles after a core reset alone, the interface notes give %0d", cycle - released, CORE_INIT));
    step(4);
    if (first_take_cycle[1] != ready_up_cycle[1])
      model.error($sformatf("stream 1 start beat waiting at the reset was taken in cycle %0d, ready rose in cycle %0d",
                            first_take_cycle[1], ready_up_cycle[1]));

    // port 1 runs on the credits it held through the reset
    receiver[0].withhold = 0;
    foreach (after[i])
      wait_done(after[i], 3000);
    deadline = cycle + 2000;
    while (cycle - model.egress_last[0] < 100 || cycle - model.egress_last[1] < 100) begin
      step(1);
      if (cycle > deadline)
        break;
    end
    step(QUIET_CYCLES);
    check_top();
    check_slices(8'hff);
    $display("FIGURE core_reset_cut_packets %0d", model.cut_packets);
    $display("FIGURE core_reset_discarded_beats %0d", model.discarded_beats);

    // full traffic again
    receiver[0].normal();
    receiver[1].normal();
    feed(800, 4096, 2, 2, 8'hff, 2'b11);
    drain(8000);
    check_slices(8'hff);
    check_top();

    limit_after_core_reset();
    reset_in_enqueues();
    reset_in_strobes();
  endtask

  // A core reset that reaches slice 6 while port 1 strobes it in the middle of a long packet.
  task automatic reset_in_strobes();
    voq_packet cut;
    longint    deadline;
    cut = send(1, queue_id(6, 140), 2048);
    deadline = cycle + 2000;
    while (cut.out_sop_cycle < 0) begin
      step(1);
      if (cycle > deadline)
        fail_now($sformatf("%s did not start to leave", cut.name()));
    end
    step(8);
    rst_n = 0;
    step(20);
    void'(send(1, queue_id(6, 140), 256, 0, FATE_PASS));
    rst_n = 1;
    wait_ready("core reset");
    drain(3000);
    check_slices(8'h40);
    check_top();
  endtask

  // Core resets that reach slice 3 while packets of one queue are enqueued every other cycle,
  // at four offsets so that an enqueue is in each stage of the pointer pipeline at one of
  // them. The queue's next packets wait at the pins for ready and must leave whole.
  task automatic reset_in_enqueues();
    int queue;
    queue = queue_id(3, 33);
    for (int offset = 0; offset < 4; offset++) begin
      for (int i = 0; i < 12; i++)
        void'(send(0, queue, 64));
      step(16 + offset);
      rst_n = 0;
      step(20);
      void'(send(1, queue, 64, 0, FATE_PASS));
      void'(send(1, queue, 192, 0, FATE_PASS));
      rst_n = 1;
      wait_ready("core reset");
      drain(3000);
    end
    check_slices(8'h08);
    check_top();
  endtask

  // The queue page limit of slice 5 is 40 pages. A core reset alone keeps the ring register,
  // and the first packets after it still meet the limit.
  task automatic limit_after_core_reset();
    localparam int SLICE = 5;

    ring_write(SLICE + 1, 0, 40);
    settle_thresholds();
    void'(send(0, queue_id(SLICE, 40), 41 * 128, 0, FATE_DROP));
    void'(send(1, queue_id(SLICE, 41), 40 * 128, 0, FATE_PASS));
    drain(3000);

    rst_n = 0;
    step(20);
    rst_n = 1;
    void'(send(0, queue_id(SLICE, 42), 41 * 128, 0, FATE_DROP));
    void'(send(1, queue_id(SLICE, 43), 40 * 128, 0, FATE_PASS));
    void'(send(1, queue_id(SLICE, 44), 128, 0, FATE_PASS));
    wait_ready("core reset");
    drain(3000);
    check_slices(8'h01 << SLICE);
    check_top();
  endtask

  // RUN: RING RESET IN MID-TRAFFIC
  task automatic run_ring_reset();
    int          seq;
    logic [41:0] word;
    bit          ok;
    longint      deadline;

    for (int s = 0; s < SLICES; s++)
      ring_write(s + 1, 0, 300);
    ring_write(3, 0, 10);
    ring_write(5, 1, 5);
    settle_thresholds();

    // packets of 16 pages to slice 2 are dropped while its limit is 10
    deadline = cycle + 600;
    while (cycle < deadline) begin
      if (source[0].pending.size() < 2)
        void'(send(0, queue_id(2, random.range(0, 255)), random.chance(30) ? 2048 : random_bytes(2048, 0)));
      if (source[1].pending.size() < 2)
        void'(send(1, queue_id(random.range(3, 7), random.range(0, 255)), random_bytes(4096, 0)));
      step(1);
    end

    // reset the ring with traffic running; a word offered during it is dropped
    ring_idle();
    @(negedge ring_clk);
    ring_rst_n = 0;
    model.ring_reset_assert();
    for (int i = 0; i < 12; i++) begin
      @(negedge ring_clk);
      if (i == 10)
        ring_force(ring_word(0, 3, 3, 0), 1, seq);
      if (source[0].pending.size() < 4)
        void'(send(0, queue_id(2, random.range(0, 255)), 2048));
    end

    // words at the first and fourth edges after the rise are dropped, the fifth is served
    ring_rst_n = 1;
    ring_force(ring_word(0, 3, 1, 0), 1, seq);
    repeat (3)
      @(negedge ring_clk);
    ring_force(ring_word(0, 3, 2, 0), 1, seq);
    @(negedge ring_clk);
    ring_force(ring_word(0, 3, 0, 0), 0, seq);
    ring_collect(seq, word, ok);
    if (ok && word[31:0] !== 32'(LIMIT_RESET))
      model.error($sformatf("slice 2 queue page limit reads %0d in the first ring cycle served after the ring reset", word[31:0]));
    if (ring_dropped != 3)
      model.error($sformatf("%0d of 3 ring words dropped around the ring reset", ring_dropped));

    // traffic goes on under the default thresholds
    step(2 * QUIET_CYCLES);
    model.thresholds_settled();
    feed(600, 2048, 0, 2, 8'h04, 2'b11);
    drain(6000);
    check_slices(8'hff);
    check_top();

    top_reads_after_ring_reset(8);
    top_reads_after_ring_reset(15);
    limit_after_ring_reset();
    for (int offset = -2; offset <= 2; offset++)
      power_on_credits(offset, 0);
    power_on_credits(0, 1);
  endtask

  // At rest, a ring reset alone of some ring cycles, and a top-node read offered in every ring
  // cycle from the rise on. The first four are dropped, and every read served must return the
  // core's values, which the ring reset does not touch.
  task automatic top_reads_after_ring_reset(int length);
    int          seqs[$];
    int          seq;
    logic [41:0] word;
    logic [31:0] expected;
    bit          ok;
    int          dropped_before;

    ring_idle();
    dropped_before = ring_dropped;
    @(negedge ring_clk);
    ring_rst_n = 0;
    model.ring_reset_assert();
    repeat (length)
      @(negedge ring_clk);
    ring_rst_n = 1;
    for (int i = 0; i < 12; i++) begin
      ring_force(ring_word(0, 0, i % 3, 0), i < 4, seq);
      if (i >= 4)
        seqs.push_back(seq);
      @(negedge ring_clk);
    end
    foreach (seqs[i]) begin
      ring_collect(seqs[i], word, ok);
      expected = (i + 1) % 3 == 2 ? 32'hff : 32'(model.credits_held((i + 1) % 3));
      if (ok && word[31:0] !== expected)
        model.error($sformatf("ring: top register %0d reads 0x%0h in read %0d served after a ring reset of %0d ring cycles, expected 0x%0h",
                              (i + 1) % 3, word[31:0], i + 1, length, expected));
    end
    if (ring_dropped - dropped_before != 4)
      model.error($sformatf("%0d of 4 ring words dropped after the ring reset of %0d ring cycles", ring_dropped - dropped_before, length));
    step(2 * QUIET_CYCLES);
    model.thresholds_settled();
  endtask

  // The queue page limit of slice 4 is 40 pages. A ring reset alone returns the register
  // and, after the handshake, the core's copy to the default of 256.
  task automatic limit_after_ring_reset();
    localparam int SLICE = 4;
    logic [31:0] value;
    bit          ok;

    ring_write(SLICE + 1, 0, 40);
    settle_thresholds();
    void'(send(0, queue_id(SLICE, 30), 41 * 128, 0, FATE_DROP));
    void'(send(1, queue_id(SLICE, 31), 40 * 128, 0, FATE_PASS));
    drain(3000);

    ring_idle();
    @(negedge ring_clk);
    ring_rst_n = 0;
    model.ring_reset_assert();
    repeat (10)
      @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (5)
      @(negedge ring_clk);
    settle_thresholds();
    void'(send(0, queue_id(SLICE, 32), 41 * 128, 0, FATE_PASS));
    void'(send(1, queue_id(SLICE, 33), 72 * 128, 0, FATE_PASS));
    drain(3000);
    ring_read(SLICE + 1, 0, value, ok);
    if (ok && value !== 32'(LIMIT_RESET))
      model.error($sformatf("slice %0d queue page limit reads %0d after a ring reset", SLICE, value));
    check_slices(8'h01 << SLICE);
  endtask

  // Power-on with ring_rst_n released offset cycles after rst_n. The receivers return their
  // whole buffers from the first cycle after both pins have risen, which must all count, and
  // the ports then send a 128-beat packet each at one beat a cycle. With pulse_low set, both
  // receivers also pulse their credit pins in every cycle while both pins are low, up to two
  // cycles before the first pin rises, and none of these pulses may count. A pulse in the last
  // cycle before a pin rises may be counted or lost, because the synchronizers decide it.
  task automatic power_on_credits(int offset, bit pulse_low);
    voq_packet   burst[2];
    int          first;
    logic [31:0] value;
    bit          ok;

    ring_idle();
    @(negedge clk);
    rst_n      = 0;
    ring_rst_n = 0;
    if (pulse_low)
      for (int p = 0; p < 2; p++)
        receiver[p].owed = 1 << 20;
    step(46);
    for (int p = 0; p < 2; p++)
      receiver[p].owed = 0;
    step(2);

    // the receivers pulse from the cycle after the second pin rises
    model.power_on();
    first = offset < 0 ? -offset : offset;
    if (offset < 0)
      ring_rst_n = 1;
    else
      rst_n = 1;
    step(first);
    rst_n      = 1;
    ring_rst_n = 1;
    receiver[0].owed = RECEIVER_BEATS;
    receiver[1].owed = RECEIVER_BEATS;
    wait_ready("power-on");
    step(RECEIVER_BEATS + QUIET_CYCLES);
    for (int p = 0; p < 2; p++) begin
      ring_read(0, p, value, ok);
      if (ok && value !== 32'(RECEIVER_BEATS))
        model.error($sformatf("power-on with ring_rst_n %0d cycles after rst_n%s: egress %0d has %0d credits available, the receiver returned %0d after both pins rose",
                              offset, pulse_low ? " and credit pulses while both were low" : "", p, value, RECEIVER_BEATS));
    end

    for (int p = 0; p < 2; p++)
      burst[p] = send(p, queue_id(2 + 3 * p, p * 128 + 9), 4096, 0, FATE_PASS);
    for (int p = 0; p < 2; p++) begin
      wait_done(burst[p], 2000);
      if (burst[p].out_eop_cycle - burst[p].out_sop_cycle != burst[p].beats - 1)
        model.error($sformatf("after power-on with ring_rst_n %0d cycles after rst_n, egress %0d took %0d cycles for %0d beats",
                              offset, p, burst[p].out_eop_cycle - burst[p].out_sop_cycle + 1, burst[p].beats));
    end
    drain(2000);
  endtask

  // RUN: RING REGISTERS
  task automatic run_ring_access();
    int          seqs[$];
    logic [41:0] word;
    logic [31:0] value;
    bit          ok;

    // every register after power-on, including unused addresses
    check_top();
    check_slices(8'hff);
    seqs.push_back(ring_issue(0, 0, 3, 0));
    seqs.push_back(ring_issue(0, 0, 15, 0));
    for (int s = 0; s < SLICES; s++) begin
      seqs.push_back(ring_issue(0, s + 1, 6, 0));
      seqs.push_back(ring_issue(0, s + 1, 15, 0));
    end
    foreach (seqs[i]) begin
      ring_collect(seqs[i], word, ok);
      if (ok && word[31:0] !== 32'd0)
        model.error($sformatf("ring: unused register reads 0x%08h (word 0x%011h)", word[31:0], word));
    end
    seqs.delete();

    // writes to every threshold, back to back
    for (int s = 0; s < SLICES; s++) begin
      model.threshold_write(s, 0, 100 + 13 * s);
      model.threshold_write(s, 1, 3 * s + 1);
      seqs.push_back(ring_issue(1, s + 1, 0, 100 + 13 * s));
      seqs.push_back(ring_issue(1, s + 1, 1, 3 * s + 1));
    end
    // ignored writes: read-only top registers and unused addresses
    seqs.push_back(ring_issue(1, 0, 0, 'h55));
    seqs.push_back(ring_issue(1, 0, 2, 'h0));
    seqs.push_back(ring_issue(1, 0, 9, 'h77));
    seqs.push_back(ring_issue(1, 3, 12, 'h1ff));
    foreach (seqs[i])
      ring_collect(seqs[i], word, ok);
    seqs.delete();
    settle_thresholds();
    check_slices(8'hff);
    check_top();
    ring_read(3, 12, value, ok);
    if (ok && value !== 32'd0)
      model.error($sformatf("ring: slice 2 address 12 reads 0x%0h after a write", value));

    // wider values keep nine bits
    ring_write(5, 0, 'h12345);
    ring_write(5, 1, 'hfffffe01);
    ring_read(5, 0, value, ok);
    if (ok && value !== 32'h145)
      model.error($sformatf("ring: slice 4 limit written 0x12345 reads 0x%0h", value));
    ring_read(5, 1, value, ok);
    if (ok && value !== 32'h001)
      model.error($sformatf("ring: slice 4 reserve written 0xfffffe01 reads 0x%0h", value));

    // a word addressed past the last node leaves unserved
    ring_collect(ring_issue(0, 12, 1, 'h1234), word, ok);
    ring_collect(ring_issue(1, 15, 0, 'h4321), word, ok);

    // a word already done passes every node unchanged
    ring_collect(ring_send({1'b1, 1'b1, 4'd2, 4'd0, 32'h0000_0003}), word, ok);
    ring_collect(ring_send({1'b0, 1'b1, 4'd0, 4'd1, 32'h0bad_cafe}), word, ok);
    ring_read(3, 0, value, ok);
    if (ok && value !== 32'(model.limit[2]))
      model.error($sformatf("ring: slice 2 limit reads %0d after a done word passed it", value));
    $display("FIGURE ring_latency_cycles %0d", ring_latency);

    // known traffic per slice, then the counters
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s + 1, 0, 40 + s);
      ring_write(s + 1, 1, 0);
    end
    settle_thresholds();
    for (int s = 0; s < SLICES; s++) begin
      void'(send(s % 2, queue_id(s, 10 + s), 64 + 64 * s));
      void'(send(s % 2, queue_id(s, 140 + s), 9216));
      void'(send(s % 2, queue_id(s, 10 + s), 128 * (s + 1)));
    end
    drain(6000);
    check_slices(8'hff);

    // a packet that exactly meets the limit passes, one page more is dropped
    void'(send(0, queue_id(0, 20), 128 * 40));
    void'(send(1, queue_id(1, 21), 128 * 41 + 1));
    void'(send(1, queue_id(1, 22), 128 * 41 - 127));
    drain(3000);
    check_slices(8'h03);

    // writing any counter clears all four
    for (int s = 0; s < SLICES; s++)
      ring_write(s + 1, 2 + s % 4, 'hdead);
    step(QUIET_CYCLES);
    check_slices(8'hff);

    // traffic after the clear
    for (int s = 0; s < SLICES; s++) begin
      ring_write(s + 1, 0, 256);
      void'(send(1 - s % 2, queue_id(s, 50 + s), 1024));
    end
    settle_thresholds();
    drain(4000);
    check_slices(8'hff);
    check_top();

    // With a ring period of 1.75 ns, longer than the core clock's but shorter than the two
    // core cycles that a toggle takes to cross, a ring edge passes while a threshold
    // crosses, and the value loaded must still be the one written: a packet that exactly
    // meets each limit passes and one page more is dropped.
    ring_idle();
    ring_half_ns = 0.875;
    for (int s = 0; s < SLICES; s++)
      ring_write(s + 1, 0, 2 + s);
    settle_thresholds();
    for (int s = 0; s < SLICES; s++) begin
      void'(send(s % 2, queue_id(s, 70 + s), 128 * (2 + s), 0, FATE_PASS));
      void'(send(1 - s % 2, queue_id(s, 80 + s), 128 * (2 + s) + 1, 0, FATE_DROP));
    end
    drain(4000);
    check_slices(8'hff);
    ring_idle();
    ring_half_ns = RING_HALF_NS;
    check_top();
  endtask

  // RUN: EVERY QUEUE AGAINST A ONE-PAGE LIMIT
  // Thresholds of several slices, written back to back.
  task automatic set_thresholds(bit [7:0] slices, int address, int value);
    int          seqs[$];
    logic [41:0] word;
    bit          ok;
    for (int s = 0; s < SLICES; s++)
      if (slices[s]) begin
        model.threshold_write(s, address, value);
        seqs.push_back(ring_issue(1, s + 1, address, value));
      end
    foreach (seqs[i])
      ring_collect(seqs[i], word, ok);
    settle_thresholds();
  endtask

  // The receivers keep their credits, and a packet of exactly B beats to slice 0 on each
  // port spends the credits that the block holds, so the ports stop with nothing inside.
  task automatic hold_ports();
    voq_packet sink[2];
    longint    deadline;
    for (int p = 0; p < 2; p++) begin
      receiver[p].withhold = 1;
      sink[p] = send(p, queue_id(0, p * 128 + 127), RECEIVER_BEATS * 32, 0, FATE_PASS);
    end
    deadline = cycle + 2000;
    while (model.credits_held(0) > 0 || model.credits_held(1) > 0
           || sink[0].state != PACKET_DONE || sink[1].state != PACKET_DONE) begin
      step(1);
      if (cycle > deadline)
        fail_now("egress did not use up its credits");
    end
  endtask

  // One packet to each local queue of the chosen ports in every slice, in a random order.
  // With twice set, a second packet follows each on its stream, and is dropped because the
  // first is still charged to the queue when its start beat arrives.
  task automatic sweep_queues(bit [1:0] ports, int low_bytes, int high_bytes, fate_t fate, bit twice = 0);
    int targets[$];
    for (int q = 0; q < QUEUES; q++)
      if (ports[(q >> 10) & 1])
        targets.push_back(q);
    shuffle(targets);
    foreach (targets[i]) begin
      void'(send(i % 2, targets[i], random.range(low_bytes, high_bytes), 0, fate));
      if (twice)
        void'(send(i % 2, targets[i], random.range(low_bytes, high_bytes), 0, FATE_DROP));
      while (source[0].pending.size() > 8 && source[1].pending.size() > 8)
        step(1);
    end
    wait_sources(20000);
  endtask

  // The same over both ports, one slice at a time on each stream, so that start beats reach a
  // slice back to back and each queue's count is read right after another queue's.
  task automatic sweep_slices(int low_bytes, int high_bytes, fate_t fate);
    int targets[2][$];
    int block[$];
    int slice;
    for (int stream = 0; stream < 2; stream++)
      for (int k = 0; k < SLICES; k++) begin
        slice = (k + 4 * stream) % SLICES;
        block.delete();
        for (int local_queue = 0; local_queue < 128; local_queue++)
          block.push_back(queue_id(slice, stream * 128 + local_queue));
        shuffle(block);
        foreach (block[i])
          targets[stream].push_back(block[i]);
      end
    foreach (targets[0][i]) begin
      for (int stream = 0; stream < 2; stream++)
        void'(send(stream, targets[stream][i], random.range(low_bytes, high_bytes), 0, fate));
      while (source[0].pending.size() > 8 && source[1].pending.size() > 8)
        step(1);
    end
    wait_sources(20000);
  endtask

  function automatic void shuffle(ref int list[$]);
    int pick;
    int value;
    for (int i = list.size() - 1; i > 0; i--) begin
      pick       = random.range(0, i);
      value      = list[i];
      list[i]    = list[pick];
      list[pick] = value;
    end
  endfunction

  // Counters after some traffic, writes to unused addresses that must leave them, and then
  // a clear through one counter address per slice, or a power-on.
  task automatic counter_round(int round);
    int          seqs[$];
    logic [41:0] word;
    bit          ok;
    int          low_slice;
    low_slice = (2 * round + 1) % SLICES;
    set_thresholds(8'h01 << low_slice, 0, 4);
    for (int s = 0; s < SLICES; s++) begin
      void'(send(s % 2, queue_id(s, 30 + round * 40 + s), 64 + 40 * (s + round), 0, FATE_PASS));
      void'(send(1 - s % 2, queue_id(s, 150 + round * 20 + s), 300, 0, FATE_PASS));
    end
    void'(send(0, queue_id(low_slice, 31 + round * 40 + low_slice), 1024, 0, FATE_DROP));
    drain(4000);
    for (int s = 0; s < SLICES; s++)
      seqs.push_back(ring_issue(1, s + 1, 6 + (s + 3 * round) % 10, 'hffff));
    foreach (seqs[i])
      ring_collect(seqs[i], word, ok);
    step(QUIET_CYCLES);
    check_slices(8'hff);
    seqs.delete();
    if (round < 2) begin
      for (int s = 0; s < SLICES; s++) begin
        seqs.push_back(ring_issue(1, s + 1, 2 + (s + round + 1) % 4, round));
        model.clear_counters(s);
      end
      foreach (seqs[i])
        ring_collect(seqs[i], word, ok);
      step(QUIET_CYCLES);
      check_slices(8'hff);
    end
    else
      power_cycle();
  endtask

  // Both resets together in a quiet block: counters, thresholds and credits return to zero.
  task automatic power_cycle();
    logic [31:0] value;
    bit          ok;
    longint      released;
    ring_idle();
    @(negedge clk);
    rst_n      = 0;
    ring_rst_n = 0;
    step(64);
    model.power_on();
    rst_n      = 1;
    ring_rst_n = 1;
    released   = cycle;

    // the ring serves from its fifth edge, while the slices are still initialising
    repeat (5)
      @(negedge ring_clk);
    for (int a = 0; a < 3; a++) begin
      ring_read(0, a, value, ok);
      if (ok && ing0_ready !== 1'b1 && value !== 32'd0)
        model.error($sformatf("ring: top register %0d reads 0x%0h just after power-on", a, value));
    end
    wait_ready("second power-on");
    check_slices(8'hff);
    check_top();
    receiver[0].owed = RECEIVER_BEATS;
    receiver[1].owed = RECEIVER_BEATS;
    step(RECEIVER_BEATS + QUIET_CYCLES);
    check_top();
  endtask

  task automatic run_queue_sweep();
    // every queue: one page passes, a second page right behind it is dropped
    set_thresholds(8'hff, 0, 1);
    sweep_queues(2'b11, 64, 64, FATE_PASS, 1);
    drain(4000);
    check_slices(8'hff);

    // both ports held: one page to every queue fills every slice exactly
    set_thresholds(8'h01, 0, 256);
    hold_ports();
    set_thresholds(8'h01, 0, 1);
    sweep_slices(64, 64, FATE_PASS);
    step(40);
    for (int s = 0; s < SLICES; s++)
      model.pages_held(s);
    receiver[0].normal();
    receiver[1].normal();
    drain(8000);
    check_slices(8'hff);
    set_thresholds(8'hff, 0, 256);
    // clearing writes through every counter address, then a power-on
    for (int round = 0; round < 3; round++)
      counter_round(round);
    feed(150, 2048, 0, 2, 8'hff, 2'b11);
    drain(4000);
    check_slices(8'hff);
    check_top();
  endtask

  // RUN: IDLE
  task automatic run_idle();
    feed(300, 2048, 0, 2, 8'hff, 2'b11);
    drain(4000);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    step(1500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (model.egress_last[0] > cycle - 1500 || model.egress_last[1] > cycle - 1500)
      model.error("egress was active in the idle window");

    // the block wakes from idle
    for (int i = 0; i < 16; i++)
      void'(send(i % 2, queue_id(i % 8, random.range(0, 255)), 64 * (i + 1)));
    drain(3000);
    check_top();

    resume_after_idle();
  endtask

  // A slice's clock stops while it is idle, so it resumes in the state in which it stopped,
  // whatever the length of the pause. The same six 64-byte packets to one queue go five times
  // from an idle block, on a grid of PERIOD cycles with the last two one cycle late. The first
  // time sets the state that the others start from. A queue of short packets drains at the
  // pace of its link reads, which are made in every other cycle, so a slice clock that ran on
  // through the pauses would shift the fourth sequence against the second or the fifth
  // against the third.
  task automatic resume_after_idle();
    localparam int PERIOD = 200;
    localparam int COUNT  = 6;
    longint    start;
    longint    leave[5][COUNT];
    voq_packet list[COUNT];

    start = cycle + 50;
    for (int k = 0; k < 5; k++) begin
      if (cycle >= start + k * PERIOD + (k >= 3))
        fail_now($sformatf("idle sequence %0d ran past its place on the grid", k - 1));
      step(int'(start + k * PERIOD + (k >= 3) - cycle));
      for (int i = 0; i < COUNT; i++)
        list[i] = send(0, queue_id(2, 21), 64, 0, FATE_PASS);
      for (int i = 0; i < COUNT; i++) begin
        wait_done(list[i], 1000);
        leave[k][i] = list[i].out_sop_cycle - list[0].sop_cycle;
      end
    end
    $display("FIGURE idle_resume_cycles %0d", leave[1][COUNT - 1]);
    for (int k = 1; k < 3; k++)
      for (int i = 0; i < COUNT; i++)
        if (leave[k + 2][i] != leave[k][i]) begin
          model.error($sformatf("after idle, packet %0d of sequence %0d left %0d cycles after its first start beat, in sequence %0d %0d",
                                i, k + 2, leave[k + 2][i], k, leave[k][i]));
          break;
        end
    drain(2000);
  endtask

  // MAIN
  initial begin
    test_name         = "workload";
    verdict_given     = 0;
    seed              = 1;
    cycle             = 0;
    watchdog          = WATCHDOG;
    first_error_cycle = -1;
    checks_on         = 0;
    reset_acted       = 0;
    reset_edges       = 0;
    stall_max         = 0;
    last_ingress      = 0;
    window_from       = -1;
    window_to         = -1;
    window_in         = 0;
    window_out        = 0;
    window_from_ns    = 0.0;
    window_to_ns      = 0.0;
    ring_cycle        = 0;
    ring_reset_edges  = 0;
    ring_reset_acted  = 0;
    ring_next_seq     = 0;
    ring_pin_seq      = -1;
    ring_pin_drop     = 0;
    ring_dropped      = 0;
    ring_latency      = -1;
    reset_entry       = -1;
    for (int s = 0; s < 2; s++) begin
      awaiting_ready[s]   = 1;
      ready_up_cycle[s]   = -1;
      first_take_cycle[s] = -1;
      stall_run[s]        = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $value$plusargs("max_errors=%d", max_errors);
    if (!keep_going)
      max_errors = 10;
    random      = new(seed);
    model       = new();
    source[0]   = new(0, model, random);
    source[1]   = new(1, model, random);
    receiver[0] = new(0, random, RECEIVER_BEATS);
    receiver[1] = new(1, random, RECEIVER_BEATS);

    power_on();
    case (test_name)
      "workload":         run_workload();
      "sustained":        run_sustained();
      "random":           run_random();
      "same_queue":       run_same_queue();
      "full_buffer":      run_full_buffer();
      "egress_alternate": run_egress_alternate();
      "credit_starve":    run_credit_starve();
      "race":             run_race();
      "core_reset":       run_core_reset();
      "ring_reset":       run_ring_reset();
      "ring_access":      run_ring_access();
      "idle":             run_idle();
      "queue_sweep":      run_queue_sweep();
      default:            fail_now($sformatf("no run named %s", test_name));
    endcase

    model.final_check();
    $display("FIGURE cycles %0d", cycle);
    $display("packets: %0d passed, %0d dropped, %0d lost to resets; %0d beats checked",
             model.passed, model.dropped, model.lost, model.delivered_beats);
    verdict(model.errors == 0, $sformatf("%0d errors", model.errors));
  end

endmodule
