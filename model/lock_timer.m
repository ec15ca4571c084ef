const
  -- rule fixes found by this model, each can be turned off to replay its counterexample
  FIX_UNLINK_FRONT : true;
  FIX_UNLINK_ENTRY : true;
  FIX_LATE_LINK : true;
  FIX_SEQUENCER_NO_WAIT : true;

  -- lock form of the microarchitecture: a refused lookup keeps no place in the lock order and
  -- retries, and a lane has one holding register taking unlinks, then expiries, then commands
  RETRY_LOCKS : false;

  -- budgets of the environment, set per run by the makefile
  LOOKUPS_LANE0 : 2;
  LOOKUPS_LANE1 : 0;
  COMMANDS : 1;
  TICKS : 1;
  EXPIRY_NODE1 : 2;

  NOTICES : 1;
  SEQ_ENTRIES : 1;

  NODES : 6;
  HEADS : 3;
  CONTEXTS : 2;
  MAXLK : 4;
  QLEN : 8;
  SQLEN : 3;

type
  lane_t : 0..1;
  node_t : 0..NODES-1;
  ptr_t : 0..NODES;
  head_t : 0..HEADS-1;
  ctx_t : 0..CONTEXTS-1;
  ctxref_t : 0..CONTEXTS;
  lk_t : 0..MAXLK-1;
  lkref_t : 0..MAXLK;
  req_t : 0..MAXLK+3;
  qidx_t : 0..QLEN-1;
  qcount_t : 0..QLEN;
  gen_t : 0..COMMANDS;
  tick_t : 0..TICKS+2;
  timeout_t : 1..2;
  cmdkind_t : 0..2;

  nstate_t : enum { N_FREE, N_RESV, N_LIVE, N_DEAD };
  node_r : record
    st : nstate_t;
    owner : head_t;
    next : ptr_t;
    tprev : ptr_t;
    tnext : ptr_t;
    exp : tick_t;
    oneshot : boolean;
    gen : gen_t;
    term : boolean;
  end;

  lph_t : enum { L_NEW, L_WAIT, L_WALK, L_CLAIM, L_DONE };
  lk_r : record
    ph : lph_t;
    h : head_t;
    ctx : ctx_t;
    cur : ptr_t;
    queued : boolean;
  end;

  -- a writer is granted when it is first in its queue, a reader when its flag is set
  lock_r : record
    n : qcount_t;
    who : array [qidx_t] of req_t;
    granted : array [qidx_t] of boolean;
  end;

  op_t : enum { OP_INSERT, OP_DELETE, OP_REFRESH };
  cph_t : enum { C_IDLE, C_RESV, C_LOCK };
  cmd_r : record
    ph : cph_t;
    op : op_t;
    h : head_t;
    x : ptr_t;
    g : gen_t;
    t : timeout_t;
  end;

  eph_t : enum { E_IDLE, E_RESV, E_LOCK };
  exp_r : record
    ph : eph_t;
    x : node_t;
    h : head_t;
  end;

  sqop_t : enum { Q_LINK, Q_MOVE, Q_REMOVE };
  sqe_r : record
    op : sqop_t;
    x : node_t;
    own : boolean;
  end;
  sq_r : record
    n : 0..SQLEN;
    e : array [0..SQLEN-1] of sqe_r;
  end;

  sph_t : enum { S_IDLE, S_PROPOSE };
  walk_t : enum { W_DONE, W_START, W_RUN };

var
  node : array [node_t] of node_r;
  chain : array [head_t] of ptr_t;
  lk : array [lane_t] of array [lk_t] of lk_r;
  lknext : array [lane_t] of 0..MAXLK;
  ctx : array [lane_t] of array [ctx_t] of lkref_t;
  claim : array [lane_t] of array [ctx_t] of ptr_t;
  locks : array [head_t] of lock_r;
  cmd : array [lane_t] of cmd_r;
  cmds_left : 0..COMMANDS;
  exq : array [lane_t] of exp_r;
  ntf_resv : array [lane_t] of 0..NOTICES;
  ntf_posted : array [lane_t] of 0..NOTICES;
  sq : array [lane_t] of sq_r;
  sq_resv : array [lane_t] of 0..SEQ_ENTRIES;
  seq_ph : sph_t;
  seq_x : ptr_t;
  slot : ptr_t;
  walk : walk_t;
  wptr : ptr_t;
  rewalk : boolean;
  now : tick_t;
  ticks_left : 0..TICKS;

