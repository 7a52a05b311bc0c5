-- SIZES
const
  QUEUES: 2;
  PAGES: 3;
  INFLIGHT: 2;
  MAX_LENGTH: 2;            -- pages in a packet

-- DESIGN CHOICES
-- Setting a true one false seeds the bug that its rule prevents.
-- COUNT_AT_SELECT is the other count order, run with LATE_PREFETCH false.
  TAIL_FORWARD: true;       -- tail written in cycle 4 forwarded to cycle 3
  SAME_QUEUE_GAP: true;     -- enqueues to one queue selected two cycles apart
  SUCCESSOR_FORWARD: true;  -- last-packet dequeue takes the enqueue in cycle 3
  LATE_PREFETCH: true;      -- first link read not in the head data cycle
  ENQUEUE_HEAD_FIRST: true; -- enqueue owns the head write port on a collision
  COUNT_AT_SELECT: false;   -- count the dequeue in the select cycle, ahead of cycle 3

type
  queue_t: scalarset(QUEUES);
  page_t: 0..PAGES-1;
  slot_t: 0..INFLIGHT-1;
  length_t: 1..MAX_LENGTH;
  index_t: 0..MAX_LENGTH-1;
  tag_t: 0..PAGES-1;
  packet_count_t: 0..PAGES;

  pointer_t: record
    page: page_t;
    length: length_t;
  end;

  slot_entry_t: record
    busy: boolean;
    complete: boolean;
    queue: queue_t;
    length: length_t;
    first: page_t;
    last: page_t;
    tag: tag_t;
    rank: 0..INFLIGHT-1;
    waited: boolean;        -- complete and passed over for a cycle
  end;

  stage_t: record
    valid: boolean;
    queue: queue_t;
    length: length_t;
    first: page_t;
    last: page_t;
    tag: tag_t;
    on_time: boolean;       -- selected in cycle 2
    previous: page_t;       -- tail before this packet
    empty: boolean;         -- enqueue into an empty queue
  end;

  reader_state_t: enum { IDLE, HEAD, READ, HEAD_WRITE };

var
  -- TRACKER
  slot: array[slot_t] of slot_entry_t;

  -- ENQUEUE PIPELINE
  stage3: stage_t;
  stage4: stage_t;
  tail_data: page_t;        -- tail table read data, valid in cycle 3
  forward_select: boolean;
  forward_page: page_t;
  late_head: stage_t;       -- enqueue head write held for the port

  -- TABLES
  tail: array[queue_t] of page_t;
  head: array[queue_t] of pointer_t;
  link: array[page_t] of pointer_t;
  nonempty: array[queue_t] of boolean;
  count: array[queue_t] of packet_count_t;

  -- READER
  reader: reader_state_t;
  reader_queue: queue_t;
  reader_page: page_t;
  reader_index: index_t;
  reader_length: length_t;
  reader_tag: tag_t;
  reader_rows: boolean;
  reader_link_done: boolean;
  reader_link_known: boolean;
  reader_link: pointer_t;
  reader_last: boolean;     -- dequeue emptied the queue
  successor_valid: boolean;
  successor: pointer_t;
  head_data: pointer_t;

  -- PAGES AND ARRIVAL ORDER
  page_used: array[page_t] of boolean;
  page_tag: array[page_t] of tag_t;
  page_index: array[page_t] of index_t;
  tag_live: array[tag_t] of boolean;
  order: array[queue_t] of array[0..PAGES-1] of tag_t;
  order_count: array[queue_t] of packet_count_t;
  order_length: array[tag_t] of length_t;

-- FUNCTIONS
function busy_slots(): 0..INFLIGHT;
var n: 0..INFLIGHT;
begin
  n := 0;
  for s: slot_t do
    if slot[s].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function slots_of(q: queue_t): 0..INFLIGHT;
