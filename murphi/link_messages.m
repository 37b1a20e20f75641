-- Steatite-LL retry and ack messages between two link layers

const
  SEQ_NUMBERS: 8;
  MAX_UNACKED: SEQ_NUMBERS - 1;
  LLCRD_RESERVE: 2;
  AK_MAX: 3;
  LLCRD_ACKS: 2;
  RETRY_SENDS: 4;
  CHANNEL_DEPTH: 1;

  -- faults per run
  MAX_FAULTS: 2;
  DROP_RETRYABLE: false;
  DROP_RETRY: false;

  -- Each direction's numbers are shifted after every rule so that its ack
  -- pointer is 0. The protocol only compares numbers modulo the sequence
  -- space, so this removes 2*SEQ_NUMBERS copies of every state per direction.
  -- Turn it off to read a counterexample in absolute numbers.
  REBASE: true;

  -- readings of the specification
  HEADER_KEEPS_RESERVE: true;
  ACK_IN_NORMAL_SETS_INSEQ: true;

type
  Side: scalarset(2);
  SeqNum: 0..SEQ_NUMBERS-1;
  Serial: 0..2*SEQ_NUMBERS-1;
  AckCount: 0..AK_MAX;
  Backlog: 0..MAX_UNACKED;
  FaultCount: 0..MAX_FAULTS;

  FlitKind: enum { HEADER, LLCRD, RETRY_REQ, RETRY_ACK };

  -- serial is a checking field that the hardware never sees: the sequence
  -- number with one more bit, so that a wrapped number can be told apart
  Flit: record
    kind: FlitKind;
    serial: Serial;
    ak: AckCount;
    seq: SeqNum;
    empty: boolean;
  end;

  Channel: record
    count: 0..CHANNEL_DEPTH;
    slot: array [0..CHANNEL_DEPTH-1] of Flit;
  end;

  Entry: record
    kind: FlitKind;
    ak: AckCount;
  end;

  RxState: enum { NORMAL, RETRY_WAIT, LINK_DOWN };

  LinkLayer: record
    -- transmit and remote retry
    write_ptr: Serial;
    ack_ptr: Serial;
    entry: array [SeqNum] of Entry;
    replaying: boolean;
    replay_ptr: Serial;
    ack_due: boolean;
    ack_seq: SeqNum;
    ack_empty: boolean;
    credits_owed: boolean;

    -- receive and local retry
    rx: RxState;
    eseq: Serial;
    inseq: SeqNum;
    acks_owed: Backlog;
    req_due: boolean;
    req_sends: 0..RETRY_SENDS;
  end;

var
  link: array [Side] of LinkLayer;
  wire: array [Side] of Channel;
  faults: FaultCount;

-- helpers

function Peer(s: Side): Side;
begin
  for t: Side do
    if t != s then
      return t;
    end;
  end;
  return s;
end;

function Next(n: Serial): Serial;
begin
  return (n + 1) % (2*SEQ_NUMBERS);
end;

function Distance(from: Serial; upto: Serial): Serial;
begin
  return (upto + 2*SEQ_NUMBERS - from) % (2*SEQ_NUMBERS);
end;

function Unacked(s: Side): Serial;
begin
  return Distance(link[s].ack_ptr, link[s].write_ptr);
end;

function FreeEntries(s: Side): Serial;
begin
  return MAX_UNACKED - Unacked(s);
end;

function CanSend(s: Side): boolean;
begin
  return link[s].rx != LINK_DOWN & wire[s].count < CHANNEL_DEPTH;
end;

function PackerFree(s: Side): boolean;
begin
  return CanSend(s) & !link[s].replaying & !link[s].ack_due;
end;

function ReplyOnItsWay(s: Side): boolean;
var p: Side;
begin
  p := Peer(s);
  if link[p].ack_due then
    return true;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < wire[s].count & wire[s].slot[i].kind = RETRY_REQ then
      return true;
    end;
    if i < wire[p].count & wire[p].slot[i].kind = RETRY_ACK then
      return true;
    end;
  end;
  return false;
