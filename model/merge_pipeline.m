const
  LINKS: 2;
  DEPTH: 1;
  LAST_STAMP: 1;

  -- the link whose enable can change, the other is enabled from reset
  TOGGLED: 1;

  -- edges between two writes of the enable, the least the interlock needs
  WRITE_SPACING: 3;

  -- 0 for the checked design, 1 to keep the next-vs-head bit when the other head changes,
  -- 2 to use the horizon of a link whose committed records have not reached its head,
  -- 3 to let a link outside the member mask hold back release,
  -- 4 to let the head of a link outside the member mask win,
  -- 5 to load the member bit from the enable without the interlock,
  -- 6 to hold the records of a link outside the member mask instead of discarding them
  VARIANT: 0;

type
  LinkId: 0..LINKS - 1;
  Stamp: 0..LAST_STAMP;
  Bound: 0..LAST_STAMP + 1;
  Slot: 0..3;
  Choice: 0..LINKS;
  Bits: array [LinkId] of array [LinkId] of boolean;

var
  -- slot 0 head, 1 next, 2 skid entry, 3 read register
  chain: array [LinkId] of array [Slot] of Stamp;
  sram: array [LinkId] of array [0..DEPTH - 1] of Stamp;
  stored: array [LinkId] of 0..DEPTH;
  taking_part: array [LinkId] of boolean;

  -- CTRL.link_en, the member bit and the merge's copy of the pending bit
  enable: array [LinkId] of boolean;
  member: array [LinkId] of boolean;
  pending_reg: array [LinkId] of boolean;

  -- edges since the last write of the enable, and whether a frame can still commit
  -- after a clear
  since_write: array [LinkId] of 0..WRITE_SPACING;
  cut: array [LinkId] of boolean;

  -- a frame committed after the clear, at the commit pointer from the next edge
  late: array [LinkId] of Stamp;

  -- undefined while invalid
  horizon: array [LinkId] of Bound;
  horizon_reg: array [LinkId] of Bound;

  head_head: Bits;
  next_head: Bits;
  next_next: Bits;

  steady: array [LinkId] of boolean;

  -- last record released, undefined before the first
  last_stamp: Stamp;
  last_link: LinkId;

  -- the enables no longer change
  settled: boolean;

function Before(a: Stamp; i: LinkId; b: Stamp; j: LinkId): boolean;
begin
  return a < b | (a = b & i < j);
end;

function Valid(i: LinkId; k: Slot): boolean;
begin
  return !isundefined(chain[i][k]);
end;

function Holds(i: LinkId): boolean;
begin
  return stored[i] > 0 | exists k: Slot do Valid(i, k) endexists;
end;

function Youngest(i: LinkId): Stamp;
var s: Stamp;
begin
  if stored[i] > 0 then
    return sram[i][stored[i] - 1];
  endif;
  for k: Slot do
    if Valid(i, k) then
      s := chain[i][k];
    endif;
  endfor;
  return s;
end;

-- committed records that have not reached a head taking part
function Pending(i: LinkId): boolean;
begin
  if Valid(i, 0) then
    return !taking_part[i];
  endif;
  return Holds(i);
end;

-- a horizon promises that no later record of its link is older than it
function PastHorizon(j: LinkId; s: Stamp; w: LinkId; h: Bound): boolean;
begin
  return h > s | (h = s & j > w);
end;

-- a link without a valid horizon brings nothing older than a record it still holds, since
-- the peer's counter does not go back, and nothing older than the last release, since
-- software enables a link only toward a peer that has nothing older to send
function CanDeliver(b: Bound; i: LinkId): boolean;
begin
  if Holds(i) then
    if Youngest(i) > b then
      return false;
    endif;
  endif;
  return isundefined(last_stamp) | last_stamp < b | (last_stamp = b & last_link <= i);
end;

-- a frame committed after the enable was cleared is not older than the horizon it had
function LateStampOk(i: LinkId; s: Stamp): boolean;
begin
  if isundefined(horizon_reg[i]) then
    return CanDeliver(s, i);
  endif;
  return horizon_reg[i] <= s;
