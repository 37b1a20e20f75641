-- Steatite-LL transmit and replay pipelines, one rule per clk_ll cycle

const
  SEQ_NUMBERS: 10;
  MAX_UNACKED: SEQ_NUMBERS - 1;
  UNNUMBERED: 2;
  LLCRD_RESERVE: 2;
  MAX_DRS: 3;
  MAX_ACKS: 1;
  REPLAY_BOUND: 14;

  -- readings of the specification
  HEADER_KEEPS_RESERVE: true;
  RESUME_AFTER_MUX: true;

  -- hardware measures against the plan review's hazards
  HOLD_MACRO_ADDRESS: true;
  DRAIN_BEFORE_READ: true;

  -- Numbers are shifted after every cycle so that the ack pointer is 0.
  -- Turn it off to read a counterexample in absolute numbers.
  REBASE: true;

type
  SeqNum: 0..SEQ_NUMBERS-1;
  Serial: 0..2*SEQ_NUMBERS-1;
  DrsCount: 0..MAX_DRS;
  CycleCount: 0..REPLAY_BOUND;
  Pick: 0..SEQ_NUMBERS-1;

  -- An LLCRD travels as HEADER, since the pipeline treats both alike.
  -- REPLAYED marks a flit read back from the replay buffer, whose own kind
  -- the model does not keep.
  FlitKind: enum { HEADER, ALL_DATA, REPLAYED, RETRY_ACK };

  -- serial is the sequence number with one more bit, so that a wrapped
  -- number can be told apart; for a RETRY.Ack it is the first flit replayed
  Flit: record
    valid: boolean;
    kind: FlitKind;
    serial: Serial;
    empty: boolean;
    timed: boolean;
  end;

  ReadSlot: record
    valid: boolean;
    addr: SeqNum;
  end;

  RetryState: enum { IDLE, DRAIN, READ, TAIL };

  -- HEADER_FLIT carries NDR only
  Choice: enum { NOTHING, LLCRD_FLIT, HEADER_FLIT, HEADER_1_DRS, HEADER_2_DRS, HEADER_3_DRS };

var
  ready_q: boolean;

  -- packer
  next_serial: Serial;
  committed: DrsCount;

  -- T0..T4, west port register and its skid
  stage: array [0..4] of Flit;
  port: Flit;
  skid: Flit;

  -- macros
  staging_out: Serial;
  ram: array [SeqNum] of Serial;
  ram_out: Serial;

  -- replay buffer pointers and read pipeline
  write_ptr: Serial;
  ack_ptr: Serial;
  read_slot: ReadSlot;
  capture: Flit;
  corrected: Flit;

  -- retry_ctrl
  retry: RetryState;
  replay_ptr: Serial;
  ack_due: boolean;
  ack_serial: Serial;
  ack_empty: boolean;

  -- RETRY.Req in R1..R3
  request: array [1..3] of boolean;
  request_ready_high: boolean;

  -- checking state, not in the hardware
  expect: Serial;
  high_water: Serial;
  timing: boolean;
  elapsed: CycleCount;
  awaiting_flit: boolean;
  met_three: boolean;

-- sequence arithmetic

function Next(n: Serial): Serial;
begin
  return (n + 1) % (2*SEQ_NUMBERS);
end;

function Distance(from: Serial; upto: Serial): Serial;
begin
  return (upto + 2*SEQ_NUMBERS - from) % (2*SEQ_NUMBERS);
end;

function Unacked(): Serial;
begin
  return Distance(ack_ptr, write_ptr);
end;

function FreeEntries(): -UNNUMBERED..MAX_UNACKED;
begin
  return MAX_UNACKED - Unacked() - UNNUMBERED;
end;

function Behind(n: Serial; reference: Serial): boolean;
begin
  return Distance(n, reference) >= 1 & Distance(n, reference) < SEQ_NUMBERS;
end;

function Invalid(): Flit;
var f: Flit;
begin
  undefine f;
  f.valid := false;
  return f;
end;

-- packer rules

function DrsOf(choice: Choice): DrsCount;
begin
  switch choice
  case HEADER_1_DRS:
    return 1;
  case HEADER_2_DRS:
    return 2;
  case HEADER_3_DRS:
    return 3;
  else
    return 0;
  end;
end;

