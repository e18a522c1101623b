const
  QUEUE: 2;
  BUFFER: 2;
  MAX_COUNT: 2;
  PERIOD: 4;
  OLDEST: 6;

  -- 0 for the checked rules, 1 to send INIT2 only on the cadence and enter RUN at once,
  -- 2 to grant free entries at every received code, 3 to add the init grant to the held count,
  -- 4 to leave INIT1 on a received code before any INIT1 was sent,
  -- 5 to grant free entries at RUN entry while records are held, 6 to start a far frame on any credit,
  -- 7 to keep the grant waiting for ever, 8 to end the wait at the first release with the free entries,
  -- 9 to return releases during the wait
  VARIANT: 0;

type
  Side: 0..1;
  Age: 0..OLDEST;
  Count: 0..QUEUE;
  CreditCount: 0..3 * QUEUE;
  Phase: 0..PERIOD - 1;
  LinkState: enum { DISABLED, INIT1, INIT2, RUN };
  FlitKind: enum { IDLE, INIT1_FLIT, INIT2_FLIT, HEADER, RECORD_FLIT, TAIL, BAD_TAIL, BOUND, BOUND_TAIL, BAD_BOUND_TAIL };
  FramerMode: enum { F_IDLE, F_RECORDS, F_TAIL, F_BOUND_TAIL };
  DeframerMode: enum { D_IDLE, D_RECORDS, D_TAIL, D_BOUND_TAIL };

  Flit: record
    kind: FlitKind;
    count: 1..MAX_COUNT;
    age: Age;
    first: boolean;
    far: boolean;
    credit: boolean;
  end;

  Link: record
    state: LinkState;
    enabled: boolean;
    phase: Phase;
    sent_init1: boolean;
    peer_code: boolean;
    sent_init2: boolean;
    final_init2: boolean;
  end;

var
  link: array [Side] of Link;
  wire: array [Side] of Flit;

  -- framer of end 0
  credits: CreditCount;
  buffer: array [0..BUFFER - 1] of Age;
  far: array [0..BUFFER - 1] of boolean;
  buffered: 0..BUFFER;
  sent_in_run: boolean;
  framer: FramerMode;
  frame_left: 0..MAX_COUNT;
  last_bound: Age;

  -- deframer and queue of end 1
  deframer: DeframerMode;
  records_left: 0..MAX_COUNT;
  pending_bound: Age;
  written: Count;
  committed: Count;
  credit_return: CreditCount;
  grant_waits: boolean;
  last_written: Age;
  last_committed: Age;
  horizon: Age;

  calm: boolean;
  delivered: boolean;
  first_found_records: boolean;
  far_found_records: boolean;

-- ages count back from the next record (0), so a smaller age is a younger record
procedure Older(var age: Age);
begin
  if !isundefined(age) then
    if age < OLDEST then
      age := age + 1;
    endif;
  endif;
end;

procedure AgeAll();
begin
  for i: 0..BUFFER - 1 do
    if i < buffered then
      assert buffer[i] < OLDEST - 1 "record age out of range";
      Older(buffer[i]);
    endif;
  endfor;
  for e: Side do
    if wire[e].kind = RECORD_FLIT | wire[e].kind = BOUND then
      assert wire[e].age < OLDEST - 1 "flit age out of range";
      Older(wire[e].age);
    endif;
  endfor;
  Older(last_bound);
  Older(pending_bound);
  Older(last_written);
  Older(last_committed);
  Older(horizon);
end;

function Bound(): Age;
begin
  if buffered > 0 then
    return buffer[0];
  endif;
  return 0;
end;

function Free(): Count;
begin
  return QUEUE - committed - written;
end;

procedure DropPartialFrame();
begin
  deframer := D_IDLE;
  undefine records_left;
  undefine pending_bound;
  written := 0;
  if isundefined(last_committed) then
    undefine last_written;
  else
    last_written := last_committed;
  endif;
end;

