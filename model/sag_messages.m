const
  CORES: 2;
  NORMALS: 1;
  RESERVED: 1;
  REQUESTS: 2;
  THRESHOLD: 1;
  NACK_BUDGET: 3;
  RSP_CREDITS: 2;
  DAT_CREDITS: 2;
  SNP_CREDITS: 1;
  CPL_CREDITS: 1;
  IN_FLIGHT: 2;

  TRACKERS: NORMALS + RESERVED;
  NO_OWNER: CORES;

type
  Core: 0..CORES-1;
  TrackerId: 0..TRACKERS-1;
  RequestId: 1..REQUESTS;
  DataValue: 0..REQUESTS;
  BeatIndex: 0..1;
  Count: 0..CORES;
  NackCount: 0..NACK_BUDGET;
  Flights: 0..IN_FLIGHT;

  RspKind: enum { ACK, ACK_DATA, NACK };
  CplStatus: enum { DONE, DONE_DATA, MOVED };
  TrackerState: enum { T_FREE, T_BUSY, T_DONE, T_MOVED };
  RequestState: enum { R_IDLE, R_OPEN, R_CLOSED };
  CoreState: enum { C_WAIT, C_NACKED, C_ACKED };

  -- beat holds the request whose owner sent it, 0 before it arrives
  Tracker: record
    state: TrackerState;
    request: RequestId;
    count: Count;
    acks: Count;
    dataAcks: 0..1;
    beat: array [BeatIndex] of DataValue;
    nacks: NackCount;
    mask: array [Core] of boolean;
    marked: boolean;
    queued: boolean;
    unanswered: Count;
  end;

  Reissue: record
    active: boolean;
    id: TrackerId;
    request: RequestId;
    copy: array [Core] of boolean;
  end;

  Completion: record
    tracker: TrackerId;
    status: CplStatus;
    tag: RequestId;
    data: array [BeatIndex] of DataValue;
    escalated: boolean;
  end;

  Request: record
    state: RequestState;
    normal: TrackerId;
    owner: 0..CORES;
    moved: boolean;
    movedSeen: boolean;
    core: array [Core] of CoreState;
    nacksLeft: NackCount;
  end;

var
  tracker: array [TrackerId] of Tracker;
  request: array [RequestId] of Request;
  reissue: Reissue;

  -- channels as counts per message content, so order is never state
  dirSnp: array [Core] of array [TrackerId] of array [RequestId] of Flights;
  blockSnp: array [Core] of array [TrackerId] of array [RequestId] of Flights;
  rsp: array [TrackerId] of array [Core] of array [RspKind] of array [RequestId] of Flights;
  dat: array [TrackerId] of array [BeatIndex] of array [RequestId] of Flights;

  snpCredits: 0..SNP_CREDITS;

  -- completion port, in order
  cpl: array [0..CPL_CREDITS-1] of Completion;
  cplCount: 0..CPL_CREDITS;

  -- priority completions of the bank, in order
  prio: array [0..TRACKERS-1] of TrackerId;
  prioCount: 0..TRACKERS;

function IsReserved(t: TrackerId): boolean;
begin
  return t >= NORMALS;
end;

function NormalHeld(n: TrackerId): boolean;
begin
  return exists q: RequestId do
    request[q].state = R_OPEN & request[q].normal = n & !request[q].movedSeen
  end;
end;

function RspInFlight(): 0..255;
var total: 0..255;
begin
  total := 0;
  for t: TrackerId do for c: Core do for k: RspKind do for r: RequestId do
    total := total + rsp[t][c][k][r];
  end; end; end; end;
  return total;
end;

function DatInFlight(): 0..255;
var total: 0..255;
begin
  total := 0;
  for t: TrackerId do for b: BeatIndex do for r: RequestId do
    total := total + dat[t][b][r];
  end; end; end;
  return total;
end;

function InFlightFor(r: RequestId): 0..255;
var total: 0..255;
begin
  total := 0;
  for t: TrackerId do
    for c: Core do
      total := total + dirSnp[c][t][r] + blockSnp[c][t][r];
      for k: RspKind do total := total + rsp[t][c][k][r]; end;
    end;
    for b: BeatIndex do total := total + dat[t][b][r]; end;
  end;
  return total;
end;

function BlockSnoopsInFlight(): 0..255;
var total: 0..255;
begin
  total := 0;
  for c: Core do for t: TrackerId do for r: RequestId do
    total := total + blockSnp[c][t][r];
  end; end; end;
  return total;
end;

function BeatsIn(t: TrackerId): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: BeatIndex do
    if tracker[t].beat[b] != 0 then n := n + 1; end;
  end;
  return n;
