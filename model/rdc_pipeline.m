-- ============================================================
-- rdc_pipeline.m : merge and return pipeline by clock edge
-- ============================================================

-- ------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------

const
  PORT_COUNT   : 2;
  ADDRESS_COUNT: 2;
  WAY_COUNT    : 2;
  TAG_COUNT    : 1;
  LIST_SLOTS   : 1;
  BUFFER_DEPTH : 2;
  SRAM_DEPTH   : 1;
  OUTPUT_DEPTH : 1;

type
  Port    : 0..PORT_COUNT-1;
  Address : scalarset(ADDRESS_COUNT);
  Way     : 0..WAY_COUNT-1;
  Tag     : 0..TAG_COUNT-1;
  Sector  : 0..1;
  Mask    : 1..3;
  Slot    : 0..LIST_SLOTS-1;
  Count   : 0..LIST_SLOTS;
  Level   : -4..4;

  Phase   : enum { Idle, Looking, Waiting };
  Kind    : enum { Absent, Hit, Allocate, Held };
  Event   : enum { NoEvent, CloseRead, Close, Read, Free };
  Life    : enum { Unused, Queued, Popped, Returned, Freeing };

  TableEntry: record
    valid  : boolean;
    open   : boolean;
    issued : boolean;
    address: Address;
    mask   : Mask;
    count  : array[Port] of Count;
  end;

  SetView: array[Way] of TableEntry;

  Head: record
    valid  : boolean;
    address: Address;
    mask   : Mask;
    tag    : Tag;
  end;

  Lookup: record
    valid  : boolean;
    waited : boolean;
    address: Address;
    mask   : Mask;
    tag    : Tag;
    set    : SetView;
  end;

  Outcome: record
    kind : Kind;
    entry: Way;
    slot : Slot;
  end;

  WaiterRecord: record
    tag : Tag;
    mask: Mask;
  end;

  RecordWrite: record
    valid : boolean;
    entry : Way;
    slot  : Slot;
    waiter: WaiterRecord;
  end;

  ListRead: record
    valid : boolean;
    entry : Way;
    sector: Sector;
    mask  : Mask;
    count : array[Port] of Count;
    waiter: array[Port] of array[Slot] of WaiterRecord;
  end;

  Request: record
    phase  : Phase;
    address: Address;
    mask   : Mask;
    entry  : Way;
    slot   : Slot;
    owed   : array[Sector] of boolean;
  end;

  Burst: record
    life     : Life;
    mask     : Mask;
    delivered: array[Sector] of boolean;
  end;

-- ------------------------------------------------------------
-- Registers
-- ------------------------------------------------------------

var
  merge_enable  : boolean;
  combine_enable: boolean;

  -- input registers
  head         : array[Port] of Head;

  -- table and match stage
  table        : SetView;
  stage        : array[Port] of Lookup;
  same_address : boolean;
  priority     : Port;

  -- loop results
  alloc        : array[0..PORT_COUNT-1] of record valid: boolean; entry: Way; end;
  record_write : array[Port] of RecordWrite;

  -- bank-group queue
  buffer_depth : 1..BUFFER_DEPTH;
  buffer       : array[0..BUFFER_DEPTH-1] of Way;
  buffer_count : 0..BUFFER_DEPTH;
  sram         : array[0..SRAM_DEPTH-1] of Way;
  sram_count   : 0..SRAM_DEPTH;
  read_valid   : boolean;
  read_entry   : Way;
  output       : array[0..OUTPUT_DEPTH-1] of record entry: Way; mask: Mask; end;
  output_count : 0..OUTPUT_DEPTH;

  -- waiter lists
  list         : array[Port] of array[Way] of array[Slot] of WaiterRecord;
  list_read    : ListRead;

  -- return register
  close_valid  : boolean;
  close_entry  : Way;
  ret_read     : record valid: boolean; entry: Way; sector: Sector; end;
  free_valid   : boolean;
  free_entry   : Way;

  -- clients and scheduler
  client       : array[Port] of array[Tag] of Request;
  burst        : array[Way] of Burst;
  draining     : boolean;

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