end;

function Back(n: Serial; offset: Serial): Serial;
begin
  return (n + 2*SEQ_NUMBERS - offset) % (2*SEQ_NUMBERS);
end;

procedure Rebase(s: Side);
var offset: Serial;
    p: Side;
    old: array [SeqNum] of Entry;
begin
  offset := link[s].ack_ptr;
  if !REBASE | offset = 0 then
    return;
  end;
  p := Peer(s);

  link[s].write_ptr := Back(link[s].write_ptr, offset);
  link[s].ack_ptr := 0;
  if !isundefined(link[s].replay_ptr) then
    link[s].replay_ptr := Back(link[s].replay_ptr, offset);
  end;
  if !isundefined(link[s].ack_seq) then
    link[s].ack_seq := Back(link[s].ack_seq, offset) % SEQ_NUMBERS;
  end;
  old := link[s].entry;
  for n: SeqNum do
    link[s].entry[n] := old[(n + offset) % SEQ_NUMBERS];
  end;

  link[p].eseq := Back(link[p].eseq, offset);
  if !isundefined(link[p].inseq) then
    link[p].inseq := Back(link[p].inseq, offset) % SEQ_NUMBERS;
  end;

  for i: 0..CHANNEL_DEPTH-1 do
    if i < wire[s].count & wire[s].slot[i].kind != RETRY_REQ then
      wire[s].slot[i].serial := Back(wire[s].slot[i].serial, offset);
      if wire[s].slot[i].kind = RETRY_ACK then
        wire[s].slot[i].seq := Back(wire[s].slot[i].seq, offset) % SEQ_NUMBERS;
      end;
    end;
    if i < wire[p].count & wire[p].slot[i].kind = RETRY_REQ then
      wire[p].slot[i].serial := Back(wire[p].slot[i].serial, offset);
      wire[p].slot[i].seq := Back(wire[p].slot[i].seq, offset) % SEQ_NUMBERS;
    end;
  end;
end;

procedure Settle();
begin
  for s: Side do
    Rebase(s);
  end;
end;

procedure Push(s: Side; f: Flit);
begin
  assert wire[s].count < CHANNEL_DEPTH "channel overflow";
  wire[s].slot[wire[s].count] := f;
  wire[s].count := wire[s].count + 1;
end;

procedure Pop(s: Side);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < wire[s].count then
      wire[s].slot[i] := wire[s].slot[i+1];
    end;
  end;
  wire[s].count := wire[s].count - 1;
  undefine wire[s].slot[wire[s].count];
end;

-- new retryable flits

procedure SendNew(s: Side; kind: FlitKind);
var f: Flit;
    n: SeqNum;
begin
  undefine f;
  n := link[s].write_ptr % SEQ_NUMBERS;
  f.kind := kind;
  f.serial := link[s].write_ptr;
  if link[s].acks_owed > AK_MAX then
    f.ak := AK_MAX;
  else
    f.ak := link[s].acks_owed;
  end;
  link[s].acks_owed := link[s].acks_owed - f.ak;
  link[s].credits_owed := false;
  link[s].entry[n].kind := kind;
  link[s].entry[n].ak := f.ak;
  link[s].write_ptr := Next(link[s].write_ptr);
  assert Unacked(s) <= MAX_UNACKED "more flits unacknowledged than the sequence space allows";
  Push(s, f);
end;

-- acks received free the oldest entries

procedure TakeAcks(s: Side; count: AckCount);
begin
  assert count <= Unacked(s) "ack for a flit that was never sent";
  for i: 1..AK_MAX do
    if i <= count then
      undefine link[s].entry[link[s].ack_ptr % SEQ_NUMBERS];
      link[s].ack_ptr := Next(link[s].ack_ptr);
    end;
  end;
end;

-- remote retry

procedure TakeRetryReq(s: Side; f: Flit);
var offset: SeqNum;
    requester: Side;