end;

function Quiet(t: TrackerId): boolean;
begin
  return tracker[t].unanswered = 0 & BeatsIn(t) = 2 * tracker[t].dataAcks;
end;

function FreeReserved(): 0..TRACKERS;
begin
  for t: TrackerId do
    if IsReserved(t) & tracker[t].state = T_FREE then return t; end;
  end;
  return TRACKERS;
end;

function MaskEmpty(t: TrackerId): boolean;
begin
  return forall c: Core do !tracker[t].mask[c] end;
end;

procedure FreeTracker(t: TrackerId);
begin
  undefine tracker[t];
  tracker[t].state := T_FREE;
end;

procedure CheckDone(t: TrackerId);
begin
  if tracker[t].acks = tracker[t].count & BeatsIn(t) = 2 * tracker[t].dataAcks then
    if tracker[t].marked then error "completion with a NACK waiting"; end;
    tracker[t].state := T_DONE;
    tracker[t].queued := false;
    undefine tracker[t].count;
    undefine tracker[t].acks;
    undefine tracker[t].nacks;
    undefine tracker[t].mask;
    undefine tracker[t].marked;
    undefine tracker[t].unanswered;
    if IsReserved(t) then
      prio[prioCount] := t;
      prioCount := prioCount + 1;
    end;
  end;
end;

procedure SendCompletion(t: TrackerId);
var m: Completion;
begin
  undefine m;
  m.tracker := t;
  m.tag := tracker[t].request;
  m.escalated := IsReserved(t);
  if tracker[t].state = T_MOVED then
    m.status := MOVED;
  elsif tracker[t].dataAcks = 1 then
    m.status := DONE_DATA;
    m.data := tracker[t].beat;
  else
    m.status := DONE;
  end;
  cpl[cplCount] := m;
  cplCount := cplCount + 1;
  FreeTracker(t);
end;

startstate
begin
  for t: TrackerId do FreeTracker(t); end;
  for r: RequestId do
    undefine request[r];
    request[r].state := R_IDLE;
  end;
  undefine reissue;
  reissue.active := false;
  for c: Core do for t: TrackerId do for r: RequestId do
    dirSnp[c][t][r] := 0;
    blockSnp[c][t][r] := 0;
  end; end; end;
  for t: TrackerId do for c: Core do for k: RspKind do for r: RequestId do
    rsp[t][c][k][r] := 0;
  end; end; end; end;
  for t: TrackerId do for b: BeatIndex do for r: RequestId do
    dat[t][b][r] := 0;
  end; end; end;
  snpCredits := SNP_CREDITS;
  undefine cpl;
  cplCount := 0;
  undefine prio;
  prioCount := 0;
end;

-- directory

ruleset r: RequestId; n: 0..NORMALS-1; o: 0..CORES do
  rule "directory allocates"
    request[r].state = R_IDLE
    & (forall q: RequestId do q < r -> request[q].state != R_IDLE end)
    & !NormalHeld(n)
  ==>
  begin
    if tracker[n].state != T_FREE then error "allocation of a busy tracker"; end;

    undefine tracker[n];
    tracker[n].state := T_BUSY;
    tracker[n].request := r;
    tracker[n].count := CORES;
    tracker[n].acks := 0;
    tracker[n].dataAcks := 0;
    for b: BeatIndex do tracker[n].beat[b] := 0; end;
    tracker[n].nacks := 0;
    for c: Core do tracker[n].mask[c] := false; end;
    tracker[n].marked := false;
    tracker[n].queued := false;
    tracker[n].unanswered := CORES;

    request[r].state := R_OPEN;
    request[r].normal := n;
    request[r].owner := o;
    request[r].moved := false;
    request[r].movedSeen := false;
    request[r].nacksLeft := NACK_BUDGET;
    for c: Core do
      request[r].core[c] := C_WAIT;
      dirSnp[c][n][r] := dirSnp[c][n][r] + 1;
    end;
  end;
end;

rule "directory takes a completion"
  cplCount > 0
