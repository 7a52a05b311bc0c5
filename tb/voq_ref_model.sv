package voq_ref_pkg;

  // SIZES
  localparam int SLICES        = 8;
  localparam int QUEUES        = 2048;
  localparam int PORTS         = 2;
  localparam int STREAMS       = 2;
  localparam int SLICE_PAGES   = 256;
  localparam int LIMIT_RESET   = 256;
  localparam int RESERVE_RESET = 0;
  localparam int MAX_REPORTS   = 20;
  localparam int INGRESS_DEPTH = 2;       // beats that a stream's FIFO holds

  typedef enum int {FATE_AUTO, FATE_PASS, FATE_DROP} fate_t;

  typedef enum int {
    PACKET_NEW,       // waiting in its source
    PACKET_INGRESS,   // start beat accepted
    PACKET_LANDED,    // end beat accepted
    PACKET_EGRESS,    // start beat seen at egress
    PACKET_DONE,
    PACKET_DROPPED,
    PACKET_LOST       // cut by a core reset
  } packet_state_t;

  // RANDOM NUMBERS
  // Our own generator, because $urandom may be reseeded by gate-level runs.
  class voq_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // BEAT CONTENTS
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 carries the packet's number, so that the scoreboard can name what it sees.
  function automatic logic [255:0] beat_data(int unsigned uid, int beat);
    logic [255:0] data;
    data[31:0]  = uid;
    data[63:32] = {16'(beat), 16'hc5a3};
    for (int w = 2; w < 8; w++)
      data[w*32 +: 32] = mix32(uid * 32'h9e37_79b9 + 32'(beat * 8 + w));
    return data;
  endfunction

  // PACKET
  class voq_packet;
    int unsigned   uid;
    int            stream;
    int            queue;
    int            bytes;
    int            beats;
    int            pages;
    int            slice;
    int            port;
    int            gap;            // idle cycles before its start beat
    fate_t         fate;
    packet_state_t state;
    longint        sop_cycle;
    longint        launch_by;      // its start beat left the FIFO before this cycle
    int            behind;         // beats taken on its stream after its start beat
    longint        eop_cycle;
    longint        out_sop_cycle;
    longint        out_eop_cycle;
    int            queue_pages;    // most pages its queue can hold ahead of it at its start
    int            slice_pages;    // most pages its slice can hold besides it at its start
    int            limit_min;
    int            limit_max;
    int            reserve_max;

    function new(int unsigned uid, int stream, int queue, int bytes);
      this.uid     = uid;
      this.stream  = stream;
      this.queue   = queue;
      this.bytes   = bytes;
      beats        = (bytes + 31) / 32;
      pages        = (bytes + 127) / 128;
      slice        = queue % 8;
      port         = (queue >> 10) & 1;
      gap          = 0;
      fate         = FATE_AUTO;
      state        = PACKET_NEW;
      sop_cycle    = -1;
      launch_by    = -1;
      behind       = 0;
      eop_cycle    = -1;
      out_sop_cycle = -1;
      out_eop_cycle = -1;
    endfunction

    function string name();
      return $sformatf("packet %0d (stream %0d, queue 0x%03h, slice %0d, %0d bytes)", uid, stream, queue, slice, bytes);
    endfunction

    function logic [255:0] expected(int beat);
      return beat_data(uid, beat);
    endfunction
  endclass

  // REFERENCE MODEL
  class voq_ref_model;
    longint       cycle;
    int           errors;
    int unsigned  next_uid;
    bit           core_reset;

    voq_packet    packets[int unsigned];
    voq_packet    order[STREAMS][QUEUES][$];   // per stream and queue, in arrival order
    voq_packet    open[SLICES][$];             // fate not known yet
    voq_packet    waiting[STREAMS][$];         // start beats that may still be in their FIFO
    int           unresolved;

    // upper bounds of the pages charged
    int           queue_pages[QUEUES];
    int           slice_pages[SLICES];

    // thresholds: register values, and the range that the core may still be using
    int           limit[SLICES];
    int           reserve[SLICES];
    int           limit_low[SLICES];
    int           limit_high[SLICES];
    int           reserve_high[SLICES];

    // counter bounds
    longint       in_low[SLICES];
    longint       in_high[SLICES];
    longint       out_low[SLICES];
    longint       out_high[SLICES];
    longint       drop_low[SLICES];
    longint       drop_high[SLICES];
    int           mark_low[SLICES];
    int           mark_high[SLICES];

    // credits
    longint       credits[PORTS];
    longint       received[PORTS];

    // egress
    voq_packet    egress_packet[PORTS];
    int           egress_index[PORTS];
    bit           egress_unknown[PORTS];
    bit           egress_cut[PORTS];
    longint       egress_last[PORTS];

    // totals
    int           passed;
    int           dropped;
    int           lost;
    int           delivered_beats;
    int           cut_packets;      // egress packets open when a core reset began
    int           discarded_beats;  // ingress beats of cut packets taken after a core reset

    function new();
      cycle           = 0;
      errors          = 0;
      next_uid        = 1;
      unresolved      = 0;
      passed          = 0;
      dropped         = 0;
      lost            = 0;
      delivered_beats = 0;
      cut_packets     = 0;
      discarded_beats = 0;
      foreach (queue_pages[q])
        queue_pages[q] = 0;
      foreach (slice_pages[s])
        slice_pages[s] = 0;
      power_on();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= MAX_REPORTS)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // POWER-ON
    function void power_on();
      core_reset = 0;
      for (int n = 0; n < STREAMS; n++)
        waiting[n].delete();
      for (int s = 0; s < SLICES; s++) begin
        limit[s]        = LIMIT_RESET;
        reserve[s]      = RESERVE_RESET;
        limit_low[s]    = LIMIT_RESET;
        limit_high[s]   = LIMIT_RESET;
        reserve_high[s] = RESERVE_RESET;
        clear_counters(s);
      end
      for (int p = 0; p < PORTS; p++) begin
        credits[p]        = 0;
        received[p]       = 0;
        egress_packet[p]  = null;
        egress_index[p]   = 0;
        egress_unknown[p] = 0;
        egress_cut[p]     = 0;
        egress_last[p]    = 0;
      end
    endfunction

    function voq_packet create(int stream, int queue, int bytes, fate_t fate = FATE_AUTO);
      voq_packet p;
      p = new(next_uid, stream, queue, bytes);
      p.fate = fate;
      packets[next_uid] = p;
      next_uid++;
      return p;
    endfunction

    // ADMISSION BOUNDS
    function bit must_pass(voq_packet p);
      if (p.queue_pages + p.pages > p.limit_min)
        return 0;
      if (p.reserve_max == 0 || p.queue_pages == 0)
        return 1;
      return SLICE_PAGES - p.slice_pages - p.pages >= p.reserve_max;
    endfunction

    function bit must_drop(voq_packet p);
      return p.pages > p.limit_max;
    endfunction

    function void remove(ref voq_packet list[$], input voq_packet p);
      foreach (list[i])
        if (list[i] == p) begin
          list.delete(i);
          return;
        end
    endfunction

    function void release_pages(voq_packet p);
      queue_pages[p.queue] -= p.pages;
      slice_pages[p.slice] -= p.pages;
    endfunction

    function void start(voq_packet p);
      int s;
      s = p.slice;
      p.state       = PACKET_INGRESS;
      p.sop_cycle   = cycle;
      p.queue_pages = queue_pages[p.queue];
      p.slice_pages = slice_pages[s];
      p.limit_min   = limit_low[s];
      p.limit_max   = limit_high[s];
      p.reserve_max = reserve_high[s];
      queue_pages[p.queue] += p.pages;
      slice_pages[s]       += p.pages;
      if (slice_pages[s] > mark_high[s])
        mark_high[s] = slice_pages[s] > SLICE_PAGES ? SLICE_PAGES : slice_pages[s];

      // the other stream can still launch ahead of an older packet
      for (int i = 0; i < open[s].size(); i++) begin
        voq_packet r;
        r = open[s][i];
        if (r.stream != p.stream) begin
          if (slice_pages[s] - r.pages > r.slice_pages)
            r.slice_pages = slice_pages[s] - r.pages;
          if (r.queue == p.queue && queue_pages[p.queue] - r.pages > r.queue_pages)
            r.queue_pages = queue_pages[p.queue] - r.pages;
        end
      end

      open[s].push_back(p);
      order[p.stream][p.queue].push_back(p);
      unresolved++;
    endfunction

    // INGRESS
    function void ingress_beat(voq_packet p, int index);
      if (p.state == PACKET_LOST) begin
        if (!core_reset)
          discarded_beats++;
        return;
      end
      if (core_reset) begin
        lose(p);
        return;
      end
      for (int i = 0; i < waiting[p.stream].size(); i++)
        waiting[p.stream][i].behind++;
      if (index == 0) begin
        start(p);
        waiting[p.stream].push_back(p);
      end
      if (index == p.beats - 1) begin
        p.state     = PACKET_LANDED;
        p.eop_cycle = cycle;
      end
    endfunction

    // A stream's ready is high only while its FIFO has room, so in a cycle with ready high
    // every beat taken before it but the last has left the FIFO.
    function void ingress_ready(int stream);
      while (waiting[stream].size() > 0 && waiting[stream][0].behind >= INGRESS_DEPTH - 1) begin
        waiting[stream][0].launch_by = cycle;
        void'(waiting[stream].pop_front());
      end
    endfunction

    // FATES
    function void resolve_drop(voq_packet p, string reason);
      if (p.fate == FATE_PASS)
        error($sformatf("%s was dropped (%s), the test expected it to pass", p.name(), reason));
      else if (p.fate == FATE_AUTO && must_pass(p))
        error($sformatf("%s is missing (%s): its queue held at most %0d pages and its slice %0d, limit at least %0d, reserve at most %0d",
                        p.name(), reason, p.queue_pages, p.slice_pages, p.limit_min, p.reserve_max));
      p.state = PACKET_DROPPED;
      remove(open[p.slice], p);
      remove(order[p.stream][p.queue], p);
      release_pages(p);
      unresolved--;
      dropped++;
      drop_low[p.slice]++;
      drop_high[p.slice]++;
    endfunction

    function void resolve_pass(voq_packet p);
      if (p.fate == FATE_DROP)
        error($sformatf("%s left the block, the test expected it to be dropped", p.name()));
      else if (p.fate == FATE_AUTO && must_drop(p))
        error($sformatf("%s left the block with %0d pages against a queue page limit of at most %0d", p.name(), p.pages, p.limit_max));
      remove(open[p.slice], p);
      remove(order[p.stream][p.queue], p);
      unresolved--;
      passed++;
      in_low[p.slice]++;
      in_high[p.slice]++;
      if (p.pages > mark_low[p.slice])
        mark_low[p.slice] = p.pages;
    endfunction

    function void lose(voq_packet p);
      if (p.state == PACKET_INGRESS || p.state == PACKET_LANDED) begin
        remove(open[p.slice], p);
        remove(order[p.stream][p.queue], p);
        unresolved--;
        if (p.fate != FATE_PASS && !(p.fate == FATE_AUTO && must_pass(p)))
          drop_high[p.slice]++;
        if (p.state == PACKET_LANDED)
          in_high[p.slice]++;
      end
      if (p.state == PACKET_EGRESS)
        out_high[p.slice]++;
      if (p.state != PACKET_NEW)
        release_pages(p);
      p.state = PACKET_LOST;
      lost++;
    endfunction

    // Everything still unresolved at a quiet time has been dropped.
    function void settle();
      voq_packet list[$];
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < open[s].size(); i++)
          list.push_back(open[s][i]);
      foreach (list[i])
        resolve_drop(list[i], "not seen after the block went quiet");
    endfunction

    // EGRESS
    function void egress_start(int port, logic [255:0] data, int queue, int bytes);
      voq_packet p;
      int unsigned uid;
      int position;

      if (egress_packet[port] != null || egress_unknown[port]) begin
        if (!egress_cut[port])
          error($sformatf("egress %0d: start beat inside %s", port, egress_packet[port] == null ? "an unknown packet" : egress_packet[port].name()));
      end
      egress_packet[port]  = null;
      egress_unknown[port] = 0;
      egress_cut[port]     = 0;

      uid = data[31:0];
      if (!packets.exists(uid) || packets[uid].state == PACKET_NEW) begin
        error($sformatf("egress %0d: start beat of queue 0x%03h, %0d bytes, matches no packet sent (word 0 is 0x%08h)", port, queue, bytes, uid));
        egress_unknown[port] = 1;
        return;
      end
      p = packets[uid];
      case (p.state)
        PACKET_INGRESS: error($sformatf("egress %0d: %s started leaving before its end beat was accepted", port, p.name()));
        PACKET_EGRESS,
        PACKET_DONE:    error($sformatf("egress %0d: %s left a second time", port, p.name()));
        PACKET_DROPPED: error($sformatf("egress %0d: %s appeared after a later packet of its queue had left", port, p.name()));
        PACKET_LOST:    error($sformatf("egress %0d: %s appeared after the core reset that should have removed it", port, p.name()));
        default: ;
      endcase
      if (p.state != PACKET_LANDED) begin
        egress_unknown[port] = 1;
        return;
      end

      if (p.port != port)
        error($sformatf("%s left on egress %0d", p.name(), port));
      if (queue != p.queue)
        error($sformatf("%s left with queue 0x%03h", p.name(), queue));
      if (bytes != p.bytes)
        error($sformatf("%s left with %0d bytes", p.name(), bytes));

      // older packets of its stream and queue were dropped
      position = -1;
      for (int i = 0; i < order[p.stream][p.queue].size(); i++)
        if (order[p.stream][p.queue][i] == p && position < 0)
          position = i;
      for (int i = 0; i < position; i++)
        resolve_drop(order[p.stream][p.queue][0], $sformatf("overtaken by packet %0d", p.uid));

      // packets of the other stream whose start beat surely left its FIFO first were dropped
      while (order[1 - p.stream][p.queue].size() > 0) begin
        voq_packet r;
        r = order[1 - p.stream][p.queue][0];
        if (r.launch_by < 0 || r.launch_by > p.sop_cycle + 1)
          break;
        resolve_drop(r, $sformatf("launched before packet %0d of stream %0d, which left first", p.uid, p.stream));
      end

      resolve_pass(p);
      p.state              = PACKET_EGRESS;
      p.out_sop_cycle      = cycle;
      egress_packet[port]  = p;
      egress_index[port]   = 0;
    endfunction

    function void egress_beat(int port, logic [255:0] data, int queue, bit sop, bit eop, int bytes);
      voq_packet p;
      int index;

      received[port]++;
      egress_last[port] = cycle;
      if (received[port] > credits[port])
        error($sformatf("egress %0d: beat %0d arrived with only %0d credits returned", port, received[port], credits[port]));
      if (core_reset)
        return;

      if (sop)
        egress_start(port, data, queue, bytes);
      else if (egress_packet[port] == null) begin
        if (!egress_unknown[port])
          error($sformatf("egress %0d: beat of queue 0x%03h outside any packet", port, queue));
        return;
      end
      p = egress_packet[port];
      if (p == null)
        return;

      index = egress_index[port];
      if (data !== p.expected(index))
        error($sformatf("egress %0d: %s beat %0d data differs (word 0 0x%08h, word 1 0x%08h)", port, p.name(), index, data[31:0], data[63:32]));
      if (!sop && (queue != p.queue || bytes != p.bytes))
        error($sformatf("egress %0d: %s beat %0d carries queue 0x%03h and %0d bytes", port, p.name(), index, queue, bytes));
      delivered_beats++;

      if (index == p.beats - 1) begin
        if (!eop)
          error($sformatf("egress %0d: %s has no end beat after %0d beats", port, p.name(), p.beats));
        p.state         = PACKET_DONE;
        p.out_eop_cycle = cycle;
        release_pages(p);
        out_low[p.slice]++;
        out_high[p.slice]++;
        egress_packet[port] = null;
      end
      else if (eop) begin
        error($sformatf("egress %0d: %s ended after %0d of %0d beats", port, p.name(), index + 1, p.beats));
        p.state = PACKET_DONE;
        release_pages(p);
        egress_packet[port] = null;
      end
      else
        egress_index[port] = index + 1;
    endfunction

    function void credit(int port);
      credits[port]++;
    endfunction

    function longint credits_held(int port);
      return credits[port] - received[port];
    endfunction

    // CORE RESET
    function void core_reset_assert();
      voq_packet list[$];
      core_reset = 1;
      for (int n = 0; n < STREAMS; n++)
        waiting[n].delete();
      foreach (packets[uid])
        if (packets[uid].state inside {PACKET_INGRESS, PACKET_LANDED, PACKET_EGRESS})
          list.push_back(packets[uid]);
      foreach (list[i])
        lose(list[i]);
      for (int port = 0; port < PORTS; port++) begin
        if (egress_packet[port] != null || egress_unknown[port]) begin
          egress_cut[port] = 1;
          cut_packets++;
        end
        egress_packet[port]  = null;
        egress_unknown[port] = 0;
      end
    endfunction

    function void core_reset_release();
      core_reset = 0;
    endfunction

    // THRESHOLDS
    function void widen(int s);
      for (int i = 0; i < open[s].size(); i++) begin
        if (limit_low[s] < open[s][i].limit_min)
          open[s][i].limit_min = limit_low[s];
        if (limit_high[s] > open[s][i].limit_max)
          open[s][i].limit_max = limit_high[s];
        if (reserve_high[s] > open[s][i].reserve_max)
          open[s][i].reserve_max = reserve_high[s];
      end
    endfunction

    function void threshold_write(int s, int address, int value);
      if (address == 0) begin
        limit[s] = value & 'h1ff;
        if (limit[s] < limit_low[s])
          limit_low[s] = limit[s];
        if (limit[s] > limit_high[s])
          limit_high[s] = limit[s];
      end
      else if (address == 1) begin
        reserve[s] = value & 'h1ff;
        if (reserve[s] > reserve_high[s])
          reserve_high[s] = reserve[s];
      end
      widen(s);
    endfunction

    function void thresholds_settled();
      for (int s = 0; s < SLICES; s++) begin
        limit_low[s]    = limit[s];
        limit_high[s]   = limit[s];
        reserve_high[s] = reserve[s];
      end
    endfunction

    function void ring_reset_assert();
      for (int s = 0; s < SLICES; s++) begin
        threshold_write(s, 0, LIMIT_RESET);
        threshold_write(s, 1, RESERVE_RESET);
      end
    endfunction

    // COUNTERS
    function void clear_counters(int s);
      in_low[s]    = 0;
      in_high[s]   = 0;
      out_low[s]   = 0;
      out_high[s]  = 0;
      drop_low[s]  = 0;
      drop_high[s] = 0;
      mark_low[s]  = 0;
      mark_high[s] = slice_pages[s];
    endfunction

    // Called when no packet of the slice can have left since its start beat, so that
    // every page counted here was charged at once.
    function void pages_held(int s);
      if (slice_pages[s] > mark_low[s])
        mark_low[s] = slice_pages[s];
    endfunction

    // Expected read data of a slice register, as a range.
    function void slice_register(int s, int address, output longint low, output longint high);
      case (address)
        0:       begin low = limit[s];     high = limit[s];     end
        1:       begin low = reserve[s];   high = reserve[s];   end
        2:       begin low = in_low[s];    high = in_high[s];   end
        3:       begin low = out_low[s];   high = out_high[s];  end
        4:       begin low = drop_low[s];  high = drop_high[s]; end
        5:       begin low = mark_low[s];  high = mark_high[s]; end
        default: begin low = 0;            high = 0;            end
      endcase
    endfunction

    // END OF RUN
    function int unresolved_must_pass();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < open[s].size(); i++)
          if (open[s][i].fate == FATE_PASS || (open[s][i].fate == FATE_AUTO && must_pass(open[s][i])))
            count++;
      return count;
    endfunction

    function int unresolved_may_pass();
      int count;
      count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < open[s].size(); i++)
          if (open[s][i].fate == FATE_PASS || (open[s][i].fate == FATE_AUTO && !must_drop(open[s][i])))
            count++;
      return count;
    endfunction

    function void report_open(int most);
      int shown;
      shown = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < open[s].size(); i++)
          if (shown < most) begin
            $display("  open: %s, start beat at cycle %0d, end beat at cycle %0d", open[s][i].name(), open[s][i].sop_cycle, open[s][i].eop_cycle);
            shown++;
          end
    endfunction

    function void final_check();
      for (int port = 0; port < PORTS; port++)
        if (egress_packet[port] != null)
          error($sformatf("egress %0d: %s did not finish", port, egress_packet[port].name()));
      if (unresolved != 0)
        error($sformatf("%0d packets still unresolved at the end", unresolved));
    endfunction
  endclass

endpackage
