-- Ring protection protocol

-- Node 0 is first and node 2 is the head for eastbound sums. Element 3 is the
-- fronthaul partner between the head and node 0. Link k joins the east side of
-- element k to the west side of element k+1.
const
  NODES : 3;
  HEAD_NODE : 2;
  PARTNER : 3;
  STAMPS : 2;
  DEPTH : 1;

type
  Node : 0..NODES-1;
  Element : 0..NODES;
  Side : enum { WEST, EAST };
  Stamp : 0..STAMPS-1;
  Count : 0..2;
  Role : enum { OFF, FIRST, MEMBER, HEAD };
  SlotState : enum { EMPTY, WRITING, COMPLETE };
  Action : enum { DROP, PASS, PASS_FINAL, PASS_NO_OWN, COMBINE, MERGE, OVERLAP, WAIT, HOLD };
  Mask : array [Node] of boolean;
  Sum : array [Node] of Count;

  Packet : record
    stamp : Stamp;
    mask : Mask;
    final : boolean;
    rfail : boolean;
    data : Sum;
  end;

  Fibre : record
    up : boolean;
    count : 0..DEPTH;
    queue : array [0..DEPTH-1] of Packet;
  end;

  Port : record
    link_down : boolean;
    rfail_rx : boolean;
  end;

  -- directions are named by their transmit side (EAST: sums travel east)
  NodeState : record
    state : SlotState;
    stamp : Stamp;
    sent : array [Side] of boolean;
    owe : array [Side] of boolean;
    role : array [Side] of Role;
    next_stamp : 0..STAMPS;
  end;

  HeadState : record
    mask : Mask;
    data : Sum;
    final_sent : boolean;
    final_side : Side;
    owe_final : boolean;
    from_slot : boolean;
    final_stamp : Stamp;
    -- reverse hold, and the checker's note of a reverse merge
    hold_over : boolean;
    reverse_merged : boolean;
  end;

var
  fibre : array [Element] of array [Side] of Fibre;
  port : array [Element] of array [Side] of Port;
  node : array [Node] of NodeState;
  head : HeadState;

  -- checker bookkeeping
  breaks_left : 0..1;
  drops_left : 0..1;
  broken_link : Element;
  finals : array [Stamp] of boolean;
  final_mask : array [Stamp] of Mask;
  newest_final : array [Side] of Stamp;
  accounted : array [Stamp] of boolean;
  lost_final : array [Stamp] of boolean;

-- ring geometry
function Opposite(s : Side) : Side;
begin
  if s = EAST then return WEST; else return EAST; endif;
end;

function Neighbour(e : Element; s : Side) : Element;
begin
  if s = EAST then return (e + 1) % (NODES + 1); else return (e + NODES) % (NODES + 1); endif;
end;

function LinkOf(e : Element; s : Side) : Element;
begin
  if s = EAST then return e; else return Neighbour(e, WEST); endif;
end;

function Break(e : Element; s : Side) : boolean;
begin
  return port[e][s].link_down | port[e][s].rfail_rx;
end;

-- roles from the break state
function RoleOf(n : Node; d : Side) : Role;
begin
  if n = HEAD_NODE then return HEAD; endif;
  if d = EAST then
    if Break(n, EAST) then return OFF; endif;
    if n = 0 | Break(n, WEST) then return FIRST; endif;
    return MEMBER;
  else
    if Break(n, EAST) then return FIRST; endif;
    return MEMBER;
  endif;
end;

function FinalSide() : Side;
begin
  if Break(HEAD_NODE, EAST) then return WEST; else return EAST; endif;
end;

-- masks and sums
function OwnMask(n : Node) : Mask;
var m : Mask;
begin
  for k : Node do m[k] := (k = n); endfor;
  return m;
end;

function OwnSum(n : Node) : Sum;
var v : Sum;
begin
  for k : Node do
    if k = n then v[k] := 1; else v[k] := 0; endif;
  endfor;
  return v;
end;

function Overlap(a : Mask; b : Mask) : boolean;
begin
  return exists k : Node do a[k] & b[k] endexists;
end;

function Full(m : Mask) : boolean;
begin
  return forall k : Node do m[k] endforall;
end;

function Matches(m : Mask; v : Sum) : boolean;
begin
  return forall k : Node do (m[k] -> v[k] = 1) & (!m[k] -> v[k] = 0) endforall;