-- helpers

function NodeLane(x : node_t) : lane_t;
begin
  if x < 4 then return 0; else return 1; end;
end;

function HeadLane(h : head_t) : lane_t;
begin
  if h < 2 then return 0; else return 1; end;
end;

function LookupBudget(l : lane_t) : lkref_t;
begin
  if l = 0 then return LOOKUPS_LANE0; else return LOOKUPS_LANE1; end;
end;

function IsWriter(r : req_t) : boolean;
begin
  return r >= MAXLK;
end;

function UnlinkReq(c : ctx_t) : req_t;
begin
  return MAXLK + 2 + c;
end;

function FreeCtx(l : lane_t) : ctxref_t;
begin
  for c : ctx_t do
    if ctx[l][c] = MAXLK then return c; end;
  end;
  return CONTEXTS;
end;

function FreeNode(l : lane_t) : ptr_t;
begin
  for x : node_t do
    if NodeLane(x) = l & node[x].st = N_FREE then return x; end;
  end;
  return NODES;
end;

function Claimed(l : lane_t; x : node_t) : boolean;
begin
  for c : ctx_t do
    if claim[l][c] = x then return true; end;
  end;
  return false;
end;

function Due(x : node_t) : boolean;
begin
  return node[x].exp <= now;
end;

function NoticeFree(l : lane_t) : boolean;
begin
  return ntf_resv[l] + ntf_posted[l] < NOTICES;
end;

-- lock table

function QPos(h : head_t; r : req_t) : qcount_t;
begin
  for i : qidx_t do
    if i < locks[h].n then
      if locks[h].who[i] = r then return i; end;
    end;
  end;
  return QLEN;
end;

function Granted(h : head_t; r : req_t) : boolean;
var k : qcount_t;
begin
  k := QPos(h, r);
  if k = QLEN then return false; end;
  if IsWriter(r) then return k = 0; end;
  return locks[h].granted[k];
end;

-- a waiting reader is grantable when everything ahead of it is a granted reader
function ReaderGrantable(h : head_t; r : req_t) : boolean;
begin
  for i : qidx_t do
    if i < locks[h].n then
      if locks[h].who[i] = r then return true; end;
      if !locks[h].granted[i] then return false; end;
    end;
  end;
  return false;
end;

function AllGrantedReaders(h : head_t) : boolean;
begin
  for i : qidx_t do
    if i < locks[h].n then
      if !locks[h].granted[i] then return false; end;
    end;
  end;
  return true;
end;

procedure Append(h : head_t; r : req_t; g : boolean);
begin
  assert locks[h].n < QLEN "lock queue overflow";
  locks[h].who[locks[h].n] := r;
  locks[h].granted[locks[h].n] := g;
  locks[h].n := locks[h].n + 1;
end;

-- insert behind every holder, ahead of every waiting request
procedure InsertFront(h : head_t; r : req_t);
var k : qcount_t;
begin
  assert locks[h].n < QLEN "lock queue overflow";
  k := 0;
  while k < locks[h].n & locks[h].granted[k] do k := k + 1; end;
  for i : qidx_t do
    if QLEN - 1 - i > k & QLEN - 1 - i <= locks[h].n then
      locks[h].who[QLEN - 1 - i] := locks[h].who[QLEN - 2 - i];
      locks[h].granted[QLEN - 1 - i] := locks[h].granted[QLEN - 2 - i];
    end;
  end;
  locks[h].who[k] := r;
  locks[h].granted[k] := false;
  locks[h].n := locks[h].n + 1;
