-- SIZES
const
  QUEUES: 2;
  BANKS: 2;
  BANK_SLOTS: 2;
  PAGES: 4;                 -- BANKS * BANK_SLOTS
  INFLIGHT: 2;
  MAX_LENGTH: 2;            -- pages in a packet
  QUEUE_LIMIT: 2;           -- queue page limit
  RESERVE: 1;               -- free-page reserve
  WIRE_DEPTH: 2;

-- DESIGN CHOICES
-- Setting a true one false seeds the bug that its rule prevents.
  ORDERED_ENQUEUE: true;    -- wait for older packets of the same queue
  LIMIT_COUNTS_LANDING: true;
  LINKS_BEFORE_ENQUEUE: true;
  FREE_AFTER_LINK_READ: true;

type
  queue_t: 0..QUEUES-1;
  page_t: 0..PAGES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..INFLIGHT-1;
  length_t: 1..MAX_LENGTH;
  index_t: 0..MAX_LENGTH-1;
  tag_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  slot_count_t: 0..INFLIGHT;
  packet_count_t: 0..PAGES;

  kind_t: enum { START, PAGE };

  message_t: record
    kind: kind_t;
    queue: queue_t;
    length: length_t;
    index: index_t;
  end;

  page_state_t: enum { FREE, WRITING, LANDED };

  page_entry_t: record
    state: page_state_t;
    tag: tag_t;             -- content written, valid once landed
    index: index_t;
    slot: slot_t;           -- tracker slot while writing
  end;

  link_t: record
    next: page_t;
    length: length_t;       -- next packet length, last page only
  end;

  slot_entry_t: record
    busy: boolean;
    queue: queue_t;
    length: length_t;
    allocated: 0..MAX_LENGTH;
    outstanding: 0..2*MAX_LENGTH;
    first: page_t;
    last: page_t;
    tag: tag_t;
    rank: 0..INFLIGHT-1;    -- older busy slots
  end;

var
  -- TOP ADMISSION
  free_slots: slot_count_t;
  free_pages: page_count_t;
  return_slots: slot_count_t;
  return_pages: page_count_t;

  -- INGRESS SOURCE AND SPINE
  source_active: boolean;
  source_queue: queue_t;
  source_length: length_t;
  source_next: index_t;
  wire: array[0..WIRE_DEPTH-1] of message_t;
  wire_count: 0..WIRE_DEPTH;

  -- PAGE WRITER
  writer_open: boolean;
  writer_discard: boolean;
  writer_slot: slot_t;
  writer_index: index_t;
  writer_previous: page_t;
  page: array[page_t] of page_entry_t;
  link: array[page_t] of link_t;
  link_pending: array[page_t] of boolean;
  link_staged: array[page_t] of page_t;

  -- TRACKER
  slot: array[slot_t] of slot_entry_t;

  -- POINTER MANAGER
  head: array[queue_t] of page_t;
  head_length: array[queue_t] of length_t;
  tail: array[queue_t] of page_t;
  packets: array[queue_t] of packet_count_t;
  count: array[queue_t] of page_count_t;

  -- READER
  reader_busy: boolean;
  reader_queue: queue_t;
  reader_tag: tag_t;
  reader_page: page_t;
  reader_index: index_t;
  reader_length: length_t;
  reader_rows: boolean;
  reader_link: boolean;
  reader_freed: boolean;
  reader_next: page_t;

  -- ARRIVAL ORDER
  tag_live: array[tag_t] of boolean;
  order: array[queue_t] of array[0..PAGES-1] of tag_t;
  order_count: array[queue_t] of packet_count_t;

-- FUNCTIONS
function busy_slots(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function landing_pages(q: queue_t): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].busy & slot[s].queue = q then n := n + slot[s].length; endif;
  endfor;
  return n;
end;

function charged_pages(): page_count_t;
var n: 0..QUEUES*PAGES;
begin
  n := 0;
  for q: queue_t do n := n + count[q]; endfor;
  return n;
end;

function wire_pages(): page_count_t;
var n: 0..WIRE_DEPTH*MAX_LENGTH;
begin
  n := 0;
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count & wire[i].kind = START then n := n + wire[i].length; endif;
  endfor;
  return n;
end;

function wire_starts(): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for i: 0..WIRE_DEPTH-1 do
    if i < wire_count & wire[i].kind = START then n := n + 1; endif;
  endfor;
  return n;
end;

function landing_slots(q: queue_t): slot_count_t;
var n: slot_count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].busy & slot[s].queue = q then n := n + 1; endif;
  endfor;
  return n;
end;

function used_pages(): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if page[p].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function unallocated_pages(): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].busy then n := n + slot[s].length - slot[s].allocated; endif;
  endfor;
  return n;
end;

