-- Cell, handle and credit messages between the splitter, the link partner and the block

const
  HANDLES: 2;
  CELLS: 3;
  CREDITS: 2;
  PREFETCH: 1;
  DESC_DEPTH: 3;
  CELL_QUEUE: 1;
  CLUSTERS: 2;
  FIFO_DEPTH: 1;
  SLOT_DEPTH: 2;
  TAGS: 2;
  FAULTS: 1;
  PARTNER_DEPTH: 3;
  BACK_DEPTH: 5;

  -- Faults of the partner and the PHY
  PARTNER_IGNORES_CREDITS: true;
  PARTNER_DUPLICATES: true;
  CLOCK_STOPS: true;
  CLUSTER_RESETS: true;
  CORE_RESETS: true;
  BRIEF_CLOCK_STOP: false;
  SPLITTER_ERRORS: true;

  -- An SOP is taken only with this many free cells, so the packet being written can always finish.
  -- Payloads here are one or two beats.
  SOP_RESERVE: 2;

type
  handle_t: 0..HANDLES-1;
  cluster_t: 0..CLUSTERS-1;
  tag_t: 0..TAGS-1;
  order_t: 0..1;
  hstate_t: enum { H_FREE, H_WRITING, H_PARKED, H_TAKEN };
  back_t: enum { B_CREDIT, B_RISE, B_FALL };
  kind_t: enum { K_NORMAL, K_DROP, K_BAD_LENGTH };

  -- Ghost fields: stale (the packet of the handle has gone), twin (sent twice),
  -- aged (outstanding at the last scrub pass)
  header_t: record
    handle: handle_t;
    stale: boolean;
    twin: boolean;
    aged: boolean;
  end;

  word_t: record
    hdr: header_t;
    kind: kind_t;
  end;

  -- Entries below captured are in the crossing FIFO, the rest are on the wire
  lane_t: record
    count: 0..SLOT_DEPTH;
    captured: 0..FIFO_DEPTH;
    tag: array[0..SLOT_DEPTH-1] of tag_t;
    in_reset: boolean;
    stopped: boolean;
    lost_while_stopped: boolean;
    clear_pending: boolean;
  end;

  partner_entry_t: record
    hdr: header_t;
    rewritten: boolean;
    kind: kind_t;
  end;

  accepted_t: record
    handle: handle_t;
    drop: boolean;
    order: order_t;
  end;

  cell_entry_t: record
    handle: handle_t;
    skip: boolean;
    sop: boolean;
    eop: boolean;
    order: order_t;
  end;

var
  -- Splitter and ingress writer
  splitter_open: boolean;
  writer_open: boolean;
  writer_discard: boolean;
  writer_handle: handle_t;
  last_handle: handle_t;

  -- Handle table and cells
  hstate: array[handle_t] of hstate_t;
  complete: array[handle_t] of boolean;
  errored: array[handle_t] of boolean;
  marked: array[handle_t] of boolean;
  cells: array[handle_t] of 0..CELLS;

  -- Link partner
  partner: array[0..PARTNER_DEPTH-1] of partner_entry_t;
  partner_count: 0..PARTNER_DEPTH;
  partner_credits: 0..CREDITS+1;
  partner_restart: boolean;
  back: array[0..BACK_DEPTH-1] of back_t;
  back_count: 0..BACK_DEPTH;

  -- Clusters, cluster 0 carrying the header fields of each slice
  lane: array[cluster_t] of lane_t;
  lead: array[0..SLOT_DEPTH-1] of word_t;
  next_tag: tag_t;

  -- Link control
  restart: boolean;
  quarantine: boolean;
  owed: 0..CREDITS;

  -- Header buffer, descriptors, merge and scheduler
  buffer: array[0..CREDITS-1] of accepted_t;
  buffer_count: 0..CREDITS;
  prefetch: array[0..PREFETCH-1] of accepted_t;
  prefetch_count: 0..PREFETCH;
  desc: array[0..DESC_DEPTH-1] of accepted_t;
  desc_count: 0..DESC_DEPTH;
  next_order: order_t;
  sched_busy: boolean;
  sched_started: boolean;
  sched: accepted_t;
  sched_sent: 0..CELLS;
  cell_queue: array[0..CELL_QUEUE-1] of cell_entry_t;
  cell_queue_count: 0..CELL_QUEUE;
  merge_open: boolean;

  -- Ghost state, excess counting credits the partner took without holding one
  excess: 0..1;
  ignored_credit: boolean;
  duplicated: boolean;
  slice_lost: boolean;
  faults_left: 0..FAULTS;