end;

procedure Release(h : head_t; r : req_t);
var k : qcount_t;
begin
  k := QPos(h, r);
  assert k != QLEN "release of a lock not requested";
  assert Granted(h, r) "release of a lock not granted";
  for i : qidx_t do
    if i >= k & i + 1 < locks[h].n then
      locks[h].who[i] := locks[h].who[i + 1];
      locks[h].granted[i] := locks[h].granted[i + 1];
    end;
  end;
  locks[h].n := locks[h].n - 1;
  undefine locks[h].who[locks[h].n];
  undefine locks[h].granted[locks[h].n];
end;

-- chains

procedure ChainUnlink(h : head_t; x : node_t);
var p : ptr_t;
begin
  if chain[h] = x then
    chain[h] := node[x].next;
  else
    p := chain[h];
    while p != NODES & node[p].next != x do
      p := node[p].next;
    end;
    assert p != NODES "unlinked node not found in its chain";
    node[p].next := node[x].next;
  end;
  undefine node[x].next;
end;

procedure Terminal(x : node_t);
begin
  assert !node[x].term "second terminal event for one handle";
  node[x].term := true;
end;

-- notices and sequencer requests

procedure PostNotice(l : lane_t);
begin
  assert ntf_resv[l] > 0 "notice without reservation";
  ntf_resv[l] := ntf_resv[l] - 1;
  ntf_posted[l] := ntf_posted[l] + 1;
end;

procedure PostSeq(l : lane_t; op : sqop_t; x : node_t; own : boolean);
begin
  assert sq[l].n < SQLEN "sequencer queue overflow";
  sq[l].e[sq[l].n].op := op;
  sq[l].e[sq[l].n].x := x;
  sq[l].e[sq[l].n].own := own;
  sq[l].n := sq[l].n + 1;
end;

-- lookups

procedure StartWalk(l : lane_t; i : lk_t);
var c : ctx_t;
    h : head_t;
begin
  c := FreeCtx(l);
  h := lk[l][i].h;
  ctx[l][c] := i;
  lk[l][i].ctx := c;
  if chain[h] = NODES then
    Release(h, i);
    ctx[l][c] := MAXLK;
    undefine lk[l][i];
    lk[l][i].ph := L_DONE;
  else
    lk[l][i].cur := chain[h];
    lk[l][i].ph := L_WALK;
  end;
end;

procedure FinishLookup(l : lane_t; i : lk_t);
begin
  ctx[l][lk[l][i].ctx] := MAXLK;
  undefine lk[l][i];
  lk[l][i].ph := L_DONE;
end;

-- engine jobs: reservation and read-ahead, then the lock request

procedure CmdReserve(l : lane_t);
var x : ptr_t;
begin
  ntf_resv[l] := ntf_resv[l] + 1;
  if cmd[l].op = OP_INSERT then
    x := FreeNode(l);
    if x = NODES then
      PostNotice(l);
      undefine cmd[l];
      cmd[l].ph := C_IDLE;
      return;
    end;
    node[x].st := N_RESV;
    cmd[l].x := x;
  else
    x := cmd[l].x;
    if node[x].st != N_LIVE then
      PostNotice(l);
      undefine cmd[l];
      cmd[l].ph := C_IDLE;
      return;
    end;
    cmd[l].h := node[x].owner;
  end;
  sq_resv[l] := sq_resv[l] + 1;
  Append(cmd[l].h, MAXLK, false);
  cmd[l].ph := C_LOCK;
end;

function CmdCanReserve(l : lane_t) : boolean;
begin
  return NoticeFree(l) & sq_resv[l] < SEQ_ENTRIES;
end;

function HoldingBusy(l : lane_t) : boolean;
begin
  if cmd[l].ph = C_LOCK | exq[l].ph = E_LOCK then return true; end;
  for i : lk_t do
    if lk[l][i].ph = L_CLAIM then
      if lk[l][i].queued then return true; end;
    end;
  end;
  return false;
end;