begin
  requester := Peer(s);
  offset := (f.seq + SEQ_NUMBERS - link[s].ack_ptr % SEQ_NUMBERS) % SEQ_NUMBERS;
  if offset <= Unacked(s) then
    link[s].ack_due := true;
    link[s].ack_seq := f.seq;
    link[s].ack_empty := (offset = Unacked(s));
    if offset < Unacked(s) then
      link[s].replaying := true;
      link[s].replay_ptr := (link[s].ack_ptr + offset) % (2*SEQ_NUMBERS);
    else
      link[s].replaying := false;
      undefine link[s].replay_ptr;
    end;
  else
    -- a stale request from an earlier retry may fall outside the window
    assert !(link[requester].rx = RETRY_WAIT & link[requester].eseq = f.serial)
      "RETRY.Req ignored while its sender still waits for it";
  end;
end;

-- local retry

procedure EnterRetryWait(s: Side);
begin
  link[s].rx := RETRY_WAIT;
  link[s].req_due := true;
  link[s].req_sends := 0;
  undefine link[s].inseq;
end;

procedure TakeRetryAck(s: Side; f: Flit);
begin
  assert Distance(f.serial, link[s].eseq) < SEQ_NUMBERS "RETRY.Ack ahead of the receiver";
  if link[s].rx = RETRY_WAIT then
    link[s].rx := NORMAL;
    link[s].inseq := f.seq;
    link[s].req_due := false;
    undefine link[s].req_sends;
  elsif ACK_IN_NORMAL_SETS_INSEQ then
    link[s].inseq := f.seq;
  end;
end;

procedure TakeRetryable(s: Side; f: Flit);
var sender: Side;
begin
  sender := Peer(s);
  if link[s].rx != NORMAL then
    return;
  end;

  if link[s].inseq = link[s].eseq % SEQ_NUMBERS then
    assert f.serial = link[s].eseq "flit accepted out of order";
    link[s].eseq := Next(link[s].eseq);
    link[s].inseq := (link[s].inseq + 1) % SEQ_NUMBERS;
    assert link[s].acks_owed < MAX_UNACKED "acks owed overflow";
    link[s].acks_owed := link[s].acks_owed + 1;
    if f.kind = HEADER then
      link[s].credits_owed := true;
    end;
    TakeAcks(s, f.ak);

    -- The sender's copy can only come back as a duplicate now, so the
    -- model forgets its contents to keep the state space small.
    undefine link[sender].entry[f.serial % SEQ_NUMBERS];
  else
    assert Distance(f.serial, link[s].eseq) >= 1 & Distance(f.serial, link[s].eseq) < SEQ_NUMBERS
      "flit dropped as a duplicate but never accepted";
    link[s].inseq := (link[s].inseq + 1) % SEQ_NUMBERS;
  end;
end;

-- start

startstate
begin
  for s: Side do
    undefine link[s];
    link[s].write_ptr := 0;
    link[s].ack_ptr := 0;
    link[s].replaying := false;
    link[s].ack_due := false;
    link[s].credits_owed := true;
    link[s].rx := NORMAL;
    link[s].eseq := 0;
    link[s].inseq := 0;
    link[s].acks_owed := 0;
    link[s].req_due := false;
    undefine wire[s];
    wire[s].count := 0;
  end;
  faults := 0;
end;