-- The specification limits only the DRS count by the free entries, so an
-- NDR-only header flit gets no space check unless HEADER_KEEPS_RESERVE is set.
function DecisionAllowed(choice: Choice): boolean;
begin
  switch choice
  case NOTHING:
    return true;
  case LLCRD_FLIT:
    return FreeEntries() >= 1;
  case HEADER_FLIT:
    return !HEADER_KEEPS_RESERVE | FreeEntries() >= 1 + LLCRD_RESERVE;
  else
    return DrsOf(choice) <= MAX_DRS & DrsOf(choice) <= FreeEntries() - 1 - LLCRD_RESERVE;
  end;
end;

function PackerFree(): boolean;
begin
  return ready_q & retry = IDLE & committed = 0;
end;

-- pins

procedure Observe(f: Flit);
begin
  if f.kind = RETRY_ACK then
    expect := f.serial;
  else
    assert f.serial = expect "flit out of order at the pins";
    expect := Next(expect);
    if !Behind(f.serial, high_water) then
      high_water := Next(f.serial);
    end;
  end;
end;

procedure CheckLatency(f: Flit; ready: boolean);
begin
  if !timing then
    return;
  end;
  if !ready then
    timing := false;
    return;
  end;
  if f.valid then
    if !awaiting_flit & f.kind = RETRY_ACK & f.timed then
      if f.empty then
        timing := false;
      else
        awaiting_flit := true;
      end;
    elsif awaiting_flit & f.kind != RETRY_ACK then
      cover "first replayed flit after a request that met three committed all-data flits" met_three;
      timing := false;
    end;
  end;
end;

-- rebase

function Back(n: Serial; offset: Serial): Serial;
begin
  return (n + 2*SEQ_NUMBERS - offset) % (2*SEQ_NUMBERS);
end;

procedure BackFlit(var f: Flit; offset: Serial);
begin
  if f.valid then
    f.serial := Back(f.serial, offset);
  end;
end;

procedure Rebase();
var offset: Serial;
    old: array [SeqNum] of Serial;
begin
  offset := ack_ptr;
  if !REBASE | offset = 0 then
    return;
  end;

  ack_ptr := 0;
  write_ptr := Back(write_ptr, offset);
  next_serial := Back(next_serial, offset);
  expect := Back(expect, offset);
  high_water := Back(high_water, offset);
  for i: 0..4 do
    BackFlit(stage[i], offset);
  end;
  BackFlit(port, offset);
  BackFlit(skid, offset);
  BackFlit(capture, offset);
  BackFlit(corrected, offset);
  if !isundefined(staging_out) then
    staging_out := Back(staging_out, offset);
  end;
  if !isundefined(ram_out) then
    ram_out := Back(ram_out, offset);
  end;
  old := ram;
  for n: SeqNum do
    if isundefined(old[(n + offset) % SEQ_NUMBERS]) then
      undefine ram[n];
    else
      ram[n] := Back(old[(n + offset) % SEQ_NUMBERS], offset);
    end;
  end;
  if read_slot.valid then
    read_slot.addr := Back(read_slot.addr, offset) % SEQ_NUMBERS;
  end;
  if !isundefined(replay_ptr) then
    replay_ptr := Back(replay_ptr, offset);
  end;
  if !isundefined(ack_serial) then
    ack_serial := Back(ack_serial, offset);
  end;
end;

-- one clk_ll cycle

procedure Clock(ready: boolean; acks: 0..MAX_ACKS; arriving: boolean; pick: Pick; choice: Choice);
var advance: boolean;
    taken: boolean;
    drained: boolean;
    writing: boolean;
    reading: boolean;
    holding: boolean;
    read_addr: SeqNum;
    honour: boolean;
    offset: SeqNum;
    replay_start: Serial;
    mux: Flit;
    decided: Flit;
    next_staging: Serial;
    next_ram_out: Serial;