==>
var m: Completion; r: RequestId;
begin
  m := cpl[0];
  for i: 0..CPL_CREDITS-1 do
    if i + 1 < cplCount then cpl[i] := cpl[i+1]; else undefine cpl[i]; end;
  end;
  cplCount := cplCount - 1;
  r := m.tag;

  if request[r].state != R_OPEN then error "completion for a request that is not open"; end;

  if m.status = MOVED then
    if IsReserved(m.tracker) then error "reserved ID in a moved completion"; end;
    if m.tracker != request[r].normal then error "moved completion names another tracker"; end;
    if request[r].movedSeen then error "second moved completion"; end;
    request[r].movedSeen := true;
  else
    if request[r].moved & !request[r].movedSeen then error "done completion before the moved one"; end;
    if m.escalated != request[r].movedSeen then error "escalated flag does not match the move"; end;
    if !m.escalated & m.tracker != request[r].normal then error "done completion names another tracker"; end;
    if m.escalated & !IsReserved(m.tracker) then error "escalated completion from a normal tracker"; end;
    for c: Core do
      if request[r].core[c] != C_ACKED then error "completion before every expected answer"; end;
    end;
    if InFlightFor(r) != 0 then error "completion with messages of the request in flight"; end;
    if request[r].owner = NO_OWNER then
      if m.status != DONE then error "data in a completion without an owner"; end;
    else
      if m.status != DONE_DATA then error "owner data missing from the completion"; end;
      for b: BeatIndex do
        if m.data[b] != r then error "completion data is not the data the owner sent"; end;
      end;
    end;
    cover "escalated request completes with data" m.escalated & m.status = DONE_DATA;
    undefine request[r];
    request[r].state := R_CLOSED;
  end;
end;

-- mesh and cores

ruleset c: Core; t: TrackerId; r: RequestId; fromBlock: boolean; k: RspKind do
  rule "core answers a snoop"
    (fromBlock -> blockSnp[c][t][r] > 0)
    & (!fromBlock -> dirSnp[c][t][r] > 0)
    & RspInFlight() < RSP_CREDITS
    & (request[r].state != R_OPEN
       | ((k = NACK -> request[r].nacksLeft > 0)
          & (k = ACK -> request[r].owner != c)
          & (k = ACK_DATA -> request[r].owner = c & DatInFlight() + 2 <= DAT_CREDITS)))
  ==>
  begin
    if fromBlock then
      blockSnp[c][t][r] := blockSnp[c][t][r] - 1;
      snpCredits := snpCredits + 1;
    else
      dirSnp[c][t][r] := dirSnp[c][t][r] - 1;
    end;

    if request[r].state != R_OPEN then error "snoop for a finished request"; end;
    if request[r].core[c] != C_WAIT then error "snoop to a core that is not waiting for one"; end;
    if rsp[t][c][k][r] = IN_FLIGHT then error "too many responses in flight"; end;

    rsp[t][c][k][r] := rsp[t][c][k][r] + 1;
    switch k
    case NACK:
      request[r].core[c] := C_NACKED;
      request[r].nacksLeft := request[r].nacksLeft - 1;
    case ACK:
      request[r].core[c] := C_ACKED;
    case ACK_DATA:
      request[r].core[c] := C_ACKED;
      for b: BeatIndex do
        dat[t][b][r] := dat[t][b][r] + 1;
      end;
    end;
  end;
end;

-- responses and data

ruleset t: TrackerId; c: Core; k: RspKind; r: RequestId do
  rule "block takes a response"
    rsp[t][c][k][r] > 0
  ==>
  begin
    rsp[t][c][k][r] := rsp[t][c][k][r] - 1;

    if tracker[t].state != T_BUSY then error "response for a tracker that is not busy"; end;
    if tracker[t].request != r then error "response for another request"; end;
    if tracker[t].unanswered = 0 then error "response with no snoop outstanding"; end;

    tracker[t].unanswered := tracker[t].unanswered - 1;
    switch k
    case NACK:
      if tracker[t].mask[c] then error "second NACK from a core before its reissue"; end;
      tracker[t].mask[c] := true;
      if tracker[t].nacks < NACK_BUDGET then tracker[t].nacks := tracker[t].nacks + 1; end;
      tracker[t].marked := true;
    case ACK:
      tracker[t].acks := tracker[t].acks + 1;
    case ACK_DATA:
      if tracker[t].dataAcks = 1 then error "second acknowledgement with data"; end;
      tracker[t].dataAcks := 1;
      tracker[t].acks := tracker[t].acks + 1;
    end;
    CheckDone(t);
  end;
end;

ruleset t: TrackerId; b: BeatIndex; r: RequestId do
  rule "block takes a data beat"
    dat[t][b][r] > 0
  ==>
  begin
    dat[t][b][r] := dat[t][b][r] - 1;

    if tracker[t].state != T_BUSY then error "data beat for a tracker that is not busy"; end;
    if tracker[t].request != r then error "data beat for another request"; end;
    if tracker[t].beat[b] != 0 then error "data beat received twice"; end;

    cover "data beat ahead of its acknowledgement" tracker[t].dataAcks = 0;
    tracker[t].beat[b] := r;
    CheckDone(t);
  end;