function UnlinkWaiting(l : lane_t) : boolean;
begin
  for i : lk_t do
    if lk[l][i].ph = L_CLAIM then
      if !lk[l][i].queued then return true; end;
    end;
  end;
  return false;
end;

function ExpMayEnter(l : lane_t) : boolean;
begin
  return CmdCanReserve(l) & (!RETRY_LOCKS | (!HoldingBusy(l) & !UnlinkWaiting(l)));
end;

function CmdMayEnter(l : lane_t) : boolean;
begin
  return ExpMayEnter(l) & (!RETRY_LOCKS | exq[l].ph != E_RESV);
end;

procedure ExpReserve(l : lane_t);
begin
  if node[exq[l].x].st != N_LIVE then
    undefine exq[l];
    exq[l].ph := E_IDLE;
    return;
  end;
  ntf_resv[l] := ntf_resv[l] + 1;
  sq_resv[l] := sq_resv[l] + 1;
  exq[l].h := node[exq[l].x].owner;
  Append(exq[l].h, MAXLK + 1, false);
  exq[l].ph := E_LOCK;
end;

-- a proposal enters the lane's expiry register; the sequencer waits only without the fix
procedure Propose(x : node_t);
var l : lane_t;
begin
  l := NodeLane(x);
  if exq[l].ph = E_IDLE then
    exq[l].ph := E_RESV;
    exq[l].x := x;
    if node[x].st != N_LIVE | ExpMayEnter(l) then
      ExpReserve(l);
    end;
    seq_ph := S_IDLE;
    undefine seq_x;
  else
    assert !FIX_SEQUENCER_NO_WAIT "sequencer would wait for an engine";
    seq_ph := S_PROPOSE;
    seq_x := x;
  end;
end;

-- timer sequencer edits

procedure EndWalk();
begin
  undefine wptr;
  if rewalk then
    rewalk := false;
    walk := W_START;
  else
    walk := W_DONE;
  end;
end;

procedure LinkAtHead(x : node_t);
begin
  node[x].tprev := NODES;
  node[x].tnext := slot;
  if slot != NODES then
    node[slot].tprev := x;
  end;
  slot := x;
  if FIX_LATE_LINK & walk != W_START & node[x].st = N_LIVE then
    if Due(x) then
      if !FIX_SEQUENCER_NO_WAIT then
        Propose(x);
      elsif walk = W_DONE then
        walk := W_START;
      else
        rewalk := true;
      end;
    end;
  end;
end;

function Referenced(x : node_t) : boolean;
begin
  for h : head_t do
    if chain[h] = x then return true; end;
  end;
  for y : node_t do
    if node[y].st != N_FREE & node[y].st != N_RESV then
      if !isundefined(node[y].next) then
        if node[y].next = x then return true; end;
      end;
      if !isundefined(node[y].tnext) then
        if node[y].tnext = x | node[y].tprev = x then return true; end;
      end;
    end;
  end;
  if slot = x then return true; end;
  if walk = W_RUN then
    if wptr = x then return true; end;
  end;
  return false;
end;

procedure Unhook(x : node_t);
var p : ptr_t;
    n : ptr_t;
begin
  p := node[x].tprev;
  n := node[x].tnext;
  if p = NODES then
    assert slot = x "slot head lost";
    slot := n;
  else
    node[p].tnext := n;
  end;
  if n != NODES then
    node[n].tprev := p;
  end;
  if walk = W_RUN then
    if wptr = x then
      if n = NODES then EndWalk(); else wptr := n; end;
    end;
  end;
  undefine node[x].tprev;
  undefine node[x].tnext;
end;

-- invariant helpers, one pass each

function ChainsConsistent() : boolean;
var seen : array [node_t] of boolean;
    p : ptr_t;
    steps : 0..NODES+1;