begin
  advance := ready_q;

  -- Window check on the RETRY.Req in R3, with this cycle's pointers. Its
  -- number is picked here, from one below the oldest unacknowledged flit up
  -- to the one after the newest flit that has left the pins.
  honour := false;
  if request[3] then
    offset := (pick + SEQ_NUMBERS - 1) % SEQ_NUMBERS;
    honour := offset <= Unacked();
    replay_start := (ack_ptr + offset) % (2*SEQ_NUMBERS);
  end;

  -- west port, the only user of tx_flit_ready
  taken := port.valid & ready;
  if taken then
    Observe(port);
  end;
  if taken then
    CheckLatency(port, ready);
  else
    CheckLatency(Invalid(), ready);
  end;

  -- macro use this cycle
  drained := !DRAIN_BEFORE_READ
    | (!stage[0].valid & !stage[1].valid & !stage[2].valid & !stage[3].valid);
  writing := advance & stage[3].valid;
  reading := false;
  if advance & (retry = READ | (retry = DRAIN & drained)) then
    reading := replay_ptr != write_ptr;
  end;
  holding := !advance & read_slot.valid & HOLD_MACRO_ADDRESS;
  assert !(writing & (reading | holding)) "replay read meets a write";
  if reading then
    read_addr := replay_ptr % SEQ_NUMBERS;
  end;

  -- packer decision in T0
  decided := Invalid();
  if advance & retry = IDLE then
    if committed > 0 then
      decided.valid := true;
      decided.kind := ALL_DATA;
      committed := committed - 1;
    elsif choice != NOTHING then
      decided.valid := true;
      decided.kind := HEADER;
      committed := DrsOf(choice);
    end;
    if decided.valid then
      decided.serial := next_serial;
      next_serial := Next(next_serial);
    end;
  end;

  -- transmit mux
  mux := Invalid();
  if advance then
    if stage[4].valid then
      assert !corrected.valid "transmit mux conflict";
      mux := stage[4];
    elsif corrected.valid then
      mux := corrected;
    elsif ack_due & retry != DRAIN then
      mux.valid := true;
      mux.kind := RETRY_ACK;
      mux.serial := ack_serial;
      mux.empty := ack_empty;
      mux.timed := timing;
      ack_due := false;
      undefine ack_serial;
      undefine ack_empty;
    end;
  end;

  -- west port register and skid
  if !port.valid | taken then
    if skid.valid then
      port := skid;
      skid := mux;
    else
      port := mux;
    end;
  else
    if mux.valid then
      assert !skid.valid "skid overflow";
      cover "skid holds a flit" true;
      skid := mux;
    end;
  end;

  -- macro outputs for the next cycle
  undefine next_ram_out;
  if reading then
    if !isundefined(ram[read_addr]) then
      next_ram_out := ram[read_addr];
    end;
  elsif holding then
    if !isundefined(ram[read_slot.addr]) then
      next_ram_out := ram[read_slot.addr];
    end;
  end;
  undefine next_staging;
  if decided.valid & decided.kind = ALL_DATA then
    next_staging := decided.serial;
  elsif !advance & HOLD_MACRO_ADDRESS & stage[0].valid & stage[0].kind = ALL_DATA then
    next_staging := stage[0].serial;
  end;

  -- replay read pipeline
  if advance then
    corrected := capture;
    if read_slot.valid then
      assert !isundefined(ram_out) "replay read data lost";
      capture.valid := true;
      capture.kind := REPLAYED;
      capture.serial := ram_out;
      undefine capture.empty;
      undefine capture.timed;
    else
      capture := Invalid();
    end;
    if reading then
      read_slot.valid := true;
      read_slot.addr := read_addr;
    else
      undefine read_slot;
      read_slot.valid := false;
    end;
  end;

  -- T0..T4, with the replay write from T3 and the stamp into T2
  if advance then
    if stage[3].valid then
      ram[stage[3].serial % SEQ_NUMBERS] := stage[3].serial;
    end;
    stage[4] := stage[3];
    stage[3] := stage[2];
    if stage[1].valid then
      assert stage[1].serial = write_ptr "flit stamped out of order";
      write_ptr := Next(write_ptr);
    end;
    stage[2] := stage[1];
    if stage[0].valid & stage[0].kind = ALL_DATA then
      assert !isundefined(staging_out) "DRS line lost";
      assert staging_out = stage[0].serial "wrong DRS line";
    end;
    stage[1] := stage[0];
    stage[0] := decided;
  end;
  if isundefined(next_staging) then
    undefine staging_out;
  else
    staging_out := next_staging;
  end;
  if isundefined(next_ram_out) then
    undefine ram_out;
  else
    ram_out := next_ram_out;
  end;

  -- acks received
  ack_ptr := (ack_ptr + acks) % (2*SEQ_NUMBERS);
  assert Distance(ack_ptr, write_ptr) <= MAX_UNACKED
    "more flits unacknowledged than the sequence space allows";

  -- retry_ctrl: a RETRY.Req decided in R3, else the replay steps
  if honour then
    cover "request during a replay" retry != IDLE;
    retry := DRAIN;
    replay_ptr := replay_start;
    ack_due := true;
    ack_serial := replay_ptr;
    undefine ack_empty;
    if port.valid & port.kind = RETRY_ACK then
      port.timed := false;
    end;
    if skid.valid & skid.kind = RETRY_ACK then
      skid.timed := false;
    end;
    undefine read_slot;
    read_slot.valid := false;
    capture := Invalid();
    corrected := Invalid();
    undefine ram_out;

    timing := request_ready_high & ready;
    if timing then
      elapsed := 3;
      awaiting_flit := false;
      met_three := committed = 3;
    else
      undefine elapsed;
      undefine awaiting_flit;
      undefine met_three;
    end;
  else
    if (retry = DRAIN & advance & drained) | retry = READ then
      if retry = DRAIN then
        ack_empty := replay_ptr = write_ptr;
        cover "empty RETRY.Ack" ack_empty;
        retry := READ;
      end;
      if reading then
        replay_ptr := Next(replay_ptr);
      end;
      if replay_ptr = write_ptr then
        if RESUME_AFTER_MUX then
          retry := TAIL;
        else
          retry := IDLE;
          undefine replay_ptr;
        end;
      end;
    end;
    if retry = TAIL & !ack_due & !read_slot.valid & !capture.valid & !corrected.valid then
      retry := IDLE;
      undefine replay_ptr;
    end;
  end;

  -- latency count
  if timing then
    assert elapsed < REPLAY_BOUND "first replayed flit later than the bound";
    elapsed := elapsed + 1;
  else
    undefine elapsed;
    undefine awaiting_flit;
    undefine met_three;
  end;

  -- R1..R3
  request[3] := request[2];
  request[2] := request[1];
  request[1] := arriving;
  if arriving then
    request_ready_high := ready;
  elsif request[2] | request[3] then
    request_ready_high := request_ready_high & ready;
  else
    undefine request_ready_high;
  end;

  ready_q := ready;
  Rebase();
