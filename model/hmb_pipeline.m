-- Chixoy-HMB slice pipeline, cycle by cycle

const
  ENTRIES: 3;
  LINES: 2;
  ADDRESSES: 1;
  SLOTS: 2;
  READS: 2;
  WRITES: 3;
  BYTES: 2;

  -- false restores the rule as first planned
  RETIRING_TAIL_ABSENT: true;
  HOLD_ON_POSTED_WRITES: true;
  NO_MERGE_INTO_SELECTED: true;
  NO_MERGE_WHILE_PENDING: true;

type
  entry_t: 0..ENTRIES-1;
  tag_t: 0..ENTRIES;
  line_t: 0..LINES-1;
  address_t: 0..ADDRESSES-1;
  slot_t: 0..SLOTS-1;
  queued_t: 0..SLOTS;
  byte_t: 0..BYTES-1;
  beats_t: 0..2;
  write_t: 1..WRITES;
  value_t: 0..WRITES;
  reads_t: 0..READS;
  writes_t: 0..WRITES;
  sequence_t: 0..READS+WRITES;
  data_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;

  entry_state_t: enum { FREE, BLOCKED, READY, ISSUED, RELEASING };
  request_t: enum { READ, WRITE_LOW, WRITE_LINE };
  response_t: enum { NO_RESPONSE, NDR, DRS };
  snoop_t: enum { SNOOP_NOT_SENT, SNOOP_PRESENTED, SNOOP_HELD, SNOOP_ANSWERED };

  -- pending entry, with the device's copy of a drained line
  entry_r: record
    state: entry_state_t;
    write: boolean;
    address: address_t;
    has_next: boolean;
    next: entry_t;
    line: line_t;
    posted: boolean;
    held: boolean;
    answered: boolean;
    data: data_t;
    valid: mask_t;
    first: sequence_t;
    last: sequence_t;
  end;

  -- request queue slot
  slot_r: record
    write: boolean;
    address: address_t;
    mask: mask_t;
    value: write_t;
    beats: beats_t;
    written: beats_t;
    allocated: boolean;
    merged: boolean;
    entry: entry_t;
    line: line_t;
    sequence: sequence_t;
    expect: data_t;
  end;

  -- write-merge line
  line_r: record
    free: boolean;
    merge_pending: boolean;
    data: data_t;
    valid: mask_t;
  end;

var
  entries: array [entry_t] of entry_r;
  lines: array [line_t] of line_r;
  queue: array [slot_t] of slot_r;
  queued: queued_t;
  request_taken: boolean;
  beat_taken: boolean;

  -- t2s_rsp input register
  response_kind: response_t;
  response_entry: tag_t;
  response_data: data_t;

  -- second read cycle of a write drain
  draining: boolean;
  drain_entry: entry_t;

  -- t2s_snp input register and BISnp progress
  snoop: snoop_t;
  snoop_address: address_t;

  -- fabric
  reads_left: reads_t;
  writes_left: writes_t;
  accepted: sequence_t;
  expected: array [address_t] of data_t;
  completed: array [write_t] of boolean;
  destination: array [write_t] of address_t;
  carrier: array [write_t] of entry_t;
  stray_sent: boolean;

  -- device
  memory: array [address_t] of data_t;
  last_performed: array [address_t] of sequence_t;
  performed: array [write_t] of boolean;
  before_snoop: array [write_t] of boolean;

-- Table queries

function Member(e: entry_t): boolean;
begin
  return entries[e].state = BLOCKED | entries[e].state = READY | entries[e].state = ISSUED;
end;

function Unissued(e: entry_t): boolean;
begin
  return entries[e].state = BLOCKED | entries[e].state = READY;
end;

function Eligible(e: entry_t): boolean;
begin
  if entries[e].state != READY then
    return false;
  end;
  if !entries[e].write then
    return true;
  end;
  return entries[e].posted & !lines[entries[e].line].merge_pending & !draining;
end;

function Fits(kind: response_t; tag: tag_t): boolean;
begin
  if kind = NO_RESPONSE | tag = ENTRIES then
    return false;
  end;
  return entries[tag].state = ISSUED & entries[tag].write = (kind = NDR);
end;

-- a write can be answered once its drain has read the valid row
function Answerable(e: entry_t): boolean;
begin
  if entries[e].state != ISSUED | entries[e].answered then
    return false;
  end;
  return !(draining & drain_entry = e);
end;