-- Queues

procedure partner_remove(i: 0..PARTNER_DEPTH-1);
begin
  for j: 0..PARTNER_DEPTH-2 do
    if j >= i & j + 1 < partner_count then
      partner[j] := partner[j + 1];
    end;
  end;
  partner_count := partner_count - 1;
  undefine partner[partner_count];
end;

procedure partner_add(h: header_t);
begin
  assert partner_count < PARTNER_DEPTH "partner holds too many headers";
  partner[partner_count].hdr := h;
  partner[partner_count].rewritten := false;
  undefine partner[partner_count].kind;
  partner_count := partner_count + 1;
end;

procedure back_push(e: back_t);
begin
  assert back_count < BACK_DEPTH "return path overflow";
  back[back_count] := e;
  back_count := back_count + 1;
end;

procedure lane_remove(c: cluster_t; i: 0..SLOT_DEPTH-1);
begin
  for j: 0..SLOT_DEPTH-2 do
    if j >= i & j + 1 < lane[c].count then
      lane[c].tag[j] := lane[c].tag[j + 1];
      if c = 0 then
        lead[j] := lead[j + 1];
      end;
    end;
  end;
  lane[c].count := lane[c].count - 1;
  undefine lane[c].tag[lane[c].count];
  if c = 0 then
    undefine lead[lane[c].count];
  end;
end;

procedure lane_flush(c: cluster_t);
begin
  while lane[c].captured > 0 do
    lane_remove(c, 0);
    lane[c].captured := lane[c].captured - 1;
  end;
end;

procedure buffer_pop();
begin
  for j: 1..CREDITS do
    if j < buffer_count then
      buffer[j - 1] := buffer[j];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure prefetch_pop();
begin
  for j: 1..PREFETCH do
    if j < prefetch_count then
      prefetch[j - 1] := prefetch[j];
    end;
  end;
  prefetch_count := prefetch_count - 1;
  undefine prefetch[prefetch_count];
end;

procedure desc_pop();
begin
  for j: 1..DESC_DEPTH do
    if j < desc_count then
      desc[j - 1] := desc[j];
    end;
  end;
  desc_count := desc_count - 1;
  undefine desc[desc_count];
end;

procedure cell_queue_push(e: cell_entry_t);
begin
  assert cell_queue_count < CELL_QUEUE "cell queue overflow";
  cell_queue[cell_queue_count] := e;
  cell_queue_count := cell_queue_count + 1;
end;

procedure cell_queue_pop();
begin
  for j: 1..CELL_QUEUE do
    if j < cell_queue_count then
      cell_queue[j - 1] := cell_queue[j];
    end;
  end;
  cell_queue_count := cell_queue_count - 1;
  undefine cell_queue[cell_queue_count];
end;

-- Ghost bookkeeping over every header still outside the block

procedure mark_stale(h: handle_t);
begin
  for i: 0..PARTNER_DEPTH-1 do
    if i < partner_count & partner[i].hdr.handle = h then
      partner[i].hdr.stale := true;
    end;
  end;
  for i: 0..SLOT_DEPTH-1 do
    if i < lane[0].count & lead[i].hdr.handle = h then
      lead[i].hdr.stale := true;
    end;
  end;
end;

procedure mark_displaced(h: handle_t);
begin
  for i: 0..PARTNER_DEPTH-1 do
    if i < partner_count & partner[i].hdr.handle = h & !partner[i].hdr.stale then
      partner[i].hdr.twin := true;
    end;
  end;
  for i: 0..SLOT_DEPTH-1 do
    if i < lane[0].count & lead[i].hdr.handle = h & !lead[i].hdr.stale then
      lead[i].hdr.twin := true;
    end;
  end;