end;

function Active(i: LinkId): boolean;
begin
  return Valid(i, 0) & taking_part[i] & (member[i] | VARIANT = 4);
end;

function Discarded(i: LinkId): boolean;
begin
  return Valid(i, 0) & taking_part[i] & !member[i] & VARIANT != 6;
end;

-- the queue's pending bit, set by a record in the SRAM or in a slot behind the head
function QueuePending(i: LinkId): boolean;
begin
  return stored[i] > 0 | Valid(i, 1) | Valid(i, 2) | Valid(i, 3);
end;

-- a link outside the mask keeps its enable low while the discard has records left
function Effective(i: LinkId): boolean;
begin
  if VARIANT = 5 then
    return enable[i];
  endif;
  return enable[i] & (member[i] | !(Valid(i, 0) | pending_reg[i]));
end;

-- the member mask gates the blocking and eligibility terms
function InRule(j: LinkId): boolean;
begin
  return member[j] | VARIANT = 3;
end;

function MayRelease(w: LinkId): boolean;
begin
  for j: LinkId do
    if j != w & InRule(j) & !Active(j) then
      -- a head outside the mask, variant 3 only
      if Valid(j, 0) & taking_part[j] then
        return false;
      endif;
      if Pending(j) & VARIANT != 2 then
        return false;
      endif;
      if isundefined(horizon_reg[j]) then
        return false;
      endif;
      if !PastHorizon(j, chain[w][0], w, horizon_reg[j]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function BitsWinner(): Choice;
var w: Choice;
begin
  w := LINKS;
  for i: LinkId do
    if Active(i) then
      if forall j: LinkId do
           j = i | !Active(j) | head_head[i][j]
         endforall then
        if w != LINKS then error "order bits name two winners"; endif;
        w := i;
      endif;
    endif;
  endfor;
  return w;
end;

function OldestHead(): Choice;
var w: Choice;
begin
  w := LINKS;
  for i: LinkId do
    if Valid(i, 0) & taking_part[i] & member[i] then
      if w = LINKS then
        w := i;
      elsif Before(chain[i][0], i, chain[w][0], w) then
        w := i;
      endif;
    endif;
  endfor;
  return w;
end;

-- no record held by or still to come from another member link goes before the released one,
-- and the replay never goes back
procedure CheckRelease(w: LinkId);
var s: Stamp;
begin
  s := chain[w][0];
  if !member[w] then error "released from a link outside the member mask"; endif;
  for j: LinkId do
    if j != w & member[j] then
      for k: Slot do
        if Valid(j, k) then
          if Before(chain[j][k], j, s, w) then error "released while an older record is in a prefetch"; endif;
        endif;
      endfor;
      for k: 0..DEPTH - 1 do
        if k < stored[j] then
          if Before(sram[j][k], j, s, w) then error "released while an older record is committed"; endif;
        endif;
      endfor;
      if isundefined(horizon[j]) then
        for t: Stamp do
          if Before(t, j, s, w) & CanDeliver(t, j) then error "released while a link without a horizon can deliver an older record"; endif;
        endfor;
      elsif !PastHorizon(j, s, w, horizon[j]) then
        error "released while a link can still deliver an older record";
      endif;
    endif;
  endfor;
  if !isundefined(last_stamp) then
    if Before(s, w, last_stamp, last_link) then error "released before the last released record"; endif;
  endif;
end;

startstate
  undefine chain;
  undefine sram;
  undefine horizon;
  undefine horizon_reg;
  undefine head_head;
  undefine next_head;
  undefine next_next;
  undefine last_stamp;
  undefine last_link;
  undefine late;
  for i: LinkId do
    stored[i] := 0;
    taking_part[i] := false;
    steady[i] := false;
    enable[i] := i != TOGGLED;
    member[i] := false;
    pending_reg[i] := false;
    since_write[i] := WRITE_SPACING;
    cut[i] := false;
  endfor;
  settled := false;
endstartstate;

rule "cycle"
  true
==>
var
  w: Choice;
  oldest: Choice;
  release: boolean;
  discard: array [LinkId] of boolean;
  old_part: array [LinkId] of boolean;
  head_moved: array [LinkId] of boolean;
  next_moved: array [LinkId] of boolean;
  from_empty: array [LinkId] of boolean;
  effective: array [LinkId] of boolean;
  hh: Bits;
  nh: Bits;
  nn: Bits;
begin
  -- effective enables and pending bits of this cycle
  for i: LinkId do
    effective[i] := Effective(i);
    pending_reg[i] := QueuePending(i);
  endfor;

  -- winner, release check and discards
  w := BitsWinner();
  oldest := OldestHead();
  release := false;
  if w != LINKS then
    release := MayRelease(w);
  endif;
  for i: LinkId do
    discard[i] := Discarded(i);
  endfor;

  -- a link that popped with a full prefetch still has a head taking part and a next entry
  for i: LinkId do
    if steady[i] then
      if !(Valid(i, 0) & taking_part[i] & Valid(i, 1)) then error "head not refilled in the cycle after a pop"; endif;
    endif;
  endfor;

  if release then
    CheckRelease(w);
    last_stamp := chain[w][0];
    last_link := w;
  endif;
  if oldest != LINKS then
    if w = LINKS then error "no winner among heads taking part"; endif;
    if w != oldest then error "order bits select a head that is not the oldest"; endif;
  endif;

  -- the winner's head is released and every discarded head is popped beside it
  old_part := taking_part;
  for i: LinkId do
    steady[i] := false;
    head_moved[i] := false;
    next_moved[i] := false;
    from_empty[i] := !Valid(i, 0);
    if (release & i = w) | discard[i] then
      steady[i] := Valid(i, 1) & Valid(i, 2);
      undefine chain[i][0];
    endif;
  endfor;

  -- prefetch moves one slot per cycle
  for i: LinkId do
    for k: 0..2 do
      if isundefined(chain[i][k]) & !isundefined(chain[i][k + 1]) then
        chain[i][k] := chain[i][k + 1];
        undefine chain[i][k + 1];
        if k = 0 then head_moved[i] := true; endif;
        if k = 1 then next_moved[i] := true; endif;
      endif;
    endfor;
    if stored[i] > 0 & isundefined(chain[i][3]) then
      chain[i][3] := sram[i][0];
      for k: 0..DEPTH - 1 do
        if k + 1 < stored[i] then
          sram[i][k] := sram[i][k + 1];
        endif;
      endfor;
      stored[i] := stored[i] - 1;
      undefine sram[i][stored[i]];
    endif;
    if !isundefined(late[i]) then
      sram[i][stored[i]] := late[i];
      stored[i] := stored[i] + 1;
      undefine late[i];
    endif;
  endfor;

  -- a head that fills from empty waits one cycle for its bits
  for i: LinkId do
    if !Valid(i, 0) then
      taking_part[i] := false;
    elsif head_moved[i] & from_empty[i] then
      taking_part[i] := false;
    else
      taking_part[i] := true;
    endif;
  endfor;

  -- order bits, selected by the pops, fresh only where a new entry enters next
  undefine hh;
  undefine nh;
  undefine nn;
  for i: LinkId do
    for j: LinkId do
      if i != j & Valid(i, 0) & Valid(j, 0) then
        if !head_moved[i] & !head_moved[j] then
          if old_part[i] & old_part[j] then
            hh[i][j] := head_head[i][j];
          else
            hh[i][j] := Before(chain[i][0], i, chain[j][0], j);
          endif;
        elsif head_moved[i] & !head_moved[j] & !from_empty[i] then
          hh[i][j] := next_head[i][j];
        elsif head_moved[j] & !head_moved[i] & !from_empty[j] then
          hh[i][j] := !next_head[j][i];
        elsif head_moved[i] & head_moved[j] & !from_empty[i] & !from_empty[j] then
          hh[i][j] := next_next[i][j];
        endif;
      endif;
      if i != j & Valid(i, 1) & Valid(j, 0) then
        if next_moved[i] then
          nh[i][j] := Before(chain[i][1], i, chain[j][0], j);
        elsif !head_moved[j] then
          nh[i][j] := next_head[i][j];
        elsif VARIANT = 1 & !from_empty[j] then
          nh[i][j] := next_head[i][j];
        else
          nh[i][j] := next_next[i][j];
        endif;
      endif;
      if i != j & Valid(i, 1) & Valid(j, 1) then
        if next_moved[i] | next_moved[j] then
          nn[i][j] := Before(chain[i][1], i, chain[j][1], j);
        else
          nn[i][j] := next_next[i][j];
        endif;
      endif;
    endfor;
  endfor;
  head_head := hh;
  next_head := nh;
  next_next := nn;

  -- horizons reach the merge a cycle late, and a low effective enable invalidates them
  for i: LinkId do
    if isundefined(horizon[i]) then
      undefine horizon_reg[i];
    else
      horizon_reg[i] := horizon[i];
    endif;
    if !effective[i] then
      undefine horizon[i];
    endif;
    if since_write[i] < WRITE_SPACING then
      since_write[i] := since_write[i] + 1;
    endif;
  endfor;
  member := effective;

  -- last bound of a settled peer
  for i: LinkId do
    if settled & enable[i] & member[i] then
      horizon[i] := LAST_STAMP + 1;
    endif;
  endfor;
end;

-- a link reaches RUN only after its member bit is set
ruleset i: LinkId; s: Stamp do
  rule "commit a record"
    !settled & enable[i] & member[i] & stored[i] < DEPTH &
    ((isundefined(horizon[i]) & CanDeliver(s, i)) | (!isundefined(horizon[i]) & horizon[i] <= s))
  ==>
  begin
    sram[i][stored[i]] := s;
    stored[i] := stored[i] + 1;
    horizon[i] := s;
  end;

  -- a frame whose tail was at the pins up to the clearing write commits in the cycle
  -- after it, its record is readable from the edge that follows, and the horizon stays
  -- invalid
  rule "commit a frame received before the enable was cleared"
    !enable[i] & cut[i] & since_write[i] = 1 & isundefined(late[i]) & stored[i] < DEPTH &
    LateStampOk(i, s)
  ==>
  begin
    late[i] := s;
  end;
endruleset;

ruleset i: LinkId; b: Bound do
  rule "lower bound"
    !settled & enable[i] & member[i] &
    ((isundefined(horizon[i]) & CanDeliver(b, i)) | (!isundefined(horizon[i]) & horizon[i] < b))
  ==>
  begin
    horizon[i] := b;
  end;
endruleset;

ruleset i: LinkId do
  rule "enable a link"
    i = TOGGLED & !settled & !enable[i] & since_write[i] = WRITE_SPACING
  ==>
  begin
    enable[i] := true;
    since_write[i] := 0;
    cut[i] := false;
  end;

  rule "disable a link"
    i = TOGGLED & !settled & enable[i] & since_write[i] = WRITE_SPACING
  ==>
  begin
    enable[i] := false;
    since_write[i] := 0;
    cut[i] := member[i];
  end;
endruleset;

-- from here on the enables stay, no record arrives and every member peer sends its last
-- bound. the order ghosts are cleared, since the same states were checked before.
rule "keep the enables as they are"
  !settled & forall i: LinkId do !cut[i] | since_write[i] > 1 endforall
==>
begin
  settled := true;
  undefine last_stamp;
  undefine last_link;
  for i: LinkId do
    steady[i] := false;
    since_write[i] := WRITE_SPACING;
    cut[i] := false;
  endfor;
end;

invariant "registered bits match the heads"
  forall i: LinkId do forall j: LinkId do
    (i != j & Valid(i, 0) & Valid(j, 0) & taking_part[i] & taking_part[j]) ->
      head_head[i][j] = Before(chain[i][0], i, chain[j][0], j)
  endforall endforall;

-- members release, the others discard, whichever way the enables were left
liveness "every record leaves"
  settled -> forall i: LinkId do !Holds(i) endforall;