end;

function Holds(n : Node; t : Stamp) : boolean;
begin
  return node[n].state = COMPLETE & node[n].stamp = t;
end;

function Newer(n : Node; t : Stamp) : boolean;
begin
  return node[n].state != EMPTY & node[n].stamp > t;
end;

function Started(n : Node; t : Stamp) : boolean;
begin
  return node[n].next_stamp > t | (node[n].next_stamp = t & node[n].state = WRITING);
end;

-- links
function Room(e : Element; s : Side) : boolean;
var f : Fibre;
begin
  f := fibre[Neighbour(e, s)][Opposite(s)];
  return !f.up | f.count < DEPTH;
end;

procedure Lose(p : Packet);
begin
  if p.final then lost_final[p.stamp] := true; endif;
end;

procedure Send(e : Element; s : Side; p : Packet);
var r : Element;
var rs : Side;
var q : Packet;
begin
  r := Neighbour(e, s);
  rs := Opposite(s);
  q := p;
  q.rfail := port[e][s].link_down;
  if fibre[r][rs].up then
    assert fibre[r][rs].count < DEPTH "packet sent without room";
    fibre[r][rs].queue[fibre[r][rs].count] := q;
    fibre[r][rs].count := fibre[r][rs].count + 1;
  else
    Lose(q);
  endif;
end;

procedure Pop(e : Element; s : Side);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < fibre[e][s].count then fibre[e][s].queue[i] := fibre[e][s].queue[i + 1]; endif;
  endfor;
  fibre[e][s].count := fibre[e][s].count - 1;
  undefine fibre[e][s].queue[fibre[e][s].count];
end;

procedure Flush(e : Element; s : Side);
begin
  for i := 0 to DEPTH - 1 do
    if i < fibre[e][s].count then Lose(fibre[e][s].queue[i]); endif;
  endfor;
  undefine fibre[e][s].queue;
  fibre[e][s].count := 0;
end;

-- head sends
function FinalPacket() : Packet;
var p : Packet;
begin
  p.stamp := node[HEAD_NODE].stamp;
  p.mask := head.mask;
  p.data := head.data;
  p.final := true;
  p.rfail := false;
  return p;
end;

procedure SendFinal();
begin
  Send(HEAD_NODE, head.final_side, FinalPacket());
  head.final_sent := true;
  head.owe_final := false;
  head.from_slot := true;
  head.final_stamp := node[HEAD_NODE].stamp;
end;

-- role changes
procedure UpdateRoles(e : Element);
var r : Role;
begin
  if e = PARTNER then return; endif;

  for d : Side do
    r := RoleOf(e, d);
    if r != node[e].role[d] then
      if r = FIRST & d = WEST then
        node[e].owe[d] := node[e].state = COMPLETE;
      elsif r = FIRST then
        node[e].owe[d] := node[e].state = COMPLETE & !node[e].sent[d];
      else
        node[e].owe[d] := false;
      endif;
      node[e].role[d] := r;
    endif;
  endfor;

  -- A final sent toward a link that has since broken is sent again the
  -- other way while the history still holds it.
  if e = HEAD_NODE & FinalSide() != head.final_side then
    head.final_side := FinalSide();
    head.owe_final := head.final_side = WEST & node[e].state = COMPLETE & head.from_slot;
  endif;
end;

-- link layer of a passing header
procedure Header(e : Element; s : Side; rfail : boolean);
begin
  port[e][s].link_down := false;
  port[e][s].rfail_rx := rfail;
  UpdateRoles(e);
end;

-- start rule for a remote sum
function Decide(n : Node; d : Side; p : Packet) : Action;
var r : Role;
begin
  r := node[n].role[d];
  if p.final then
    if r = HEAD then return DROP; else return PASS; endif;
  endif;
  if r = OFF | r = FIRST then return DROP; endif;
  if r = HEAD then
    -- Drop a partial that is not newer than the last final to leave the head,
    -- or the fronthaul would receive a second, different final of one block.
    if !isundefined(head.final_stamp) & p.stamp <= head.final_stamp then return DROP; endif;
    if Holds(n, p.stamp) then
      if Overlap(p.mask, head.mask) then return OVERLAP; endif;
      -- Hold a reverse partial while only the own block is merged and the
      -- working receive port is up. A turned node replays blocks whose working
      -- partial has already passed the break, and that partial would then be
      -- dropped as an overlap.
      if d = WEST & !Break(n, WEST) & !head.hold_over & head.mask = OwnMask(n) then
        return HOLD;
      endif;
      return MERGE;
    endif;
    if Newer(n, p.stamp) then return PASS_FINAL; endif;
    return WAIT;
  endif;
  if Holds(n, p.stamp) then return COMBINE; endif;
  if Newer(n, p.stamp) then return PASS_NO_OWN; endif;
  return WAIT;