function ReleaseDue(): boolean;
begin
  if exists e: entry_t do entries[e].state = RELEASING end then
    return true;
  end;
  if Fits(response_kind, response_entry) then
    return entries[response_entry].held;
  end;
  return false;
end;

function WriteAwaitingBeat(): boolean;
begin
  return exists s: slot_t do s < queued & queue[s].write & queue[s].beats < 2 end;
end;

function Done(): boolean;
begin
  return reads_left = 0 & writes_left = 0 & queued = 0 & response_kind = NO_RESPONSE
    & !draining & snoop = SNOOP_ANSWERED
    & forall e: entry_t do entries[e].state = FREE end;
end;

-- Table updates

procedure ClearEntry(e: entry_t);
begin
  entries[e].state := FREE;
  entries[e].has_next := false;
  undefine entries[e].write;
  undefine entries[e].address;
  undefine entries[e].next;
  undefine entries[e].line;
  undefine entries[e].posted;
  undefine entries[e].held;
  undefine entries[e].answered;
  undefine entries[e].data;
  undefine entries[e].valid;
  undefine entries[e].first;
  undefine entries[e].last;
end;

-- A free line keeps stale rows, so they are left undefined here and any
-- read of them before the allocating write's valid row is an error.
procedure ClearLine(l: line_t);
begin
  lines[l].free := true;
  lines[l].merge_pending := false;
  undefine lines[l].data;
  undefine lines[l].valid;
end;

-- BIRsp to the device
procedure SendBIRsp();
begin
  if snoop = SNOOP_ANSWERED then
    error "second BIRsp for one BISnp";
  end;
  for w: write_t do
    if before_snoop[w] & !performed[w] then
      error "BIRsp sent before a write completed on the fabric reached the device";
    end;
  end;
  snoop := SNOOP_ANSWERED;
end;

-- One clock edge. Every decision reads the registers as they are before the
-- edge, and the SRAM rows are read before they are written, as in the macro.
procedure Cycle(select: tag_t; credit: boolean);
var
  retiring: boolean;
  retire: entry_t;
  releasing: boolean;
  release: entry_t;
  selecting: boolean;
  finishing: boolean;
  finish: entry_t;
  head_found: boolean;
  head: slot_t;
  tail_found: boolean;
  tail: entry_t;
  merge: boolean;
  allocate: boolean;
  new_entry: entry_t;
  new_line: line_t;
  filling: boolean;
  filler: slot_t;
  checking: boolean;
  holding: boolean;
  holder: entry_t;
  waiting_found: boolean;
  waiting: entry_t;
  row: byte_t;
  l: line_t;
  w: write_t;
  kept: queued_t;