end;

procedure set_aged(value: boolean);
begin
  for i: 0..PARTNER_DEPTH-1 do
    if i < partner_count then
      partner[i].hdr.aged := value;
    end;
  end;
  for i: 0..SLOT_DEPTH-1 do
    if i < lane[0].count then
      lead[i].hdr.aged := value;
    end;
  end;
end;

function any_outstanding_aged(): boolean;
begin
  return (exists i: 0..PARTNER_DEPTH-1 do i < partner_count & partner[i].hdr.aged end)
       | (exists i: 0..SLOT_DEPTH-1 do i < lane[0].count & lead[i].hdr.aged end);
end;

function any_outstanding_stale(): boolean;
begin
  return (exists i: 0..PARTNER_DEPTH-1 do i < partner_count & partner[i].hdr.stale end)
       | (exists i: 0..SLOT_DEPTH-1 do i < lane[0].count & lead[i].hdr.stale end);
end;

function back_credits(): 0..BACK_DEPTH;
var n: 0..BACK_DEPTH;
begin
  n := 0;
  for i: 0..BACK_DEPTH-1 do
    if i < back_count & back[i] = B_CREDIT then
      n := n + 1;
    end;
  end;
  return n;
end;

function back_edges(): boolean;
begin
  return exists i: 0..BACK_DEPTH-1 do i < back_count & back[i] != B_CREDIT end;
end;

function live_headers(h: handle_t): 0..PARTNER_DEPTH+SLOT_DEPTH;
var n: 0..PARTNER_DEPTH+SLOT_DEPTH;
begin
  n := 0;
  for i: 0..PARTNER_DEPTH-1 do
    if i < partner_count then
      if partner[i].hdr.handle = h & !partner[i].hdr.stale & !partner[i].hdr.twin then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..SLOT_DEPTH-1 do
    if i < lane[0].count then
      if lead[i].hdr.handle = h & !lead[i].hdr.stale & !lead[i].hdr.twin then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Link control

function aging_hold(): boolean;
begin
  return !restart & owed + back_credits() >= CREDITS;
end;

-- The partner has no credit and none is on its way, so a header may wait indefinitely
function partner_starved(): boolean;
begin
  return !partner_restart & partner_credits = 0 & back_count = 0 & lane[0].count = 0 & !slice_lost;
end;

procedure settle();
begin
  cover "the aging hold clears a mark" aging_hold() & exists h: handle_t do marked[h] end;
  if aging_hold() then
    for h: handle_t do
      marked[h] := false;
    end;
  end;
  -- Only a header waiting for a credit can be held up for longer than the aging period
  if partner_starved() then
    for i: 0..PARTNER_DEPTH-1 do
      if i < partner_count then
        if partner[i].rewritten then
          partner[i].hdr.aged := false;
        end;
      end;
    end;
  end;
end;

procedure return_credit();
begin
  if !restart then
    back_push(B_CREDIT);
  end;
end;

procedure start_restart();
begin
  if !restart then
    restart := true;
    back_push(B_RISE);
  end;
  owed := 0;
  slice_lost := false;
  for c: cluster_t do
    lane_flush(c);
    lane[c].clear_pending := true;
  end;
end;

procedure free_packet(h: handle_t);
begin
  cells[h] := 0;
  hstate[h] := H_FREE;
  complete[h] := false;
  errored[h] := false;
  marked[h] := false;
  mark_stale(h);
end;

-- Ingress

function free_cells(): 0..CELLS;
var n: 0..CELLS;
begin
  n := CELLS;
  for h: handle_t do
    n := n - cells[h];
  end;
  return n;
end;

function find_handle(): handle_t;
var h: handle_t;
begin
  h := last_handle;
  for i: handle_t do
    h := (h + 1) % HANDLES;
    if hstate[h] = H_FREE then
      return h;
    end;
  end;
  error "no free handle";
  return h;
end;

function free_handle(): boolean;
begin
  return exists h: handle_t do hstate[h] = H_FREE end;
