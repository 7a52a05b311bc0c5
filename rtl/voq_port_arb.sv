// Egress request FIFOs, credit counters and beat schedulers for both ports.
module voq_port_arb (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 power_on,         // both resets asserted together

  input  logic [7:0]           slice_ready,
  input  logic [7:0]           req_valid,
  input  logic [7:0]           req_port,
  input  logic [7:0][8:0]      req_beats,

  input  logic [1:0]           credit,           // registered credit pulses
  input  logic [1:0]           beat_leaving,     // egress register holds a beat

  output logic [7:0][1:0]      send,             // as seen at the slice pins
  output logic [1:0][11:0]     credits_available
);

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

  // REQUEST FIFOS
  // One FIFO of four requests per slice and port, which covers every request
  // a slice may have outstanding on that port.
  logic [7:0][1:0]      request_valid;
  logic [7:0][1:0][8:0] request_beats;
  logic [7:0][1:0]      request_pop;

  for (genvar s = 0; s < 8; s++) begin : g_slice_fifo
    for (genvar p = 0; p < 2; p++) begin : g_port_fifo
      logic [8:0] entry [4];
      logic [1:0] write_ptr;
      logic [1:0] read_ptr;
      logic [2:0] count;
      logic       push;

      assign push = req_valid[s] & (req_port[s] == 1'(p));

      always_ff @(posedge clk) begin
        if (push) begin
          entry[write_ptr] <= req_beats[s];
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          write_ptr <= '0;
          read_ptr  <= '0;
          count     <= '0;
        end else begin
          write_ptr <= write_ptr + 2'(push);
          read_ptr  <= read_ptr + 2'(request_pop[s][p]);
          count     <= count + 3'(push) - 3'(request_pop[s][p]);
        end
      end

      assign request_valid[s][p] = count != 3'd0;
      assign request_beats[s][p] = entry[read_ptr];

      always_ff @(posedge clk) begin
        if (reset_n && checks_on) begin
          assert (!(push && count == 3'd4 && !request_pop[s][p]))
            else $error("slice %0d port %0d request FIFO overflow", s, p);
          assert (!request_pop[s][p] || count != 3'd0)
            else $error("slice %0d port %0d request pop from an empty FIFO", s, p);
          assert (!push || req_beats[s] >= 9'd2)
            else $error("slice %0d request shorter than two beats", s);
        end
      end
    end
  end

  // SCHEDULERS
  logic [1:0]       current_valid;
  logic [1:0]       current_started;       // a strobe of the current packet has gone out
  logic [2:0]       current_slice [2];
  logic [8:0]       current_left  [2];
  logic [1:0]       next_valid;
  logic [2:0]       next_slice    [2];
  logic [8:0]       next_beats    [2];
  logic [2:0]       last_choice   [2];
  logic             claim_priority;        // port 1 wins the next equal claim
  logic [11:0]      credit_count  [2];     // power-on reset only
  logic [11:0]      credit_next   [2];
  logic [11:0]      available     [2];

  logic [1:0]       has_credit;
  logic [1:0]       current_level [2];
  logic [1:0]       next_level    [2];
  logic [1:0]       other_on_current [2];
  logic [1:0]       other_on_next    [2];
  logic [1:0]       wins_tie;
  logic [1:0]       drop_current;
  logic [1:0]       drop_next;
  logic [1:0]       next_kept;
  logic             equal_claim;
  logic [1:0]       issue;
  logic [1:0]       finishing;
  logic [1:0]       free;
  logic [1:0]       promote;
  logic [1:0]       wants_choice;
  logic [1:0]       yield;
  logic [1:0]       direct;
  logic [1:0]       load;
  logic [7:0]       repel     [2];
  logic [7:0]       reserved  [2];
  logic [7:0]       candidate [2];
  logic [2:0]       choice    [2];
  logic [1:0]       found;

  // SLICE CLAIMS
  // A slice changes port only between packets, and a port that has started a
  // packet on a slice keeps it to the last strobe. A packet that has not
  // started still holds its request in the FIFO, so the port can give it up
  // and pick again without breaking the order of the slice's requests. Each
  // port gives up such a packet as soon as the other port's claim on the
  // slice is stronger: started (3), current with a credit (2), next with a
  // credit (1). A port without credits claims nothing, so it never holds up
  // the other port. Equal claims alternate.
  for (genvar p = 0; p < 2; p++) begin : g_level
    assign has_credit[p] = available[p] != 12'd0;

    always_comb begin
      current_level[p] = 2'd0;
      if (current_valid[p] & current_started[p]) begin
        current_level[p] = 2'd3;
      end else if (current_valid[p] & has_credit[p]) begin
        current_level[p] = 2'd2;
      end
      next_level[p] = {1'b0, next_valid[p] & has_credit[p]};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_claim
    always_comb begin
      other_on_current[p] = 2'd0;
      if (current_level[1-p] != 2'd0 && current_slice[1-p] == current_slice[p]) begin
        other_on_current[p] = current_level[1-p];
      end else if (next_slice[1-p] == current_slice[p]) begin
        other_on_current[p] = next_level[1-p];
      end

      other_on_next[p] = 2'd0;
      if (current_level[1-p] != 2'd0 && current_slice[1-p] == next_slice[p]) begin
        other_on_next[p] = current_level[1-p];
      end else if (next_slice[1-p] == next_slice[p]) begin
        other_on_next[p] = next_level[1-p];
      end
    end

    assign wins_tie[p] = claim_priority == 1'(p);

    assign drop_current[p] = current_valid[p] & ~current_started[p]
                           & ((other_on_current[p] > current_level[p])
                           |  (other_on_current[p] == current_level[p] & current_level[p] != 2'd0 & ~wins_tie[p]));
    assign drop_next[p]    = next_valid[p]
                           & ((other_on_next[p] > next_level[p])
                           |  (other_on_next[p] == next_level[p] & next_level[p] != 2'd0 & ~wins_tie[p]));
    assign next_kept[p]    = next_valid[p] & ~drop_next[p];
  end

  assign equal_claim = (current_level[0] == 2'd2 & current_level[1] == 2'd2 & current_slice[0] == current_slice[1])
                     | (next_level[0] == 2'd1 & next_level[1] == 2'd1 & next_slice[0] == next_slice[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_priority <= 1'b0;
    end else if (equal_claim) begin
      claim_priority <= ~claim_priority;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar s = 0; s < 8; s++) begin : g_candidate
      assign repel[p][s]     = (current_level[p] != 2'd0 & current_slice[p] == 3'(s))
                             | (next_level[p] != 2'd0 & next_slice[p] == 3'(s));
      assign reserved[p][s]  = (current_valid[p] & ~current_started[p] & current_slice[p] == 3'(s))
                             | (next_valid[p] & next_slice[p] == 3'(s));
      assign candidate[p][s] = request_valid[s][p] & slice_ready[s] & ~reserved[p][s] & ~repel[1-p][s];
    end

    // round robin after the last choice
    always_comb begin
      choice[p] = last_choice[p];
      found[p]  = 1'b0;
      for (int k = 1; k <= 8; k++) begin
        if (!found[p] && candidate[p][3'(last_choice[p] + 3'(k))]) begin
          choice[p] = 3'(last_choice[p] + 3'(k));
          found[p]  = 1'b1;
        end
      end
    end

    // A choice goes straight to the current packet when the port would
    // otherwise idle, and to the next packet while the current one is busy.
    assign issue[p]        = current_valid[p] & has_credit[p] & ~drop_current[p];
    assign finishing[p]    = issue[p] & (current_left[p] == 9'd1);
    assign free[p]         = ~current_valid[p] | finishing[p] | drop_current[p];
    assign promote[p]      = next_kept[p] & free[p];
    assign wants_choice[p] = found[p] & (~next_kept[p] | promote[p]);
  end

  // Both ports can pick one slice in the same cycle, before either sees the
  // other's claim. Port 1 then waits a cycle and picks again.
  assign yield[0] = 1'b0;
  assign yield[1] = wants_choice[0] & wants_choice[1] & (choice[0] == choice[1]);

  for (genvar p = 0; p < 2; p++) begin : g_packet
    assign direct[p] = wants_choice[p] & ~yield[p] & ~next_kept[p] & free[p];
    assign load[p]   = wants_choice[p] & ~yield[p] & ~direct[p];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        current_valid[p]   <= 1'b0;
        current_started[p] <= 1'b0;
        next_valid[p]      <= 1'b0;
        last_choice[p]     <= 3'd7;
      end else begin
        if (promote[p]) begin
          current_valid[p]   <= 1'b1;
          current_started[p] <= 1'b0;
          current_slice[p]   <= next_slice[p];
          current_left[p]    <= next_beats[p];
        end else if (direct[p]) begin
          current_valid[p]   <= 1'b1;
          current_started[p] <= 1'b0;
          current_slice[p]   <= choice[p];
          current_left[p]    <= request_beats[choice[p]][p];
        end else if (finishing[p] | drop_current[p]) begin
          current_valid[p]   <= 1'b0;
        end else if (issue[p]) begin
          current_started[p] <= 1'b1;
          current_left[p]    <= current_left[p] - 9'd1;
        end

        if (load[p]) begin
          next_valid[p] <= 1'b1;
          next_slice[p] <= choice[p];
          next_beats[p] <= request_beats[choice[p]][p];
        end else if (promote[p] | drop_next[p]) begin
          next_valid[p] <= 1'b0;
        end

        if (load[p] | direct[p]) begin
          last_choice[p] <= choice[p];
        end
      end
    end

    // A request leaves its FIFO with the first strobe of its packet.
    for (genvar s = 0; s < 8; s++) begin : g_pop
      assign request_pop[s][p] = issue[p] & ~current_started[p] & (current_slice[p] == 3'(s));
    end

    // CREDITS
    // The count follows credit pulses and beats leaving the pins in every
    // cycle and is cleared only at power-on. The core reset reloads the
    // available credits from it, which gives back the credits of every beat
    // that the reset discarded before it reached the pins.
    assign credit_next[p] = credit_count[p] + 12'(credit[p]) - 12'(beat_leaving[p]);

    always_ff @(posedge clk) begin
      if (power_on) begin
        credit_count[p] <= '0;
      end else begin
        credit_count[p] <= credit_next[p];
      end
    end

    always_ff @(posedge clk) begin
      if (power_on) begin
        available[p] <= '0;
      end else if (!reset_n) begin
        available[p] <= credit_next[p];
      end else begin
        available[p] <= available[p] + 12'(credit[p]) - 12'(issue[p]);
      end
    end

    assign credits_available[p] = available[p];

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (reset_n && checks_on && !power_on) begin
        assert (available[p] <= credit_count[p])
          else $error("port %0d: more credits available than held", p);
        assert (!(beat_leaving[p] && credit_count[p] == 12'd0))
          else $error("port %0d: beat sent without a credit", p);
        assert (!(credit[p] && credit_count[p] == 12'hfff))
          else $error("port %0d: credit count overflow", p);
        assert (!issue[p] || slice_ready[current_slice[p]])
          else $error("port %0d: strobe to a slice that is not ready", p);
      end
    end
  end

  logic same_current;

  assign same_current = current_valid[0] & current_valid[1] & (current_slice[0] == current_slice[1]);

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(issue[0] && issue[1] && current_slice[0] == current_slice[1]))
        else $error("both ports strobe one slice");
      assert (!(issue[0] && !current_started[0] && same_current && current_started[1]))
        else $error("port 0 started on a slice in mid-packet on port 1");
      assert (!(issue[1] && !current_started[1] && same_current && current_started[0]))
        else $error("port 1 started on a slice in mid-packet on port 0");
    end
  end

  // STROBE DELAY
  // Column c gets 1 + c registers after the issue, so that a beat from any
  // column reaches the egress pins eight cycles after its issue. The first
  // register stands beside the schedulers in the middle of the spine.
  logic [7:0][1:0] strobe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        strobe[s][0] <= issue[0] & (current_slice[0] == 3'(s));
        strobe[s][1] <= issue[1] & (current_slice[1] == 3'(s));
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_strobe
    if (s % 4 == 0) begin : g_near
      assign send[s] = strobe[s];
    end else begin : g_far
      voq_pipe #(
        .WIDTH  (2),
        .STAGES (s % 4)
      ) u_delay (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (strobe[s]),
        .q       (send[s])
      );
    end
  end

endmodule