begin
  -- Retire and successor release
  retiring := Fits(response_kind, response_entry);
  releasing := false;
  if retiring then
    retire := response_entry;
    if entries[retire].has_next then
      releasing := true;
      release := entries[retire].next;
    end;
  end;

  -- Issue select and the drain in progress
  selecting := select != ENTRIES;
  finishing := draining;
  if finishing then
    finish := drain_entry;
  end;

  -- Oldest request not yet allocated, and the tail of its line
  head_found := false;
  for s: slot_t do
    if !head_found & s < queued then
      if !queue[s].allocated then
        head_found := true;
        head := s;
      end;
    end;
  end;
  tail_found := false;
  if head_found then
    for t: entry_t do
      if Member(t) & !entries[t].has_next then
        if entries[t].address = queue[head].address then
          if !(RETIRING_TAIL_ABSENT & retiring & t = retire) then
            tail_found := true;
            tail := t;
          end;
        end;
      end;
    end;
  end;

  -- Merge or allocation
  merge := false;
  if head_found & tail_found then
    if queue[head].write & entries[tail].write & Unissued(tail) then
      merge := true;
      if NO_MERGE_INTO_SELECTED then
        if selecting & select = tail then
          merge := false;
        end;
        if releasing & release = tail then
          merge := false;
        end;
      end;
      if NO_MERGE_WHILE_PENDING & lines[entries[tail].line].merge_pending then
        merge := false;
      end;
    end;
  end;
  allocate := false;
  if head_found & !merge then
    if exists t: entry_t do entries[t].state = FREE end then
      if !queue[head].write | exists m: line_t do lines[m].free end then
        allocate := true;
        for t: entry_t do
          if entries[ENTRIES - 1 - t].state = FREE then
            new_entry := ENTRIES - 1 - t;
          end;
        end;
        if queue[head].write then
          for m: line_t do
            if lines[LINES - 1 - m].free then
              new_line := LINES - 1 - m;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Oldest allocated write with a beat to write
  filling := false;
  for s: slot_t do
    if !filling & s < queued then
      if queue[s].write & queue[s].allocated & queue[s].written < queue[s].beats then
        filling := true;
        filler := s;
      end;
    end;
  end;

  -- Conflict check
  checking := snoop = SNOOP_PRESENTED;
  holding := false;
  if checking then
    for t: entry_t do
      if Member(t) & !(retiring & t = retire) then
        if entries[t].address = snoop_address then
          if entries[t].state = ISSUED | (HOLD_ON_POSTED_WRITES & entries[t].write) then
            if !holding then
              holding := true;
              holder := t;
            elsif entries[t].first > entries[holder].first then
              holder := t;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Entry waiting to send its BIRsp
  waiting_found := false;
  for t: entry_t do
    if entries[t].state = RELEASING then
      waiting_found := true;
      waiting := t;
    end;
  end;

  -- Drain reads before any row write
  if selecting then
    if entries[select].write then
      l := entries[select].line;
      if isundefined(lines[l].data[0]) then
        undefine entries[select].data[0];
      else
        entries[select].data[0] := lines[l].data[0];
      end;
    end;
  end;
  if finishing then
    l := entries[finish].line;
    for b: byte_t do
      if b != 0 then
        if isundefined(lines[l].data[b]) then
          undefine entries[finish].data[b];
        else
          entries[finish].data[b] := lines[l].data[b];
        end;
      end;
    end;
    entries[finish].valid := lines[l].valid;
  end;

  -- Beat write and write completion
  if filling then
    if !Unissued(queue[filler].entry) then
      error "write beat arrived after its line was selected for issue";
    end;
    row := queue[filler].written;
    l := queue[filler].line;
    if !lines[l].free & queue[filler].mask[row] then
      lines[l].data[row] := queue[filler].value;
    end;
    queue[filler].written := queue[filler].written + 1;
    if queue[filler].written = 2 then
      if !lines[l].free then
        for b: byte_t do
          if queue[filler].merged then
            lines[l].valid[b] := lines[l].valid[b] | queue[filler].mask[b];
          else
            lines[l].valid[b] := queue[filler].mask[b];
          end;
        end;
        if queue[filler].merged then
          lines[l].merge_pending := false;
        end;
      end;
      if !queue[filler].merged then
        entries[queue[filler].entry].posted := true;
      end;
      w := queue[filler].value;
      if completed[w] then
        error "write completed twice";
      end;
      completed[w] := true;
    end;
  end;

  -- Drained line back to the free list
  if finishing then
    ClearLine(entries[finish].line);
    undefine entries[finish].line;
    draining := false;
    undefine drain_entry;
  end;

  -- Issue
  if selecting then
    for t: entry_t do
      if t != select & entries[t].state = ISSUED & !(retiring & t = retire) then
        if entries[t].address = entries[select].address then
          error "two requests of one line at the device";
        end;
      end;
    end;
    entries[select].state := ISSUED;
    entries[select].answered := false;
    if entries[select].write then
      draining := true;
      drain_entry := select;
    end;
  end;

  -- Merge
  if merge then
    lines[entries[tail].line].merge_pending := true;
    entries[tail].last := queue[head].sequence;
    queue[head].allocated := true;
    queue[head].merged := true;
    queue[head].entry := tail;
    queue[head].line := entries[tail].line;
    carrier[queue[head].value] := tail;
  end;

  -- Allocation
  if allocate then
    if tail_found then
      entries[new_entry].state := BLOCKED;
      entries[tail].has_next := true;
      entries[tail].next := new_entry;
    else
      entries[new_entry].state := READY;
    end;
    entries[new_entry].write := queue[head].write;
    entries[new_entry].address := queue[head].address;
    entries[new_entry].has_next := false;
    entries[new_entry].held := false;
    entries[new_entry].first := queue[head].sequence;
    entries[new_entry].last := queue[head].sequence;
    queue[head].allocated := true;
    if queue[head].write then
      entries[new_entry].line := new_line;
      entries[new_entry].posted := false;
      lines[new_line].free := false;
      queue[head].merged := false;
      queue[head].entry := new_entry;
      queue[head].line := new_line;
      carrier[queue[head].value] := new_entry;
    else
      entries[new_entry].data := queue[head].expect;
    end;
  end;

  -- Retire
  if retiring then
    if !entries[retire].write then
      if response_data != entries[retire].data then
        error "read returned other data than the last earlier write";
      end;
    end;
    if releasing then
      entries[release].state := READY;
    end;
  end;

  -- Snoop result
  if checking then
    for v: write_t do
      if completed[v] then
        if destination[v] = snoop_address then
          before_snoop[v] := true;
        end;
      end;
    end;
    if holding then
      entries[holder].held := true;
      snoop := SNOOP_HELD;
    else
      SendBIRsp();
    end;
  end;

  -- Deferred BIRsp
  if waiting_found & credit then
    SendBIRsp();
    ClearEntry(waiting);
  end;
  if retiring then
    if entries[retire].held & (waiting_found | !credit) then
      entries[retire].state := RELEASING;
      entries[retire].has_next := false;
      undefine entries[retire].next;
    else
      if entries[retire].held then
        SendBIRsp();
      end;
      ClearEntry(retire);
    end;
  end;

  -- Request queue frees its finished slots
  kept := 0;
  for s: slot_t do
    if s < queued then
      if !(queue[s].allocated & (!queue[s].write | queue[s].written = 2)) then
        queue[kept] := queue[s];
        kept := kept + 1;
      end;
    end;
  end;
  for s: slot_t do
    if s >= kept then
      undefine queue[s];
    end;
  end;
  queued := kept;

  -- Input registers emptied
  response_kind := NO_RESPONSE;
  undefine response_entry;
  undefine response_data;
  request_taken := false;
  beat_taken := false;