end;

function ing_ready(): boolean;
begin
  if quarantine then
    return false;
  elsif writer_open | writer_discard then
    return free_cells() > 0;
  else
    return free_cells() >= SOP_RESERVE & free_handle();
  end;
end;

procedure end_payload(h: handle_t);
begin
  complete[h] := true;
  if hstate[h] = H_WRITING then
    hstate[h] := H_PARKED;
  end;
  writer_open := false;
  undefine writer_handle;
end;

ruleset eop: boolean do
  rule "splitter sends SOP"
    (!splitter_open | (SPLITTER_ERRORS & faults_left > 0)) & ing_ready() ==>
  var h: handle_t;
      hdr: header_t;
  begin
    -- An SOP inside a payload ends the open payload as errored
    if splitter_open then
      faults_left := faults_left - 1;
    end;
    if writer_open then
      errored[writer_handle] := true;
      end_payload(writer_handle);
    end;
    writer_discard := false;
    if free_cells() >= SOP_RESERVE & free_handle() then
      h := find_handle();
      last_handle := h;
      hstate[h] := H_WRITING;
      cells[h] := 1;
      hdr.handle := h;
      hdr.stale := false;
      hdr.twin := false;
      hdr.aged := false;
      partner_add(hdr);
      writer_handle := h;
      writer_open := true;
      if eop then
        end_payload(h);
      end;
    else
      -- Only inside a payload: the new payload is discarded
      writer_discard := !eop;
    end;
    splitter_open := !eop;
    settle();
  end;
end;

rule "splitter sends EOP"
  splitter_open & ing_ready() ==>
begin
  -- A beat outside a payload, after a core reset, is discarded
  if writer_open then
    cells[writer_handle] := cells[writer_handle] + 1;
    end_payload(writer_handle);
  end;
  writer_discard := false;
  splitter_open := false;
  settle();
end;

-- Link partner

ruleset i: 0..PARTNER_DEPTH-1; kind: kind_t do
  rule "partner rewrites a header"
    i < partner_count & !partner[i].rewritten ==>
  begin
    if partner_restart then
      partner_remove(i);
    else
      partner[i].rewritten := true;
      partner[i].kind := kind;
    end;
    settle();
  end;
end;

ruleset i: 0..PARTNER_DEPTH-1 do
  ruleset twice: boolean do
    rule "partner frames a header word"
      i < partner_count & partner[i].rewritten & !partner_restart &
      (forall c: cluster_t do lane[c].count = lane[c].captured end) &
      (partner_credits > 0 | (PARTNER_IGNORES_CREDITS & faults_left > 0 & !ignored_credit)) &
      (!twice | (PARTNER_DUPLICATES & faults_left > 0 & !duplicated & partner_credits > 0)) ==>
    var n: 0..SLOT_DEPTH;
    begin
      if partner_credits > 0 then
        partner_credits := partner_credits - 1;
      else
        ignored_credit := true;
        excess := excess + 1;
        faults_left := faults_left - 1;
      end;
      if twice then
        faults_left := faults_left - 1;
        duplicated := true;
        partner[i].hdr.twin := true;
      end;
      for c: cluster_t do
        n := lane[c].count;
        lane[c].tag[n] := next_tag;
        lane[c].count := n + 1;
      end;
      n := lane[0].count - 1;
      lead[n].hdr := partner[i].hdr;
      lead[n].kind := partner[i].kind;
      next_tag := (next_tag + 1) % TAGS;
      if !twice then
        partner_remove(i);
      end;
      settle();
    end;
  end;
end;

rule "return path delivers"
  back_count > 0 ==>
begin
  switch back[0]
  case B_CREDIT:
    partner_credits := partner_credits + 1;
  case B_RISE:
    partner_restart := true;
    for i: 0..PARTNER_DEPTH-1 do
      if PARTNER_DEPTH - 1 - i < partner_count then
        if partner[PARTNER_DEPTH - 1 - i].rewritten then
          partner_remove(PARTNER_DEPTH - 1 - i);
        end;
      end;
    end;
  case B_FALL:
    partner_restart := false;
    partner_credits := CREDITS;
    excess := 0;
  end;
  for j: 0..BACK_DEPTH-2 do
    if j + 1 < back_count then
      back[j] := back[j + 1];
    end;
  end;
  back_count := back_count - 1;
  undefine back[back_count];
  settle();