var n: 0..INFLIGHT;
begin
  n := 0;
  for s: slot_t do
    if slot[s].busy & slot[s].queue = q then n := n + 1; endif;
  endfor;
  return n;
end;

function free_pages(): packet_count_t;
var n: packet_count_t;
begin
  n := 0;
  for p: page_t do
    if !page_used[p] then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free_page(): page_t;
begin
  for p: page_t do
    if !page_used[p] then return p; endif;
  endfor;
  error "no free page";
  return 0;
end;

function lowest_free_tag(): tag_t;
begin
  for t: tag_t do
    if !tag_live[t] then return t; endif;
  endfor;
  error "no free tag";
  return 0;
end;

-- Complete, with no older packet of its queue left in the tracker
function eligible(s: slot_t): boolean;
begin
  return slot[s].busy & slot[s].complete
    & !exists t: slot_t do
        slot[t].busy & t != s & slot[t].queue = slot[s].queue & slot[t].rank < slot[s].rank
      endexists
    & !(SAME_QUEUE_GAP & stage3.valid & stage3.queue = slot[s].queue);
end;

function pipeline_idle(): boolean;
begin
  return busy_slots() = 0 & !stage3.valid & !stage4.valid & !late_head.valid & reader = IDLE;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure order_pop(q: queue_t);
begin
  for i: 0..PAGES-2 do
    if i + 1 < order_count[q] then
      order[q][i] := order[q][i+1];
    else
      undefine order[q][i];
    endif;
  endfor;
  undefine order[q][PAGES-1];
  order_count[q] := order_count[q] - 1;
end;

procedure copy_pointer(var known: boolean; var dst: pointer_t; src: pointer_t);
begin
  undefine dst;
  known := !isundefined(src.page);
  if known then
    dst.page := src.page;
    if !isundefined(src.length) then dst.length := src.length; endif;
  endif;
end;

procedure free_page(p: page_t);
begin
  if !page_used[p] then error "page freed twice"; endif;
  page_used[p] := false;
  undefine page_tag[p];
  undefine page_index[p];
  undefine link[p];
end;

-- RESET
startstate "reset"
begin
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
  endfor;
  clear_stage(stage3);
  clear_stage(stage4);
  clear_stage(late_head);
  undefine tail_data;
  forward_select := false;
  undefine forward_page;
  for q: queue_t do
    undefine tail[q];
    undefine head[q];
    nonempty[q] := false;
    count[q] := 0;
    undefine order[q];
    order_count[q] := 0;
  endfor;
  for p: page_t do
    undefine link[p];
    page_used[p] := false;
    undefine page_tag[p];
    undefine page_index[p];
  endfor;
  for t: tag_t do
    tag_live[t] := false;
    undefine order_length[t];
  endfor;
  reader := IDLE;
  undefine reader_queue;
  undefine reader_page;
  undefine reader_index;
  undefine reader_length;
  undefine reader_tag;
  reader_rows := false;
  reader_link_done := false;
  reader_link_known := false;
  undefine reader_link;
  reader_last := false;
  successor_valid := false;
  undefine successor;
  undefine head_data;
end;

