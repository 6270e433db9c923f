-- ============================================================
-- rdc_messages.m : message protocol of one partition
-- ============================================================

-- ------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------

const
  PORT_COUNT   : 2;
  ADDRESS_COUNT: 2;
  ENTRY_COUNT  : 2;
  TAG_COUNT    : 1;
  LIST_SLOTS   : 1;
  QUEUE_DEPTH  : 1;

type
  Port    : scalarset(PORT_COUNT);
  Address : scalarset(ADDRESS_COUNT);
  Entry   : scalarset(ENTRY_COUNT);
  Tag     : scalarset(TAG_COUNT);
  Sector  : 0..1;
  Mask    : 1..3;
  Slot    : 0..LIST_SLOTS-1;
  Count   : 0..LIST_SLOTS;
  Depth   : 0..QUEUE_DEPTH;
  Phase   : enum { Idle, Sent, Waiting };

  Request: record
    phase  : Phase;
    address: Address;
    mask   : Mask;
    entry  : Entry;
    slot   : Slot;
    owed   : array[Sector] of boolean;
  end;

  TableEntry: record
    valid   : boolean;
    open    : boolean;
    issued  : boolean;
    returned: boolean;
    address : Address;
    mask    : Mask;
    count   : array[Port] of Count;
  end;

  WaiterRecord: record
    pending: boolean;
    tag    : Tag;
    mask   : Mask;
  end;

  Burst: record
    popped: boolean;
    mask  : Mask;
    sent  : array[Sector] of boolean;
  end;

  Stage: record
    active: boolean;
    staged: array[Sector] of boolean;
    known : boolean;
    mask  : Mask;
    done  : array[Sector] of boolean;
    served: array[Sector] of array[Port] of boolean;
  end;

  Delivery: record
    tag   : Tag;
    sector: Sector;
    entry : Entry;
  end;

  DeliveryQueue: record
    count: Count;
    item : array[Slot] of Delivery;
  end;

-- ------------------------------------------------------------
-- State
-- ------------------------------------------------------------

var
  merge_enable  : boolean;
  combine_enable: boolean;

  client   : array[Port] of array[Tag] of Request;
  lookup   : array[Port] of record valid: boolean; tag: Tag; end;

  table    : array[Entry] of TableEntry;
  merge    : array[Entry] of array[Port] of array[Slot] of WaiterRecord;
  list     : array[Entry] of array[Port] of array[Slot] of WaiterRecord;

  queue      : array[0..QUEUE_DEPTH-1] of Entry;
  queue_count: Depth;

  burst          : array[Entry] of Burst;
  returning_valid: boolean;
  returning      : Entry;

  stage    : array[Entry] of Stage;
  delivery : array[Port] of DeliveryQueue;

-- ------------------------------------------------------------
-- Masks
-- ------------------------------------------------------------

function HasSector(mask: Mask; sector: Sector): boolean;
begin
  if sector = 0 then
    return mask != 2;
  else
    return mask != 1;
  endif;
end;

function Covers(outer: Mask; inner: Mask): boolean;
begin
  return forall sector: Sector do
    HasSector(inner, sector) -> HasSector(outer, sector)
  endforall;
end;

function Combined(first: Mask; second: Mask): Mask;
begin
  if first = second then
    return first;
  else
    return 3;
  endif;
end;

-- ------------------------------------------------------------
-- Lookup helpers
-- ------------------------------------------------------------

function OpenFor(entry: Entry; address: Address): boolean;
begin
  return table[entry].valid & table[entry].open & table[entry].address = address;
end;

function CanMerge(entry: Entry; port: Port; mask: Mask): boolean;
begin
  return merge_enable
       & table[entry].count[port] < LIST_SLOTS
       & ((!table[entry].issued & combine_enable) | Covers(table[entry].mask, mask));
end;

function LookupHits(port: Port): boolean;
var request: Request;
begin
  request := client[port][lookup[port].tag];
  return exists entry: Entry do
    OpenFor(entry, request.address) & CanMerge(entry, port, request.mask)
  endexists;
end;

