const
  BANKS: 2;
  LOCALS: 2;
  CORES: 2;
  ENTRIES: 3;
  SNP_CREDITS: 1;
  NACKS: 4;
  REALLOCATIONS: 0;

  TRACKERS: BANKS * LOCALS;
  NONE_TRACKER: TRACKERS;
  NONE_ENTRY: ENTRIES;

  ALLOC_END: TRACKERS;
  TAKE_END: ALLOC_END + TRACKERS;
  EXPIRE_END: TAKE_END + ENTRIES;
  CREDIT_EVENT: EXPIRE_END;
  IDLE_EVENT: EXPIRE_END + 1;

type
  Bank: 0..BANKS-1;
  Core: 0..CORES-1;
  TrackerId: 0..TRACKERS-1;
  EntryId: 0..ENTRIES-1;
  CoreSet: array [Core] of boolean;
  Event: 0..IDLE_EVENT;

  TrackerState: enum { T_FREE, T_BUSY, T_DONE };
  SnoopState: enum { ANSWERED, OUTSTANDING, NACKED };
  RspKind: enum { ACK, NACK };
  ReplyKind: enum { REPLY_DROP, REPLY_REISSUE };

  -- core holds what the cores did, the rest is the block
  Tracker: record
    state: TrackerState;
    core: array [Core] of SnoopState;
    allocations: 0..REALLOCATIONS;
    mask: CoreSet;
    marked: boolean;
    queued: boolean;
  end;

  Entry: record
    valid: boolean;
    tracker: TrackerId;
    expired: boolean;
    ready: boolean;
    cancel: boolean;
  end;

  Offer: record
    valid: boolean;
    tracker: TrackerId;
  end;

  Stage: record
    valid: boolean;
    tracker: TrackerId;
    copy: CoreSet;
  end;

  Reply: record
    valid: boolean;
    kind: ReplyKind;
    tracker: TrackerId;
    copy: CoreSet;
  end;

  Block: record
    tracker: array [TrackerId] of Tracker;
    offer: array [Bank] of Offer;
    setAside: array [Bank] of boolean;
    grantNext: Bank;
    entry: array [EntryId] of Entry;
    older: array [EntryId] of array [EntryId] of boolean;
    age: array [EntryId] of EntryId;
    ageCount: 0..ENTRIES;
    pickBusy: boolean;
    pick: Offer;
    clearing: Stage;
    reply: Reply;
    sender: Stage;
    snpCredits: 0..SNP_CREDITS;
    merge: Offer;
    nacksLeft: 0..NACKS;
  end;

var
  s: Block;

function BankOf(t: TrackerId): Bank;
begin
  return t / LOCALS;
end;

-- only tracker 0 snoops both cores, to keep the state count down
function Snooped(t: TrackerId; c: Core): boolean;
begin
  return t = 0 | c = t % CORES;
end;

function Empty(m: CoreSet): boolean;
begin
  return forall c: Core do !m[c] end;
end;

function Candidate(e: EntryId): boolean;
begin
  return s.entry[e].valid & s.entry[e].ready & !s.entry[e].cancel & !s.pickBusy
    & !(s.merge.valid & s.merge.tracker = s.entry[e].tracker);
end;

function InFlightCopy(t: TrackerId; c: Core): boolean;
begin
  return (s.clearing.valid & s.clearing.tracker = t & s.clearing.copy[c])
    | (s.reply.valid & s.reply.tracker = t & s.reply.kind = REPLY_REISSUE & s.reply.copy[c])
    | (s.sender.valid & s.sender.tracker = t & s.sender.copy[c]);
end;

function EntryFor(t: TrackerId): boolean;
begin
  return exists e: EntryId do s.entry[e].valid & s.entry[e].tracker = t end;
end;

procedure FreeEntry(var n: Block; e: EntryId);
var k: 0..ENTRIES;
begin
  undefine n.entry[e];
  n.entry[e].valid := false;
  for i: EntryId do
    undefine n.older[e][i];
    undefine n.older[i][e];
  end;

  k := 0;
  for i: EntryId do
    if i < n.ageCount & n.age[i] != e then
      n.age[k] := n.age[i];
      k := k + 1;
    end;
  end;
  for i: EntryId do
    if i >= k then undefine n.age[i]; end;
  end;
  n.ageCount := k;
end;