begin
  for x : node_t do seen[x] := false; end;
  for h : head_t do
    p := chain[h];
    steps := 0;
    while p != NODES do
      if steps = NODES | node[p].st != N_LIVE then return false; end;
      if node[p].owner != h | seen[p] | NodeLane(p) != HeadLane(h) then return false; end;
      seen[p] := true;
      p := node[p].next;
      steps := steps + 1;
    end;
  end;
  for x : node_t do
    if (node[x].st = N_LIVE) != seen[x] then return false; end;
  end;
  return true;
end;

function WheelConsistent() : boolean;
var seen : array [node_t] of boolean;
    p : ptr_t;
    q : ptr_t;
    steps : 0..NODES+1;
begin
  for x : node_t do seen[x] := false; end;
  p := slot;
  q := NODES;
  steps := 0;
  while p != NODES do
    if steps = NODES | seen[p] | node[p].tprev != q then return false; end;
    seen[p] := true;
    q := p;
    p := node[p].tnext;
    steps := steps + 1;
  end;
  for x : node_t do
    if seen[x] != (node[x].st = N_LIVE | node[x].st = N_DEAD) then return false; end;
    if walk = W_DONE & node[x].st = N_LIVE then
      if Due(x) & !Claimed(NodeLane(x), x) then
        if exq[NodeLane(x)].ph = E_IDLE then return false; end;
        if exq[NodeLane(x)].x != x then return false; end;
      end;
    end;
  end;
  return true;
end;

function LocksOrdered() : boolean;
var waiting : boolean;
begin
  for h : head_t do
    waiting := false;
    for i : qidx_t do
      if i < locks[h].n then
        if IsWriter(locks[h].who[i]) then
          if i = 0 then
            if locks[h].n > 1 then
              if locks[h].granted[1] then return false; end;
            end;
          end;
          waiting := true;
        elsif locks[h].granted[i] then
          if waiting then return false; end;
        else
          waiting := true;
        end;
      end;
    end;
  end;
  return true;
end;

-- initial table: one-shot nodes 0 and 1 on heads 0 and 1 of lane 0, node 4 on head 2 of lane 1

startstate "initial table"
begin
  for x : node_t do
    undefine node[x];
    node[x].st := N_FREE;
    node[x].gen := 0;
  end;
  for x : node_t do
    if x = 0 | x = 1 | x = 4 then
      node[x].st := N_LIVE;
      node[x].next := NODES;
      node[x].exp := 1;
      node[x].oneshot := x != 4;
      node[x].term := false;
    end;
  end;
  node[1].exp := EXPIRY_NODE1;
  node[0].owner := 0;
  node[1].owner := 1;
  node[4].owner := 2;
  chain[0] := 0;
  chain[1] := 1;
  chain[2] := 4;

  slot := 0;
  node[0].tprev := NODES;
  node[0].tnext := 1;
  node[1].tprev := 0;
  node[1].tnext := 4;
  node[4].tprev := 1;
  node[4].tnext := NODES;

  for l : lane_t do
    lknext[l] := 0;
    for i : lk_t do
      undefine lk[l][i];
      lk[l][i].ph := L_NEW;
    end;
    for c : ctx_t do
      ctx[l][c] := MAXLK;
      claim[l][c] := NODES;
    end;
    undefine cmd[l];
    cmd[l].ph := C_IDLE;
    undefine exq[l];
    exq[l].ph := E_IDLE;
    ntf_resv[l] := 0;
    ntf_posted[l] := 0;
    undefine sq[l];
    sq[l].n := 0;
    sq_resv[l] := 0;
  end;
  for h : head_t do
    undefine locks[h];
    locks[h].n := 0;
  end;
  cmds_left := COMMANDS;
  seq_ph := S_IDLE;
  undefine seq_x;
  walk := W_DONE;
  undefine wptr;
  rewalk := false;
  now := 0;
  ticks_left := TICKS;
end;

-- lookups: lane control takes the lock with a context, or parks the lookup without one