end;

function Merged(p : Packet) : Mask;
var m : Mask;
begin
  for k : Node do m[k] := p.mask[k] | head.mask[k]; endfor;
  return m;
end;

procedure Start(n : Node; s : Side; a : Action);
var p : Packet;
var d : Side;
begin
  p := fibre[n][s].queue[0];
  d := Opposite(s);

  switch a
  case DROP:
    Pop(n, s);

  case OVERLAP:
    if s = WEST & head.reverse_merged & !head.hold_over then
      assert forall k : Node do p.mask[k] -> head.mask[k] endforall
        "working partial dropped after a reverse merge loses a contribution";
    endif;
    Pop(n, s);

  case PASS:
    if Room(n, d) then
      Pop(n, s);
      Send(n, d, p);
    endif;

  -- A late partial leaves as a final only when it travels toward the final
  -- port. On the other side it is dropped and counted, because only the bank
  -- of its own direction holds its words. A passed final then never meets an
  -- owed final replay, which would otherwise follow it on the new final port.
  case PASS_FINAL, WAIT:
    if d != head.final_side then
      Pop(n, s);
      if a = PASS_FINAL then accounted[p.stamp] := true; endif;
    elsif Room(n, head.final_side) then
      assert !head.owe_final "passed final ahead of an owed final replay";
      Pop(n, s);
      p.final := true;
      Send(n, head.final_side, p);
      head.final_stamp := p.stamp;
      head.from_slot := false;
    endif;

  case PASS_NO_OWN:
    if Room(n, d) then
      Pop(n, s);
      Send(n, d, p);
    endif;

  case COMBINE:
    if Room(n, d) then
      Pop(n, s);
      assert !p.mask[n] "member adds its own block twice";
      p.mask[n] := true;
      p.data[n] := p.data[n] + 1;
      Send(n, d, p);
    endif;

  case MERGE:
    if !Full(Merged(p)) | Room(n, head.final_side) then
      Pop(n, s);
      for k : Node do
        head.mask[k] := head.mask[k] | p.mask[k];
        head.data[k] := head.data[k] + p.data[k];
      endfor;
      if s = EAST & !Break(n, WEST) then head.reverse_merged := true; endif;
      if Full(head.mask) then SendFinal(); endif;
    endif;
  endswitch;
end;

-- initial ring, every link up
startstate
begin
  for e : Element do
    for s : Side do
      fibre[e][s].up := true;
      fibre[e][s].count := 0;
      undefine fibre[e][s].queue;
      port[e][s].link_down := false;
      port[e][s].rfail_rx := false;
    endfor;
  endfor;

  for n : Node do
    node[n].state := EMPTY;
    undefine node[n].stamp;
    for d : Side do
      node[n].sent[d] := false;
      node[n].owe[d] := false;
      node[n].role[d] := RoleOf(n, d);
    endfor;
    node[n].next_stamp := 0;
  endfor;

  undefine head.mask;
  undefine head.data;
  head.final_sent := false;
  head.final_side := EAST;
  head.owe_final := false;
  head.from_slot := false;
  undefine head.final_stamp;
  head.hold_over := false;
  head.reverse_merged := false;

  breaks_left := 1;
  drops_left := 1;
  undefine broken_link;
  undefine newest_final;
  for t : Stamp do
    finals[t] := false;
    undefine final_mask[t];
    accounted[t] := false;
    lost_final[t] := false;
  endfor;
end;