end;

procedure Reset();
begin
  for e: entry_t do
    ClearEntry(e);
  end;
  for l: line_t do
    ClearLine(l);
  end;
  undefine queue;
  queued := 0;
  request_taken := false;
  beat_taken := false;
  response_kind := NO_RESPONSE;
  undefine response_entry;
  undefine response_data;
  draining := false;
  undefine drain_entry;
  snoop := SNOOP_NOT_SENT;
  undefine snoop_address;
  reads_left := READS;
  writes_left := WRITES;
  accepted := 0;
  stray_sent := false;
  for a: address_t do
    for b: byte_t do
      expected[a][b] := 0;
      memory[a][b] := 0;
    end;
    last_performed[a] := 0;
  end;
  for w: write_t do
    completed[w] := false;
    performed[w] := false;
    before_snoop[w] := false;
  end;
  undefine carrier;
  undefine destination;
end;

startstate "reset"
begin
  Reset();
end;

-- The slice inputs are loaded between two edges, at most one request header
-- and one write beat per cycle.

ruleset request: request_t; address: address_t do
  rule "fabric request"
    !request_taken & queued < SLOTS
    & ((request = READ & reads_left > 0) | (request != READ & writes_left > 0))
  ==>
  var
    w: write_t;
  begin
    request_taken := true;
    accepted := accepted + 1;
    queue[queued].write := request != READ;
    queue[queued].address := address;
    queue[queued].sequence := accepted;
    queue[queued].allocated := false;
    if request = READ then
      reads_left := reads_left - 1;
      queue[queued].expect := expected[address];
    else
      w := WRITES - writes_left + 1;
      writes_left := writes_left - 1;
      queue[queued].value := w;
      destination[w] := address;
      queue[queued].mask[0] := true;
      queue[queued].mask[1] := request = WRITE_LINE;
      queue[queued].beats := 0;
      queue[queued].written := 0;
      for b: byte_t do
        if queue[queued].mask[b] then
          expected[address][b] := w;
        end;
      end;
    end;
    queued := queued + 1;
  end;
end;

-- Beats come in header order, the first in its header's cycle or later.
rule "write beat"
  !beat_taken & WriteAwaitingBeat()
==>
var
  found: boolean;
begin
  beat_taken := true;
  found := false;
  for s: slot_t do
    if !found & s < queued then
      if queue[s].write & queue[s].beats < 2 then
        found := true;
        queue[s].beats := queue[s].beats + 1;
      end;
    end;
  end;
end;

