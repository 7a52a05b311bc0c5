// Page reader: per-port packet queues, row reads on send strobes and the egress registers.
module voq_page_reader (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // dequeued packet
  input  logic         packet_valid,
  input  logic [7:0]   packet_queue,
  input  logic [7:0]   packet_first,
  input  logic [13:0]  packet_bytes,

  // scheduler picks
  input  logic         pick_valid,
  input  logic         pick_port,
  output logic [1:0]   port_room,

  // send strobes from the slice edge
  input  logic [1:0]   send,
  output logic         sent,

  // row read
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_row,
  input  logic [255:0] bank_data [4],
  output logic [3:0]   avoid_banks,

  // link prefetch
  output logic         prefetch_request,
  output logic [7:0]   prefetch_page,
  input  logic         prefetch_grant,
  input  logic         prefetch_return,
  input  logic [7:0]   read_word,

  // head fills still waiting for a link word
  input  logic [1:0]   fill_held,
  input  logic [7:0]   fill_held_page [2],

  // page freed after its last row and its link word are read
  output logic         free_valid,
  output logic [7:0]   free_page,
  output logic [7:0]   free_queue,

  // egress requests
  output logic         req_valid,
  output logic         req_port,
  output logic [8:0]   req_beats,

  // egress beats
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_queue,
  output logic         out_sop,
  output logic         out_eop,
  output logic [13:0]  out_bytes,

  output logic         busy
);

  function automatic logic [8:0] beats_of(logic [13:0] bytes);
    return bytes[13:5] + 9'(bytes[4:0] != 5'd0);
  endfunction

  // PACKET QUEUES
  // Four packets a port between the scheduler's pick and their first strobe, so a queue of
  // four behind the packet being sent never overflows.
  logic [7:0]  entry_first [2][4];
  logic [13:0] entry_bytes [2][4];
  logic [6:0]  entry_queue [2][4];
  logic [1:0]  push_index  [2];
  logic [1:0]  pop_index   [2];
  logic [2:0]  entry_count [2];
  logic [2:0]  reserved    [2];

  // CURSORS
  logic [1:0]  cursor_valid;
  logic [1:0]  cursor_sop;
  logic [7:0]  cursor_page  [2];
  logic [1:0]  cursor_row   [2];
  logic [8:0]  cursor_left  [2];   // beats left, this one included
  logic [13:0] cursor_bytes [2];
  logic [6:0]  cursor_queue [2];
  logic [1:0]  ahead_count  [2];   // pages after the cursor whose pointer is known
  logic [7:0]  ahead_page   [2][3];

  // ROW READ
  logic       port;
  logic [1:0] last_beat;
  logic [1:0] page_end;
  logic [1:0] more_pages;
  logic [1:0] two_more_pages;
  logic [1:0] three_more_pages;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      last_beat[p]        = cursor_left[p] == 9'd1;
      page_end[p]         = cursor_row[p] == 2'd3 || last_beat[p];
      more_pages[p]       = cursor_left[p] > 9'(4'd4 - 4'(cursor_row[p]));
      two_more_pages[p]   = cursor_left[p] > 9'(4'd8 - 4'(cursor_row[p]));
      three_more_pages[p] = cursor_left[p] > 9'(4'd12 - 4'(cursor_row[p]));
    end
  end

  assign port       = send[1];
  assign read_valid = send != 2'b00;
  assign read_bank  = cursor_page[port][7:6];
  assign read_row   = {cursor_page[port][5:0], cursor_row[port]};
  assign sent       = read_valid && last_beat[port];


  // LINK PREFETCH
  // One prefetch in flight, for the last page whose pointer is known, up to three pages past
  // the cursor. The port strobed last goes first, because its next page may be needed four
  // strobes after its page starts. Reading ahead lets the writer see the banks that the
  // reader takes in the next eight strobes.
  logic       active_port;
  logic       link_waiting;
  logic       link_port;
  logic [1:0] wanted;
  logic       prefetch_port;

  always_comb begin
    for (int p = 0; p < 2; p++)
      wanted[p] = cursor_valid[p] && !(link_waiting && link_port == 1'(p)) &&
                  ((ahead_count[p] == 2'd0 && more_pages[p]) ||
                   (ahead_count[p] == 2'd1 && two_more_pages[p]) ||
                   (ahead_count[p] == 2'd2 && three_more_pages[p]));
  end

  assign prefetch_port    = wanted[active_port] ? active_port : !active_port;
  assign prefetch_request = wanted != 2'b00 && (!link_waiting || prefetch_return);
  assign prefetch_page    = ahead_count[prefetch_port] == 2'd0 ? cursor_page[prefetch_port] :
                            ahead_page[prefetch_port][ahead_count[prefetch_port] - 2'd1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_port  <= 1'b0;
      link_waiting <= 1'b0;
    end else begin
      if (read_valid)
        active_port <= port;
      if (prefetch_return)
        link_waiting <= 1'b0;
      if (prefetch_grant)
        link_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_grant)
      link_port <= prefetch_port;
  end

  // Only the port strobed last is avoided, because the slice sends one port at a time.
  // Where its packet ends within the next page, the next packet's first page is avoided too.
  always_comb begin
    avoid_banks = 4'd0;
    if (cursor_valid[active_port])
      avoid_banks[cursor_page[active_port][7:6]] = 1'b1;
    if (ahead_count[active_port] != 2'd0)
      avoid_banks[ahead_page[active_port][0][7:6]] = 1'b1;
    if (ahead_count[active_port] >= 2'd2)
      avoid_banks[ahead_page[active_port][1][7:6]] = 1'b1;
    if (entry_count[active_port] != 3'd0 && !two_more_pages[active_port])
      avoid_banks[entry_first[active_port][pop_index[active_port]][7:6]] = 1'b1;
  end

  // CURSOR UPDATE
  logic [1:0] load;
  logic [1:0] pushed;
  logic [1:0] returned;
  logic [1:0] advance;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      load[p]     = entry_count[p] != 3'd0 && (!cursor_valid[p] || (send[p] && last_beat[p]));
      pushed[p]   = packet_valid && packet_queue[7] == 1'(p);
      returned[p] = prefetch_return && link_port == 1'(p);
      advance[p]  = send[p] && page_end[p] && !last_beat[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_valid <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        ahead_count[p] <= 2'd0;
        push_index[p]  <= 2'd0;
        pop_index[p]   <= 2'd0;
        entry_count[p] <= 3'd0;
        reserved[p]    <= 3'd0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        entry_count[p] <= entry_count[p] + 3'(pushed[p]) - 3'(load[p]);
        reserved[p]    <= reserved[p] + 3'(pick_valid && pick_port == 1'(p)) - 3'(send[p] && cursor_sop[p]);
        if (pushed[p])
          push_index[p] <= push_index[p] + 2'd1;
        if (load[p])
          pop_index[p] <= pop_index[p] + 2'd1;

        // pages ahead, a returned link joins the end of the chain
        if (advance[p]) begin
          cursor_page[p]   <= ahead_count[p] != 2'd0 ? ahead_page[p][0] : read_word;
          ahead_page[p][0] <= ahead_count[p] >= 2'd2 ? ahead_page[p][1] : read_word;
          ahead_page[p][1] <= ahead_count[p] == 2'd3 ? ahead_page[p][2] : read_word;
          ahead_count[p]   <= ahead_count[p] - 2'(ahead_count[p] != 2'd0 && !returned[p]);
        end else if (returned[p]) begin
          ahead_page[p][ahead_count[p]] <= read_word;
          ahead_count[p]                <= ahead_count[p] + 2'd1;
        end

        if (send[p]) begin
          cursor_sop[p]  <= 1'b0;
          cursor_row[p]  <= cursor_row[p] + 2'd1;
          cursor_left[p] <= cursor_left[p] - 9'd1;
          if (last_beat[p])
            cursor_valid[p] <= 1'b0;
        end

        if (load[p]) begin
          cursor_valid[p] <= 1'b1;
          cursor_sop[p]   <= 1'b1;
          cursor_page[p]  <= entry_first[p][pop_index[p]];
          cursor_row[p]   <= 2'd0;
          cursor_left[p]  <= beats_of(entry_bytes[p][pop_index[p]]);
          cursor_bytes[p] <= entry_bytes[p][pop_index[p]];
          cursor_queue[p] <= entry_queue[p][pop_index[p]];
          ahead_count[p]  <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pushed[p]) begin
        entry_first[p][push_index[p]] <= packet_first;
        entry_bytes[p][push_index[p]] <= packet_bytes;
        entry_queue[p][push_index[p]] <= packet_queue[6:0];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_room
    assign port_room[p] = reserved[p] < 3'd4;
  end

  // REQUESTS
  // A request leaves the cycle after the dequeue, three cycles or more before its first strobe.
  always_ff @(posedge clk) begin
    if (!reset_n)
      req_valid <= 1'b0;
    else
      req_valid <= packet_valid;
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      req_port  <= packet_queue[7];
      req_beats <= beats_of(packet_bytes);
    end
  end

  // PAGE FREE
  // The last page of a packet waits while a head fill still has to read its link word.
  logic [7:0] release_page  [4];
  logic [7:0] release_queue [4];
  logic [3:0] release_last;
  logic [1:0] release_head;
  logic [2:0] release_count;
  logic [1:0] release_tail;
  logic       release_push;
  logic       release_blocked;
  logic       release_pop;

  assign release_push    = read_valid && page_end[port];
  assign release_tail    = release_head + release_count[1:0];
  assign release_blocked = release_last[release_head] &&
                           ((fill_held[0] && fill_held_page[0] == release_page[release_head]) ||
                            (fill_held[1] && fill_held_page[1] == release_page[release_head]));
  assign release_pop     = release_count != 3'd0 && !release_blocked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_head  <= 2'd0;
      release_count <= 3'd0;
      free_valid    <= 1'b0;
    end else begin
      release_head  <= release_head + 2'(release_pop);
      release_count <= release_count + 3'(release_push) - 3'(release_pop);
      free_valid    <= release_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_page[release_tail]  <= cursor_page[port];
      release_queue[release_tail] <= {port, cursor_queue[port]};
      release_last[release_tail]  <= last_beat[port];
    end
    free_page  <= release_page[release_head];
    free_queue <= release_queue[release_head];
  end

  // EGRESS REGISTERS
  // Strobe registered at the edge, bank access, then the beat from the bank outputs.
  logic        tag_valid;
  logic [1:0]  tag_bank;
  logic        tag_sop;
  logic        tag_eop;
  logic [7:0]  tag_queue;
  logic [13:0] tag_bytes;
  logic        out_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tag_valid <= read_valid;
      out_valid <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tag_bank  <= read_bank;
      tag_sop   <= cursor_sop[port];
      tag_eop   <= last_beat[port];
      tag_queue <= {port, cursor_queue[port]};
      tag_bytes <= cursor_bytes[port];
    end
  end

  voq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data  <= bank_data[tag_bank];
    out_sop   <= tag_sop;
    out_eop   <= tag_eop;
    out_queue <= tag_queue;
    out_bytes <= tag_bytes;
  end

  assign busy = cursor_valid != 2'b00 || entry_count[0] != 3'd0 || entry_count[1] != 3'd0 ||
                reserved[0] != 3'd0 || reserved[1] != 3'd0 || release_count != 3'd0 ||
                link_waiting || tag_valid || out_valid || req_valid || free_valid;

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
    if (reset_n && checks_on) begin
      assert (send != 2'b11)
        else $error("send strobes for both ports in one cycle");
      if (read_valid)
        assert (cursor_valid[port])
          else $error("send strobe for port %0d without a requested packet", port);
      if (read_valid && page_end[port] && !last_beat[port])
        assert (ahead_count[port] != 2'd0 || returned[port])
          else $error("port %0d page %0h ends before its link word is read", port, cursor_page[port]);
      for (int p = 0; p < 2; p++)
        if (pushed[p])
          assert (entry_count[p] < 3'd4 || load[p])
            else $error("port %0d packet queue overflow", p);
      assert (release_count + 3'(release_push) <= 3'd4 + 3'(release_pop))
        else $error("page release queue overflow");
      if (prefetch_return)
        assert (link_waiting)
          else $error("link returned without a prefetch");
      for (int p = 0; p < 2; p++)
        if (returned[p])
          assert (cursor_valid[p] && ahead_count[p] != 2'd3)
            else $error("port %0d link returned with no room ahead", p);
    end
  end

endmodule