procedure Join(port: Port; tag: Tag; entry: Entry; slot: Slot);
begin
  alias request: client[port][tag] do
    request.phase := Waiting;
    request.entry := entry;
    request.slot  := slot;
    for sector: Sector do
      request.owed[sector] := HasSector(request.mask, sector);
    endfor;
    merge[entry][port][slot].pending := true;
    merge[entry][port][slot].tag     := tag;
    merge[entry][port][slot].mask    := request.mask;
  endalias;
  lookup[port].valid := false;
  undefine lookup[port].tag;
end;

procedure ClearEntry(entry: Entry);
begin
  table[entry].valid    := false;
  table[entry].open     := false;
  table[entry].issued   := false;
  table[entry].returned := false;
  undefine table[entry].address;
  undefine table[entry].mask;
  undefine table[entry].count;
end;

procedure ClearStage(entry: Entry);
begin
  stage[entry].active := false;
  stage[entry].known  := false;
  undefine stage[entry].mask;
  for sector: Sector do
    stage[entry].staged[sector] := false;
    stage[entry].done[sector]   := false;
    for port: Port do
      stage[entry].served[sector][port] := false;
    endfor;
  endfor;
end;

procedure ClearBurst(entry: Entry);
begin
  burst[entry].popped := false;
  undefine burst[entry].mask;
  for sector: Sector do
    burst[entry].sent[sector] := false;
  endfor;
end;

-- The list read takes every record still in flight for the entry, which is
-- the bypass from the record register into the list read.
procedure ForwardRecords(entry: Entry);
begin
  for port: Port do
    for slot: Slot do
      if merge[entry][port][slot].pending then
        cover "list read takes a record still in flight"
          true;
        list[entry][port][slot].pending := false;
        list[entry][port][slot].tag     := merge[entry][port][slot].tag;
        list[entry][port][slot].mask    := merge[entry][port][slot].mask;
        merge[entry][port][slot].pending := false;
        undefine merge[entry][port][slot].tag;
        undefine merge[entry][port][slot].mask;
      endif;
    endfor;
  endfor;
end;

function Owes(entry: Entry; sector: Sector; port: Port): boolean;
begin
  if stage[entry].served[sector][port] then
    return false;
  endif;
  for slot: Slot do
    if slot < table[entry].count[port] then
      if isundefined(list[entry][port][slot].mask) then
        return true;
      endif;
      if HasSector(list[entry][port][slot].mask, sector) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function DeliveryQueued(port: Port; tag: Tag; sector: Sector): boolean;
begin
  return exists slot: Slot do
    slot < delivery[port].count
    & delivery[port].item[slot].tag = tag
    & delivery[port].item[slot].sector = sector
  endexists;
end;

function Unserved(port: Port; tag: Tag): boolean;
begin
  return client[port][tag].phase = Waiting
       & exists sector: Sector do
           client[port][tag].owed[sector] & !DeliveryQueued(port, tag, sector)
         endexists;
end;

-- ------------------------------------------------------------
-- Start
-- ------------------------------------------------------------

ruleset merge_start: boolean; combine_start: boolean do
startstate "reset"
begin
  merge_enable   := merge_start;
  combine_enable := combine_start;

  for port: Port do
    for tag: Tag do
      client[port][tag].phase := Idle;
      undefine client[port][tag].address;
      undefine client[port][tag].mask;
      undefine client[port][tag].entry;
      undefine client[port][tag].slot;
      for sector: Sector do
        client[port][tag].owed[sector] := false;
      endfor;
    endfor;
    lookup[port].valid := false;
    undefine lookup[port].tag;
    delivery[port].count := 0;
    undefine delivery[port].item;
  endfor;

  for entry: Entry do
    ClearEntry(entry);
    ClearStage(entry);
    ClearBurst(entry);
    for port: Port do
      for slot: Slot do
        merge[entry][port][slot].pending := false;
        undefine merge[entry][port][slot].tag;
        undefine merge[entry][port][slot].mask;
        list[entry][port][slot].pending := false;
        undefine list[entry][port][slot].tag;
        undefine list[entry][port][slot].mask;
      endfor;
    endfor;
  endfor;

  undefine queue;
  queue_count := 0;
  returning_valid := false;
  undefine returning;
end;
endruleset;

