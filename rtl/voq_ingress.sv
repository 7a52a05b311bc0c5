// Ingress stream skid FIFO written straight from the west pins.
module voq_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         all_ready,        // every slice initialised

  input  logic         pin_valid,
  output logic         pin_ready,
  input  logic [255:0] pin_data,
  input  logic [10:0]  pin_queue,
  input  logic         pin_sop,
  input  logic         pin_eop,
  input  logic [13:0]  pin_bytes,

  output logic         head_valid,
  output logic         head_sop,
  output logic         head_eop,
  output logic [7:0]   head_target,      // one-hot slice
  output logic [6:0]   head_pages,
  output logic [255:0] head_data,
  output logic [7:0]   head_queue,       // slice-local queue, with sop
  output logic [13:0]  head_bytes,       // with sop
  input  logic         pop
);

  localparam int DEPTH = 2;

  logic             ready_q;             // internal copy of the pin ready
  logic             pin_busy_q;          // inverted pin ready
  logic             ready_next;
  logic             open_q;
  logic             accept;
  logic [2:0]       packet_slice;
  logic [2:0]       beat_slice;
  logic [7:0]       beat_target;
  logic [6:0]       beat_pages;
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [1:0]       count;

  // PIN DECODE
  // Beats that arrive outside a packet are dropped here, which after a core
  // reset discards the rest of a packet cut off at the pins.
  assign accept = pin_valid & ready_q & (pin_sop | open_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= 1'b0;
    end else if (accept) begin
      open_q <= ~pin_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & pin_sop) begin
      packet_slice <= pin_queue[2:0];
    end
  end

  assign beat_slice = pin_sop ? pin_queue[2:0] : packet_slice;
  assign beat_pages = pin_bytes[13:7] + 7'(|pin_bytes[6:0]);

  always_comb begin
    beat_target = '0;
    beat_target[beat_slice] = 1'b1;
  end

  // FIFO ENTRIES
  // The entry under the write pointer takes the pins in every cycle with
  // ready high, so its gate enable comes from flops. Only an accepted beat
  // moves the pointer. Fields are {pages, target, bytes, eop, sop, queue, data}.
  logic [294:0] entry_in;
  logic [294:0] entry_word [DEPTH];
  logic [294:0] entry_selected [DEPTH];
  logic [294:0] head_entry;

  assign entry_in = {beat_pages, beat_target, pin_bytes, pin_eop, pin_sop, pin_queue[10:3], pin_data};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clk;
    logic [294:0] entry;

    voq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_ptr[k] & ready_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_in;
    end

    assign entry_word[k]     = entry;
    assign entry_selected[k] = {295{read_ptr[k]}} & entry;
  end

  // HEAD SELECT
  always_comb begin
    head_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_entry = head_entry | entry_selected[k];
    end
  end

  assign {head_bytes, head_queue, head_data} = {head_entry[279:266], head_entry[263:0]};

  // HEAD CONTROL
  // Admission takes the head's pages, slice, end and start from flops of
  // their own, loaded with what the head entry will hold in the next cycle.
  // This keeps the read pointer's wide select off the launch path. The pop
  // selects last because it comes late.
  logic [DEPTH-1:0]       read_ptr_popped;
  logic [16:0]            control_in;
  logic [DEPTH-1:0][16:0] control_slot_next;
  logic [16:0]            control_stay;
  logic [16:0]            control_popped;
  logic [16:0]            head_control;

  assign read_ptr_popped = {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
  assign control_in      = {entry_in[294:280], entry_in[265:264]};

  for (genvar k = 0; k < DEPTH; k++) begin : g_control
    assign control_slot_next[k] = (write_ptr[k] & ready_q) ? control_in : {entry_word[k][294:280], entry_word[k][265:264]};
  end

  always_comb begin
    control_stay   = '0;
    control_popped = '0;
    for (int k = 0; k < DEPTH; k++) begin
      control_stay   = control_stay | ({17{read_ptr[k]}} & control_slot_next[k]);
      control_popped = control_popped | ({17{read_ptr_popped[k]}} & control_slot_next[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_control <= control_slot_next[0];
    end else if (pop) begin
      head_control <= control_popped;
    end else begin
      head_control <= control_stay;
    end
  end

  assign {head_pages, head_target, head_eop, head_sop} = head_control;

  // OCCUPANCY AND READY
  // Ready counts this cycle's pop, so two entries take one beat a cycle.
  assign ready_next = all_ready & ({1'b0, count} + 3'(accept) - 3'(pop) <= 3'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr   <= 2'b01;
      read_ptr    <= 2'b01;
      count       <= '0;
      head_valid  <= 1'b0;
      ready_q     <= 1'b0;
      pin_busy_q  <= 1'b1;
    end else begin
      if (accept) begin
        write_ptr <= {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      count       <= count + 2'(accept) - 2'(pop);
      head_valid  <= (count + 2'(accept) - 2'(pop)) != 2'd0;
      ready_q     <= ready_next;
      pin_busy_q  <= ~ready_next;
    end
  end

  // The pin has a flop of its own beside it with no other load. It holds the
  // inverse so that the flop's inverting output drives the pin directly.
  assign pin_ready = ~pin_busy_q;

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

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!pop || head_valid)
        else $error("ingress pop from an empty FIFO");
      assert ({1'b0, count} + 3'(accept) - 3'(pop) <= 3'(DEPTH))
        else $error("ingress FIFO overflow");
      assert (!(accept && pin_sop) || (pin_bytes >= 14'd64 && pin_bytes <= 14'd9216))
        else $error("ingress packet length out of range");
      assert (!head_valid || head_control == {head_entry[294:280], head_entry[265:264]})
        else $error("ingress head control differs from the head entry");
    end
  end

endmodule