end;

-- Clusters

function aligner_can_pop(): boolean;
begin
  return forall c: cluster_t do lane[c].captured > 0 end;
end;

ruleset c: cluster_t do
  -- The aligner pops as soon as every cluster holds a slice, so a FIFO is full only behind a lost slice
  rule "cluster captures a slice"
    lane[c].count > lane[c].captured &
    !(aligner_can_pop() & lane[c].captured = FIFO_DEPTH) ==>
  begin
    if lane[c].in_reset | lane[c].stopped then
      if lane[c].stopped then
        lane[c].lost_while_stopped := true;
      end;
      lane_remove(c, lane[c].captured);
      slice_lost := true;
    elsif restart then
      lane_remove(c, lane[c].captured);
    elsif lane[c].captured = FIFO_DEPTH then
      lane_remove(c, lane[c].captured);
      start_restart();
    else
      lane[c].captured := lane[c].captured + 1;
    end;
    settle();
  end;

  rule "cluster reset"
    CLUSTER_RESETS & faults_left > 0 & !lane[c].in_reset ==>
  begin
    faults_left := faults_left - 1;
    lane[c].in_reset := true;
    lane_flush(c);
    start_restart();
    settle();
  end;

  rule "cluster reset ends"
    lane[c].in_reset ==>
  begin
    lane[c].in_reset := false;
    settle();
  end;

  rule "forwarded clock stops"
    CLOCK_STOPS & faults_left > 0 & !lane[c].stopped ==>
  begin
    faults_left := faults_left - 1;
    lane[c].stopped := true;
    settle();
  end;

  -- A stop that lost a slice is assumed to last until the block detects it
  rule "forwarded clock runs again"
    lane[c].stopped & (BRIEF_CLOCK_STOP | restart | !lane[c].lost_while_stopped) ==>
  begin
    lane[c].stopped := false;
    lane[c].lost_while_stopped := false;
    settle();
  end;

  rule "crossing FIFO cleared"
    lane[c].clear_pending & !lane[c].stopped & !lane[c].in_reset ==>
  begin
    lane[c].clear_pending := false;
    settle();
  end;
end;

-- Stopped clock detection
rule "stopped clock detected"
  !restart &
  (exists c: cluster_t do lane[c].captured > 0 end) &
  (exists c: cluster_t do lane[c].count = 0 end) ==>
begin
  start_restart();
  settle();
end;

-- Aligner and header checks

rule "aligner joins a word"
  aligner_can_pop() ==>
var w: word_t;
    t: tag_t;
    h: handle_t;
    a: accepted_t;
begin
  w := lead[0];
  t := lane[0].tag[0];
  for c: cluster_t do
    assert lane[c].tag[0] = t "slices of different words joined";
  end;
  for c: cluster_t do
    lane_remove(c, 0);
    lane[c].captured := lane[c].captured - 1;
  end;
  h := w.hdr.handle;

  cover "a word finds the header buffer full" !PARTNER_IGNORES_CREDITS | (!restart & buffer_count = CREDITS);
  cover "a duplicate takes a reissued handle" !PARTNER_DUPLICATES |
    (!restart & w.hdr.stale & w.hdr.twin & (hstate[h] = H_WRITING | hstate[h] = H_PARKED));
  cover "a stale header reaches the quarantine" !CORE_RESETS | (quarantine & !restart & w.hdr.stale);
  cover "a header arrives before its EOP" hstate[h] = H_WRITING & w.kind = K_NORMAL;

  if w.kind = K_BAD_LENGTH then
    return_credit();
  elsif hstate[h] != H_WRITING & hstate[h] != H_PARKED then
    return_credit();
  elsif buffer_count = CREDITS then
    assert excess > 0 "a word sent against a credit found the buffer full";
    excess := excess - 1;
  else
    assert !w.hdr.stale | w.hdr.twin "header joined to the payload of another packet";
    -- A duplicate taking a reissued handle leaves that packet's own header to arrive late, like a duplicate
    if w.hdr.stale then
      mark_displaced(h);
    end;
    hstate[h] := H_TAKEN;
    marked[h] := false;
    a.handle := h;
    a.drop := w.kind = K_DROP;
    a.order := next_order;
    next_order := (next_order + 1) % 2;
    assert desc_count < DESC_DEPTH "descriptor queue overflow";
    desc[desc_count] := a;
    desc_count := desc_count + 1;
    if buffer_count = 0 & prefetch_count < PREFETCH then
      prefetch[prefetch_count] := a;
      prefetch_count := prefetch_count + 1;
      return_credit();
    else
      buffer[buffer_count] := a;
      buffer_count := buffer_count + 1;
      owed := owed + 1;
    end;
  end;
  settle();
