const
  LINKS: 2;
  DEPTH: 1;
  LAST_STAMP: 1;

  -- the link whose enable can change, the other is enabled from reset
  TOGGLED: 1;

  -- 0 for the checked design, 1 to keep the next-vs-head bit when the other head changes,
  -- 2 to use the horizon of a link whose committed records have not reached its head,
  -- 3 to let a link outside the member mask hold back release,
  -- 4 to let the head of a link outside the member mask win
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

  -- CTRL.link_en and the merge's registered copy
  enable: array [LinkId] of boolean;
  member: array [LinkId] of boolean;

  -- an invalid horizon keeps the stamp of the youngest held record, so that a link enabled
  -- again never commits below the records it still holds. the peer's counter does not go back.
  horizon: array [LinkId] of Bound;
  horizon_valid: array [LinkId] of boolean;
  horizon_reg: array [LinkId] of Bound;

  head_head: Bits;
  next_head: Bits;
  next_next: Bits;

  steady: array [LinkId] of boolean;

  -- a link left disabled for good, LINKS for none
  retired: Choice;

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

function Active(i: LinkId): boolean;
begin
  return Valid(i, 0) & taking_part[i] & (member[i] | VARIANT = 4);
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

-- no record held by or still to come from another member link goes before the released one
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
        error "released while a link without a horizon can deliver anything";
      elsif !PastHorizon(j, s, w, horizon[j]) then
        error "released while a link can still deliver an older record";
      endif;
    endif;
  endfor;
end;

startstate
  undefine chain;
  undefine sram;
  undefine horizon;
  undefine horizon_reg;
  undefine head_head;
  undefine next_head;
  undefine next_next;
  for i: LinkId do
    stored[i] := 0;
    taking_part[i] := false;
    steady[i] := false;
    enable[i] := i != TOGGLED;
    member[i] := false;
    horizon_valid[i] := false;
  endfor;
  retired := LINKS;
endstartstate;

rule "cycle"
  true
==>
var
  w: Choice;
  oldest: Choice;
  release: boolean;
  old: array [LinkId] of array [Slot] of Stamp;
  old_part: array [LinkId] of boolean;
  head_moved: array [LinkId] of boolean;
  next_moved: array [LinkId] of boolean;
  from_empty: array [LinkId] of boolean;
  hh: Bits;
  nh: Bits;
  nn: Bits;
begin
  -- winner and release check
  w := BitsWinner();
  oldest := OldestHead();
  release := false;
  if w != LINKS then
    release := MayRelease(w);
  endif;

  -- a link that released with a full prefetch still has a head taking part and a next entry
  for i: LinkId do
    if steady[i] then
      if !(Valid(i, 0) & taking_part[i] & Valid(i, 1)) then error "head not refilled in the cycle after a win"; endif;
    endif;
  endfor;

  if oldest != LINKS then
    if w = LINKS then error "no winner among heads taking part"; endif;
    if w != oldest then error "order bits select a head that is not the oldest"; endif;
  endif;
  if release then
    CheckRelease(w);
  endif;

  -- prefetch moves one slot per cycle
  old := chain;
  old_part := taking_part;
  for i: LinkId do
    steady[i] := false;
    head_moved[i] := false;
    next_moved[i] := false;
    from_empty[i] := !Valid(i, 0);
  endfor;
  if release then
    steady[w] := Valid(w, 1) & Valid(w, 2);
    undefine chain[w][0];
  endif;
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

  -- order bits, selected by the winner, fresh only where a new entry enters next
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

  -- horizons reach the merge a cycle late, and a cleared enable invalidates them
  for i: LinkId do
    if horizon_valid[i] then
      horizon_reg[i] := horizon[i];
    else
      undefine horizon_reg[i];
    endif;
    if !enable[i] then
      horizon_valid[i] := false;
    endif;
    if !horizon_valid[i] then
      if Holds(i) then
        horizon[i] := Youngest(i);
      else
        undefine horizon[i];
      endif;
    endif;
  endfor;
  member := enable;
end;

-- a link reaches RUN only after its member bit is set
ruleset i: LinkId; s: Stamp do
  rule "commit a record"
    enable[i] & member[i] & stored[i] < DEPTH & (isundefined(horizon[i]) | horizon[i] <= s)
  ==>
  begin
    sram[i][stored[i]] := s;
    stored[i] := stored[i] + 1;
    horizon[i] := s;
    horizon_valid[i] := true;
  end;
endruleset;

ruleset i: LinkId; b: Bound do
  rule "lower bound"
    enable[i] & member[i] &
    (isundefined(horizon[i]) | horizon[i] < b | (!horizon_valid[i] & horizon[i] = b))
  ==>
  begin
    horizon[i] := b;
    horizon_valid[i] := true;
  end;
endruleset;

ruleset i: LinkId do
  rule "enable a link"
    i = TOGGLED & !enable[i] & retired != i
  ==>
  begin
    enable[i] := true;
  end;

  rule "disable a link"
    i = TOGGLED & enable[i]
  ==>
  begin
    enable[i] := false;
  end;

  rule "leave a link disabled for good"
    i = TOGGLED & !enable[i] & retired = LINKS
  ==>
  begin
    retired := i;
  end;
endruleset;

invariant "registered bits match the heads"
  forall i: LinkId do forall j: LinkId do
    (i != j & Valid(i, 0) & Valid(j, 0) & taking_part[i] & taking_part[j]) ->
      head_head[i][j] = Before(chain[i][0], i, chain[j][0], j)
  endforall endforall;

-- a link left disabled holds nothing back, whatever it still holds itself
liveness "every record is released"
  forall i: LinkId do i = retired | !Holds(i) endforall;