-- Pages of the packets linked into queue q, or PAGES+1 when the chain is broken.
function queued_pages(q: queue_t): 0..PAGES+1;
var n: 0..PAGES+1;
var p: page_t;
var left: 0..MAX_LENGTH;
var k: packet_count_t;
begin
  if packets[q] = 0 then return 0; endif;
  n := 0;
  p := head[q];
  left := head_length[q];
  k := packets[q];
  while k > 0 do
    n := n + 1;
    if n > PAGES then return PAGES+1; endif;
    left := left - 1;
    if left = 0 then
      k := k - 1;
      if k > 0 then
        if isundefined(link[p].next) then return PAGES+1; endif;
        left := link[p].length;
        p := link[p].next;
      endif;
    else
      if isundefined(link[p].next) then return PAGES+1; endif;
      p := link[p].next;
    endif;
  endwhile;
  return n;
end;

function reader_pages(q: queue_t): page_count_t;
begin
  if reader_busy & reader_queue = q then
    if reader_freed then return reader_length - reader_index - 1; endif;
    return reader_length - reader_index;
  endif;
  return 0;
end;

function bank_has_free(b: bank_t): boolean;
begin
  return exists k: 0..BANK_SLOTS-1 do page[b*BANK_SLOTS+k].state = FREE endexists;
end;

function bank_free(b: bank_t): page_t;
begin
  for k: 0..BANK_SLOTS-1 do
    if page[b*BANK_SLOTS+k].state = FREE then return b*BANK_SLOTS+k; endif;
  endfor;
  error "bank has no free page";
  return 0;
end;

function new_tag(): tag_t;
begin
  for t: tag_t do
    if !tag_live[t] then return t; endif;
  endfor;
  error "no packet tag left";
  return 0;
end;

procedure wire_pop();
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < wire_count then
      wire[i] := wire[i+1];
    else
      undefine wire[i];
    endif;
  endfor;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;
end;

procedure wire_push(kind: kind_t; q: queue_t; n: length_t; i: index_t);
begin
  wire[wire_count].kind := kind;
  wire[wire_count].queue := q;
  wire[wire_count].length := n;
  if kind = PAGE then wire[wire_count].index := i; endif;
  wire_count := wire_count + 1;
end;

procedure release_slot(s: slot_t);
begin
  for t: slot_t do
    if slot[t].busy & t != s & slot[t].rank > slot[s].rank then
      slot[t].rank := slot[t].rank - 1;
    endif;
  endfor;
  undefine slot[s];
  slot[s].busy := false;
  return_slots := return_slots + 1;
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

-- RESET
startstate "reset"
begin
  free_slots := INFLIGHT;
  free_pages := PAGES;
  return_slots := 0;
  return_pages := 0;
  source_active := false;
  undefine source_queue;
  undefine source_length;
  undefine source_next;
  undefine wire;
  wire_count := 0;
  writer_open := false;
  writer_discard := false;
  undefine writer_slot;
  undefine writer_index;
  undefine writer_previous;
  for p: page_t do
    undefine page[p];
    page[p].state := FREE;
    undefine link[p];
    link_pending[p] := false;
    undefine link_staged[p];
  endfor;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
  endfor;
  for q: queue_t do
    undefine head[q];
    undefine head_length[q];
    undefine tail[q];
    packets[q] := 0;
    count[q] := 0;
    undefine order[q];
    order_count[q] := 0;
  endfor;
  reader_busy := false;
  undefine reader_queue;
  undefine reader_tag;
  undefine reader_page;
  undefine reader_index;
  undefine reader_length;
  reader_rows := false;
  reader_link := false;
  reader_freed := false;
  undefine reader_next;
  for t: tag_t do tag_live[t] := false; endfor;
end;

-- ADMISSION AT THE TOP
ruleset q: queue_t; n: length_t do
  rule "launch"
    !source_active & free_slots > 0 & free_pages >= n & wire_count < WIRE_DEPTH
  ==>
  begin
    free_slots := free_slots - 1;
    free_pages := free_pages - n;
    wire_push(START, q, n, 0);
    source_active := true;
    source_queue := q;
    source_length := n;
    source_next := 0;
  end;
end;

rule "send page"
  source_active & wire_count < WIRE_DEPTH
==>
begin
  wire_push(PAGE, source_queue, source_length, source_next);
  if source_next = source_length - 1 then
    source_active := false;
    undefine source_queue;
    undefine source_length;
    undefine source_next;
  else
    source_next := source_next + 1;
  endif;
end;

rule "returns reach the top"
  return_slots > 0 | return_pages > 0
==>
begin
  if free_slots + return_slots > INFLIGHT then error "slot returned twice"; endif;
  if free_pages + return_pages > PAGES then error "page returned twice"; endif;
  free_slots := free_slots + return_slots;
  free_pages := free_pages + return_pages;
  return_slots := 0;
  return_pages := 0;