-- ------------------------------------------------------------
-- Configuration
-- ------------------------------------------------------------

rule "write MERGE_EN"
  true
==>
begin
  merge_enable := !merge_enable;
end;

rule "write COMBINE_EN"
  true
==>
begin
  combine_enable := !combine_enable;
end;

-- ------------------------------------------------------------
-- Request
-- ------------------------------------------------------------

ruleset port: Port; tag: Tag; address: Address; mask: Mask do
rule "request"
  client[port][tag].phase = Idle & !lookup[port].valid
==>
begin
  client[port][tag].phase   := Sent;
  client[port][tag].address := address;
  client[port][tag].mask    := mask;
  lookup[port].valid := true;
  lookup[port].tag   := tag;
end;
endruleset;

-- ------------------------------------------------------------
-- Merge
-- ------------------------------------------------------------

ruleset port: Port; entry: Entry do
rule "merge"
  lookup[port].valid
  & OpenFor(entry, client[port][lookup[port].tag].address)
  & CanMerge(entry, port, client[port][lookup[port].tag].mask)
==>
var tag: Tag; slot: Slot;
begin
  tag  := lookup[port].tag;
  slot := table[entry].count[port];
  cover "merge into an issued burst"
    table[entry].issued;
  cover "merge into a burst whose first beat has not returned after its issue"
    table[entry].issued & !burst[entry].sent[0] & !burst[entry].sent[1];
  table[entry].count[port] := table[entry].count[port] + 1;
  if !table[entry].issued then
    table[entry].mask := Combined(table[entry].mask, client[port][tag].mask);
  endif;
  Join(port, tag, entry, slot);
end;
endruleset;

-- ------------------------------------------------------------
-- Allocate
-- ------------------------------------------------------------

ruleset port: Port; free: Entry do
rule "allocate"
  lookup[port].valid
  & !LookupHits(port)
  & !table[free].valid
  & queue_count < QUEUE_DEPTH
==>
var tag: Tag; address: Address;
begin
  tag     := lookup[port].tag;
  address := client[port][tag].address;

  for entry: Entry do
    if OpenFor(entry, address) then
      cover "allocation closes the open entry of its address"
        true;
      table[entry].open := false;
    endif;
  endfor;

  table[free].valid    := true;
  table[free].open     := merge_enable;
  table[free].issued   := false;
  table[free].returned := false;
  table[free].address  := address;
  table[free].mask     := client[port][tag].mask;
  for other: Port do
    table[free].count[other] := 0;
  endfor;
  table[free].count[port] := 1;

  queue[queue_count] := free;
  queue_count := queue_count + 1;

  Join(port, tag, free, 0);
end;
endruleset;

-- ------------------------------------------------------------
-- Record write
-- ------------------------------------------------------------

ruleset entry: Entry; port: Port; slot: Slot do
rule "record written"
  merge[entry][port][slot].pending
==>
begin
  if !table[entry].valid then
    error "record for a free entry";
  endif;
  if !isundefined(list[entry][port][slot].tag) then
    error "record for a slot already written";
  endif;
  if stage[entry].known then
    error "record arrives after the list was read";
  endif;
  list[entry][port][slot].pending := false;
  list[entry][port][slot].tag     := merge[entry][port][slot].tag;
  list[entry][port][slot].mask    := merge[entry][port][slot].mask;
  merge[entry][port][slot].pending := false;
  undefine merge[entry][port][slot].tag;
  undefine merge[entry][port][slot].mask;
end;
endruleset;

-- ------------------------------------------------------------
-- Issue
-- ------------------------------------------------------------

rule "issue"
  queue_count > 0