function LowSector(mask: Mask): Sector;
begin
  if mask = 2 then
    return 1;
  else
    return 0;
  endif;
end;

-- ------------------------------------------------------------
-- Entries
-- ------------------------------------------------------------

procedure ClearEntry(var entry: TableEntry);
begin
  entry.valid  := false;
  entry.open   := false;
  entry.issued := false;
  undefine entry.address;
  undefine entry.mask;
  undefine entry.count;
end;

function SameEntry(first: TableEntry; second: TableEntry): boolean;
begin
  if first.valid != second.valid then
    return false;
  endif;
  if !first.valid then
    return true;
  endif;
  return first.open = second.open
       & first.issued = second.issued
       & first.address = second.address
       & first.mask = second.mask
       & forall port: Port do first.count[port] = second.count[port] endforall;
end;

procedure ClearLookup(var lookup: Lookup);
begin
  lookup.valid  := false;
  lookup.waited := false;
  undefine lookup.address;
  undefine lookup.mask;
  undefine lookup.tag;
  undefine lookup.set;
end;

procedure ClearRequest(var request: Request);
begin
  request.phase := Idle;
  undefine request.address;
  undefine request.mask;
  undefine request.entry;
  undefine request.slot;
  for sector: Sector do
    request.owed[sector] := false;
  endfor;
end;

procedure ClearBurst(var entry: Burst);
begin
  entry.life := Unused;
  undefine entry.mask;
  for sector: Sector do
    entry.delivered[sector] := false;
  endfor;
end;

function ReadBusy(entry: Way): boolean;
begin
  return (ret_read.valid & ret_read.entry = entry)
       | (list_read.valid & list_read.entry = entry);
end;

function IdleTag(port: Port): boolean;
begin
  return exists tag: Tag do client[port][tag].phase = Idle endexists;
end;

function FirstIdleTag(port: Port): Tag;
begin
  for tag: Tag do
    if client[port][tag].phase = Idle then
      return tag;
    endif;
  endfor;
  error "no idle tag";
end;

function QueuePlaces(entry: Way): Level;
var total: Level;
begin
  total := 0;
  for slot: 0..PORT_COUNT-1 do
    if alloc[slot].valid then
      if alloc[slot].entry = entry then
        total := total + 1;
      endif;
    endif;
  endfor;
  for index: 0..BUFFER_DEPTH-1 do
    if index < buffer_count then
      if buffer[index] = entry then
        total := total + 1;
      endif;
    endif;
  endfor;
  for index: 0..SRAM_DEPTH-1 do
    if index < sram_count then
      if sram[index] = entry then
        total := total + 1;
      endif;
    endif;
  endfor;
  if read_valid then
    if read_entry = entry then
      total := total + 1;
    endif;
  endif;
  for index: 0..OUTPUT_DEPTH-1 do
    if index < output_count then
      if output[index].entry = entry then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- ------------------------------------------------------------
-- Queue room
-- ------------------------------------------------------------

function AllocCount(): Level;
var total: Level;
begin
  total := 0;
  for slot: 0..PORT_COUNT-1 do
    if alloc[slot].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- Room counts allocations already registered but not yet written, so it
-- never promises a place that an earlier cycle has taken.
function Room(): Level;
var buffer_room: Level; queue_room: Level;
begin
  buffer_room := buffer_depth - buffer_count - AllocCount();
  queue_room  := buffer_depth + SRAM_DEPTH - sram_count - buffer_count - AllocCount();
  if queue_room < buffer_room then
    buffer_room := queue_room;
  endif;
  if buffer_room < 0 then
    return 0;
  endif;
  return buffer_room;
end;

-- ------------------------------------------------------------
-- One-cycle loop
-- ------------------------------------------------------------

-- Lookups are applied one at a time from the priority port. The later one
-- sees the ways that the earlier one wrote, and its same-address decisions
-- use the registered equality bit, never a compare inside the loop.
procedure EvaluateLoop(var outcome: array[Port] of Outcome;
                       var result: SetView;
                       var touched: array[Way] of boolean);