ruleset h : head_t do
  rule "lookup arrives"
    lknext[HeadLane(h)] < LookupBudget(HeadLane(h)) & FreeCtx(HeadLane(h)) != CONTEXTS
  ==>
  var l : lane_t;
      i : lk_t;
  begin
    l := HeadLane(h);
    i := lknext[l];
    lknext[l] := lknext[l] + 1;
    lk[l][i].h := h;
    if AllGrantedReaders(h) then
      Append(h, i, true);
      StartWalk(l, i);
    else
      lk[l][i].ph := L_WAIT;
      if !RETRY_LOCKS then Append(h, i, false); end;
    end;
  end;
endruleset;

ruleset l : lane_t; i : lk_t do
  rule "waiting lookup granted with a context"
    lk[l][i].ph = L_WAIT & FreeCtx(l) != CONTEXTS
    & (RETRY_LOCKS -> AllGrantedReaders(lk[l][i].h))
    & (!RETRY_LOCKS -> ReaderGrantable(lk[l][i].h, i))
  ==>
  begin
    if RETRY_LOCKS then
      Append(lk[l][i].h, i, true);
    else
      locks[lk[l][i].h].granted[QPos(lk[l][i].h, i)] := true;
    end;
    StartWalk(l, i);
  end;
endruleset;

ruleset l : lane_t; i : lk_t; m : boolean do
  rule "compare"
    lk[l][i].ph = L_WALK
  ==>
  var x : node_t;
      h : head_t;
      c : ctx_t;
  begin
    x := lk[l][i].cur;
    h := lk[l][i].h;
    c := lk[l][i].ctx;
    assert Granted(h, i) "walk without lock";
    assert node[x].st = N_LIVE & node[x].owner = h "walk reached a node that left its chain";
    if Claimed(l, x) | !m then
      if node[x].next = NODES then
        Release(h, i);
        FinishLookup(l, i);
      else
        lk[l][i].cur := node[x].next;
      end;
    elsif node[x].oneshot then
      claim[l][c] := x;
      Terminal(x);
      Release(h, i);
      lk[l][i].ph := L_CLAIM;
      undefine lk[l][i].cur;
      lk[l][i].queued := FIX_UNLINK_ENTRY & !RETRY_LOCKS;
      if FIX_UNLINK_ENTRY & !RETRY_LOCKS then
        if FIX_UNLINK_FRONT then
          InsertFront(h, UnlinkReq(c));
        else
          Append(h, UnlinkReq(c), false);
        end;
      end;
    else
      Release(h, i);
      FinishLookup(l, i);
    end;
  end;
endruleset;

ruleset l : lane_t; i : lk_t do
  rule "unlink reserves a sequencer entry and enters the holding register"
    (!FIX_UNLINK_ENTRY | RETRY_LOCKS) & lk[l][i].ph = L_CLAIM & !lk[l][i].queued
    & sq_resv[l] < SEQ_ENTRIES & (RETRY_LOCKS -> !HoldingBusy(l))
  ==>
  begin
    sq_resv[l] := sq_resv[l] + 1;
    lk[l][i].queued := true;
    if FIX_UNLINK_FRONT & !RETRY_LOCKS then
      InsertFront(lk[l][i].h, UnlinkReq(lk[l][i].ctx));
    else
      Append(lk[l][i].h, UnlinkReq(lk[l][i].ctx), false);
    end;
  end;

  rule "engine: one-shot unlink"
    lk[l][i].ph = L_CLAIM & lk[l][i].queued
    & Granted(lk[l][i].h, UnlinkReq(lk[l][i].ctx))
  ==>
  var x : node_t;
      h : head_t;
      c : ctx_t;
  begin
    h := lk[l][i].h;
    c := lk[l][i].ctx;
    x := claim[l][c];
    assert node[x].st = N_LIVE & node[x].owner = h "claimed node removed by another job";
    ChainUnlink(h, x);
    node[x].st := N_DEAD;
    claim[l][c] := NODES;
    Release(h, UnlinkReq(c));
    PostSeq(l, Q_REMOVE, x, FIX_UNLINK_ENTRY & !RETRY_LOCKS);
    FinishLookup(l, i);
  end;
endruleset;

