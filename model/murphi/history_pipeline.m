-- History access pipeline

-- One history slot of WORDS words holds block T (stamp 0) when checking starts.
-- The ingress may overwrite it with block T+1 (stamp 1) while up to two streams,
-- one per direction, read it. At the head both streams are MERGE streams of
-- partial A (working) and partial B (reverse).
const
  WORDS : 8;
  BANKS : 4;
  WB_DEPTH : 8;
  IN_DEPTH : 4;
  LATENCY : 5;
  TURN_LIMIT : 8;
  REQUESTS : 3;

type
  Index : 0..WORDS-1;
  Stamp : 0..1;
  Dir : enum { REV, WORK };
  Kind : enum { READ, MERGE };
  Stage : 1..LATENCY;
  Part : 0..2;

  Word : record
    stamp : Stamp;
    part : array [Dir] of Part;
  end;

  Flight : record
    index : Index;
    word : Word;
  end;

  Stream : record
    active : boolean;
    done : boolean;
    kind : Kind;
    stamp : Stamp;
    next : 0..WORDS;
    landed : 0..WORDS;
    age : 0..TURN_LIMIT+1;
    pipe : array [Stage] of Flight;
  end;

  WriteBack : record
    index : Index;
    word : Word;
    owner : Dir;
  end;

var
  memory : array [Index] of Word;
  slot_stamp : Stamp;
  stream : array [Dir] of Stream;
  wb_queue : array [0..WB_DEPTH-1] of WriteBack;
  wb_count : 0..WB_DEPTH;
  in_queue : array [0..IN_DEPTH-1] of Index;
  in_count : 0..IN_DEPTH;
  dfe_ready : boolean;
  dfe_next : 0..WORDS;
  at_head : boolean;

  -- replay request from protection_ctrl to replay_seq
  request_check : boolean;
  replay_pending : boolean;
  replay_take : boolean;
  requests_left : 0..REQUESTS;
  request_open : boolean;

-- pipeline occupancy
function InFlight(d : Dir) : 0..LATENCY;
var c : 0..LATENCY;
begin
  c := 0;
  for s : Stage do
    if !isundefined(stream[d].pipe[s].index) then c := c + 1; endif;
  endfor;
  return c;
end;

function Pending(d : Dir) : boolean;
begin
  return stream[d].active & !stream[d].done;
end;

-- The overtake guard compares against the oldest word that a stream has not
-- finished with. For a MERGE stream that is the oldest write-back not yet
-- landed, not its read pointer, because the write-back of word w lands at
-- least LATENCY cycles after the read of w.
function Holding(d : Dir) : 0..WORDS;
begin
  if stream[d].kind = MERGE then return stream[d].landed; endif;
  return stream[d].next;
end;

function Guarded(w : Index) : boolean;
begin
  return exists d : Dir do
    Pending(d) & stream[d].stamp != slot_stamp & Holding(d) <= w
  endexists;
end;

-- a MERGE stream requests only when every word in flight has room in the queue
function Requests(d : Dir; go : boolean) : boolean;
begin
  if !Pending(d) | stream[d].next = WORDS then return false; endif;
  if stream[d].kind = MERGE then
    if wb_count + InFlight(REV) + InFlight(WORK) >= WB_DEPTH then return false; endif;
  endif;
  return go | (d = REV & stream[d].kind = READ & stream[d].next = 0);
end;

procedure Land(w : Index; v : Word);
begin
  assert memory[w].stamp = v.stamp "write-back lands on a newer block";
  memory[w] := v;
end;

procedure PushWriteBack(d : Dir; f : Flight);
var v : Word;
begin
  v := f.word;
  v.part[d] := v.part[d] + 1;
  assert wb_count < WB_DEPTH "write-back queue overflow";
  wb_queue[wb_count].index := f.index;
  wb_queue[wb_count].word := v;
  wb_queue[wb_count].owner := d;
  wb_count := wb_count + 1;
end;

procedure PopWriteBack();
begin
  for i : 0..WB_DEPTH-1 do
    if i + 1 < wb_count then wb_queue[i] := wb_queue[i + 1]; endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];
end;

procedure PopIngress();
begin
  for i : 0..IN_DEPTH-1 do
    if i + 1 < in_count then in_queue[i] := in_queue[i + 1]; endif;
  endfor;
  in_count := in_count - 1;
  undefine in_queue[in_count];
end;

procedure Retire(d : Dir);
begin
  undefine stream[d].kind;
  undefine stream[d].stamp;
  undefine stream[d].next;
  undefine stream[d].landed;
  undefine stream[d].age;
  undefine stream[d].pipe;
end;

procedure ClearSlot();
begin
  for w : Index do
    memory[w].stamp := 0;
    for d : Dir do memory[w].part[d] := 0; endfor;
  endfor;
  slot_stamp := 0;
  for d : Dir do
    stream[d].active := false;
    stream[d].done := false;
    Retire(d);
  endfor;
  undefine wb_queue;
  wb_count := 0;
  undefine in_queue;
  in_count := 0;
  dfe_ready := true;
  dfe_next := 0;
end;

-- slot holds block T and no stream has run yet
ruleset head : boolean do
  startstate
  begin
    ClearSlot();
    at_head := head;
    request_check := false;
    replay_pending := false;
    replay_take := false;
    requests_left := 0;
    request_open := false;
  end;
endruleset;

-- The request handshake shares no state with the slot, so it starts from a
-- state of its own with the slot idle rather than multiply the slot's states.
startstate "replay requests"
begin
  ClearSlot();
  at_head := false;
  request_check := true;
  replay_pending := false;
  replay_take := false;
  requests_left := REQUESTS;
  request_open := false;