var
  port     : Port;
  view     : SetView;
  room     : Level;
  found    : boolean;
  hit      : boolean;
  free     : boolean;
  target   : Way;
  spare    : Way;
  first    : Kind;
begin
  room  := Room();
  first := Absent;
  for way: Way do
    touched[way] := false;
  endfor;
  undefine result;

  for step: 0..PORT_COUNT-1 do
    port := (priority + step) % PORT_COUNT;
    outcome[port].kind := Absent;
    undefine outcome[port].entry;
    undefine outcome[port].slot;

    if stage[port].valid then
      -- set as this lookup sees it
      view := stage[port].set;
      for way: Way do
        if touched[way] then
          view[way] := result[way];
        endif;
      endfor;
      if close_valid then
        view[close_entry].open := false;
      endif;

      -- open entry of the address
      found := false;
      for way: Way do
        if view[way].valid & view[way].open then
          if view[way].address = stage[port].address then
            found  := true;
            target := way;
          endif;
        endif;
      endfor;

      hit := false;
      if found & merge_enable then
        if view[target].count[port] < LIST_SLOTS then
          hit := (!view[target].issued & combine_enable)
                 | Covers(view[target].mask, stage[port].mask);
        endif;
      endif;

      -- lowest free way
      free := false;
      for way: Way do
        if !free & !view[way].valid then
          free  := true;
          spare := way;
        endif;
      endfor;

      if step > 0 & first = Held & same_address then
        cover "lookup held behind a held lookup to its address"
          true;
        outcome[port].kind := Held;
      elsif hit then
        cover "hit on an entry allocated earlier in the same cycle"
          step > 0 & first = Allocate & same_address;
        cover "hit on an issued entry whose mask covers the lookup"
          view[target].issued;
        outcome[port].kind  := Hit;
        outcome[port].entry := target;
        outcome[port].slot  := view[target].count[port];
        result[target] := view[target];
        result[target].count[port] := view[target].count[port] + 1;
        if !view[target].issued then
          result[target].mask := Combined(view[target].mask, stage[port].mask);
        endif;
        touched[target] := true;
      elsif free & room > 0 & !(step > 0 & first = Allocate & same_address) then
        outcome[port].kind  := Allocate;
        outcome[port].entry := spare;
        outcome[port].slot  := 0;
        room := room - 1;
        if found then
          cover "allocation closes the open entry of its address"
            true;
          result[target] := view[target];
          result[target].open := false;
          touched[target] := true;
        endif;
        result[spare].valid   := true;
        result[spare].open    := merge_enable;
        result[spare].issued  := false;
        result[spare].address := stage[port].address;
        result[spare].mask    := stage[port].mask;
        for other: Port do
          result[spare].count[other] := 0;
        endfor;
        result[spare].count[port] := 1;
        touched[spare] := true;
      else
        cover "lookup held for lack of a way"
          !free;
        cover "lookup held while its way waits in the free register"
          !free & free_valid;
        cover "lookup held for queue room"
          free & room <= 0;
        cover "second allocation for one address in a cycle held"
          free & room > 0;
        outcome[port].kind := Held;
      endif;

      cover "lookup misses an entry closed by the return register"
        close_valid & stage[port].set[close_entry].open
        & stage[port].set[close_entry].address = stage[port].address;

      if step = 0 then
        first := outcome[port].kind;
      endif;
    endif;
  endfor;

  -- A lookup held since an earlier cycle must never lose a way or queue room
  -- to a lookup that arrived after it.
  for port: Port do
    if outcome[port].kind = Held & stage[port].waited then
      for other: Port do
        if outcome[other].kind = Allocate & !stage[other].waited then
          error "held lookup overtaken by a newer lookup";
        endif;
      endfor;
    endif;
  endfor;

  -- same-address order, checked on the addresses themselves
  port := (priority + 1) % PORT_COUNT;
  if stage[priority].valid & stage[port].valid then
    if stage[priority].address = stage[port].address then
      if outcome[priority].kind = Held & outcome[port].kind != Held then
        error "lookup taken ahead of a held lookup to its address";
      endif;
      if outcome[priority].kind = Allocate & outcome[port].kind = Allocate then
        error "two allocations for one address in one cycle";
      endif;
    endif;
  endif;