-- ONE CLOCK CYCLE
-- start: length of a packet whose start beat reaches the tracker, 0 for none
-- done: s+1 when tracker slot s sees its last page land (cycle 1), 0 for none
-- pick: the scheduler selects queue pick_queue
-- rows, prefetch: reader progress this cycle
ruleset start_queue: queue_t; start: 0..MAX_LENGTH; done: 0..INFLIGHT;
        pick_queue: queue_t; pick: boolean; rows: boolean; prefetch: boolean do
  rule "cycle"
    (start = 0 | (busy_slots() < INFLIGHT & free_pages() >= start))
    & (done = 0 | (slot[done-1].busy & !slot[done-1].complete))
    & (!pick | (reader = IDLE & nonempty[pick_queue]))
    & (reader = READ | !rows)
    & (reader = READ | (reader = HEAD & !LATE_PREFETCH) | !prefetch)
    & (reader != READ | !reader_rows | !rows)
    & (reader != READ | !reader_link_done | !prefetch)
  ==>
  var selected: boolean;
  var sel: slot_t;
  var next3: stage_t;
  var next4: stage_t;
  var next_late: stage_t;
  var next_tail_data: page_t;
  var next_forward_select: boolean;
  var next_forward_page: page_t;
  var tail_now: page_t;
  var head_port_busy: boolean;
  var q: queue_t;
  var p: page_t;
  var p2: page_t;
  var s: slot_t;
  var t: tag_t;
  var n: length_t;
  var incr: array[queue_t] of 0..1;
  var decr: array[queue_t] of 0..1;
  var set_nonempty: array[queue_t] of boolean;
  var write_head: boolean;
  var write_head_queue: queue_t;
  var write_head_value: pointer_t;
  var free_list: array[page_t] of boolean;
  var dequeue_writes: boolean;
  begin
    dequeue_writes := reader = HEAD_WRITE;
    for k: queue_t do
      incr[k] := 0;
      decr[k] := 0;
      set_nonempty[k] := false;
    endfor;
    for k: page_t do free_list[k] := false; endfor;
    if COUNT_AT_SELECT & pick then
      decr[pick_queue] := 1;
    endif;
    write_head := false;
    undefine write_head_queue;
    undefine write_head_value;
    clear_stage(next3);
    clear_stage(next4);
    clear_stage(next_late);
    undefine next_tail_data;
    next_forward_select := false;
    undefine next_forward_page;
    head_port_busy := false;

    -- cycle 4: table writes
    if late_head.valid then
      q := late_head.queue;
      write_head := true;
      write_head_queue := q;
      write_head_value.page := late_head.first;
      write_head_value.length := late_head.length;
      set_nonempty[q] := true;
      head_port_busy := true;
      if late_head.on_time then
        error "packet selectable later than cycle 5 after its last page";
      endif;
    endif;
    if stage4.valid & stage4.empty then
      q := stage4.queue;
      if !ENQUEUE_HEAD_FIRST & dequeue_writes then
        next_late := stage4;
      else
        if write_head then error "two head writes in one cycle"; endif;
        write_head := true;
        write_head_queue := q;
        write_head_value.page := stage4.first;
        write_head_value.length := stage4.length;
        set_nonempty[q] := true;
        head_port_busy := true;
      endif;
    endif;

    -- cycle 3: tail forward and new counts
    if stage3.valid then
      q := stage3.queue;
      if TAIL_FORWARD & forward_select then
        tail_now := forward_page;
      else
        if isundefined(tail_data) then
          undefine tail_now;
        else
          tail_now := tail_data;
        endif;
      endif;
      next4 := stage3;
      next4.empty := count[q] - decr[q] = 0;
      if count[q] - decr[q] != 0 then
        if isundefined(tail_now) then error "tail read returned no page for a non-empty queue"; endif;
        next4.previous := tail_now;
      else
        undefine next4.previous;
      endif;
      incr[q] := 1;
    endif;

    -- cycle 2: enqueue select and tail read
    selected := false;
    for k: slot_t do
      if !selected & eligible(k) then
        if !exists j: slot_t do eligible(j) & slot[j].rank < slot[k].rank endexists then
          selected := true;
          sel := k;
        endif;
      endif;
    endfor;
    if selected then
      q := slot[sel].queue;
      next3.valid := true;
      next3.queue := q;
      next3.length := slot[sel].length;
      next3.first := slot[sel].first;
      next3.last := slot[sel].last;
      next3.tag := slot[sel].tag;
      next3.on_time := !slot[sel].waited;
      undefine next3.previous;
      undefine next3.empty;
      -- register file read returns the word as it was before this cycle's write
      if isundefined(tail[q]) then
        undefine next_tail_data;
      else
        next_tail_data := tail[q];
      endif;
      -- queue compare a cycle ahead, against the enqueue writing the tail now
      if stage4.valid & stage4.queue = q then
        next_forward_select := true;
        next_forward_page := stage4.last;
      endif;
    endif;

    -- dequeue, head data cycle: emptiness decided here
    if reader = HEAD then
      q := reader_queue;
      if isundefined(head_data.page) then error "head table read returned no packet"; endif;
      p := head_data.page;
      if !page_used[p] then error "dequeued page is not in use"; endif;
      t := page_tag[p];
      if order_count[q] = 0 | order[q][0] != t then
        error "packet leaves its queue out of arrival order";
      endif;
      if page_index[p] != 0 | order_length[t] != head_data.length then
        error "head table holds a wrong first page or length";
      endif;
      order_pop(q);
      reader_tag := t;
      reader_page := p;
      reader_index := 0;
      reader_length := head_data.length;
      reader_rows := false;
      reader_link_done := false;
      reader_link_known := false;
      undefine reader_link;
      successor_valid := false;
      undefine successor;
      if !COUNT_AT_SELECT then
        decr[q] := 1;
        reader_last := count[q] = 1;
      endif;
      if reader_last & SUCCESSOR_FORWARD & !COUNT_AT_SELECT & stage3.valid & stage3.queue = q then
        successor_valid := true;
        successor.page := stage3.first;
        successor.length := stage3.length;
        reader_last := false;
      endif;
      if prefetch then
        copy_pointer(reader_link_known, reader_link, link[p]);
        reader_link_done := true;
      endif;
    endif;

    -- reader
    if reader = READ then
      if prefetch then
        copy_pointer(reader_link_known, reader_link, link[reader_page]);
        reader_link_done := true;
      endif;
      if rows then
        if page_tag[reader_page] != reader_tag | page_index[reader_page] != reader_index then
          error "page read out is not the page written";
        endif;
        reader_rows := true;
      endif;
    endif;

    -- end of a page, and of the packet
    if reader = READ & reader_rows & reader_link_done & !rows & !prefetch then
      -- the page ends in the cycle after both its rows and its link are in
      p := reader_page;
      free_list[p] := true;
      if reader_index < reader_length - 1 then
        if !reader_link_known then error "next page taken from an unwritten link"; endif;
        reader_page := reader_link.page;
        reader_index := reader_index + 1;
        reader_rows := false;
        reader_link_done := false;
        reader_link_known := false;
        undefine reader_link;
      else
        tag_live[reader_tag] := false;
        undefine order_length[reader_tag];
        if reader_last then
          reader := IDLE;
        else
          reader := HEAD_WRITE;
          if successor_valid then
            head_data := successor;
          else
            if !reader_link_known then error "head set from an unwritten link"; endif;
            head_data.page := reader_link.page;
            if isundefined(reader_link.length) then
              error "head set from a link word without a length";
            endif;
            head_data.length := reader_link.length;
          endif;
        endif;
        undefine reader_page;
        undefine reader_index;
        undefine reader_length;
        undefine reader_tag;
        reader_rows := false;
        reader_link_done := false;
        reader_link_known := false;
        undefine reader_link;
        successor_valid := false;
        undefine successor;
      endif;
    endif;

    -- dequeue head write, one port shared with the enqueue
    if dequeue_writes & !(ENQUEUE_HEAD_FIRST & head_port_busy) & !late_head.valid then
      q := reader_queue;
      if write_head then error "two head writes in one cycle"; endif;
      write_head := true;
      write_head_queue := q;
      write_head_value := head_data;
      set_nonempty[q] := true;
      reader := IDLE;
      undefine head_data;
    endif;

    if reader = HEAD then
      reader := READ;
      undefine head_data;
    endif;

    -- scheduler select, head table read
    if pick then
      q := pick_queue;
      reader := HEAD;
      reader_queue := q;
      nonempty[q] := false;
      if COUNT_AT_SELECT then reader_last := count[q] = 1; endif;
      if isundefined(head[q].page) then
        undefine head_data;
      else
        head_data := head[q];
      endif;
    endif;
    if reader = IDLE then
      undefine reader_queue;
      reader_last := false;
    endif;

    -- register and table updates at the clock edge
    if stage4.valid then
      q := stage4.queue;
      tail[q] := stage4.last;
      if !stage4.empty then
        link[stage4.previous].page := stage4.first;
        link[stage4.previous].length := stage4.length;
      endif;
    endif;
    if write_head then
      head[write_head_queue] := write_head_value;
    endif;
    for k: queue_t do
      if set_nonempty[k] then nonempty[k] := true; endif;
      count[k] := count[k] + incr[k] - decr[k];
    endfor;
    for k: page_t do
      if free_list[k] then free_page(k); endif;
    endfor;

    stage3 := next3;
    stage4 := next4;
    late_head := next_late;
    if isundefined(next_tail_data) then undefine tail_data; else tail_data := next_tail_data; endif;
    forward_select := next_forward_select;
    if next_forward_select then forward_page := next_forward_page; else undefine forward_page; endif;

    -- tracker: release the selected slot, age the waiting ones
    if selected then
      for k: slot_t do
        if slot[k].busy & k != sel & slot[k].rank > slot[sel].rank then
          slot[k].rank := slot[k].rank - 1;
        endif;
      endfor;
      undefine slot[sel];
      slot[sel].busy := false;
    endif;
    for k: slot_t do
      if slot[k].busy & slot[k].complete then slot[k].waited := true; endif;
    endfor;
    if done != 0 then
      slot[done-1].complete := true;
      slot[done-1].waited := false;
    endif;

    -- start beat: tracker slot, pages and their link
    if start != 0 then
      q := start_queue;
      n := start;
      s := 0;
      while slot[s].busy do s := s + 1; endwhile;
      t := lowest_free_tag();
      p := lowest_free_page();
      page_used[p] := true;
      page_tag[p] := t;
      page_index[p] := 0;
      undefine link[p];
      p2 := p;
      if n = 2 then
        p2 := lowest_free_page();
        page_used[p2] := true;
        page_tag[p2] := t;
        page_index[p2] := 1;
        undefine link[p2];
        link[p].page := p2;
        undefine link[p].length;
      endif;
      slot[s].busy := true;
      slot[s].complete := false;
      slot[s].queue := q;
      slot[s].length := n;
      slot[s].first := p;
      slot[s].last := p2;
      slot[s].tag := t;
      slot[s].rank := busy_slots() - 1;
      undefine slot[s].waited;
      tag_live[t] := true;
      order[q][order_count[q]] := t;
      order_count[q] := order_count[q] + 1;
      order_length[t] := n;
    endif;
  end;
end;

-- CHECKS
invariant "every packet is counted once"
  forall q: queue_t do
    order_count[q] = slots_of(q) + (stage3.valid & stage3.queue = q ? 1 : 0) + count[q]
      + (COUNT_AT_SELECT & reader = HEAD & reader_queue = q ? 1 : 0)
  endforall;

invariant "a selectable queue has its oldest packet at the head"
  forall q: queue_t do
    nonempty[q] ->
      (!isundefined(head[q].page) & order_count[q] > 0 & page_used[head[q].page]
       & page_tag[head[q].page] = order[q][0])
  endforall;

invariant "a queue with packets is selectable or being served"
  forall q: queue_t do
    (count[q] > 0 & !(stage4.valid & stage4.queue = q & stage4.empty)
      & !(late_head.valid & late_head.queue = q)) ->
      (nonempty[q] | (reader != IDLE & reader_queue = q))
  endforall;

-- Queued packets are covered by the two invariants above, so the drain
-- target stops at an idle pipeline.
liveness "every started packet is enqueued and the reader finishes"
  pipeline_idle();