procedure AbandonFrame();
begin
  framer := F_IDLE;
  frame_left := 0;
end;

procedure EnterInit1(e: Side);
begin
  link[e].state := INIT1;
  link[e].phase := 0;
  link[e].sent_init1 := false;
  link[e].peer_code := false;
  link[e].sent_init2 := false;
  link[e].final_init2 := false;
  if e = 0 then
    AbandonFrame();
    undefine last_bound;
    sent_in_run := false;
  else
    grant_waits := false;
  endif;
end;

procedure EnterInit2(e: Side);
begin
  link[e].state := INIT2;
  link[e].sent_init2 := false;
  link[e].final_init2 := false;
  if e = 0 then
    AbandonFrame();
    undefine last_bound;
    sent_in_run := false;
  else
    grant_waits := false;
  endif;
end;

procedure EnterRun(e: Side);
begin
  link[e].state := RUN;
  link[e].sent_init2 := false;
  link[e].final_init2 := false;
  if e = 1 then
    if VARIANT = 3 then
      credit_return := credit_return + Free();
    elsif VARIANT = 5 | Free() = QUEUE then
      credit_return := Free();
    else
      credit_return := 0;
      grant_waits := true;
    endif;
  endif;
end;

-- the full grant once the records of the earlier stay are gone
procedure EndWait();
begin
  if grant_waits & committed + written = 0 & VARIANT != 7 then
    grant_waits := false;
    credit_return := QUEUE;
  endif;
end;

-- actions of every received code
procedure ClearOnCode(e: Side);
begin
  if e = 0 then
    credits := 0;
  else
    DropPartialFrame();
    undefine horizon;
    if VARIANT = 2 & link[e].state != INIT1 then
      credit_return := credit_return + Free();
    endif;
  endif;
end;

procedure ReceiveCode(e: Side; code: FlitKind);
begin
  ClearOnCode(e);
  switch link[e].state
  case INIT1:
    if link[e].sent_init1 | VARIANT = 4 then
      EnterInit2(e);
    else
      link[e].peer_code := true;
    endif;
  case INIT2:
    if code = INIT2_FLIT & link[e].sent_init2 then
      if VARIANT = 1 then
        EnterRun(e);
      else
        link[e].final_init2 := true;
      endif;
    endif;
  case RUN:
    if code = INIT1_FLIT then
      EnterInit2(e);
    endif;
  endswitch;
end;

procedure LinkError();
begin
  DropPartialFrame();
  EnterInit1(1);
end;

procedure ReceiveData(f: Flit);
begin
  switch f.kind
  case HEADER:
    if deframer != D_IDLE then error "header inside a frame"; endif;
    deframer := D_RECORDS;
    records_left := f.count;
  case RECORD_FLIT:
    if deframer != D_RECORDS then error "record outside a frame"; endif;
    if committed + written >= QUEUE then error "queue overrun"; endif;
    if !isundefined(last_written) then
      if f.age >= last_written then error "record written twice or out of order"; endif;
    endif;
    if !isundefined(horizon) then
      if f.age > horizon then error "record older than the horizon"; endif;
    endif;
    if committed + written > 0 then
      if f.first then first_found_records := true; endif;
      if f.far then far_found_records := true; endif;
    endif;
    written := written + 1;
    last_written := f.age;
    records_left := records_left - 1;
    if records_left = 0 then
      deframer := D_TAIL;
      undefine records_left;
    endif;
  case TAIL:
    if deframer != D_TAIL then error "tail outside a frame"; endif;
    committed := committed + written;
    written := 0;
    last_committed := last_written;
    horizon := last_committed;
    deframer := D_IDLE;
    delivered := true;
  case BAD_TAIL, BAD_BOUND_TAIL:
    if deframer != D_TAIL & deframer != D_BOUND_TAIL then error "tail outside a frame"; endif;
    LinkError();
  case BOUND:
    if deframer != D_IDLE then error "bound inside a frame"; endif;
    deframer := D_BOUND_TAIL;
    pending_bound := f.age;
  case BOUND_TAIL:
    if deframer != D_BOUND_TAIL then error "bound tail outside a frame"; endif;
    if !isundefined(horizon) then
      if pending_bound > horizon then error "bound below the horizon"; endif;
    endif;
    horizon := pending_bound;
    undefine pending_bound;
    deframer := D_IDLE;
  endswitch;