end;

-- ------------------------------------------------------------
-- Forwarding into the set registers
-- ------------------------------------------------------------

procedure Forward(var set: SetView;
                  var result: SetView;
                  var touched: array[Way] of boolean;
                  issue: boolean;
                  issue_entry: Way);
begin
  for way: Way do
    if touched[way] then
      set[way] := result[way];
    endif;
  endfor;
  if issue then
    set[issue_entry].issued := true;
  endif;
  if close_valid then
    set[close_entry].open := false;
  endif;
  if free_valid then
    ClearEntry(set[free_entry]);
  endif;
end;

-- ------------------------------------------------------------
-- Return events
-- ------------------------------------------------------------

function CloseReadLegal(entry: Way; sector: Sector): boolean;
begin
  return burst[entry].life = Popped & sector = LowSector(burst[entry].mask);
end;

function ReadLegal(entry: Way; sector: Sector): boolean;
begin
  return burst[entry].life = Returned
       & HasSector(burst[entry].mask, sector)
       & !burst[entry].delivered[sector]
       & !ReadBusy(entry);
end;

function FreeLegal(entry: Way): boolean;
begin
  return burst[entry].life = Returned
       & !ReadBusy(entry)
       & forall sector: Sector do
           HasSector(burst[entry].mask, sector) -> burst[entry].delivered[sector]
         endforall;
end;

function Drained(): boolean;
begin
  return (forall port: Port do
            forall tag: Tag do client[port][tag].phase = Idle endforall
          endforall)
       & (forall way: Way do !table[way].valid endforall);
end;

-- While draining, the scheduler and the return path act at the first chance
-- and no request is sent, so the run is fixed and a stuck one repeats.
function DrainChoice(pop: boolean; event: Event; entry: Way; sector: Sector): boolean;
var kind: Event; chosen: Way; part: Sector;
begin
  kind   := NoEvent;
  chosen := 0;
  part   := 0;
  for way: Way do
    for index: Sector do
      if kind = NoEvent & ReadLegal(way, index) then
        kind   := Read;
        chosen := way;
        part   := index;
      endif;
    endfor;
  endfor;
  for way: Way do
    if kind = NoEvent & FreeLegal(way) then
      kind   := Free;
      chosen := way;
    endif;
  endfor;
  for way: Way do
    if kind = NoEvent & burst[way].life = Popped then
      kind   := CloseRead;
      chosen := way;
      part   := LowSector(burst[way].mask);
    endif;
  endfor;
  return pop = (output_count > 0) & event = kind & entry = chosen & sector = part;
end;

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & Drained()
==>
begin
  draining := false;
end;

-- ------------------------------------------------------------
-- Start
-- ------------------------------------------------------------

-- With two entries a queue of one buffer place is the only one that fills,
-- and one of two places is the only one that takes two allocations in a
-- cycle, so both depths are explored.
ruleset merge_start: boolean; combine_start: boolean; depth: 1..BUFFER_DEPTH do
startstate "reset"
begin
  merge_enable   := merge_start;
  combine_enable := combine_start;
  buffer_depth   := depth;

  for way: Way do
    ClearEntry(table[way]);
    ClearBurst(burst[way]);
  endfor;
  for port: Port do
    head[port].valid := false;
    undefine head[port].address;
    undefine head[port].mask;
    undefine head[port].tag;
    ClearLookup(stage[port]);
    for tag: Tag do
      ClearRequest(client[port][tag]);
    endfor;
    record_write[port].valid := false;
    undefine record_write[port].entry;
    undefine record_write[port].slot;
    undefine record_write[port].waiter;
  endfor;
  same_address := false;
  priority     := 0;

  for slot: 0..PORT_COUNT-1 do
    alloc[slot].valid := false;
    undefine alloc[slot].entry;
  endfor;
  undefine buffer;
  buffer_count := 0;
  undefine sram;
  sram_count   := 0;
  read_valid   := false;
  undefine read_entry;
  undefine output;
  output_count := 0;

  undefine list;
  list_read.valid := false;
  undefine list_read.entry;
  undefine list_read.sector;
  undefine list_read.mask;
  undefine list_read.count;
  undefine list_read.waiter;

  close_valid := false;
  undefine close_entry;
  ret_read.valid := false;
  undefine ret_read.entry;
  undefine ret_read.sector;
  free_valid := false;
  undefine free_entry;
  draining   := false;