end;

-- stream starts
-- At the head the second MERGE of a block is held until the first one's
-- last write-back has landed. A replay after a turn is a reverse READ.
ruleset d : Dir do
  rule "stream starts"
    !request_check & !stream[d].active & slot_stamp = 0 & dfe_next = 0
    & (!at_head | forall o : Dir do !Pending(o) endforall)
  ==>
  begin
    stream[d].active := true;
    if at_head then stream[d].kind := MERGE; else stream[d].kind := READ; endif;
    stream[d].stamp := slot_stamp;
    stream[d].next := 0;
    stream[d].landed := 0;
    stream[d].age := 0;
    undefine stream[d].pipe;
  end;
endruleset;

-- one core clock cycle
ruleset rev_go : boolean; work_go : boolean; dfe_valid : boolean do
  rule "clock"
    !request_check
  ==>
  var request : array [Dir] of boolean;
  var bank_busy : array [0..BANKS-1] of boolean;
  var w : Index;
  var f : Flight;
  begin
    request[REV] := Requests(REV, rev_go);
    request[WORK] := Requests(WORK, work_go);
    for b : 0..BANKS-1 do bank_busy[b] := false; endfor;

    -- age of a replay until its first word reaches the adder
    if Pending(REV) & stream[REV].kind = READ & stream[REV].age <= TURN_LIMIT
       & stream[REV].landed = 0 then
      stream[REV].age := stream[REV].age + 1;
    endif;

    -- adder input stage
    for d : Dir do
      if Pending(d) & !isundefined(stream[d].pipe[LATENCY].index) then
        f := stream[d].pipe[LATENCY];
        assert f.word.stamp = stream[d].stamp "read returns a word of a newer block";
        if stream[d].kind = MERGE then
          PushWriteBack(d, f);
        else
          if d = REV & stream[d].landed = 0 then
            assert stream[d].age <= TURN_LIMIT "first replay word later than 8 cycles";
          endif;
          stream[d].landed := stream[d].landed + 1;
        endif;
      endif;
    endfor;

    -- read pipeline shifts
    for d : Dir do
      if Pending(d) then
        for s := LATENCY to 2 by -1 do
          stream[d].pipe[s] := stream[d].pipe[s - 1];
        endfor;
        undefine stream[d].pipe[1];
      endif;
    endfor;

    -- reads by priority, reverse first
    for d : Dir do
      if request[d] then
        w := stream[d].next;
        if !bank_busy[w % BANKS] then
          bank_busy[w % BANKS] := true;
          stream[d].pipe[1].index := w;
          stream[d].pipe[1].word := memory[w];
          stream[d].next := w + 1;
        endif;
      endif;
    endfor;

    -- write-back, then ingress
    if wb_count > 0 then
      w := wb_queue[0].index;
      if !bank_busy[w % BANKS] then
        bank_busy[w % BANKS] := true;
        Land(w, wb_queue[0].word);
        stream[wb_queue[0].owner].landed := stream[wb_queue[0].owner].landed + 1;
        PopWriteBack();
      endif;
    endif;

    if in_count > 0 then
      w := in_queue[0];
      if !bank_busy[w % BANKS] & !Guarded(w) then
        bank_busy[w % BANKS] := true;
        memory[w].stamp := 1;
        for d : Dir do memory[w].part[d] := 0; endfor;
        PopIngress();
      endif;
    endif;

    -- streams that have finished
    for d : Dir do
      if Pending(d) & stream[d].next = WORDS & InFlight(d) = 0
         & stream[d].landed = WORDS then
        stream[d].done := true;
        Retire(d);
      endif;
    endfor;

    -- DFE beat into the ingress queue, and the ready flop for the next edge
    if dfe_valid & dfe_ready & dfe_next < WORDS then
      assert in_count < IN_DEPTH "ingress queue overflow";
      if dfe_next = 0 then slot_stamp := 1; endif;
      in_queue[in_count] := dfe_next;
      in_count := in_count + 1;
      dfe_next := dfe_next + 1;
    endif;
    dfe_ready := in_count + 2 <= IN_DEPTH;
  end;
endruleset;

-- replay request, one core clock cycle
-- Any cycle may raise a request (a turn, a first node by break or a break of
-- the head's reverse port). replay_seq takes a pending request unless it took
-- one in the cycle before.
ruleset raise : boolean do
  rule "request clock"
    request_check & (!raise | requests_left > 0)
  ==>
  var take : boolean;
  begin
    take := replay_pending & !replay_take;
    if take then
      assert request_open "replay request taken twice";
      request_open := false;
    endif;

    -- open the request until a later take
    if raise then
      request_open := true;
      requests_left := requests_left - 1;
    endif;

    -- keep a request raised in the take cycle, whose fields the take missed
    replay_pending := raise | (replay_pending & replay_take);
    replay_take := take;
  end;
endruleset;

-- both partials and the own block exactly once
invariant "merged block holds both partials once"
  at_head & stream[REV].done & stream[WORK].done & wb_count = 0 ->
    forall w : Index do
      memory[w].stamp = 0 -> memory[w].part[REV] = 1 & memory[w].part[WORK] = 1
    endforall;

invariant "own block never overwritten under a merge"
  at_head -> forall w : Index do
    memory[w].stamp = 0 -> forall d : Dir do memory[w].part[d] <= 1 endforall
  endforall;

invariant "no replay request is lost"
  request_open -> replay_pending;

liveness "pipeline drains"
  request_check
  | (!Pending(REV) & !Pending(WORK) & wb_count = 0 & in_count = 0 & dfe_next = WORDS);

liveness "replay requests settle"
  !request_check | (requests_left = 0 & !replay_pending & !request_open);
