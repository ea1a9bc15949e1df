-- Ingress writer, cell allocator and read scheduler, one rule firing per core_clk cycle

const
  BANKS: 2;
  BANK_CELLS: 3;
  CELLS: 5;
  HANDLES: 2;
  MAX_CELLS: 3;
  WRITE_QUEUE: 2;
  RECYCLE_QUEUE: 1;
  ADDRESS_QUEUE: 2;
  DESC_QUEUE: 2;
  MERGE_QUEUE: 1;

  -- An SOP is taken only with this many free cells, so the packet being written can always finish
  SOP_RESERVE: 3;

  -- A walk read that matches several queued writes takes the youngest
  BYPASS_YOUNGEST: true;
  BYPASS: true;

  -- A freed cell that finds its recycle queue full waits for an idle port, and the next free waits for it
  FREE_STALL: true;

type
  bank_t: 0..BANKS-1;
  index_t: 0..BANK_CELLS-1;
  cell_t: 0..CELLS-1;
  pointer_t: 0..CELLS;   -- CELLS for none
  handle_t: 0..HANDLES-1;
  hstate_t: enum { H_FREE, H_WRITING, H_PARKED, H_TAKEN };
  owner_t: enum { O_FREE, O_HANDLE0, O_HANDLE1 };
  sched_t: enum { S_IDLE, S_WALK };

  entry_t: record
    next: pointer_t;
    last: boolean;
  end;

  write_t: record
    index: index_t;
    entry: entry_t;
  end;

  address_t: record
    cell: cell_t;
    last: boolean;
    handle: handle_t;
  end;

  desc_t: record
    handle: handle_t;
    drop: boolean;
  end;

var
  -- Ingress writer
  writer_open: boolean;
  writer_handle: handle_t;
  writer_head: cell_t;
  writer_prev: cell_t;
  writer_count: 0..MAX_CELLS;
  last_handle: handle_t;
  last_bank: bank_t;

  -- Allocator: one ready cell, a recycle queue, a first-use counter and a free list per bank
  ready: array[bank_t] of pointer_t;
  recycle: array[bank_t] of array[0..RECYCLE_QUEUE-1] of index_t;
  recycle_count: array[bank_t] of 0..RECYCLE_QUEUE;
  first_use: array[bank_t] of 0..BANK_CELLS;
  free_head: array[bank_t] of pointer_t;

  -- Link memory and its write queues
  link: array[cell_t] of entry_t;
  write_queue: array[bank_t] of array[0..WRITE_QUEUE-1] of write_t;
  write_count: array[bank_t] of 0..WRITE_QUEUE;

  -- Packet table and handle table
  head_cell: array[handle_t] of cell_t;
  hstate: array[handle_t] of hstate_t;
  complete: array[handle_t] of boolean;

  -- Scheduler
  desc: array[0..DESC_QUEUE-1] of desc_t;
  desc_count: 0..DESC_QUEUE;
  reclaim: 0..HANDLES;
  sched: sched_t;
  walk_cell: cell_t;
  walk_handle: handle_t;
  walk_free: boolean;
  address: array[0..ADDRESS_QUEUE-1] of address_t;
  address_count: 0..ADDRESS_QUEUE;
  freeing: pointer_t;
  freeing_last: boolean;
  freeing_handle: handle_t;
  merge_count: 0..MERGE_QUEUE;

  -- Ghost: the chain as the writer built it, and the owner of every cell
  chain: array[cell_t] of entry_t;
  owner: array[cell_t] of owner_t;

-- Bank 0 holds BANK_CELLS cells and the last bank the rest, so one bank has more free cells than
-- its ready register and recycle queue can hold
function bank_of(c: cell_t): bank_t;
begin
  return c / BANK_CELLS;
end;

function index_of(c: cell_t): index_t;
begin
  return c % BANK_CELLS;
end;

function cell_of(b: bank_t; i: index_t): cell_t;
begin
  return b * BANK_CELLS + i;
end;

function bank_size(b: bank_t): 0..BANK_CELLS;
begin
  if b = BANKS - 1 then
    return CELLS - b * BANK_CELLS;
  else
    return BANK_CELLS;
  end;
end;

function owner_of(h: handle_t): owner_t;
begin
  if h = 0 then
    return O_HANDLE0;
  else
    return O_HANDLE1;
  end;
end;