ruleset s: Side do

  -- transmit

  rule "header flit"
    PackerFree(s)
    & (HEADER_KEEPS_RESERVE -> FreeEntries(s) >= 1 + LLCRD_RESERVE)
  ==>
  begin
    SendNew(s, HEADER);
  end;

  rule "LLCRD"
    PackerFree(s)
    & FreeEntries(s) >= 1
    & (link[s].credits_owed | link[s].acks_owed >= LLCRD_ACKS)
  ==>
  begin
    SendNew(s, LLCRD);
  end;

  rule "RETRY.Ack"
    CanSend(s) & link[s].ack_due
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := RETRY_ACK;
    f.seq := link[s].ack_seq;
    f.empty := link[s].ack_empty;
    if link[s].replaying then
      f.serial := link[s].replay_ptr;
    else
      f.serial := link[s].write_ptr;
    end;
    Push(s, f);
    link[s].ack_due := false;
    undefine link[s].ack_seq;
    undefine link[s].ack_empty;
  end;

  rule "replayed flit"
    CanSend(s) & link[s].replaying & !link[s].ack_due
  ==>
  var f: Flit;
      n: SeqNum;
  begin
    undefine f;
    n := link[s].replay_ptr % SEQ_NUMBERS;
    f.serial := link[s].replay_ptr;
    if isundefined(link[s].entry[n].kind) then
      f.kind := HEADER;
    else
      f.kind := link[s].entry[n].kind;
      f.ak := link[s].entry[n].ak;
    end;
    Push(s, f);
    link[s].replay_ptr := Next(link[s].replay_ptr);
    if link[s].replay_ptr = link[s].write_ptr then
      link[s].replaying := false;
      undefine link[s].replay_ptr;
    end;
  end;

  rule "RETRY.Req"
    CanSend(s) & link[s].req_due
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := RETRY_REQ;
    f.seq := link[s].eseq % SEQ_NUMBERS;
    f.serial := link[s].eseq;
    Push(s, f);
    link[s].req_due := false;
    link[s].req_sends := link[s].req_sends + 1;
  end;

  -- A timeout while the reply is still on its way stands for a RETRY.Ack
  -- delayed past the timer, so it is counted as a fault.
  rule "retry timeout"
    link[s].rx = RETRY_WAIT & !link[s].req_due
    & (!ReplyOnItsWay(s) | faults < MAX_FAULTS)
  ==>
  begin
    if ReplyOnItsWay(s) then
      faults := faults + 1;
    end;
    if link[s].req_sends = RETRY_SENDS then
      link[s].rx := LINK_DOWN;
      undefine link[s].req_sends;
    else
      link[s].req_due := true;
    end;
  end;

  -- channel from s to its peer

  rule "deliver"
    wire[s].count > 0
  ==>
  var f: Flit;
      p: Side;
  begin
    f := wire[s].slot[0];
    p := Peer(s);
    Pop(s);
    if link[p].rx != LINK_DOWN then
      switch f.kind
      case HEADER, LLCRD:
        TakeRetryable(p, f);
      case RETRY_REQ:
        TakeRetryReq(p, f);
      case RETRY_ACK:
        TakeRetryAck(p, f);
      end;
    end;
    Settle();
  end;

  rule "corrupt"
    wire[s].count > 0 & faults < MAX_FAULTS
  ==>
  var p: Side;
  begin
    p := Peer(s);
    Pop(s);
    faults := faults + 1;
    if link[p].rx = NORMAL then
      EnterRetryWait(p);
    end;
  end;

  rule "drop"
    wire[s].count > 0 & faults < MAX_FAULTS
    & ((wire[s].slot[0].kind = HEADER | wire[s].slot[0].kind = LLCRD) -> DROP_RETRYABLE)
    & ((wire[s].slot[0].kind = RETRY_REQ | wire[s].slot[0].kind = RETRY_ACK) -> DROP_RETRY)
  ==>
  begin
    Pop(s);
    faults := faults + 1;
  end;

end;

-- properties

invariant "link never goes down"
  forall s: Side do link[s].rx != LINK_DOWN end;

invariant "acks owed match unacknowledged flits"
  forall s: Side do link[s].acks_owed <= Unacked(Peer(s)) end;

liveness "link settles with every flit delivered"
  forall s: Side do
    link[s].rx = NORMAL & !link[s].req_due & !link[s].ack_due & !link[s].replaying
    & wire[s].count = 0
    & link[Peer(s)].eseq = link[s].write_ptr
    & FreeEntries(s) >= 1 + LLCRD_RESERVE
  end;