end;
endruleset;

-- ------------------------------------------------------------
-- Clock edge
-- ------------------------------------------------------------

ruleset port: Port; address: Address; mask: Mask do
rule "request"
  !draining & !head[port].valid & IdleTag(port)
==>
var tag: Tag;
begin
  tag := FirstIdleTag(port);
  client[port][tag].phase   := Looking;
  client[port][tag].address := address;
  client[port][tag].mask    := mask;
  head[port].valid   := true;
  head[port].address := address;
  head[port].mask    := mask;
  head[port].tag     := tag;
end;
endruleset;

ruleset pop: boolean; event: Event; event_entry: Way; event_sector: Sector do
rule "clock"
  (pop -> output_count > 0)
  & (event = NoEvent -> (event_entry = 0 & event_sector = 0))
  & (event = Close ->
       (event_sector = 0 & burst[event_entry].life = Popped))
  & (event = CloseRead -> CloseReadLegal(event_entry, event_sector))
  & (event = Read -> ReadLegal(event_entry, event_sector))
  & (event = Free -> (event_sector = 0 & FreeLegal(event_entry)))
  & (draining -> DrainChoice(pop, event, event_entry, event_sector))
==>
var
  outcome     : array[Port] of Outcome;
  result      : SetView;
  touched     : array[Way] of boolean;
  issue       : boolean;
  issue_entry : Way;
  next_table  : SetView;
  next_stage  : array[Port] of Lookup;
  taken       : array[Port] of boolean;
  incoming    : array[Port] of boolean;
  slot_index  : 0..PORT_COUNT;
  placed      : boolean;
  leaving     : Way;
  waiter      : WaiterRecord;
  tag         : Tag;