end;

-- retry queue, picks and escalation

ruleset t: TrackerId do
  rule "bank offers a tracker"
    tracker[t].state = T_BUSY & tracker[t].marked & !tracker[t].queued
  ==>
  begin
    tracker[t].queued := true;
  end;

  rule "queue picks"
    tracker[t].state = T_BUSY & tracker[t].queued & !reissue.active
  ==>
  var rs: 0..TRACKERS; r: RequestId;
  begin
    tracker[t].queued := false;
    rs := FreeReserved();
    r := tracker[t].request;

    if IsReserved(t) | tracker[t].nacks <= THRESHOLD | rs = TRACKERS then
      -- reissue in place, or drop an empty row
      cover "reissue of an escalated request" IsReserved(t) & !MaskEmpty(t);
      cover "escalation waits for a reserved tracker" !IsReserved(t) & tracker[t].nacks > THRESHOLD;
      if !MaskEmpty(t) then
        reissue.active := true;
        reissue.id := t;
        reissue.request := r;
        reissue.copy := tracker[t].mask;
        for c: Core do tracker[t].mask[c] := false; end;
      end;
      tracker[t].marked := false;
    elsif !Quiet(t) then
      -- rearm keeps marked, so the tracker is offered again
      cover "pick rearms" true;
    else
      if request[r].moved then error "request moved a second time"; end;
      cover "move with data already received" BeatsIn(t) > 0;
      request[r].moved := true;

      tracker[rs] := tracker[t];
      for c: Core do tracker[rs].mask[c] := false; end;
      tracker[rs].marked := false;
      tracker[rs].queued := false;

      reissue.active := true;
      reissue.id := rs;
      reissue.request := r;
      reissue.copy := tracker[t].mask;

      undefine tracker[t];
      tracker[t].state := T_MOVED;
      tracker[t].request := r;
      prio[prioCount] := t;
      prioCount := prioCount + 1;
    end;
  end;
end;

rule "reissue one snoop"
  reissue.active & snpCredits > 0
==>
var c: Core; found: boolean; t: TrackerId; r: RequestId;
begin
  found := false;
  for i: Core do
    if !found & reissue.copy[i] then
      c := i;
      found := true;
    end;
  end;
  t := reissue.id;
  r := reissue.request;

  if tracker[t].state != T_BUSY | tracker[t].request != r then error "reissue for a tracker that left its request"; end;
  if request[r].core[c] != C_NACKED then error "reissue to a core that did not NACK"; end;
  if blockSnp[c][t][r] = IN_FLIGHT then error "too many snoops in flight"; end;

  reissue.copy[c] := false;
  snpCredits := snpCredits - 1;
  blockSnp[c][t][r] := blockSnp[c][t][r] + 1;
  tracker[t].unanswered := tracker[t].unanswered + 1;
  request[r].core[c] := C_WAIT;

  if forall i: Core do !reissue.copy[i] end then
    undefine reissue;
    reissue.active := false;
  end;
end;

-- completion merge, priority class first

rule "merge sends a priority completion"
  prioCount > 0 & cplCount < CPL_CREDITS
==>
var t: TrackerId;
begin
  t := prio[0];
  for i: 0..TRACKERS-1 do
    if i + 1 < prioCount then prio[i] := prio[i+1]; else undefine prio[i]; end;
  end;
  prioCount := prioCount - 1;
  SendCompletion(t);
end;

ruleset t: 0..NORMALS-1 do
  rule "merge sends a completion"
    prioCount = 0 & tracker[t].state = T_DONE & cplCount < CPL_CREDITS
  ==>
  begin
    SendCompletion(t);
  end;
end;

rule "all requests closed"
  forall r: RequestId do request[r].state = R_CLOSED end
==>
begin
end;

-- properties

cover "normal ID reused while its moved request is open"
  exists r: RequestId do
    request[r].state = R_OPEN & request[r].movedSeen
    & tracker[request[r].normal].state = T_BUSY
  end;

cover "moved and done completions queued together"
  prioCount = 2;

invariant "moved requests sit in a reserved tracker"
  forall t: TrackerId do
    tracker[t].state = T_BUSY & !IsReserved(t) -> !request[tracker[t].request].moved
  end;

invariant "no queue entry after a completion"
  forall t: TrackerId do
    tracker[t].state = T_DONE -> !tracker[t].queued
  end;

invariant "snoop credits balance"
  snpCredits + BlockSnoopsInFlight() = SNP_CREDITS;

liveness "every request completes"
  forall r: RequestId do request[r].state = R_CLOSED end;