==>
var entry: Entry;
begin
  entry := queue[0];
  if !table[entry].valid | table[entry].issued | burst[entry].popped then
    error "issue of an entry that is not waiting in its queue";
  endif;

  table[entry].issued := true;
  burst[entry].popped := true;
  burst[entry].mask   := table[entry].mask;

  for index: 0..QUEUE_DEPTH-1 do
    if index + 1 < queue_count then
      queue[index] := queue[index + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- ------------------------------------------------------------
-- Beat
-- ------------------------------------------------------------

-- The scheduler sends the beats of one burst on consecutive cycles, lower
-- sector first, so a burst with a beat still to send holds the return port.
ruleset entry: Entry do
rule "beat"
  burst[entry].popped
  & (returning_valid -> returning = entry)
==>
var sector: Sector;
begin
  if HasSector(burst[entry].mask, 0) & !burst[entry].sent[0] then
    sector := 0;
  else
    sector := 1;
  endif;
  burst[entry].sent[sector] := true;

  if !stage[entry].active then
    if !table[entry].valid | !table[entry].issued | table[entry].returned then
      error "close of an entry that has no burst out";
    endif;
    table[entry].open     := false;
    table[entry].returned := true;
    stage[entry].active   := true;
  elsif stage[entry].staged[sector] | (sector = 0 & stage[entry].staged[1]) then
    error "beat out of order";
  endif;
  stage[entry].staged[sector] := true;

  if forall other: Sector do HasSector(burst[entry].mask, other) -> burst[entry].sent[other] endforall then
    ClearBurst(entry);
    returning_valid := false;
    undefine returning;
  else
    returning_valid := true;
    returning       := entry;
  endif;
end;
endruleset;

-- ------------------------------------------------------------
-- Delivery
-- ------------------------------------------------------------

ruleset entry: Entry; sector: Sector do
rule "list read and delivery"
  stage[entry].active
  & stage[entry].staged[sector]
  & !stage[entry].done[sector]
==>
var served_all: boolean;
begin
  if !table[entry].valid | !table[entry].returned then
    error "list read of an entry that is not closed";
  endif;

  ForwardRecords(entry);
  if stage[entry].known then
    if stage[entry].mask != table[entry].mask then
      error "list mask changed after the first read";
    endif;
  endif;
  stage[entry].known := true;
  stage[entry].mask  := table[entry].mask;
  if !HasSector(stage[entry].mask, sector) then
    error "beat for a sector outside the entry mask";
  endif;

  served_all := true;
  for port: Port do
    if Owes(entry, sector, port) then
      if delivery[port].count = 0 then
        for slot: Slot do
          if slot < table[entry].count[port] then
            if isundefined(list[entry][port][slot].tag) then
              error "list slot below the count was never written";
            endif;
            if HasSector(list[entry][port][slot].mask, sector) then
              delivery[port].item[delivery[port].count].tag    := list[entry][port][slot].tag;
              delivery[port].item[delivery[port].count].sector := sector;
              delivery[port].item[delivery[port].count].entry  := entry;
              delivery[port].count := delivery[port].count + 1;
            endif;
          endif;
        endfor;
        stage[entry].served[sector][port] := true;
      else
        cover "owed port busy at a list read"
          true;
        served_all := false;
      endif;
    endif;
  endfor;
  stage[entry].done[sector] := served_all;
end;
endruleset;

ruleset port: Port do
rule "response"
  delivery[port].count > 0
==>
var head: Delivery;
begin
  head := delivery[port].item[0];
  alias request: client[port][head.tag] do
    if request.phase != Waiting then
      error "response for a tag that is not waiting";
    endif;
    if request.entry != head.entry then
      error "response from a burst the request did not join";
    endif;
    if !request.owed[head.sector] then
      error "second response for one sector";
    endif;
    for tag: Tag do
      if client[port][tag].phase = Waiting then
        if client[port][tag].entry = head.entry
           & client[port][tag].slot < request.slot
           & client[port][tag].owed[head.sector] then
          error "responses out of slot order";
        endif;
      endif;
    endfor;

    request.owed[head.sector] := false;
    if !request.owed[0] & !request.owed[1] then
      request.phase := Idle;
      undefine request.address;
      undefine request.mask;
      undefine request.entry;
      undefine request.slot;
    endif;
  endalias;

  for slot: Slot do
    if slot + 1 < delivery[port].count then
      delivery[port].item[slot] := delivery[port].item[slot + 1];
    endif;
  endfor;
  undefine delivery[port].item[delivery[port].count - 1];
  delivery[port].count := delivery[port].count - 1;
end;
endruleset;

-- ------------------------------------------------------------
-- Free
-- ------------------------------------------------------------

ruleset entry: Entry do
rule "free"
  stage[entry].active
  & stage[entry].known
  & forall sector: Sector do
      HasSector(stage[entry].mask, sector) -> stage[entry].done[sector]
    endforall
==>
begin
  if !table[entry].valid | !table[entry].returned then
    error "free of an entry that is not closed";
  endif;
  for port: Port do
    for slot: Slot do
      if merge[entry][port][slot].pending then
        error "free with a record in flight";
      endif;
    endfor;
    for tag: Tag do
      if client[port][tag].phase = Waiting then
        if client[port][tag].entry = entry then
          for sector: Sector do
            if client[port][tag].owed[sector] & !DeliveryQueued(port, tag, sector) then
              error "free with a waiter still owed its sector";
            endif;
          endfor;
        endif;
      endif;
    endfor;
  endfor;

  ClearEntry(entry);
  ClearStage(entry);
  for port: Port do
    for slot: Slot do
      list[entry][port][slot].pending := false;
      undefine list[entry][port][slot].tag;
      undefine list[entry][port][slot].mask;
    endfor;
  endfor;
end;
endruleset;

-- ------------------------------------------------------------
-- Ownership
-- ------------------------------------------------------------

invariant "at most one open entry per address"
  forall address: Address do
    forall first: Entry do
      forall second: Entry do
        (OpenFor(first, address) & OpenFor(second, address)) -> first = second
      endforall
    endforall
  endforall;

invariant "a queued entry is valid and not issued"
  forall index: 0..QUEUE_DEPTH-1 do
    index < queue_count -> (table[queue[index]].valid & !table[queue[index]].issued)
  endforall;

invariant "an entry is queued at most once"
  forall first: 0..QUEUE_DEPTH-1 do
    forall second: 0..QUEUE_DEPTH-1 do
      (first < queue_count & second < queue_count & first != second)
        -> queue[first] != queue[second]
    endforall
  endforall;

invariant "a burst out belongs to an issued entry"
  forall entry: Entry do
    (burst[entry].popped | stage[entry].active) -> (table[entry].valid & table[entry].issued)
  endforall;

invariant "a burst leaves with the mask of its entry"
  forall entry: Entry do
    burst[entry].popped -> burst[entry].mask = table[entry].mask
  endforall;

invariant "a free entry holds no burst, record or waiter"
  forall entry: Entry do
    !table[entry].valid ->
      (!burst[entry].popped
       & !stage[entry].active
       & (forall port: Port do
            forall slot: Slot do
              !merge[entry][port][slot].pending & isundefined(list[entry][port][slot].tag)
            endforall
          endforall)
       & (forall port: Port do
            forall tag: Tag do
              (client[port][tag].phase = Waiting & client[port][tag].entry = entry) ->
                forall sector: Sector do
                  client[port][tag].owed[sector] -> DeliveryQueued(port, tag, sector)
                endforall
            endforall
          endforall))
  endforall;

-- ------------------------------------------------------------
-- Data
-- ------------------------------------------------------------

invariant "every waiter has its record below the count"
  forall port: Port do
    forall tag: Tag do
      Unserved(port, tag) ->
        (client[port][tag].slot < table[client[port][tag].entry].count[port]
         & ((merge[client[port][tag].entry][port][client[port][tag].slot].pending
             & merge[client[port][tag].entry][port][client[port][tag].slot].tag = tag)
            | (!isundefined(list[client[port][tag].entry][port][client[port][tag].slot].tag)
               & list[client[port][tag].entry][port][client[port][tag].slot].tag = tag)))
    endforall
  endforall;

invariant "an issued burst covers every waiter"
  forall port: Port do
    forall tag: Tag do
      (Unserved(port, tag) & table[client[port][tag].entry].issued) ->
        Covers(table[client[port][tag].entry].mask, client[port][tag].mask)
    endforall
  endforall;

-- ------------------------------------------------------------
-- Progress
-- ------------------------------------------------------------

liveness "every request can be served and every entry freed"
  (forall port: Port do
     forall tag: Tag do
       client[port][tag].phase = Idle
     endforall
   endforall)
  & (forall entry: Entry do
       !table[entry].valid
     endforall)