-- The device performs a request when it answers it, in any order.
ruleset e: entry_t do
  rule "device response"
    response_kind = NO_RESPONSE & Answerable(e)
  ==>
  var
    a: address_t;
  begin
    a := entries[e].address;
    if entries[e].first <= last_performed[a] then
      error "device performed the line's requests out of order";
    end;
    last_performed[a] := entries[e].last;
    response_entry := e;
    if entries[e].write then
      for b: byte_t do
        if entries[e].valid[b] then
          if isundefined(entries[e].data[b]) then
            error "device got a valid byte that was never written";
          end;
          memory[a][b] := entries[e].data[b];
        end;
      end;
      for w: write_t do
        if !isundefined(carrier[w]) then
          if carrier[w] = e then
            performed[w] := true;
            undefine carrier[w];
          end;
        end;
      end;
      response_kind := NDR;
    else
      response_kind := DRS;
      response_data := memory[a];
    end;
    entries[e].answered := true;
  end;
end;

-- Stray response
ruleset kind: response_t; tag: tag_t do
  rule "stray response"
    kind != NO_RESPONSE & response_kind = NO_RESPONSE & !stray_sent & !Fits(kind, tag)
  ==>
  begin
    stray_sent := true;
    response_kind := kind;
    response_entry := tag;
  end;
end;

ruleset address: address_t do
  rule "BISnp"
    snoop = SNOOP_NOT_SENT
  ==>
  begin
    snoop := SNOOP_PRESENTED;
    snoop_address := address;
  end;
end;

-- Any eligible head may be selected, or none for want of an output credit,
-- and a due BIRsp may wait for its credit.
ruleset select: tag_t; credit: boolean do
  rule "clock"
    (select = ENTRIES | Eligible(select)) & (credit | ReleaseDue())
  ==>
  begin
    Cycle(select, credit);
  end;
end;

-- Final line check and restart
rule "restart"
  Done()
==>
begin
  for a: address_t do
    if memory[a] != expected[a] then
      error "device line differs from the last write";
    end;
  end;
  Reset();
end;

invariant "one tail per line"
  forall t: entry_t do
    forall u: entry_t do
      (Member(t) & Member(u) & !entries[t].has_next & !entries[u].has_next
        & entries[t].address = entries[u].address) -> t = u
    end
  end;

invariant "every blocked entry has a predecessor"
  forall t: entry_t do
    entries[t].state = BLOCKED
    -> exists u: entry_t do Member(u) & entries[u].has_next & entries[u].next = t end
  end;

-- Same-cycle cases

cover "a response retires the tail while a request to its line waits for allocation"
  Fits(response_kind, response_entry)
  & !entries[response_entry].has_next
  & exists s: slot_t do
      s < queued & !queue[s].allocated & queue[s].address = entries[response_entry].address
    end;

cover "a write meets its tail while a merge into it is pending"
  exists s: slot_t do
    s < queued & !queue[s].allocated & queue[s].write
    & exists t: entry_t do
        Unissued(t) & entries[t].write & !entries[t].has_next
        & lines[entries[t].line].merge_pending & entries[t].address = queue[s].address
      end
  end;

cover "a write meets its tail while the tail may be selected"
  exists s: slot_t do
    s < queued & !queue[s].allocated & queue[s].write
    & exists t: entry_t do
        Eligible(t) & entries[t].write & !entries[t].has_next
        & entries[t].address = queue[s].address
      end
  end;

cover "the BITag is held by a posted write behind an entry in flight"
  exists t: entry_t do
    entries[t].state = BLOCKED & entries[t].write & entries[t].held
  end;

cover "the snoop is checked while a response retires an entry of its line"
  snoop = SNOOP_PRESENTED & Fits(response_kind, response_entry)
  & entries[response_entry].address = snoop_address;

cover "a retired entry waits for its release credit"
  exists t: entry_t do entries[t].state = RELEASING end;

cover "a stray response meets an entry in flight"
  response_kind != NO_RESPONSE & !Fits(response_kind, response_entry)
  & exists t: entry_t do entries[t].state = ISSUED end;

cover "the snoop is checked while a head of its line may be selected"
  snoop = SNOOP_PRESENTED
  & exists t: entry_t do Eligible(t) & entries[t].address = snoop_address end;

cover "the snoop is checked while a request to its line waits for allocation"
  snoop = SNOOP_PRESENTED
  & exists s: slot_t do s < queued & !queue[s].allocated & queue[s].address = snoop_address end;

cover "the snoop is checked while a write may merge on its line"
  snoop = SNOOP_PRESENTED
  & exists s: slot_t do
      s < queued & !queue[s].allocated & queue[s].write & queue[s].address = snoop_address
      & exists t: entry_t do
          Unissued(t) & entries[t].write & !entries[t].has_next
          & !lines[entries[t].line].merge_pending & entries[t].address = snoop_address
        end
    end;