startstate
begin
  undefine s;
  for t: TrackerId do
    s.tracker[t].state := T_BUSY;
    for c: Core do
      s.tracker[t].core[c] := (Snooped(t, c) ? OUTSTANDING : ANSWERED);
      s.tracker[t].mask[c] := false;
    end;
    s.tracker[t].allocations := REALLOCATIONS;
    s.tracker[t].marked := false;
    s.tracker[t].queued := false;
  end;
  for b: Bank do
    s.offer[b].valid := false;
    s.setAside[b] := false;
  end;
  s.grantNext := 0;
  for e: EntryId do s.entry[e].valid := false; end;
  s.ageCount := 0;
  s.pickBusy := false;
  s.pick.valid := false;
  s.clearing.valid := false;
  s.reply.valid := false;
  s.sender.valid := false;
  s.snpCredits := SNP_CREDITS;
  s.merge.valid := false;
  s.nacksLeft := NACKS;
end;

-- one clock cycle with at most one response and one other event in it
ruleset rt: 0..TRACKERS; rc: Core; rk: RspKind; event: Event do
  rule "cycle"
    (rt = NONE_TRACKER -> rc = 0 & rk = ACK)
    & (rt != NONE_TRACKER -> s.tracker[rt].state = T_BUSY & s.tracker[rt].core[rc] = OUTSTANDING
                              & (rk = NACK -> s.nacksLeft > 0))
    & (event < ALLOC_END -> s.tracker[event].state = T_FREE & s.tracker[event].allocations > 0)
    & (event >= ALLOC_END & event < TAKE_END -> s.tracker[event - ALLOC_END].state = T_DONE)
    & (event >= TAKE_END & event < EXPIRE_END -> s.entry[event - TAKE_END].valid & !s.entry[event - TAKE_END].expired)
    & (event = CREDIT_EVENT -> s.snpCredits < SNP_CREDITS)
  ==>
  var at: 0..TRACKERS;
      mt: 0..TRACKERS;
      xe: 0..ENTRIES;
      credit: boolean;
      n: Block;
      nackRow: 0..TRACKERS;
      nackBit: CoreSet;
      p: 0..ENTRIES;
      k: 0..ENTRIES;
      sent: boolean;
      c: Core;
      found: boolean;
      unreserved: 0..ENTRIES;
      b: Bank;
  begin
    at := (event < ALLOC_END ? event : NONE_TRACKER);
    mt := (event >= ALLOC_END & event < TAKE_END ? event - ALLOC_END : NONE_TRACKER);
    xe := (event >= TAKE_END & event < EXPIRE_END ? event - TAKE_END : NONE_ENTRY);
    credit := event = CREDIT_EVENT;
    n := s;

    -- response at the counter stage
    nackRow := NONE_TRACKER;
    for i: Core do nackBit[i] := false; end;
    if rt != NONE_TRACKER then
      if rk = NACK then
        n.tracker[rt].core[rc] := NACKED;
        n.nacksLeft := s.nacksLeft - 1;
        n.tracker[rt].marked := true;
        nackRow := rt;
        nackBit[rc] := true;
      else
        n.tracker[rt].core[rc] := ANSWERED;
        if forall i: Core do n.tracker[rt].core[i] = ANSWERED end then
          if !Empty(s.tracker[rt].mask) then error "completion with bits left in its mask row"; end;
          n.tracker[rt].state := T_DONE;
        end;
      end;
    end;

    -- mask read at the pick
    -- A NACK in the read cycle sets marked again and stays out of the copy.
    if s.pick.valid then
      n.pick.valid := false;
      undefine n.pick.tracker;
      if s.tracker[s.pick.tracker].state = T_BUSY then
        n.clearing.valid := true;
        n.clearing.tracker := s.pick.tracker;
        n.clearing.copy := s.tracker[s.pick.tracker].mask;
        if nackRow != s.pick.tracker then
          n.tracker[s.pick.tracker].marked := false;
        end;
      else
        n.reply.valid := true;
        n.reply.kind := REPLY_DROP;
        n.reply.tracker := s.pick.tracker;
        undefine n.reply.copy;
      end;
    end;

    -- mask write port
    -- A NACK wins the port, and a clear of the same row takes the NACK into its write.
    if s.clearing.valid then
      if Empty(s.clearing.copy) then
        n.clearing.valid := false;
        undefine n.clearing.tracker;
        undefine n.clearing.copy;
        n.reply.valid := true;
        n.reply.kind := REPLY_DROP;
        n.reply.tracker := s.clearing.tracker;
        undefine n.reply.copy;
        n.tracker[s.clearing.tracker].queued := false;
      elsif nackRow != NONE_TRACKER & nackRow != s.clearing.tracker & BankOf(nackRow) = BankOf(s.clearing.tracker) then
        cover "clear waits for a NACK to another row" true;
        n.tracker[nackRow].mask[rc] := true;
      else
        cover "NACK merged into the clear" nackRow = s.clearing.tracker;
        for i: Core do
          if s.clearing.copy[i] then n.tracker[s.clearing.tracker].mask[i] := false; end;
        end;
        if nackRow != NONE_TRACKER then n.tracker[nackRow].mask[rc] := true; end;
        n.clearing.valid := false;
        undefine n.clearing.tracker;
        undefine n.clearing.copy;
        n.reply.valid := true;
        n.reply.kind := REPLY_REISSUE;
        n.reply.tracker := s.clearing.tracker;
        n.reply.copy := s.clearing.copy;
        n.tracker[s.clearing.tracker].queued := false;
      end;
    elsif nackRow != NONE_TRACKER then
      n.tracker[nackRow].mask[rc] := true;
    end;

    -- reply at the top
    if s.reply.valid then
      n.reply.valid := false;
      undefine n.reply.kind;
      undefine n.reply.tracker;
      undefine n.reply.copy;
      if s.reply.kind = REPLY_DROP then
        n.pickBusy := false;
      else
        n.sender.valid := true;
        n.sender.tracker := s.reply.tracker;
        n.sender.copy := s.reply.copy;
      end;
    end;

    -- reissued flits, ascending core order, one per cycle at SNP credit
    sent := false;
    if s.sender.valid & s.snpCredits > 0 then
      found := false;
      for i: Core do
        if !found & s.sender.copy[i] then
          c := i;
          found := true;
        end;
      end;
      if s.tracker[s.sender.tracker].state != T_BUSY then error "reissue to a tracker after its completion"; end;
      if s.tracker[s.sender.tracker].core[c] != NACKED then error "reissue to a core that did not NACK"; end;
      n.tracker[s.sender.tracker].core[c] := OUTSTANDING;
      n.sender.copy[c] := false;
      sent := true;
      if Empty(n.sender.copy) then
        undefine n.sender;
        n.sender.valid := false;
        n.pickBusy := false;
      end;
    end;
    if sent & !credit then n.snpCredits := s.snpCredits - 1; end;
    if !sent & credit then n.snpCredits := s.snpCredits + 1; end;

    -- pick of the oldest ready entry that is not cancelled
    p := NONE_ENTRY;
    for e: EntryId do
      if Candidate(e) & forall j: EntryId do j = e | !Candidate(j) | !s.older[j][e] end then
        if p != NONE_ENTRY then error "two oldest entries"; end;
        p := e;
      end;
    end;
    if p != NONE_ENTRY then
      found := false;
      for i: EntryId do
        if !found & i < s.ageCount then
          if s.age[i] = p then
            found := true;
          elsif Candidate(s.age[i]) then
            error "pick skipped an older ready entry";
          end;
        end;
      end;
      if !s.tracker[s.entry[p].tracker].queued then error "pick of a tracker that is not queued"; end;
      n.pick.valid := true;
      n.pick.tracker := s.entry[p].tracker;
      n.pickBusy := true;
    end;

    -- registered ready and cancel bits
    for e: EntryId do
      if s.entry[e].valid then
        if e = xe then n.entry[e].expired := true; end;
        n.entry[e].ready := s.entry[e].expired & s.snpCredits > 0;
        if s.merge.valid & s.merge.tracker = s.entry[e].tracker then n.entry[e].cancel := true; end;
      end;
    end;
    if p != NONE_ENTRY then FreeEntry(n, p); end;

    -- offers taken into set-aside entries
    for ob: Bank do
      if s.offer[ob].valid & s.setAside[ob] then
        k := NONE_ENTRY;
        for e: EntryId do
          if k = NONE_ENTRY & !s.entry[e].valid & !n.entry[e].valid then k := e; end;
        end;
        if k = NONE_ENTRY then error "retry queue overflow"; end;
        if EntryFor(s.offer[ob].tracker) then error "two entries for one tracker"; end;
        n.entry[k].valid := true;
        n.entry[k].tracker := s.offer[ob].tracker;
        n.entry[k].expired := false;
        n.entry[k].ready := false;
        n.entry[k].cancel := s.merge.valid & s.merge.tracker = s.offer[ob].tracker;
        for i: EntryId do
          if n.entry[i].valid & i != k then
            n.older[i][k] := true;
            n.older[k][i] := false;
          end;
        end;
        n.older[k][k] := false;
        n.age[n.ageCount] := k;
        n.ageCount := n.ageCount + 1;
        n.tracker[s.offer[ob].tracker].queued := true;
        undefine n.offer[ob];
        n.offer[ob].valid := false;
        n.setAside[ob] := false;
      end;
    end;

    -- next offer of each bank
    for ob: Bank do
      if !s.offer[ob].valid then
        found := false;
        for t: TrackerId do
          if !found & BankOf(t) = ob & s.tracker[t].state = T_BUSY & s.tracker[t].marked & !s.tracker[t].queued then
            n.offer[ob].valid := true;
            n.offer[ob].tracker := t;
            found := true;
          end;
        end;
      end;
    end;

    -- free entries set aside for the banks, round-robin
    unreserved := 0;
    for e: EntryId do
      if !s.entry[e].valid then unreserved := unreserved + 1; end;
    end;
    for ob: Bank do
      if s.setAside[ob] then unreserved := unreserved - 1; end;
    end;
    if unreserved > 0 then
      found := false;
      for i: Bank do
        b := (s.grantNext + i) % BANKS;
        if !found & !s.setAside[b] then
          n.setAside[b] := true;
          n.grantNext := (b + 1) % BANKS;
          found := true;
        end;
      end;
    end;

    -- completion taken into the merge register, tracker freed
    if mt != NONE_TRACKER then
      n.merge.valid := true;
      n.merge.tracker := mt;
      if s.tracker[mt].marked | s.tracker[mt].queued then error "completion with a retry still pending"; end;
      n.tracker[mt].state := T_FREE;
      undefine n.tracker[mt].core;
      undefine n.tracker[mt].marked;
      undefine n.tracker[mt].queued;
    else
      undefine n.merge;
      n.merge.valid := false;
    end;

    -- allocation by the directory
    if at != NONE_TRACKER then
      n.tracker[at].state := T_BUSY;
      for i: Core do n.tracker[at].core[i] := (Snooped(at, i) ? OUTSTANDING : ANSWERED); end;
      n.tracker[at].allocations := s.tracker[at].allocations - 1;
      n.tracker[at].marked := false;
      n.tracker[at].queued := false;
    end;

    s := n;
  end;