end;

rule "merge reads the header buffer"
  buffer_count > 0 & prefetch_count < PREFETCH ==>
begin
  prefetch[prefetch_count] := buffer[0];
  prefetch_count := prefetch_count + 1;
  buffer_pop();
  if !restart then
    owed := owed - 1;
    return_credit();
  end;
  settle();
end;

rule "restart ends"
  restart & partner_restart & !back_edges() & buffer_count = 0 &
  (forall c: cluster_t do lane[c].count = 0 & !lane[c].clear_pending end) ==>
begin
  restart := false;
  back_push(B_FALL);
  settle();
end;

-- Every header issued before the core reset has arrived or been lost
rule "quarantine ends"
  quarantine & !restart & !any_outstanding_stale() ==>
begin
  quarantine := false;
  settle();
end;

-- Scheduler

rule "scheduler takes a descriptor"
  !sched_busy & desc_count > 0 ==>
begin
  sched := desc[0];
  desc_pop();
  sched_busy := true;
  sched_started := false;
  sched_sent := 0;
  settle();
end;

-- The head of the line waits until its payload is complete
rule "scheduler starts a packet"
  sched_busy & !sched_started & complete[sched.handle] &
  (!(sched.drop | errored[sched.handle]) | cell_queue_count < CELL_QUEUE) ==>
var e: cell_entry_t;
begin
  if sched.drop | errored[sched.handle] then
    free_packet(sched.handle);
    e.handle := sched.handle;
    e.skip := true;
    e.sop := true;
    e.eop := true;
    e.order := sched.order;
    cell_queue_push(e);
    sched_busy := false;
    undefine sched;
  else
    sched_started := true;
  end;
  settle();
end;

rule "scheduler reads a cell"
  sched_busy & sched_started & cell_queue_count < CELL_QUEUE ==>
var e: cell_entry_t;
    h: handle_t;
begin
  h := sched.handle;
  e.handle := h;
  e.skip := false;
  e.sop := sched_sent = 0;
  e.eop := cells[h] = 1;
  e.order := sched.order;
  cell_queue_push(e);
  sched_sent := sched_sent + 1;
  cells[h] := cells[h] - 1;
  if cells[h] = 0 then
    free_packet(h);
    sched_busy := false;
    sched_started := false;
    sched_sent := 0;
    undefine sched;
  end;
  settle();
end;

-- Merge and egress

rule "merge joins a header to its first cell"
  !merge_open & cell_queue_count > 0 & prefetch_count > 0 ==>
begin
  assert cell_queue[0].sop "merge expected a first cell";
  assert prefetch[0].order = cell_queue[0].order & prefetch[0].handle = cell_queue[0].handle
    "packets leave out of header acceptance order";
  merge_open := !cell_queue[0].skip & !cell_queue[0].eop;
  prefetch_pop();
  cell_queue_pop();
  settle();
end;

rule "egress takes a cell"
  merge_open & cell_queue_count > 0 ==>
begin
  assert !cell_queue[0].sop "merge expected a following cell";
  merge_open := !cell_queue[0].eop;
  cell_queue_pop();
  settle();
end;

-- Aging scrub