end;

-- environment limits

-- A far end sends its next RETRY.Req only after a timeout or a RETRY.Ack,
-- so two requests are taken to be at least three cycles apart.
function ArrivalAllowed(arriving: boolean): boolean;
begin
  return !arriving | !(request[1] | request[2] | request[3]);
end;

function InputsAllowed(acks: 0..MAX_ACKS; arriving: boolean; choice: Choice): boolean;
begin
  return acks <= Distance(ack_ptr, high_water)
    & ArrivalAllowed(arriving)
    & (choice = NOTHING | PackerFree())
    & DecisionAllowed(choice);
end;

startstate
begin
  ready_q := true;
  next_serial := 0;
  committed := 0;
  for i: 0..4 do
    stage[i] := Invalid();
  end;
  port := Invalid();
  skid := Invalid();
  undefine staging_out;
  undefine ram;
  undefine ram_out;
  write_ptr := 0;
  ack_ptr := 0;
  undefine read_slot;
  read_slot.valid := false;
  capture := Invalid();
  corrected := Invalid();
  retry := IDLE;
  undefine replay_ptr;
  ack_due := false;
  undefine ack_serial;
  undefine ack_empty;
  for i: 1..3 do
    request[i] := false;
  end;
  undefine request_ready_high;
  expect := 0;
  high_water := 0;
  timing := false;
  undefine elapsed;
  undefine awaiting_flit;
  undefine met_three;
end;

ruleset ready: boolean; acks: 0..MAX_ACKS; arriving: boolean; choice: Choice do

  rule "cycle"
    !request[3] & InputsAllowed(acks, arriving, choice)
  ==>
  begin
    Clock(ready, acks, arriving, 0, choice);
  end;

  ruleset pick: Pick do
    rule "cycle with RETRY.Req in R3"
      request[3] & pick <= Distance(ack_ptr, high_water) + 1
      & InputsAllowed(acks, arriving, choice)
    ==>
    begin
      Clock(ready, acks, arriving, pick, choice);
    end;
  end;

end;