end;

procedure Receive(e: Side; f: Flit);
begin
  if link[e].state = DISABLED then
    return;
  endif;

  if f.credit & e = 0 then
    if credits = 3 * QUEUE then error "credit counter overflow"; endif;
    credits := credits + 1;
  endif;

  switch f.kind
  case IDLE:
  case INIT1_FLIT, INIT2_FLIT:
    ReceiveCode(e, f.kind);
  else
    if e = 0 then error "frame flit at the sending end"; endif;
    if link[e].state = RUN then
      ReceiveData(f);
    endif;
  endswitch;
end;

procedure SendCode(e: Side; var f: Flit);
begin
  if link[e].final_init2 then
    f.kind := INIT2_FLIT;
    EnterRun(e);
    return;
  endif;
  if link[e].phase = 0 then
    if link[e].state = INIT1 then
      f.kind := INIT1_FLIT;
      link[e].sent_init1 := true;
      if link[e].peer_code then
        EnterInit2(e);
      endif;
    else
      f.kind := INIT2_FLIT;
      link[e].sent_init2 := true;
    endif;
    link[e].phase := PERIOD - 1;
  else
    link[e].phase := link[e].phase - 1;
  endif;
end;

function Startable(): boolean;
begin
  if buffered = 0 | credits = 0 then
    return false;
  endif;
  return !far[0] | !sent_in_run | credits = QUEUE | VARIANT = 6;
end;

procedure SendFrame(var f: Flit);
var count: 1..MAX_COUNT;
begin
  switch framer
  case F_IDLE:
    if Startable() then
      count := MAX_COUNT;
      if buffered < count then count := buffered; endif;
      if credits < count then count := credits; endif;
      for i: 1..MAX_COUNT - 1 do
        if i < count then
          if far[i] then count := i; endif;
        endif;
      endfor;
      credits := credits - count;
      frame_left := count;
      f.kind := HEADER;
      f.count := count;
      framer := F_RECORDS;
    elsif isundefined(last_bound) | Bound() != last_bound then
      last_bound := Bound();
      f.kind := BOUND;
      f.age := last_bound;
      framer := F_BOUND_TAIL;
    endif;
  case F_RECORDS:
    f.kind := RECORD_FLIT;
    f.age := buffer[0];
    f.first := !sent_in_run;
    f.far := far[0];
    sent_in_run := true;
    for i: 0..BUFFER - 2 do
      if i + 1 < buffered then
        buffer[i] := buffer[i + 1];
        far[i] := far[i + 1];
      endif;
    endfor;
    buffered := buffered - 1;
    undefine buffer[buffered];
    undefine far[buffered];
    frame_left := frame_left - 1;
    if frame_left = 0 then
      framer := F_TAIL;
    endif;
  case F_TAIL:
    f.kind := TAIL;
    framer := F_IDLE;
  case F_BOUND_TAIL:
    f.kind := BOUND_TAIL;
    framer := F_IDLE;
  endswitch;
end;

procedure Send(e: Side; var f: Flit);
begin
  undefine f;
  f.kind := IDLE;
  f.credit := false;
  switch link[e].state
  case DISABLED:
  case INIT1, INIT2:
    SendCode(e, f);
  case RUN:
    if e = 0 then
      SendFrame(f);
    else
      EndWait();
    endif;
  endswitch;
  -- a pulse beside a code would be lost in the peer's clear, so it waits a cycle
  if e = 1 & link[e].state = RUN & f.kind = IDLE & credit_return > 0 then
    f.credit := true;
    credit_return := credit_return - 1;
  endif;