end;

-- START BEAT AT THE SLICE
rule "start beat"
  wire_count > 0 & wire[0].kind = START
==>
var q: queue_t;
var n: length_t;
var drop: boolean;
var limit_base: page_count_t;
var s: slot_t;
begin
  if writer_open then error "start beat inside a packet"; endif;
  q := wire[0].queue;
  n := wire[0].length;
  wire_pop();

  -- The limit sees pages still landing, so two packets started back to back
  -- cannot both pass it.
  if LIMIT_COUNTS_LANDING then
    limit_base := count[q];
  else
    limit_base := count[q] - landing_pages(q);
  endif;
  drop := limit_base + n > QUEUE_LIMIT;
  if count[q] > 0 & PAGES - charged_pages() < n + RESERVE then
    drop := true;
  endif;

  writer_open := true;
  if drop then
    writer_discard := true;
    return_slots := return_slots + 1;
    return_pages := return_pages + n;
  else
    if !exists t: slot_t do !slot[t].busy endexists then
      error "no tracker slot for an admitted packet";
    endif;
    s := 0;
    while slot[s].busy do s := s + 1; endwhile;
    slot[s].busy := true;
    slot[s].queue := q;
    slot[s].length := n;
    slot[s].allocated := 0;
    slot[s].outstanding := 0;
    slot[s].tag := new_tag();
    slot[s].rank := busy_slots() - 1;
    tag_live[slot[s].tag] := true;
    order[q][order_count[q]] := slot[s].tag;
    order_count[q] := order_count[q] + 1;
    count[q] := count[q] + n;
    writer_discard := false;
    writer_slot := s;
    writer_index := 0;
  endif;
end;

-- PAGE WRITER
-- Any bank with a free slot can take the page, the lowest free slot in it is used
ruleset b: bank_t do
  rule "page beats, allocate"
    wire_count > 0 & wire[0].kind = PAGE & !writer_discard & bank_has_free(b)
  ==>
  var s: slot_t;
  var i: index_t;
  var p: page_t;
  begin
    p := bank_free(b);
    if !writer_open then error "page beats without a start beat"; endif;
    s := writer_slot;
    i := wire[0].index;
    if i != writer_index then error "page beats out of order"; endif;
    if slot[s].allocated >= slot[s].length then error "more pages than charged"; endif;
    wire_pop();

    page[p].state := WRITING;
    page[p].tag := slot[s].tag;
    page[p].index := i;
    page[p].slot := s;
    undefine link[p];
    slot[s].allocated := slot[s].allocated + 1;
    slot[s].outstanding := slot[s].outstanding + 1;
    if i = 0 then
      slot[s].first := p;
    else
      link_pending[writer_previous] := true;
      link_staged[writer_previous] := p;
      if LINKS_BEFORE_ENQUEUE then
        slot[s].outstanding := slot[s].outstanding + 1;
      endif;
    endif;

    if i = slot[s].length - 1 then
      slot[s].last := p;
      writer_open := false;
      undefine writer_slot;
      undefine writer_index;
      undefine writer_previous;
    else
      writer_previous := p;
      writer_index := i + 1;
    endif;
  end;
end;

rule "page beats, discard"
  wire_count > 0 & wire[0].kind = PAGE & writer_discard
==>
begin
  if !writer_open then error "page beats without a start beat"; endif;
  if wire[0].index = wire[0].length - 1 then
    writer_open := false;
    writer_discard := false;
  endif;
  wire_pop();
end;

-- Rows land in any order, bank conflicts decide which
ruleset p: page_t do
  rule "page lands"
    page[p].state = WRITING
  ==>
  var s: slot_t;
  begin
    s := page[p].slot;
    if !slot[s].busy | slot[s].tag != page[p].tag then
      error "landing for a slot that does not own the page";
    endif;
    page[p].state := LANDED;
    undefine page[p].slot;
    slot[s].outstanding := slot[s].outstanding - 1;
  end;

  rule "link word written"
    link_pending[p]
  ==>
  var s: slot_t;
  var owner: boolean;
  begin
    link[p].next := link_staged[p];
    undefine link[p].length;
    link_pending[p] := false;
    undefine link_staged[p];
    if LINKS_BEFORE_ENQUEUE then
      owner := false;
      for t: slot_t do
        if slot[t].busy & slot[t].tag = page[p].tag then
          slot[t].outstanding := slot[t].outstanding - 1;
          owner := true;
        endif;
      endfor;
      if !owner then error "link write for a packet that left the tracker"; endif;
    endif;
  end;
end;