begin
  -- ----------------------------------------------------------
  -- Loop and issue, from the registers of this cycle
  -- ----------------------------------------------------------

  EvaluateLoop(outcome, result, touched);

  -- issue only when the output register is sure to have a place, counting
  -- the burst already in the read stage
  if read_valid then
    issue := sram_count > 0 & output_count + 1 < OUTPUT_DEPTH;
  else
    issue := sram_count > 0 & output_count < OUTPUT_DEPTH;
  endif;
  if issue then
    issue_entry := sram[0];
  else
    issue_entry := 0;
  endif;
  cover "issue waits for the output register"
    sram_count > 0 & !issue;
  cover "sector merged in the cycle that ends with the issue edge"
    issue & touched[issue_entry] & result[issue_entry].mask != table[issue_entry].mask;
  cover "two allocations in one cycle"
    outcome[0].kind = Allocate & outcome[1].kind = Allocate;
  cover "hit in the cycle after the allocation"
    exists port: Port do
      outcome[port].kind = Hit
      & exists slot: 0..PORT_COUNT-1 do
          alloc[slot].valid & alloc[slot].entry = outcome[port].entry
        endexists
    endexists;

  -- ----------------------------------------------------------
  -- List register, deliveries
  -- ----------------------------------------------------------

  if list_read.valid then
    alias entry: list_read.entry do
    alias sector: list_read.sector do
      if list_read.mask != burst[entry].mask then
        error "list mask differs from the mask the burst left with";
      endif;
      for port: Port do
        for slot: Slot do
          if slot < list_read.count[port] then
            if isundefined(list_read.waiter[port][slot].tag) then
              error "list slot below the count was never written";
            endif;
            waiter := list_read.waiter[port][slot];
            if HasSector(waiter.mask, sector) then
              alias request: client[port][waiter.tag] do
                if request.phase != Waiting then
                  error "response for a tag that is not waiting";
                endif;
                if request.entry != entry | request.slot != slot then
                  error "response from a burst the request did not join";
                endif;
                if !request.owed[sector] then
                  error "second response for one sector";
                endif;
                request.owed[sector] := false;
                if !request.owed[0] & !request.owed[1] then
                  ClearRequest(request);
                endif;
              endalias;
            endif;
          endif;
        endfor;
      endfor;
      burst[entry].delivered[sector] := true;
    endalias;
    endalias;
  endif;

  -- SRAM read of the list, with the record writes of this edge forwarded
  if ret_read.valid then
    list_read.valid  := true;
    list_read.entry  := ret_read.entry;
    list_read.sector := ret_read.sector;
    list_read.mask   := table[ret_read.entry].mask;
    list_read.count  := table[ret_read.entry].count;
    for port: Port do
      list_read.waiter[port] := list[port][ret_read.entry];
      if record_write[port].valid & record_write[port].entry = ret_read.entry then
        cover "record forwarded into a list read"
          true;
        list_read.waiter[port][record_write[port].slot] := record_write[port].waiter;
      endif;
    endfor;
  else
    list_read.valid := false;
    undefine list_read.entry;
    undefine list_read.sector;
    undefine list_read.mask;
    undefine list_read.count;
    undefine list_read.waiter;
  endif;

  -- ----------------------------------------------------------
  -- Waiter record writes
  -- ----------------------------------------------------------

  for port: Port do
    if record_write[port].valid then
      list[port][record_write[port].entry][record_write[port].slot] := record_write[port].waiter;
    endif;
  endfor;

  for port: Port do
    if outcome[port].kind = Hit | outcome[port].kind = Allocate then
      record_write[port].valid       := true;
      record_write[port].entry       := outcome[port].entry;
      record_write[port].slot        := outcome[port].slot;
      record_write[port].waiter.tag  := stage[port].tag;
      record_write[port].waiter.mask := stage[port].mask;
    else
      record_write[port].valid := false;
      undefine record_write[port].entry;
      undefine record_write[port].slot;
      undefine record_write[port].waiter;
    endif;
  endfor;

  -- ----------------------------------------------------------
  -- Scheduler pop, output register
  -- ----------------------------------------------------------

  if pop then
    leaving := output[0].entry;
    if burst[leaving].life != Queued then
      error "pop of a burst that is not queued";
    endif;
    burst[leaving].life := Popped;
    burst[leaving].mask := output[0].mask;
    for port: Port do
      for tag: Tag do
        if client[port][tag].phase = Waiting then
          if client[port][tag].entry = leaving & !Covers(output[0].mask, client[port][tag].mask) then
            error "burst leaves without a sector that a waiter needs";
          endif;
        endif;
      endfor;
    endfor;
    for index: 0..OUTPUT_DEPTH-1 do
      if index + 1 < output_count then
        output[index] := output[index + 1];
      endif;
    endfor;
    undefine output[output_count - 1];
    output_count := output_count - 1;
  endif;

  -- The output register takes the mask one edge after the issue edge, from
  -- the table as that edge left it.
  if read_valid then
    if output_count = OUTPUT_DEPTH then
      error "output register overflow";
    endif;
    output[output_count].entry := read_entry;
    output[output_count].mask  := table[read_entry].mask;
    output_count := output_count + 1;
  endif;

  -- ----------------------------------------------------------
  -- Queue SRAM read and write
  -- ----------------------------------------------------------

  if issue then
    read_valid := true;
    read_entry := sram[0];
    for index: 0..SRAM_DEPTH-1 do
      if index + 1 < sram_count then
        sram[index] := sram[index + 1];
      endif;
    endfor;
    undefine sram[sram_count - 1];
    sram_count := sram_count - 1;
  else
    read_valid := false;
    undefine read_entry;
  endif;

  -- one SRAM write per edge, oldest first, the rest into the write buffer
  placed := false;
  if buffer_count > 0 & sram_count < SRAM_DEPTH then
    sram[sram_count] := buffer[0];
    sram_count := sram_count + 1;
    for index: 0..BUFFER_DEPTH-1 do
      if index + 1 < buffer_count then
        buffer[index] := buffer[index + 1];
      endif;
    endfor;
    undefine buffer[buffer_count - 1];
    buffer_count := buffer_count - 1;
    placed := true;
  endif;
  for slot: 0..PORT_COUNT-1 do
    if alloc[slot].valid then
      if !placed & buffer_count = 0 & sram_count < SRAM_DEPTH then
        sram[sram_count] := alloc[slot].entry;
        sram_count := sram_count + 1;
        placed := true;
      else
        if buffer_count = buffer_depth then
          error "write buffer overflow";
        endif;
        buffer[buffer_count] := alloc[slot].entry;
        buffer_count := buffer_count + 1;
      endif;
    endif;
  endfor;

  slot_index := 0;
  for slot: 0..PORT_COUNT-1 do
    alloc[slot].valid := false;
    undefine alloc[slot].entry;
  endfor;
  for step: 0..PORT_COUNT-1 do
    if outcome[(priority + step) % PORT_COUNT].kind = Allocate then
      alloc[slot_index].valid := true;
      alloc[slot_index].entry := outcome[(priority + step) % PORT_COUNT].entry;
      burst[outcome[(priority + step) % PORT_COUNT].entry].life := Queued;
      slot_index := slot_index + 1;
    endif;
  endfor;

  -- ----------------------------------------------------------
  -- Table update through the entry enables
  -- ----------------------------------------------------------

  for way: Way do
    if touched[way] then
      next_table[way] := result[way];
    else
      next_table[way] := table[way];
    endif;
  endfor;
  if issue then
    next_table[issue_entry].issued := true;
  endif;
  if close_valid then
    next_table[close_entry].open := false;
  endif;
  if free_valid then
    ClearEntry(next_table[free_entry]);
    for port: Port do
      undefine list[port][free_entry];
      if record_write[port].valid & record_write[port].entry = free_entry then
        error "record write for an entry being freed";
      endif;
    endfor;
    ClearBurst(burst[free_entry]);
  endif;

  -- ----------------------------------------------------------
  -- Match stage registers
  -- ----------------------------------------------------------

  for port: Port do
    taken[port]    := outcome[port].kind = Hit | outcome[port].kind = Allocate;
    incoming[port] := head[port].valid & (!stage[port].valid | taken[port]);

    if taken[port] then
      tag := stage[port].tag;
      alias request: client[port][tag] do
        request.phase := Waiting;
        request.entry := outcome[port].entry;
        request.slot  := outcome[port].slot;
        for sector: Sector do
          request.owed[sector] := HasSector(request.mask, sector);
        endfor;
      endalias;
    endif;

    if incoming[port] then
      next_stage[port].valid   := true;
      next_stage[port].waited  := false;
      next_stage[port].address := head[port].address;
      next_stage[port].mask    := head[port].mask;
      next_stage[port].tag     := head[port].tag;
      next_stage[port].set     := table;
      Forward(next_stage[port].set, result, touched, issue, issue_entry);
    elsif stage[port].valid & !taken[port] then
      next_stage[port] := stage[port];
      next_stage[port].waited := true;
      Forward(next_stage[port].set, result, touched, issue, issue_entry);
    else
      ClearLookup(next_stage[port]);
    endif;
  endfor;

  -- Equality for the next cycle is chosen among the held and incoming pairs
  -- by the hold results, so a held lookup keeps a current rank.
  if !next_stage[0].valid | !next_stage[1].valid then
    same_address := false;
  elsif !incoming[0] & !incoming[1] then
    same_address := same_address;
  elsif !incoming[0] then
    same_address := stage[0].address = head[1].address;
  elsif !incoming[1] then
    same_address := head[0].address = stage[1].address;
  else
    same_address := head[0].address = head[1].address;
  endif;

  -- rotating priority with holds
  if outcome[priority].kind = Held then
    priority := priority;
  elsif outcome[(priority + 1) % PORT_COUNT].kind = Held then
    cover "priority moves to a held port"
      outcome[priority].kind != Absent;
    priority := (priority + 1) % PORT_COUNT;
  endif;

  table := next_table;
  stage := next_stage;
  for port: Port do
    if incoming[port] then
      head[port].valid := false;
      undefine head[port].address;
      undefine head[port].mask;
      undefine head[port].tag;
    endif;
  endfor;

  -- ----------------------------------------------------------
  -- Return register
  -- ----------------------------------------------------------

  close_valid := event = Close | event = CloseRead;
  if close_valid then
    close_entry := event_entry;
    burst[event_entry].life := Returned;
  else
    undefine close_entry;
  endif;

  ret_read.valid := event = Read | event = CloseRead;
  if ret_read.valid then
    ret_read.entry  := event_entry;
    ret_read.sector := event_sector;
  else
    undefine ret_read.entry;
    undefine ret_read.sector;
  endif;

  free_valid := event = Free;
  if free_valid then
    for port: Port do
      for tag: Tag do
        if client[port][tag].phase = Waiting then
          if client[port][tag].entry = event_entry then
            error "free with a waiter still owed its sector";
          endif;
        endif;
      endfor;
    endfor;
    free_entry := event_entry;
    burst[event_entry].life := Freeing;
  else
    undefine free_entry;
  endif;
