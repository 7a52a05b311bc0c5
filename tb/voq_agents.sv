package voq_agent_pkg;

  import voq_ref_pkg::*;

  // INGRESS SOURCE
  class voq_source;
    int           stream;
    voq_ref_model model;
    voq_random    random;
    voq_packet    pending[$];
    voq_packet    current;
    int           index;          // beat on the pins, or the next one
    int           gap;            // idle cycles left before the start beat
    int           pause_percent;  // idle cycles between the beats of a packet
    bit           hold;           // start no new packet
    longint       beats;

    // pins for the next cycle
    bit           valid;
    logic [255:0] data;
    logic [10:0]  queue;
    bit           sop;
    bit           eop;
    logic [13:0]  bytes;

    function new(int stream, voq_ref_model model, voq_random random);
      this.stream   = stream;
      this.model    = model;
      this.random   = random;
      current       = null;
      index         = 0;
      gap           = 0;
      pause_percent = 0;
      hold          = 0;
      beats         = 0;
      valid         = 0;
      data          = '0;
      queue         = '0;
      sop           = 0;
      eop           = 0;
      bytes         = '0;
    endfunction

    function void push(voq_packet p);
      pending.push_back(p);
    endfunction

    function bit idle();
      return current == null && pending.size() == 0;
    endfunction

    function bit inside_packet();
      return current != null && index > 0;
    endfunction

    // the clock edge, with the ready that the block showed
    function void clock(bit ready);
      if (valid && ready) begin
        model.ingress_beat(current, index);
        beats++;
        index++;
        if (index == current.beats)
          current = null;
        valid = 0;
      end
    endfunction

    // The beat stays on the pins until it is taken.
    function void next();
      if (valid)
        return;
      if (current == null) begin
        if (hold || pending.size() == 0)
          return;
        current = pending.pop_front();
        index   = 0;
        gap     = current.gap;
      end
      if (index == 0 && gap > 0) begin
        gap--;
        return;
      end
      if (index > 0 && pause_percent > 0 && random.chance(pause_percent))
        return;
      valid = 1;
      data  = current.expected(index);
      sop   = index == 0;
      eop   = index == current.beats - 1;
      queue = sop ? 11'(current.queue) : 11'(random.next());
      bytes = sop ? 14'(current.bytes) : 14'(random.next());
    endfunction
  endclass

  // EGRESS RECEIVER
  // A buffer of capacity beats, drained at most one beat a cycle; each beat drained owes one credit.
  class voq_receiver;
    int        port;
    voq_random random;
    int        capacity;
    int        occupancy;
    int        owed;
    bit        drain;            // drain the buffer
    int        drain_percent;    // chance of draining in a cycle
    bit        withhold;         // keep the credits owed
    int        withhold_percent; // chance of keeping them for a cycle
    int        credit_every;     // at most one credit every so many cycles
    int        since_credit;
    int        forced;           // credits to give even while withholding
    bit        credit;           // pin for the next cycle

    function new(int port, voq_random random, int capacity);
      this.port        = port;
      this.random      = random;
      this.capacity    = capacity;
      occupancy        = 0;
      owed             = 0;
      forced           = 0;
      credit           = 0;
      since_credit     = 0;
      normal();
    endfunction

    function void normal();
      drain            = 1;
      drain_percent    = 100;
      withhold         = 0;
      withhold_percent = 0;
      credit_every     = 1;
    endfunction

    function void clock(bit valid);
      if (valid)
        occupancy++;
    endfunction

    function bit quiet();
      return occupancy == 0 && owed == 0 && !credit;
    endfunction

    function void next();
      credit = 0;
      since_credit++;
      if (drain && occupancy > 0 && (drain_percent >= 100 || random.chance(drain_percent))) begin
        occupancy--;
        owed++;
      end
      if (owed == 0)
        return;
      if (forced > 0) begin
        forced--;
      end
      else begin
        if (withhold)
          return;
        if (withhold_percent > 0 && random.chance(withhold_percent))
          return;
        if (since_credit < credit_every)
          return;
      end
      credit       = 1;
      since_credit = 0;
      owed--;
    endfunction
  endclass

endpackage