-- DEFERRED ENQUEUE
ruleset s: slot_t do
  rule "enqueue"
    slot[s].busy & slot[s].allocated = slot[s].length & slot[s].outstanding = 0
    & (!ORDERED_ENQUEUE | !exists t: slot_t do
         slot[t].busy & t != s & slot[t].queue = slot[s].queue & slot[t].rank < slot[s].rank
       endexists)
  ==>
  var q: queue_t;
  begin
    q := slot[s].queue;
    if packets[q] = 0 then
      head[q] := slot[s].first;
      head_length[q] := slot[s].length;
    else
      link[tail[q]].next := slot[s].first;
      link[tail[q]].length := slot[s].length;
    endif;
    tail[q] := slot[s].last;
    packets[q] := packets[q] + 1;
    release_slot(s);
  end;
end;

-- DEQUEUE AND READER
ruleset q: queue_t do
  rule "dequeue"
    !reader_busy & packets[q] > 0
  ==>
  var p: page_t;
  var t: tag_t;
  begin
    p := head[q];
    if page[p].state != LANDED then error "dequeued a page that has not landed"; endif;
    t := page[p].tag;
    if order_count[q] = 0 | order[q][0] != t then
      error "packet leaves its queue out of arrival order";
    endif;
    order_pop(q);

    reader_busy := true;
    reader_queue := q;
    reader_tag := t;
    reader_page := p;
    reader_index := 0;
    reader_length := head_length[q];
    reader_rows := false;
    reader_link := false;
    reader_freed := false;

    -- next head from the link word of the packet's last page
    if packets[q] = 1 then
      undefine head[q];
      undefine head_length[q];
      undefine tail[q];
    else
      for i: 1..MAX_LENGTH do
        if i < head_length[q] then
          if isundefined(link[p].next) then error "head advanced over an unwritten link"; endif;
          p := link[p].next;
        endif;
      endfor;
      if isundefined(link[p].next) then error "head advanced over an unwritten link"; endif;
      head_length[q] := link[p].length;
      head[q] := link[p].next;
    endif;
    packets[q] := packets[q] - 1;
  end;
end;

rule "read rows"
  reader_busy & !reader_rows & !reader_freed
==>
begin
  if page[reader_page].state != LANDED then error "read a page that has not landed"; endif;
  if page[reader_page].tag != reader_tag | page[reader_page].index != reader_index then
    error "page read out is not the page written";
  endif;
  reader_rows := true;
end;

rule "read link"
  reader_busy & !reader_link & reader_index < reader_length - 1
==>
begin
  if isundefined(link[reader_page].next) then error "link read before it was written"; endif;
  reader_next := link[reader_page].next;
  reader_link := true;
end;

-- The page is freed only once its link word has been read as well, because
-- the writer may take the page and rewrite its link at once.
rule "free page"
  reader_busy & reader_rows & !reader_freed
  & (reader_link | reader_index = reader_length - 1 | !FREE_AFTER_LINK_READ)
==>
var q: queue_t;
begin
  q := reader_queue;
  if page[reader_page].state != LANDED then error "free of a page not held"; endif;
  undefine page[reader_page];
  page[reader_page].state := FREE;
  undefine link[reader_page];
  count[q] := count[q] - 1;
  return_pages := return_pages + 1;
  reader_freed := true;
  if reader_index = reader_length - 1 then
    tag_live[reader_tag] := false;
    reader_busy := false;
    undefine reader_queue;
    undefine reader_tag;
    undefine reader_page;
    undefine reader_index;
    undefine reader_length;
    undefine reader_next;
    reader_rows := false;
    reader_link := false;
    reader_freed := false;
  endif;
end;

rule "next page"
  reader_busy & reader_freed & reader_link
==>
begin
  reader_page := reader_next;
  reader_index := reader_index + 1;
  undefine reader_next;
  reader_rows := false;
  reader_link := false;
  reader_freed := false;
end;

-- OWNERSHIP AND COUNTS
invariant "slots are conserved"
  free_slots + return_slots + wire_starts() + busy_slots() = INFLIGHT;

invariant "pages are conserved"
  free_pages + return_pages + wire_pages() + charged_pages() = PAGES;

invariant "every charged page is allocated or still to come"
  charged_pages() = used_pages() + unallocated_pages();

invariant "queue counts equal pages held"
  forall q: queue_t do
    count[q] = queued_pages(q) + landing_pages(q) + reader_pages(q)
  endforall;

invariant "queue page limit holds"
  forall q: queue_t do count[q] <= QUEUE_LIMIT endforall;

invariant "arrival order covers every live packet"
  forall q: queue_t do
    order_count[q] = packets[q] + landing_slots(q)
  endforall;

-- DEADLOCK
liveness "every started packet completes"
  forall s: slot_t do !slot[s].busy endforall & wire_count = 0 & !source_active & !reader_busy;