-- host commands

ruleset h : head_t; t : timeout_t do
  rule "host: insert"
    cmds_left > 0 & cmd[HeadLane(h)].ph = C_IDLE
  ==>
  var l : lane_t;
  begin
    l := HeadLane(h);
    cmds_left := cmds_left - 1;
    cmd[l].ph := C_RESV;
    cmd[l].op := OP_INSERT;
    cmd[l].h := h;
    cmd[l].t := t;
    if CmdMayEnter(l) then CmdReserve(l); end;
  end;
endruleset;

ruleset x : node_t; k : cmdkind_t do
  rule "host: delete or refresh"
    cmds_left > 0 & cmd[NodeLane(x)].ph = C_IDLE
  ==>
  var l : lane_t;
  begin
    l := NodeLane(x);
    cmds_left := cmds_left - 1;
    cmd[l].ph := C_RESV;
    cmd[l].x := x;
    cmd[l].g := node[x].gen;
    if k = 0 then
      cmd[l].op := OP_DELETE;
    else
      cmd[l].op := OP_REFRESH;
      cmd[l].t := k;
    end;
    if CmdMayEnter(l) then CmdReserve(l); end;
  end;
endruleset;

ruleset l : lane_t do
  rule "command reserves, reads ahead and asks for its lock"
    cmd[l].ph = C_RESV & CmdMayEnter(l)
  ==>
  begin
    CmdReserve(l);
  end;

  rule "engine: command job"
    cmd[l].ph = C_LOCK & Granted(cmd[l].h, MAXLK)
  ==>
  var x : node_t;
      h : head_t;
  begin
    x := cmd[l].x;
    h := cmd[l].h;
    if cmd[l].op = OP_INSERT then
      assert node[x].st = N_RESV "reserved node taken";
      node[x].st := N_LIVE;
      node[x].owner := h;
      node[x].next := chain[h];
      chain[h] := x;
      node[x].exp := now + cmd[l].t;
      node[x].oneshot := false;
      node[x].gen := node[x].gen + 1;
      node[x].term := false;
      PostSeq(l, Q_LINK, x, false);
    elsif node[x].st != N_LIVE | node[x].gen != cmd[l].g | node[x].owner != h then
      sq_resv[l] := sq_resv[l] - 1;
    elsif Claimed(l, x) then
      sq_resv[l] := sq_resv[l] - 1;
    elsif cmd[l].op = OP_DELETE then
      ChainUnlink(h, x);
      node[x].st := N_DEAD;
      Terminal(x);
      PostSeq(l, Q_REMOVE, x, false);
    else
      node[x].exp := now + cmd[l].t;
      PostSeq(l, Q_MOVE, x, false);
    end;
    PostNotice(l);
    Release(h, MAXLK);
    undefine cmd[l];
    cmd[l].ph := C_IDLE;
  end;

  rule "host takes a notice"
    ntf_posted[l] > 0
  ==>
  begin
    ntf_posted[l] := ntf_posted[l] - 1;
  end;

  rule "expiry reserves, reads ahead and asks for its lock"
    exq[l].ph = E_RESV & (node[exq[l].x].st != N_LIVE | ExpMayEnter(l))
  ==>
  begin
    ExpReserve(l);
  end;

  rule "engine: expiry job"
    exq[l].ph = E_LOCK & Granted(exq[l].h, MAXLK + 1)
  ==>
  var x : node_t;
      h : head_t;
  begin
    x := exq[l].x;
    h := exq[l].h;
    if node[x].st = N_LIVE & node[x].owner = h & Due(x) & !Claimed(l, x) then
      ChainUnlink(h, x);
      node[x].st := N_DEAD;
      Terminal(x);
      PostNotice(l);
      PostSeq(l, Q_REMOVE, x, false);
    else
      ntf_resv[l] := ntf_resv[l] - 1;
      sq_resv[l] := sq_resv[l] - 1;
    end;
    Release(h, MAXLK + 1);
    undefine exq[l];
    exq[l].ph := E_IDLE;
  end;

  -- one edit at a time; the engines' link writes finish before the next step of the sequencer
  rule "sequencer makes a requested edit"
    seq_ph = S_IDLE & sq[l].n > 0
  ==>
  var e : sqe_r;
  begin
    e := sq[l].e[0];
    for i : 0..SQLEN-2 do
      if i + 1 < sq[l].n then sq[l].e[i] := sq[l].e[i + 1]; end;
    end;
    sq[l].n := sq[l].n - 1;
    undefine sq[l].e[sq[l].n];
    if !e.own then sq_resv[l] := sq_resv[l] - 1; end;

    if e.op = Q_LINK then
      LinkAtHead(e.x);
    elsif e.op = Q_MOVE then
      Unhook(e.x);
      LinkAtHead(e.x);
    else
      Unhook(e.x);
      assert node[e.x].st = N_DEAD "node left its slot while still live";
      undefine node[e.x].owner;
      undefine node[e.x].exp;
      undefine node[e.x].oneshot;
      undefine node[e.x].term;
      node[e.x].st := N_FREE;
      assert !Referenced(e.x) "node freed while still in its chain or slot";
    end;
  end;