end;
endruleset;

-- ------------------------------------------------------------
-- Set and rank registers
-- ------------------------------------------------------------

invariant "set registers equal the table"
  forall port: Port do
    stage[port].valid ->
      forall way: Way do
        SameEntry(stage[port].set[way], table[way])
      endforall
  endforall;

invariant "equality register matches the match stage"
  same_address
    = (stage[0].valid & stage[1].valid & stage[0].address = stage[1].address);

-- ------------------------------------------------------------
-- Ownership
-- ------------------------------------------------------------

invariant "at most one open entry per address"
  forall first: Way do
    forall second: Way do
      (first != second & table[first].valid & table[first].open
       & table[second].valid & table[second].open)
        -> table[first].address != table[second].address
    endforall
  endforall;

invariant "an entry is valid exactly while its burst is out"
  forall way: Way do
    table[way].valid = (burst[way].life != Unused)
  endforall;

invariant "an entry is issued exactly when it has left the queue SRAM"
  forall way: Way do
    table[way].valid ->
      (table[way].issued
         = ((read_valid & read_entry = way)
            | (exists index: 0..OUTPUT_DEPTH-1 do
                 index < output_count & output[index].entry = way
               endexists)
            | burst[way].life = Popped
            | burst[way].life = Returned
            | burst[way].life = Freeing))
  endforall;

invariant "a queued entry is in one place of its queue"
  forall way: Way do
    (burst[way].life = Queued) = (QueuePlaces(way) = 1) & QueuePlaces(way) <= 1
  endforall;

-- ------------------------------------------------------------
-- Data
-- ------------------------------------------------------------

invariant "every waiter has its record below the count"
  forall port: Port do
    forall tag: Tag do
      client[port][tag].phase = Waiting ->
        (table[client[port][tag].entry].valid
         & client[port][tag].slot < table[client[port][tag].entry].count[port]
         & ((record_write[port].valid
             & record_write[port].entry = client[port][tag].entry
             & record_write[port].slot = client[port][tag].slot
             & record_write[port].waiter.tag = tag)
            | (!isundefined(list[port][client[port][tag].entry][client[port][tag].slot].tag)
               & list[port][client[port][tag].entry][client[port][tag].slot].tag = tag)))
    endforall
  endforall;

-- ------------------------------------------------------------
-- Progress
-- ------------------------------------------------------------