-- A pass comes a whole period after the last, so every header outstanding then has arrived unless the partner starved
rule "aging scrub pass"
  !aging_hold() & !any_outstanding_aged() &
  (exists h: handle_t do hstate[h] = H_PARKED end) ==>
begin
  for h: handle_t do
    if hstate[h] = H_PARKED then
      if marked[h] then
        cover "the scrub reclaims a handle" true;
        free_packet(h);
      else
        marked[h] := true;
      end;
    end;
  end;
  set_aged(true);
  settle();
end;

-- Core reset

rule "core reset"
  CORE_RESETS & faults_left > 0 ==>
begin
  faults_left := faults_left - 1;
  for h: handle_t do
    if hstate[h] != H_FREE then
      mark_stale(h);
    end;
    hstate[h] := H_FREE;
    complete[h] := false;
    errored[h] := false;
    marked[h] := false;
    cells[h] := 0;
  end;
  writer_open := false;
  writer_discard := false;
  undefine writer_handle;
  last_handle := HANDLES - 1;
  undefine buffer;
  buffer_count := 0;
  undefine prefetch;
  prefetch_count := 0;
  undefine desc;
  desc_count := 0;
  sched_busy := false;
  sched_started := false;
  sched_sent := 0;
  undefine sched;
  undefine cell_queue;
  cell_queue_count := 0;
  merge_open := false;
  next_order := 0;
  start_restart();
  quarantine := true;
  settle();
end;

startstate
begin
  splitter_open := false;
  writer_open := false;
  writer_discard := false;
  undefine writer_handle;
  last_handle := HANDLES - 1;
  for h: handle_t do
    hstate[h] := H_FREE;
    complete[h] := false;
    errored[h] := false;
    marked[h] := false;
    cells[h] := 0;
  end;
  undefine partner;
  partner_count := 0;
  partner_credits := CREDITS;
  partner_restart := false;
  undefine back;
  back_count := 0;
  for c: cluster_t do
    lane[c].count := 0;
    lane[c].captured := 0;
    undefine lane[c].tag;
    lane[c].in_reset := false;
    lane[c].stopped := false;
    lane[c].lost_while_stopped := false;
    lane[c].clear_pending := false;
  end;
  undefine lead;
  next_tag := 0;
  restart := false;
  quarantine := false;
  owed := 0;
  undefine buffer;
  buffer_count := 0;
  undefine prefetch;
  prefetch_count := 0;
  undefine desc;
  desc_count := 0;
  next_order := 0;
  sched_busy := false;
  sched_started := false;
  undefine sched;
  sched_sent := 0;
  undefine cell_queue;
  cell_queue_count := 0;
  merge_open := false;
  excess := 0;
  ignored_credit := false;
  duplicated := false;
  slice_lost := false;
  faults_left := FAULTS;
end;

-- A copy of every state without further faults, in which a deadlock cannot be escaped by a reset
rule "faults end"
  faults_left > 0 ==>
begin
  faults_left := 0;
end;

-- Properties

invariant "a free handle holds no cell and a live one holds at least one"
  forall h: handle_t do
    (hstate[h] = H_FREE -> cells[h] = 0) & (hstate[h] != H_FREE -> cells[h] > 0)
  end;

invariant "cells are conserved"
  free_cells() <= CELLS;

invariant "at most one live header for each handle"
  forall h: handle_t do live_headers(h) <= 1 end;

invariant "credits are conserved while the link runs"
  (!restart & !partner_restart & !back_edges() & !slice_lost) ->
    partner_credits + back_credits() + lane[0].count + owed = CREDITS + excess;

invariant "the partner never starves without the aging hold"
  (partner_starved() & excess = 0) -> aging_hold() | restart;

cover "a slice is lost at a stopped cluster"
  !CLOCK_STOPS | exists c: cluster_t do lane[c].stopped & lane[c].lost_while_stopped end;

cover "slices arrive during a restart"
  !(CLUSTER_RESETS | CLOCK_STOPS | CORE_RESETS) | (restart & exists c: cluster_t do lane[c].count > 0 end);