-- local blocks from the DFE
ruleset n : Node do
  -- Every DFE starts block t before any starts block t+1, because the radio
  -- units sample in step and their skew is far below one block period.
  rule "DFE starts a block"
    node[n].next_stamp < STAMPS & node[n].state != WRITING
    & (node[n].next_stamp = 0
       | forall m : Node do Started(m, node[n].next_stamp - 1) endforall)
  ==>
  begin
    if n = HEAD_NODE & node[n].state = COMPLETE & !head.final_sent then
      accounted[node[n].stamp] := true;
    endif;
    node[n].state := WRITING;
    node[n].stamp := node[n].next_stamp;
    for d : Side do
      node[n].sent[d] := false;
      node[n].owe[d] := false;
    endfor;
    if n = HEAD_NODE then
      undefine head.mask;
      undefine head.data;
      head.final_sent := false;
      head.owe_final := false;
      head.from_slot := false;
      head.hold_over := false;
      head.reverse_merged := false;
    endif;
  end;

  rule "DFE completes a block"
    node[n].state = WRITING
  ==>
  begin
    node[n].state := COMPLETE;
    node[n].next_stamp := node[n].next_stamp + 1;
    for d : Side do
      if node[n].role[d] = FIRST then node[n].owe[d] := true; endif;
    endfor;
    if n = HEAD_NODE then
      head.mask := OwnMask(n);
      head.data := OwnSum(n);
      -- close a block whose timestamp has already left as a passed final
      head.final_sent := !isundefined(head.final_stamp) & node[n].stamp <= head.final_stamp;
      if head.final_sent & node[n].stamp != head.final_stamp then
        accounted[node[n].stamp] := true;
      endif;
    endif;
  end;

  -- Only the member drops a block, to stay within the run time. A missing
  -- block at the head or the first node is covered by a late DFE.
  rule "ingress drops a block"
    n = 1 & node[n].state = WRITING & drops_left > 0
  ==>
  begin
    drops_left := drops_left - 1;
    node[n].state := EMPTY;
    undefine node[n].stamp;
    node[n].next_stamp := node[n].next_stamp + 1;
  end;
endruleset;

-- own block alone (first node, backlog, replay)
ruleset n : Node; d : Side do
  rule "send own block"
    node[n].owe[d] & node[n].role[d] = FIRST & node[n].state = COMPLETE & Room(n, d)
  ==>
  var p : Packet;
  begin
    p.stamp := node[n].stamp;
    p.mask := OwnMask(n);
    p.data := OwnSum(n);
    p.final := false;
    p.rfail := false;
    Send(n, d, p);
    node[n].owe[d] := false;
    node[n].sent[d] := true;
  end;
endruleset;

-- remote sums at a node
ruleset n : Node; s : Side do
  rule "sum arrives"
    fibre[n][s].count > 0
  ==>
  var a : Action;
  begin
    Header(n, s, fibre[n][s].queue[0].rfail);
    a := Decide(n, Opposite(s), fibre[n][s].queue[0]);
    if a != WAIT & a != HOLD then Start(n, s, a); endif;
  end;

  rule "local wait expires"
    fibre[n][s].count > 0 & Decide(n, Opposite(s), fibre[n][s].queue[0]) = WAIT
  ==>
  var p : Packet;
  begin
    Header(n, s, fibre[n][s].queue[0].rfail);
    if Decide(n, Opposite(s), fibre[n][s].queue[0]) = WAIT then
      if n = HEAD_NODE then
        Start(n, s, WAIT);
      else
        Start(n, s, PASS_NO_OWN);
      endif;
    endif;
  end;
endruleset;

-- The hold of a reverse partial ends FINAL_WAIT - LOCAL_WAIT after the block
-- completed. The time is taken as passed only when a partial is held, because
-- it changes nothing else.
rule "reverse hold expires"
  fibre[HEAD_NODE][EAST].count > 0
  & Decide(HEAD_NODE, WEST, fibre[HEAD_NODE][EAST].queue[0]) = HOLD
==>
var a : Action;
begin
  Header(HEAD_NODE, EAST, fibre[HEAD_NODE][EAST].queue[0].rfail);
  head.hold_over := true;
  a := Decide(HEAD_NODE, WEST, fibre[HEAD_NODE][EAST].queue[0]);
  if a != WAIT & a != HOLD then Start(HEAD_NODE, EAST, a); endif;
end;