end;

procedure ResetEnd(e: Side);
begin
  link[e].state := DISABLED;
  link[e].enabled := false;
  undefine link[e].phase;
  link[e].sent_init1 := false;
  link[e].peer_code := false;
  link[e].sent_init2 := false;
  link[e].final_init2 := false;
  if e = 0 then
    credits := 0;
    undefine buffer;
    undefine far;
    buffered := 0;
    sent_in_run := false;
    AbandonFrame();
    undefine last_bound;
  else
    deframer := D_IDLE;
    undefine records_left;
    undefine pending_bound;
    written := 0;
    committed := 0;
    credit_return := 0;
    grant_waits := false;
    undefine last_written;
    undefine last_committed;
    undefine horizon;
  endif;
end;

startstate
  for e: Side do
    ResetEnd(e);
    undefine wire[e];
    wire[e].kind := IDLE;
    wire[e].credit := false;
  endfor;
  calm := false;
  delivered := false;
  first_found_records := false;
  far_found_records := false;
endstartstate;

-- one base cycle at both ends
rule "cycle"
  true
==>
var incoming: array [Side] of Flit;
begin
  delivered := false;
  incoming := wire;
  for e: Side do
    Receive(e, incoming[1 - e]);
  endfor;
  for e: Side do
    Send(e, wire[e]);
  endfor;
end;

-- far stands for a record 2^27 or more after the one sent before it
ruleset mark: boolean do
  rule "record from transport"
    link[0].state = RUN & buffered < BUFFER
  ==>
  begin
    AgeAll();
    buffer[buffered] := 1;
    far[buffered] := mark;
    buffered := buffered + 1;
  end;
endruleset;

rule "merge releases a record"
  committed > 0
==>
begin
  committed := committed - 1;
  if !grant_waits | VARIANT = 9 then
    credit_return := credit_return + 1;
  elsif VARIANT = 8 then
    grant_waits := false;
    credit_return := Free();
  endif;
end;

rule "crc error on a tail"
  !calm & (wire[0].kind = TAIL | wire[0].kind = BOUND_TAIL)
==>
begin
  if wire[0].kind = TAIL then
    wire[0].kind := BAD_TAIL;
  else
    wire[0].kind := BAD_BOUND_TAIL;
  endif;
end;

ruleset e: Side do
  rule "rst_n of one end"
    !calm & link[e].state != DISABLED
  ==>
  begin
    ResetEnd(e);
  end;

  rule "link enabled"
    !link[e].enabled
  ==>
  begin
    link[e].enabled := true;
    EnterInit1(e);
  end;

  rule "software re-init"
    !calm & link[e].enabled
  ==>
  begin
    if e = 1 then
      DropPartialFrame();
    endif;
    EnterInit1(e);
  end;
endruleset;

rule "no more faults"
  !calm & link[0].enabled & link[1].enabled
==>
begin
  calm := true;
end;

function InFlight(): CreditCount;
var n: CreditCount;
begin
  n := frame_left;
  if wire[0].kind = RECORD_FLIT then n := n + 1; endif;
  if wire[1].credit then n := n + 1; endif;
  return n;
end;

invariant "ownership"
  link[1].state = RUN ->
    credits + InFlight() + credit_return + committed + written <= QUEUE;

invariant "credits equal free entries once granted"
  link[0].state = RUN & link[1].state = RUN & !grant_waits ->
    credits + InFlight() + credit_return = QUEUE - committed - written;

invariant "no credit while the grant waits"
  link[1].state = RUN & grant_waits ->
    credits + InFlight() + credit_return = 0;

invariant "first record of a stay finds the queue empty"
  !first_found_records;

invariant "far record finds the queue empty"
  !far_found_records;

liveness "both ends reach RUN and deliver"
  calm & link[0].state = RUN & link[1].state = RUN & delivered;

liveness "a waiting grant ends"
  !grant_waits;
