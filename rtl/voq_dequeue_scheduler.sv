// Per-port round robin over the available queues, in two registered levels of 16.
module voq_dequeue_scheduler (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [255:0] available,
  input  logic [1:0]   port_room,

  output logic         pick_valid,
  output logic [7:0]   pick_queue,

  output logic         dequeue_valid,
  output logic [7:0]   dequeue_queue,
  input  logic         dequeue_take,

  output logic         busy
);

  // GROUP LEVEL
  logic [15:0] group_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < 16; g++)
        group_any[g] <= available[16*g +: 16] != 16'd0;
    end
  end

  logic       chosen_valid;
  logic [3:0] chosen_group;
  logic       last_port;
  logic [2:0] group_pointer [2];
  logic [3:0] queue_pointer [16];

  logic       room;
  logic [1:0] port_any;
  logic       port;
  logic [7:0] port_groups;
  logic [2:0] group;

  // A port takes part only while it has fewer than four packets between pick and first strobe
  assign room     = !chosen_valid && (!dequeue_valid || dequeue_take);
  assign port_any = {group_any[15:8] != 8'd0 && port_room[1], group_any[7:0] != 8'd0 && port_room[0]};

  // Ports alternate when both have work
  always_comb begin
    if (port_any == 2'b11)
      port = !last_port;
    else
      port = port_any[1];
    port_groups = port ? group_any[15:8] : group_any[7:0];
    group = group_pointer[port];
    for (int i = 8; i >= 1; i--) begin
      if (port_groups[3'(group_pointer[port] + 3'(i))])
        group = group_pointer[port] + 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen_valid     <= 1'b0;
      last_port        <= 1'b1;
      group_pointer[0] <= 3'd7;
      group_pointer[1] <= 3'd7;
    end else begin
      chosen_valid <= room && port_any != 2'b00;
      if (room && port_any != 2'b00) begin
        last_port            <= port;
        group_pointer[port]  <= group;
      end
    end
  end

  // The chosen group's queues are registered with it, so a queue made available
  // in between waits for the next round, and none can be picked twice.
  logic [15:0] members;
  logic [3:0]  member_pointer;

  always_ff @(posedge clk) begin
    if (room) begin
      chosen_group   <= {port, group};
      members        <= available[16*{port, group} +: 16];
      member_pointer <= queue_pointer[{port, group}];
    end
  end

  // QUEUE LEVEL
  logic [3:0] member;
  logic       found;

  always_comb begin
    found  = 1'b0;
    member = member_pointer;
    for (int i = 16; i >= 1; i--) begin
      if (members[4'(member_pointer + 4'(i))]) begin
        found  = 1'b1;
        member = member_pointer + 4'(i);
      end
    end
  end

  assign pick_valid = chosen_valid && found;
  assign pick_queue = {chosen_group, member};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dequeue_valid <= 1'b0;
      for (int g = 0; g < 16; g++)
        queue_pointer[g] <= 4'd15;
    end else begin
      if (dequeue_take)
        dequeue_valid <= 1'b0;
      if (pick_valid) begin
        dequeue_valid               <= 1'b1;
        queue_pointer[chosen_group] <= member;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid)
      dequeue_queue <= pick_queue;
  end

  assign busy = chosen_valid || dequeue_valid;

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
    if (reset_n && checks_on && pick_valid)
      assert (!dequeue_valid || dequeue_take)
        else $error("dequeue request overwritten");
  end

endmodule