endruleset;

rule "sequencer places a waiting proposal"
  seq_ph = S_PROPOSE & exq[NodeLane(seq_x)].ph = E_IDLE
==>
begin
  Propose(seq_x);
end;

rule "tick"
  walk = W_DONE & ticks_left > 0
==>
begin
  now := now + 1;
  ticks_left := ticks_left - 1;
  walk := W_START;
end;

rule "sequencer starts the slot walk"
  seq_ph = S_IDLE & walk = W_START
==>
begin
  if slot = NODES then
    EndWalk();
  else
    wptr := slot;
    walk := W_RUN;
  end;
end;

-- with the fix the walk stays on a due node while its lane's expiry register is busy
rule "sequencer walk step"
  seq_ph = S_IDLE & walk = W_RUN
  & (!FIX_SEQUENCER_NO_WAIT | node[wptr].st != N_LIVE | !Due(wptr) | exq[NodeLane(wptr)].ph = E_IDLE)
==>
var x : node_t;
begin
  x := wptr;
  assert node[x].st = N_LIVE | node[x].st = N_DEAD "slot walk reached a node out of its slot";
  if node[x].tnext = NODES then
    EndWalk();
  else
    wptr := node[x].tnext;
  end;
  if node[x].st = N_LIVE then
    if Due(x) then
      Propose(x);
    end;
  end;
end;

-- every budget spent and every unit idle: the only state allowed to have no successor

rule "all work done"
  lknext[0] = LOOKUPS_LANE0 & lknext[1] = LOOKUPS_LANE1
  & (forall l : lane_t do forall i : lk_t do lk[l][i].ph = L_NEW | lk[l][i].ph = L_DONE end end)
  & cmds_left = 0 & ticks_left = 0
  & (forall l : lane_t do cmd[l].ph = C_IDLE & exq[l].ph = E_IDLE & sq[l].n = 0
       & ntf_resv[l] = 0 & ntf_posted[l] = 0 end)
  & seq_ph = S_IDLE & walk = W_DONE
==>
begin
end;

-- invariants

invariant "ownership: live nodes in exactly one chain of their lane, others in none"
  ChainsConsistent();

invariant "data: a claim names a live consumed node, one claim per node"
  forall l : lane_t do forall c : ctx_t do
    claim[l][c] != NODES ->
      (node[claim[l][c]].st = N_LIVE & node[claim[l][c]].term
       & forall d : ctx_t do d != c -> claim[l][d] != claim[l][c] end)
  end end;

invariant "order: grants follow each head's queue, an exclusive grant is alone"
  LocksOrdered();

invariant "timer: idle wheel holds the live and dead nodes, due nodes proposed after the walk"
  (seq_ph = S_IDLE & sq[0].n = 0 & sq[1].n = 0) -> WheelConsistent();