function free_cells(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if owner[c] = O_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_handle(): boolean;
begin
  return exists h: handle_t do hstate[h] = H_FREE end;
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

-- Walk read with the queued-write bypass
function walk_entry(c: cell_t): entry_t;
var b: bank_t;
    e: entry_t;
    found: boolean;
begin
  b := bank_of(c);
  e := link[c];
  found := false;
  if BYPASS then
    for k: 0..WRITE_QUEUE-1 do
      if k < write_count[b] then
        if write_queue[b][k].index = index_of(c) then
          if BYPASS_YOUNGEST | !found then
            e := write_queue[b][k].entry;
          end;
          found := true;
        end;
      end;
    end;
  end;
  return e;
end;

procedure queue_write(c: cell_t; e: entry_t);
var b: bank_t;
begin
  b := bank_of(c);
  assert write_count[b] < WRITE_QUEUE "link write queue overflow";
  write_queue[b][write_count[b]].index := index_of(c);
  write_queue[b][write_count[b]].entry := e;
  write_count[b] := write_count[b] + 1;
end;

procedure pop_write(b: bank_t);
begin
  for k: 1..WRITE_QUEUE do
    if k < write_count[b] then
      write_queue[b][k - 1] := write_queue[b][k];
    end;
  end;
  write_count[b] := write_count[b] - 1;
  undefine write_queue[b][write_count[b]];
end;

-- One core_clk cycle. ingress: 0 idle, 1 beat, 2 EOP beat. header and take: HANDLES for none.
-- The aligner and the scrub meet in the handle table, which the message model covers, so at most
-- one of them acts in a cycle here.
ruleset ingress: 0..2; header: 0..HANDLES; drop: boolean; take: 0..HANDLES; egress: boolean do
  rule "cycle"
    (header = HANDLES | hstate[header] = H_WRITING | hstate[header] = H_PARKED) &
    (header != HANDLES | !drop) &
    (take = HANDLES | (hstate[take] = H_PARKED & reclaim = HANDLES & header = HANDLES)) &
    (!egress | merge_count > 0) ==>
  var
    data_read: boolean;
    place_ok: boolean;
    pushing: boolean;
    placed: boolean;
    read_bank: 0..BANKS;
    walk_read: boolean;
    port_busy: array[bank_t] of boolean;
    chosen: 0..BANKS;
    accept: boolean;
    table_busy: boolean;
    e: entry_t;
    a: address_t;
    c: cell_t;
    b: bank_t;
    h: handle_t;
  begin
    -- Free stall
    place_ok := true;
    pushing := false;
    if FREE_STALL & freeing != CELLS then
      b := bank_of(freeing);
      pushing := recycle_count[b] = RECYCLE_QUEUE & write_count[b] = 0 &
                 !(sched = S_WALK & !walk_free & bank_of(walk_cell) = b);
      place_ok := recycle_count[b] < RECYCLE_QUEUE | pushing;
    end;

    -- Data reads in packet order, against merge credits
    data_read := address_count > 0 & (merge_count < MERGE_QUEUE | egress) & place_ok;
    read_bank := BANKS;
    if data_read then
      read_bank := bank_of(address[0].cell);
    end;

    -- Walk reads have the link port first
    walk_read := sched = S_WALK &
                 (walk_free ? place_ok & !(pushing & bank_of(walk_cell) = bank_of(freeing))
                            : (address_count < ADDRESS_QUEUE | data_read));
    for k: bank_t do
      port_busy[k] := walk_read & bank_of(walk_cell) = k;
    end;

    -- Ingress takes a bank away from the read bank, round-robin among the rest
    chosen := BANKS;
    for k: 1..BANKS do
      if chosen = BANKS then
        b := (last_bank + k) % BANKS;
        if b != read_bank & ready[b] != CELLS then
          chosen := b;
        end;
      end;
    end;
    accept := ingress != 0 & chosen != BANKS &
              (writer_open | (free_cells() >= SOP_RESERVE & free_handle()));

    -- ing_ready also needs room for this beat's link writes, whether or not it is the EOP
    if accept & writer_open then
      if bank_of(writer_prev) = chosen then
        accept := write_count[chosen] + 2 <= WRITE_QUEUE;
      else
        accept := write_count[bank_of(writer_prev)] < WRITE_QUEUE & write_count[chosen] < WRITE_QUEUE;
      end;
    elsif accept then
      accept := write_count[chosen] < WRITE_QUEUE;
    end;
    cover "a full link write queue holds ingress" ingress != 0 & chosen != BANKS & !accept &
      (writer_open | (free_cells() >= SOP_RESERVE & free_handle()));
    cover "the only ready cell is in the read bank" ingress != 0 & chosen = BANKS &
      exists k: bank_t do ready[k] != CELLS end;

    -- Queued link writes drain on ports the walk leaves idle
    for k: bank_t do
      if !port_busy[k] & write_count[k] > 0 then
        link[cell_of(k, write_queue[k][0].index)] := write_queue[k][0].entry;
        pop_write(k);
        port_busy[k] := true;
      end;
    end;

    -- A freed cell goes to the recycle queue, or onto the free list on an idle port
    if freeing != CELLS then
      b := bank_of(freeing);
      placed := true;
      if recycle_count[b] < RECYCLE_QUEUE then
        recycle[b][recycle_count[b]] := index_of(freeing);
        recycle_count[b] := recycle_count[b] + 1;
      elsif !port_busy[b] then
        cover "a freed cell is pushed onto the free list" true;
        undefine link[freeing];
        link[freeing].next := free_head[b];
        free_head[b] := freeing;
        port_busy[b] := true;
      else
        assert FREE_STALL "freed cell has no place to go";
        cover "a freed cell waits for its bank" true;
        placed := false;
      end;
      if placed then
        if freeing_last then
          hstate[freeing_handle] := H_FREE;
          complete[freeing_handle] := false;
          undefine head_cell[freeing_handle];
        end;
        freeing := CELLS;
        freeing_last := false;
        undefine freeing_handle;
      end;
    end;

    -- Data read of the oldest walked cell, which is then freed
    if egress then
      merge_count := merge_count - 1;
    end;
    if data_read then
      a := address[0];
      for k: 1..ADDRESS_QUEUE do
        if k < address_count then
          address[k - 1] := address[k];
        end;
      end;
      address_count := address_count - 1;
      undefine address[address_count];
      assert owner[a.cell] = owner_of(a.handle) "data read of a cell the packet does not own";
      owner[a.cell] := O_FREE;
      undefine chain[a.cell];
      undefine link[a.cell];
      freeing := a.cell;
      freeing_last := a.last;
      freeing_handle := a.handle;
      merge_count := merge_count + 1;
    end;

    -- Walk step, with the queued-write bypass
    if walk_read then
      c := walk_cell;
      e := walk_entry(c);
      assert e = chain[c] "walk followed a stale pointer";
      cover "the walk takes a queued write" exists k: 0..WRITE_QUEUE-1 do
        k < write_count[bank_of(c)] & write_queue[bank_of(c)][k].index = index_of(c) end;
      cover "the walk reads while the writer writes" accept;
      if walk_free then
        assert freeing = CELLS "two cells freed in one cycle";
        assert owner[c] = owner_of(walk_handle) "walk freed a cell the packet does not own";
        owner[c] := O_FREE;
        undefine chain[c];
        undefine link[c];
        freeing := c;
        freeing_last := e.last;
        freeing_handle := walk_handle;
      else
        address[address_count].cell := c;
        address[address_count].last := e.last;
        address[address_count].handle := walk_handle;
        address_count := address_count + 1;
      end;
      if e.last then
        sched := S_IDLE;
        undefine walk_cell;
        undefine walk_handle;
        walk_free := false;
      else
        walk_cell := e.next;
      end;
    end;

    -- Ingress beat
    table_busy := false;
    if accept then
      b := chosen;
      c := ready[b];
      ready[b] := CELLS;
      last_bank := b;
      assert owner[c] = O_FREE "allocated a cell that is in use";
      if !writer_open then
        h := find_handle();
        last_handle := h;
        hstate[h] := H_WRITING;
        writer_handle := h;
        writer_head := c;
        writer_count := 1;
        writer_open := true;
      else
        e.next := c;
        e.last := false;
        queue_write(writer_prev, e);
        chain[writer_prev] := e;
        writer_count := writer_count + 1;
      end;
      owner[c] := owner_of(writer_handle);
      writer_prev := c;
      if ingress = 2 | writer_count = MAX_CELLS then
        e.next := CELLS;
        e.last := true;
        queue_write(c, e);
        chain[c] := e;
        head_cell[writer_handle] := writer_head;
        table_busy := true;
        complete[writer_handle] := true;
        if hstate[writer_handle] = H_WRITING then
          hstate[writer_handle] := H_PARKED;
        end;
        writer_open := false;
        undefine writer_handle;
        undefine writer_head;
        undefine writer_prev;
        writer_count := 0;
      end;
    end;

    -- Allocator refill: recycle queue, then first use, then a free-list pop on an idle port
    for k: bank_t do
      if ready[k] = CELLS then
        if recycle_count[k] > 0 then
          ready[k] := cell_of(k, recycle[k][0]);
          for j: 1..RECYCLE_QUEUE do
            if j < recycle_count[k] then
              recycle[k][j - 1] := recycle[k][j];
            end;
          end;
          recycle_count[k] := recycle_count[k] - 1;
          undefine recycle[k][recycle_count[k]];
        elsif first_use[k] < bank_size(k) then
          ready[k] := cell_of(k, first_use[k]);
          first_use[k] := first_use[k] + 1;
        elsif free_head[k] != CELLS & !port_busy[k] then
          cover "a ready cell is popped from the free list" true;
          ready[k] := free_head[k];
          free_head[k] := link[free_head[k]].next;
          undefine link[ready[k]];
          port_busy[k] := true;
        end;
      end;
    end;

    -- Scheduler: the head waits for its EOP, reclaims are served while it waits and between packets
    if sched = S_IDLE & !table_busy then
      if desc_count > 0 & complete[desc[0].handle] &
         (!desc[0].drop | (address_count = 0 & freeing = CELLS & merge_count < MERGE_QUEUE)) then
        h := desc[0].handle;
        sched := S_WALK;
        walk_cell := head_cell[h];
        walk_handle := h;
        walk_free := desc[0].drop;
        if desc[0].drop then
          merge_count := merge_count + 1;
        end;
        for k: 1..DESC_QUEUE do
          if k < desc_count then
            desc[k - 1] := desc[k];
          end;
        end;
        desc_count := desc_count - 1;
        undefine desc[desc_count];
      elsif reclaim != HANDLES & address_count = 0 & freeing = CELLS then
        cover "a reclaim is served while the head waits for its EOP" desc_count > 0;
        h := reclaim;
        sched := S_WALK;
        walk_cell := head_cell[h];
        walk_handle := h;
        walk_free := true;
        reclaim := HANDLES;
      end;
    end;

    -- Headers from the aligner and reclaims from the scrub
    if header != HANDLES then
      cover "a header arrives before its EOP" hstate[header] = H_WRITING;
      cover "a header overtakes the header of an older packet" header = last_handle &
        exists k: handle_t do k != header & (hstate[k] = H_WRITING | hstate[k] = H_PARKED) end;
      hstate[header] := H_TAKEN;
      assert desc_count < DESC_QUEUE "descriptor queue overflow";
      desc[desc_count].handle := header;
      desc[desc_count].drop := drop;
      desc_count := desc_count + 1;
    end;
    if take != HANDLES then
      hstate[take] := H_TAKEN;
      reclaim := take;
    end;
  end;
end;

startstate
begin
  writer_open := false;
  undefine writer_handle;
  undefine writer_head;
  undefine writer_prev;
  writer_count := 0;
  last_handle := HANDLES - 1;
  last_bank := BANKS - 1;
  for b: bank_t do
    ready[b] := CELLS;
    undefine recycle[b];
    recycle_count[b] := 0;
    first_use[b] := 0;
    free_head[b] := CELLS;
    undefine write_queue[b];
    write_count[b] := 0;
  end;
  undefine link;
  undefine head_cell;
  for h: handle_t do
    hstate[h] := H_FREE;
    complete[h] := false;
  end;
  undefine desc;
  desc_count := 0;
  reclaim := HANDLES;
  sched := S_IDLE;
  undefine walk_cell;
  undefine walk_handle;
  walk_free := false;
  undefine address;
  address_count := 0;
  freeing := CELLS;
  freeing_last := false;
  undefine freeing_handle;
  merge_count := 0;
  undefine chain;
  for c: cell_t do
    owner[c] := O_FREE;
  end;
end;

-- Properties

function free_list_count(b: bank_t; c: cell_t): 0..BANK_CELLS+1;
var p: pointer_t;
    n: 0..BANK_CELLS+1;
begin
  p := free_head[b];
  n := 0;
  for steps: 0..BANK_CELLS do
    if p != CELLS then
      if p = c then
        n := n + 1;
      end;
      p := link[p].next;
    end;
  end;
  return n;
end;

function free_list_ends(b: bank_t): boolean;
var p: pointer_t;
begin
  p := free_head[b];
  for steps: 1..BANK_CELLS do
    if p != CELLS then
      if bank_of(p) != b then
        return false;
      end;
      p := link[p].next;
    end;
  end;
  return p = CELLS;
end;

function free_places(c: cell_t): 0..BANK_CELLS+5;
var n: 0..BANK_CELLS+5;
    b: bank_t;
begin
  b := bank_of(c);
  n := 0;
  if ready[b] = c then
    n := n + 1;
  end;
  for j: 0..RECYCLE_QUEUE-1 do
    if j < recycle_count[b] then
      if recycle[b][j] = index_of(c) then
        n := n + 1;
      end;
    end;
  end;
  if index_of(c) >= first_use[b] & index_of(c) < bank_size(b) then
    n := n + 1;
  end;
  if freeing = c then
    n := n + 1;
  end;
  n := n + free_list_count(b, c);
  return n;
end;

invariant "a cell is free exactly once or owned by one packet"
  forall c: cell_t do
    free_places(c) = (owner[c] = O_FREE ? 1 : 0)
  end;

invariant "a free list ends within its bank"
  forall b: bank_t do free_list_ends(b) end;

invariant "a free handle owns no cell"
  forall h: handle_t do
    hstate[h] = H_FREE -> forall c: cell_t do owner[c] != owner_of(h) end
  end;

liveness "every packet can leave"
  !writer_open & forall h: handle_t do hstate[h] = H_FREE end;
