-- Chixoy-HMB bridge and CXL.mem device, message by message, for one line

const
  WRITES: 2;
  BYTES: 2;
  ENTRIES: 3;

  -- false restores the BISnp rule as first planned, in which only an entry
  -- in flight held the BITag
  HOLD_ON_POSTED_WRITES: true;

type
  entry_t: 0..ENTRIES-1;
  byte_t: 0..BYTES-1;
  write_t: 1..WRITES;
  writes_t: 0..WRITES;
  value_t: 0..WRITES;
  sequence_t: 0..WRITES+1;
  data_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;

  entry_state_t: enum { FREE, BLOCKED, READY, ISSUED };
  response_t: enum { NO_RESPONSE, NDR, DRS };
  snoop_t: enum { SNOOP_NOT_SENT, SNOOP_TO_BRIDGE, SNOOP_HELD, BIRSP_TO_DEVICE, SNOOP_DONE };

  -- pending entry and its merge line
  entry_r: record
    state: entry_state_t;
    write: boolean;
    posted: boolean;
    merge_pending: boolean;
    held: boolean;
    data: data_t;
    valid: mask_t;
    first: sequence_t;
    last: sequence_t;
  end;

  -- M2S request on its way to the device
  request_r: record
    sent: boolean;
    write: boolean;
    data: data_t;
    valid: mask_t;
  end;

  -- S2M response on its way to the bridge
  reply_r: record
    kind: response_t;
    data: data_t;
  end;

var
  entries: array [entry_t] of entry_r;
  m2s: array [entry_t] of request_r;
  s2m: array [entry_t] of reply_r;

  -- fabric
  read_sent: boolean;
  writes_sent: writes_t;
  accepted: sequence_t;
  masks: array [write_t] of mask_t;
  carrier: array [write_t] of entry_t;
  filled: writes_t;
  expected: data_t;

  -- device
  memory: data_t;
  device_busy: boolean;
  last_performed: sequence_t;
  performed: array [write_t] of boolean;

  -- BISnp
  snoop: snoop_t;
  before_snoop: array [write_t] of boolean;

function Member(e: entry_t): boolean;
begin
  return entries[e].state = BLOCKED | entries[e].state = READY | entries[e].state = ISSUED;
end;

-- youngest member of the chain
function Tail(): entry_t;
var
  found: boolean;
  tail: entry_t;
begin
  found := false;
  for e: entry_t do
    if Member(e) then
      if !found then
        found := true;
        tail := e;
      elsif entries[e].first > entries[tail].first then
        tail := e;
      end;
    end;
  end;
  return tail;
end;

function ChainEmpty(): boolean;
begin
  return forall e: entry_t do !Member(e) end;
end;

function FreeEntry(): entry_t;
var
  found: boolean;
  free: entry_t;
begin
  found := false;
  for e: entry_t do
    if !found & entries[e].state = FREE then
      found := true;
      free := e;
    end;
  end;
  return free;
end;

procedure ClearEntry(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].write;
  undefine entries[e].posted;
  undefine entries[e].merge_pending;
  undefine entries[e].held;
  undefine entries[e].data;
  undefine entries[e].valid;
  undefine entries[e].first;
  undefine entries[e].last;
end;

procedure SendBIRsp();
begin
  if snoop = BIRSP_TO_DEVICE | snoop = SNOOP_DONE then
    error "second BIRsp for one BISnp";
  end;
  snoop := BIRSP_TO_DEVICE;
end;

function Done(): boolean;
begin
  return read_sent & writes_sent = WRITES & filled = WRITES & snoop = SNOOP_DONE
    & forall e: entry_t do
        entries[e].state = FREE & !m2s[e].sent & s2m[e].kind = NO_RESPONSE
      end;
end;

procedure Reset();
begin
  for e: entry_t do
    ClearEntry(e);
    m2s[e].sent := false;
    undefine m2s[e].write;
    undefine m2s[e].data;
    undefine m2s[e].valid;
    s2m[e].kind := NO_RESPONSE;
    undefine s2m[e].data;
  end;
  read_sent := false;
  writes_sent := 0;
  accepted := 0;
  undefine masks;
  undefine carrier;
  filled := 0;
  for b: byte_t do
    expected[b] := 0;
    memory[b] := 0;
  end;
  device_busy := false;
  last_performed := 0;
  snoop := SNOOP_NOT_SENT;
  for w: write_t do
    performed[w] := false;
    before_snoop[w] := false;
  end;
end;

startstate "idle"
begin
  Reset();
end;

-- Fabric read
rule "fabric read"
  !read_sent
==>
var
  new: entry_t;
begin
  read_sent := true;
  accepted := accepted + 1;
  new := FreeEntry();
  if ChainEmpty() then
    entries[new].state := READY;
  else
    entries[new].state := BLOCKED;
  end;
  entries[new].write := false;
  entries[new].held := false;
  entries[new].data := expected;
  entries[new].first := accepted;
  entries[new].last := accepted;
end;

