// Admission of ingress beats against slice slots, pages, locks, claims and holds.
module voq_admit (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [7:0]      slice_ready,
  input  logic [7:0]      slice_hold,
  input  logic [7:0]      ret_slot,
  input  logic [7:0][6:0] ret_pages,

  input  logic [1:0]      head_valid,
  input  logic [1:0]      head_sop,
  input  logic [1:0]      head_eop,
  input  logic [1:0][7:0] head_target,
  input  logic [1:0][6:0] head_pages,
  output logic [1:0]      pop
);

  logic [4:0]      free_slots [8];
  logic [8:0]      free_pages [8];
  logic [7:0]      locked;
  logic [7:0]      slot_free;
  logic [7:0]      open;
  logic            priority_q;          // stream 1 wins the next collision
  logic [1:0]      claim_valid;
  logic [1:0][7:0] claim_target;

  logic [1:0][7:0] pages_fit;
  logic [1:0][7:0] claimed_away;
  logic [1:0]      start;
  logic [1:0]      clear;               // nothing but slots or pages in the way
  logic [1:0]      fit;
  logic [1:0]      held;
  logic [1:0]      launch;
  logic            same_slice;
  logic            collision;
  logic [1:0]      claim_set;

  // SLICE STATE
  for (genvar s = 0; s < 8; s++) begin : g_state
    assign slot_free[s] = free_slots[s] != 5'd0;
    assign open[s]      = slice_ready[s] & ~locked[s] & ~slice_hold[s];
  end

  // ADMISSION
  // The page compares run for every slice in parallel and the head's one-hot
  // slice picks the result, to keep the decode off the launch path.
  for (genvar n = 0; n < 2; n++) begin : g_stream
    for (genvar s = 0; s < 8; s++) begin : g_fit
      assign pages_fit[n][s] = free_pages[s] >= {2'b00, head_pages[n]};
    end

    assign claimed_away[n] = {8{claim_valid[1-n]}} & claim_target[1-n];
    assign start[n] = head_valid[n] & head_sop[n];
    assign clear[n] = start[n] & (|(head_target[n] & open & ~claimed_away[n]));
    assign fit[n]   = clear[n] & (|(head_target[n] & slot_free & pages_fit[n]));
    assign held[n]  = |(head_target[n] & slice_hold);
  end

  assign same_slice = head_target[0] == head_target[1];
  assign collision  = fit[0] & fit[1] & same_slice;

  assign launch[0] = fit[0] & ~(collision & priority_q);
  assign launch[1] = fit[1] & ~(collision & ~priority_q);

  assign pop[0] = head_valid[0] & (head_sop[0] ? launch[0] : ~held[0]);
  assign pop[1] = head_valid[1] & (head_sop[1] ? launch[1] : ~held[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_q <= 1'b0;
    end else if (collision) begin
      priority_q <= ~priority_q;
    end
  end

  // CLAIMS
  // A start beat held back only by its slice's slots or pages claims the
  // slice, and the other stream then starts nothing there until the claiming
  // packet has launched. When both streams would claim one slice in the same
  // cycle, the collision priority picks the claimant.
  assign claim_set[0] = clear[0] & ~fit[0] & ~claim_valid[0]
                      & ~(clear[1] & ~fit[1] & ~claim_valid[1] & same_slice & priority_q);
  assign claim_set[1] = clear[1] & ~fit[1] & ~claim_valid[1]
                      & ~(clear[0] & ~fit[0] & ~claim_valid[0] & same_slice & ~priority_q);

  for (genvar n = 0; n < 2; n++) begin : g_claim
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        claim_valid[n] <= 1'b0;
      end else if (launch[n]) begin
        claim_valid[n] <= 1'b0;
      end else if (claim_set[n]) begin
        claim_valid[n] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (claim_set[n]) begin
        claim_target[n] <= head_target[n];
      end
    end
  end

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

  // SLOTS, PAGES AND LOCKS
  // Both charged totals are formed before the launch is known, so the launch
  // only selects between them.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [1:0] charge;
    logic [4:0] slots_returned;
    logic [8:0] pages_returned;
    logic [8:0] pages_charged_0;
    logic [8:0] pages_charged_1;
    logic       lock_set;
    logic       lock_clear;

    assign charge[0] = launch[0] & head_target[0][s];
    assign charge[1] = launch[1] & head_target[1][s];

    assign slots_returned  = free_slots[s] + 5'(ret_slot[s]);
    assign pages_returned  = free_pages[s] + 9'(ret_pages[s]);
    assign pages_charged_0 = pages_returned - 9'(head_pages[0]);
    assign pages_charged_1 = pages_returned - 9'(head_pages[1]);

    assign lock_set   = (charge[0] & ~head_eop[0]) | (charge[1] & ~head_eop[1]);
    assign lock_clear = (pop[0] & ~head_sop[0] & head_eop[0] & head_target[0][s])
                      | (pop[1] & ~head_sop[1] & head_eop[1] & head_target[1][s]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_slots[s] <= '0;
        free_pages[s] <= '0;
        locked[s]     <= 1'b0;
      end else begin
        free_slots[s] <= (|charge) ? slots_returned - 5'd1 : slots_returned;
        if (charge[0]) begin
          free_pages[s] <= pages_charged_0;
        end else if (charge[1]) begin
          free_pages[s] <= pages_charged_1;
        end else begin
          free_pages[s] <= pages_returned;
        end
        if (lock_set) begin
          locked[s] <= 1'b1;
        end else if (lock_clear) begin
          locked[s] <= 1'b0;
        end
      end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
      if (reset_n && checks_on) begin
        assert (charge != 2'b11)
          else $error("slice %0d launched from both streams", s);
        assert (10'(free_pages[s]) + 10'(ret_pages[s]) <= 10'd256)
          else $error("slice %0d returned more than 256 pages", s);
        assert (6'(free_slots[s]) + 6'(ret_slot[s]) <= 6'd24)
          else $error("slice %0d returned more than 24 slots", s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(claim_valid[0] && claim_valid[1] && claim_target[0] == claim_target[1]))
        else $error("both streams claim one slice");
      assert (!(pop[0] && (head_target[0] & slice_hold) != 8'd0))
        else $error("stream 0 launched to a held slice");
      assert (!(pop[1] && (head_target[1] & slice_hold) != 8'd0))
        else $error("stream 1 launched to a held slice");
    end
  end

endmodule