end;

-- properties

invariant "no NACK lost between read and clear"
  forall t: TrackerId do forall c: Core do
    s.tracker[t].state = T_BUSY & s.tracker[t].core[c] = NACKED
    -> s.tracker[t].mask[c] | InFlightCopy(t, c)
  end end;

invariant "every NACK in a mask row will be picked"
  forall t: TrackerId do
    s.tracker[t].state = T_BUSY & !Empty(s.tracker[t].mask)
    -> s.tracker[t].marked | s.tracker[t].queued
  end;

invariant "retry entries only for busy trackers"
  forall e: EntryId do
    s.entry[e].valid -> s.tracker[s.entry[e].tracker].state = T_BUSY
  end;

invariant "queued only with an entry or a pick in progress"
  forall t: TrackerId do
    s.tracker[t].state = T_BUSY & s.tracker[t].queued
    -> EntryFor(t) | (s.pick.valid & s.pick.tracker = t) | (s.clearing.valid & s.clearing.tracker = t)
  end;

invariant "age list holds every valid entry once"
  forall e: EntryId do
    s.entry[e].valid -> exists i: EntryId do i < s.ageCount & s.age[i] = e end
  end
  & forall i: EntryId do i < s.ageCount -> s.entry[s.age[i]].valid end;

cover "queue full"
  forall e: EntryId do s.entry[e].valid end;

cover "offer held while the queue is full"
  (forall e: EntryId do s.entry[e].valid end) & (exists b: Bank do s.offer[b].valid end);

liveness "every snoop is answered"
  forall t: TrackerId do s.tracker[t].state != T_BUSY end;