-- Fabric write, with any byte enables
ruleset low: boolean; high: boolean do
  rule "fabric write"
    writes_sent < WRITES
  ==>
  var
    w: write_t;
    tail: entry_t;
    new: entry_t;
    merge: boolean;
  begin
    writes_sent := writes_sent + 1;
    w := writes_sent;
    accepted := accepted + 1;
    masks[w][0] := low;
    masks[w][1] := high;
    for b: byte_t do
      if masks[w][b] then
        expected[b] := w;
      end;
    end;

    merge := false;
    if !ChainEmpty() then
      tail := Tail();
      if entries[tail].write & entries[tail].state != ISSUED & !entries[tail].merge_pending then
        merge := true;
      end;
    end;

    if merge then
      entries[tail].merge_pending := true;
      entries[tail].last := accepted;
      carrier[w] := tail;
    else
      new := FreeEntry();
      if ChainEmpty() then
        entries[new].state := READY;
      else
        entries[new].state := BLOCKED;
      end;
      entries[new].write := true;
      entries[new].posted := false;
      entries[new].merge_pending := false;
      entries[new].held := false;
      for b: byte_t do
        entries[new].valid[b] := false;
      end;
      entries[new].first := accepted;
      entries[new].last := accepted;
      carrier[w] := new;
    end;
  end;
end;

-- Write data into the merge line, in arrival order
rule "write data written"
  filled < writes_sent
==>
var
  w: write_t;
  e: entry_t;
begin
  filled := filled + 1;
  w := filled;
  e := carrier[w];
  if !Member(e) | !entries[e].write | entries[e].state = ISSUED then
    error "write data for a line that is not filling";
  end;
  for b: byte_t do
    if masks[w][b] then
      entries[e].data[b] := w;
      entries[e].valid[b] := true;
    end;
  end;
  if entries[e].posted then
    entries[e].merge_pending := false;
  else
    entries[e].posted := true;
  end;
  undefine masks[w];
end;

-- Issue of the head
ruleset e: entry_t do
  rule "issue"
    entries[e].state = READY
    & (!entries[e].write | (entries[e].posted & !entries[e].merge_pending))
  ==>
  begin
    entries[e].state := ISSUED;
    m2s[e].sent := true;
    m2s[e].write := entries[e].write;
    if entries[e].write then
      m2s[e].data := entries[e].data;
      m2s[e].valid := entries[e].valid;
    end;
  end;
end;

-- Device request
ruleset e: entry_t do
  rule "device request"
    m2s[e].sent
  ==>
  begin
    if device_busy then
      error "device got a second request for the line";
    end;
    if entries[e].first <= last_performed then
      error "device got the line's requests out of order";
    end;
    last_performed := entries[e].last;
    if m2s[e].write then
      for b: byte_t do
        if m2s[e].valid[b] then
          memory[b] := m2s[e].data[b];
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
      s2m[e].kind := NDR;
    else
      s2m[e].kind := DRS;
      s2m[e].data := memory;
    end;
    device_busy := true;
    m2s[e].sent := false;
    undefine m2s[e].write;
    undefine m2s[e].data;
    undefine m2s[e].valid;
  end;
end;

-- Response at the bridge
ruleset e: entry_t do
  rule "bridge response"
    s2m[e].kind != NO_RESPONSE
  ==>
  var
    next_found: boolean;
    next: entry_t;
  begin
    if entries[e].state != ISSUED then
      error "response for an entry that is not at the device";
    end;
    if entries[e].write != (s2m[e].kind = NDR) then
      error "response of the wrong kind";
    end;
    if !entries[e].write & s2m[e].data != entries[e].data then
      error "read returned other data than the last earlier write";
    end;
    device_busy := false;

    next_found := false;
    for other: entry_t do
      if entries[other].state = BLOCKED then
        if !next_found then
          next_found := true;
          next := other;
        elsif entries[other].first < entries[next].first then
          next := other;
        end;
      end;
    end;
    if next_found then
      entries[next].state := READY;
    end;

    if entries[e].held then
      SendBIRsp();
    end;
    ClearEntry(e);
    s2m[e].kind := NO_RESPONSE;
    undefine s2m[e].data;
  end;
end;

-- Device BISnp
rule "device BISnp"
  snoop = SNOOP_NOT_SENT
==>
begin
  snoop := SNOOP_TO_BRIDGE;
end;

-- Conflict check
rule "bridge BISnp"
  snoop = SNOOP_TO_BRIDGE
==>
var
  found: boolean;
  holder: entry_t;
begin
  for w: write_t do
    if w <= filled then
      before_snoop[w] := true;
    end;
  end;
  found := false;
  for e: entry_t do
    if Member(e) then
      if entries[e].state = ISSUED | (HOLD_ON_POSTED_WRITES & entries[e].write) then
        if !found then
          found := true;
          holder := e;
        elsif entries[e].first > entries[holder].first then
          holder := e;
        end;
      end;
    end;
  end;
  if found then
    entries[holder].held := true;
    snoop := SNOOP_HELD;
  else
    SendBIRsp();
  end;
end;

-- BIRsp at the device
rule "device BIRsp"
  snoop = BIRSP_TO_DEVICE
==>
begin
  for w: write_t do
    if before_snoop[w] & !performed[w] then
      error "BIRsp reached the device before a completed write";
    end;
  end;
  snoop := SNOOP_DONE;
end;

-- Final line check and restart
rule "restart"
  Done()
==>
begin
  if memory != expected then
    error "device line differs from the last write";
  end;
  Reset();
end;

cover "a write merges"
  exists e: entry_t do entries[e].state != FREE & entries[e].write & entries[e].merge_pending end;

cover "the BITag is held by a posted write behind a read in flight"
  exists e: entry_t do
    entries[e].state = BLOCKED & entries[e].write & entries[e].held
  end;

cover "the BISnp meets a read at the device"
  snoop = SNOOP_TO_BRIDGE & exists e: entry_t do entries[e].state = ISSUED & !entries[e].write end;