-- fronthaul partner
ruleset s : Side do
  rule "partner forwards"
    fibre[PARTNER][s].count > 0
    & (fibre[PARTNER][s].queue[0].final | Room(PARTNER, Opposite(s)))
  ==>
  var p : Packet;
  begin
    p := fibre[PARTNER][s].queue[0];
    Header(PARTNER, s, p.rfail);
    Pop(PARTNER, s);
    if p.final then
      assert Matches(p.mask, p.data) "final sum differs from its mask";
      assert isundefined(newest_final[s]) | p.stamp >= newest_final[s] "finals out of timestamp order";
      newest_final[s] := p.stamp;
      if finals[p.stamp] then
        assert final_mask[p.stamp] = p.mask "two different finals for one timestamp";
      else
        final_mask[p.stamp] := p.mask;
        finals[p.stamp] := true;
      endif;
    else
      Send(PARTNER, Opposite(s), p);
    endif;
  end;
endruleset;

-- head final wait
rule "final wait expires"
  node[HEAD_NODE].state = COMPLETE & !head.final_sent & Room(HEAD_NODE, head.final_side)
==>
begin
  if !isundefined(head.final_stamp) & node[HEAD_NODE].stamp <= head.final_stamp then
    head.final_sent := true;
    accounted[node[HEAD_NODE].stamp] := true;
  else
    SendFinal();
  endif;
end;

rule "head replays its final"
  head.owe_final & Room(HEAD_NODE, head.final_side)
==>
begin
  Send(HEAD_NODE, head.final_side, FinalPacket());
  head.owe_final := false;
end;

-- link faults
-- A single break between the partner and node 0 carries no sums, so only
-- the three links that do are broken here, to stay within the run time.
ruleset k : 0..NODES-1; kind : 0..2 do
  rule "link breaks"
    breaks_left > 0
  ==>
  begin
    breaks_left := 0;
    broken_link := k;
    if kind != 2 then
      fibre[Neighbour(k, EAST)][WEST].up := false;
      Flush(Neighbour(k, EAST), WEST);
    endif;
    if kind != 1 then
      fibre[k][EAST].up := false;
      Flush(k, EAST);
    endif;
  end;
endruleset;

ruleset e : Element; s : Side do
  rule "fibre repaired"
    !fibre[e][s].up
  ==>
  begin
    fibre[e][s].up := true;
  end;

  rule "watchdog expires"
    !fibre[e][s].up & !port[e][s].link_down
  ==>
  begin
    port[e][s].link_down := true;
    UpdateRoles(e);
  end;

  -- An idle packet is taken only when nothing else is queued on the fibre,
  -- and only when it changes the receiver, to keep the state count down.
  rule "idle packet arrives"
    fibre[e][s].up & fibre[e][s].count = 0
    & (port[e][s].link_down
       | port[e][s].rfail_rx != port[Neighbour(e, s)][Opposite(s)].link_down)
  ==>
  begin
    Header(e, s, port[Neighbour(e, s)][Opposite(s)].link_down);
  end;
endruleset;

-- ownership and data
invariant "every packet matches its mask"
  forall e : Element do forall s : Side do
    forall i : 0..DEPTH-1 do
      i < fibre[e][s].count -> Matches(fibre[e][s].queue[i].mask, fibre[e][s].queue[i].data)
    endforall
  endforall endforall;

invariant "head block matches its mask"
  node[HEAD_NODE].state = COMPLETE -> Matches(head.mask, head.data);

-- no cascade of false breaks
invariant "break only on the broken link"
  forall e : Element do forall s : Side do
    Break(e, s) -> !isundefined(broken_link) & LinkOf(e, s) = broken_link
  endforall endforall;

-- idle end state
function Quiet() : boolean;
begin
  return
    (forall e : Element do forall s : Side do
       fibre[e][s].up & fibre[e][s].count = 0 & !Break(e, s)
     endforall endforall)
    & (forall n : Node do
         node[n].next_stamp = STAMPS & node[n].state != WRITING
         & !node[n].owe[WEST] & !node[n].owe[EAST]
       endforall)
    & (node[HEAD_NODE].state != COMPLETE | head.final_sent)
    & !head.owe_final;
end;

invariant "every timestamp reaches the fronthaul or is counted"
  Quiet() ->
    forall t : Stamp do finals[t] | accounted[t] | lost_final[t] endforall;

liveness "idle end state reachable"
  Quiet();
