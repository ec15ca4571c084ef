const
  -- checks of the design that the counterexample runs turn off
  LOCK_CHECK : true;
  CLAIM_CHECK : true;

  LOOKUPS : 4;
  COMMANDS : 3;
  MICROJOBS : 2;

  NODES : 3;
  HEADS : 2;
  CONTEXTS : 2;

type
  node_t : 0..NODES-1;
  ptr_t : 0..NODES;
  head_t : 0..HEADS-1;
  ctx_t : 0..CONTEXTS-1;
  bank_t : 0..1;

  nstate_t : enum { N_FREE, N_LIVE, N_DEAD };
  word_r : record
    st : nstate_t;
    next : ptr_t;
    owner : head_t;
    oneshot : boolean;
  end;

  xph_t : enum { X_IDLE, X_MREQ, X_MDATA, X_NREQ, X_NDATA, X_CMP, X_CLAIM };
  ctx_r : record
    ph : xph_t;
    h : head_t;
    x : node_t;
    head_read : ptr_t;
    data : word_r;
  end;

  -- engine steps, one port operation a cycle
  eph_t : enum { E_IDLE, E_WAIT, E_READ_MASTER, E_READ_NODE, E_WRITE_CHAIN, E_WRITE_DEAD,
                 E_WRITE_NEW, E_WRITE_HEAD, E_MJ_READ, E_MJ_WRITE, E_FREE };
  job_t : enum { J_UNLINK, J_DELETE, J_INSERT };
  eng_r : record
    ph : eph_t;
    job : job_t;
    h : head_t;
    x : node_t;
    c : ctx_t;
    mx : node_t;
    waiting : boolean;
    grant : boolean;
    master_copy : array [head_t] of ptr_t;
    node_copy : word_r;
  end;

  dispatch_t : 0..HEADS;
  command_t : 0..NODES+HEADS;

var
  mem : array [node_t] of word_r;
  master : array [head_t] of ptr_t;
  cx : array [ctx_t] of ctx_r;
  eldest : ctx_t;
  claim : array [ctx_t] of ptr_t;
  unlink_post : array [ctx_t] of boolean;
  clear_pulse : array [ctx_t] of boolean;
  eng : eng_r;
  to_free : ptr_t;
  lookups_left : 0..LOOKUPS;
  commands_left : 0..COMMANDS;
  microjobs_left : 0..MICROJOBS;
  finished : boolean;

function Bank(x : node_t) : bank_t;
begin
  if x = 1 then return 1; else return 0; end;
end;

function Holds(c : ctx_t) : boolean;
begin
  return cx[c].ph = X_MREQ | cx[c].ph = X_MDATA | cx[c].ph = X_NREQ
       | cx[c].ph = X_NDATA | cx[c].ph = X_CMP;
end;

function LockValid() : boolean;
begin
  if eng.ph = E_MJ_READ | eng.ph = E_MJ_WRITE then return eng.waiting; end;
  return eng.ph != E_IDLE & eng.ph != E_FREE;
end;

function Claimed(x : node_t) : boolean;
begin
  for c : ctx_t do
    if claim[c] = x then return true; end;
  end;
  return false;
end;

function SameWord(a : word_r; b : word_r) : boolean;
begin
  if a.st != b.st then return false; end;
  if a.st = N_LIVE then
    return a.next = b.next & a.owner = b.owner & a.oneshot = b.oneshot;
  end;
  return true;
end;

-- the engine's port this cycle: 0 master, 1 bank A, 2 bank B, 3 none
function EnginePort() : 0..3;
begin
  switch eng.ph
  case E_READ_MASTER, E_WRITE_HEAD:
    return 0;
  case E_READ_NODE, E_WRITE_DEAD, E_WRITE_NEW, E_FREE:
    return 1 + Bank(eng.x);
  case E_MJ_READ, E_MJ_WRITE:
    return 1 + Bank(eng.mx);
  case E_WRITE_CHAIN:
    if eng.master_copy[eng.h] = eng.x then return 0; end;
    for p : node_t do
      if mem[p].st = N_LIVE then
        if mem[p].next = eng.x then return 1 + Bank(p); end;
      end;
    end;
    return 3;
  else
    return 3;
  end;
end;

function Quiet() : boolean;
begin
  return lookups_left = 0 & commands_left = 0 & microjobs_left = 0 & eng.ph = E_IDLE
    & to_free = NODES
    & (forall c : ctx_t do cx[c].ph = X_IDLE & !unlink_post[c] & !clear_pulse[c] end);
end;

startstate "two nodes on head 0, the first one-shot, one node free"
begin
  for x : node_t do undefine mem[x]; end;
  mem[0].st := N_LIVE;
  mem[0].next := 1;
  mem[0].owner := 0;
  mem[0].oneshot := true;
  mem[1].st := N_LIVE;
  mem[1].next := NODES;
  mem[1].owner := 0;
  mem[1].oneshot := false;
  mem[2].st := N_FREE;
  master[0] := 0;
  master[1] := NODES;
  for c : ctx_t do
    undefine cx[c];
    cx[c].ph := X_IDLE;
    claim[c] := NODES;
    unlink_post[c] := false;
    clear_pulse[c] := false;
  end;
  eldest := 0;
  undefine eng;
  eng.ph := E_IDLE;
  eng.grant := false;
  to_free := NODES;
  lookups_left := LOOKUPS;
  commands_left := COMMANDS;
  microjobs_left := MICROJOBS;
  finished := false;
end;

-- one clock cycle; d: dispatch (HEADS = none), k: command (0..2 delete node, 3..4 insert head,
-- 5 none), m: match result of each bank's compare unit, j: start a micro-job
ruleset d : dispatch_t; k : command_t; ma : boolean; mb : boolean; j : boolean do
  rule "clock"
    !Quiet()
    & (d = HEADS | lookups_left > 0)
    & (k = NODES + HEADS | commands_left > 0)
    & (!j | microjobs_left > 0)
  ==>
  var n_cx : array [ctx_t] of ctx_r;
      n_claim : array [ctx_t] of ptr_t;
      n_post : array [ctx_t] of boolean;
      n_pulse : array [ctx_t] of boolean;
      n_eng : eng_r;
      n_mem : array [node_t] of word_r;
      n_master : array [head_t] of ptr_t;
      n_eldest : ctx_t;
      n_free : ptr_t;
      port_busy : array [0..3] of boolean;
      newc : ctx_t;
      have_new : boolean;
      x : node_t;
      bank : bank_t;
      match : boolean;
      compares : array [bank_t] of 0..CONTEXTS;
      order : array [0..1] of ctx_t;
  begin
    n_cx := cx;
    n_claim := claim;
    n_post := unlink_post;
    n_pulse := clear_pulse;
    n_eng := eng;
    n_mem := mem;
    n_master := master;
    n_eldest := eldest;
    n_free := to_free;
    for p : 0..3 do port_busy[p] := false; end;

    -- claim_clear pulses end the claim and free the context at this edge
    for c : ctx_t do
      if clear_pulse[c] then
        n_pulse[c] := false;
        n_claim[c] := NODES;
        undefine n_cx[c];
        n_cx[c].ph := X_IDLE;
      end;
    end;

    -- engine first on every port
    port_busy[EnginePort()] := true;

    -- lane control, cycle 4: lock check against the registered engine head, then a context
    have_new := false;
    if d != HEADS then
      lookups_left := lookups_left - 1;
      have_new := exists c : ctx_t do cx[c].ph = X_IDLE & !clear_pulse[c] end;
      if !have_new then
        lookups_left := lookups_left + 1;
      elsif LOCK_CHECK & LockValid() & eng.h = d then
        have_new := false;
        lookups_left := lookups_left + 1;
      else
        for c : ctx_t do
          if cx[c].ph = X_IDLE & !clear_pulse[c] then newc := c; end;
        end;
        n_cx[newc].ph := X_MREQ;
        n_cx[newc].h := d;
        if cx[1 - newc].ph = X_IDLE then n_eldest := newc; end;
      end;
    end;

    -- master port: oldest waiting context; a new lookup issues its read in cycle 4 too
    order[0] := eldest;
    order[1] := 1 - eldest;
    for o : 0..1 do
      if cx[order[o]].ph = X_MREQ & !port_busy[0] then
        port_busy[0] := true;
        n_cx[order[o]].ph := X_MDATA;
        n_cx[order[o]].head_read := master[cx[order[o]].h];
      end;
    end;
    if have_new & !port_busy[0] then
      port_busy[0] := true;
      n_cx[newc].ph := X_MDATA;
      n_cx[newc].head_read := master[d];
    end;

    -- node ports: oldest waiting context of each bank
    for o : 0..1 do
      if cx[order[o]].ph = X_NREQ then
        if !port_busy[1 + Bank(cx[order[o]].x)] then
          port_busy[1 + Bank(cx[order[o]].x)] := true;
          n_cx[order[o]].ph := X_NDATA;
          n_cx[order[o]].data := mem[cx[order[o]].x];
        end;
      end;
    end;

    -- tag compare (cycle 5) and node data register (cycle 7)
    for c : ctx_t do
      if cx[c].ph = X_MDATA then
        assert cx[c].head_read = master[cx[c].h] "stale master read";
        if cx[c].head_read = NODES then
          undefine n_cx[c];
          n_cx[c].ph := X_IDLE;
        else
          n_cx[c].ph := X_NREQ;
          n_cx[c].x := cx[c].head_read;
          undefine n_cx[c].head_read;
        end;
      elsif cx[c].ph = X_NDATA then
        n_cx[c].ph := X_CMP;
      end;
    end;

    -- compare (cycle 8), claim written at this edge
    for b : bank_t do compares[b] := 0; end;
    for o : 0..1 do
      if cx[order[o]].ph = X_CMP then
        x := cx[order[o]].x;
        bank := Bank(x);
        compares[bank] := compares[bank] + 1;
        assert compares[bank] = 1 "two compares on one bank in one cycle";
        assert SameWord(cx[order[o]].data, mem[x]) "compare used stale node data";
        assert mem[x].st = N_LIVE & mem[x].owner = cx[order[o]].h "walk left its chain";
        match := (bank = 0 & ma) | (bank = 1 & mb);
        if (CLAIM_CHECK & Claimed(x)) | !match then
          if cx[order[o]].data.next = NODES then
            undefine n_cx[order[o]];
            n_cx[order[o]].ph := X_IDLE;
          else
            n_cx[order[o]].x := cx[order[o]].data.next;
            undefine n_cx[order[o]].data;
            n_cx[order[o]].ph := X_NREQ;
          end;
        elsif cx[order[o]].data.oneshot then
          assert !Claimed(x) "one-shot node consumed twice";
          n_claim[order[o]] := x;
          n_post[order[o]] := true;
          undefine n_cx[order[o]].data;
          n_cx[order[o]].ph := X_CLAIM;
        else
          undefine n_cx[order[o]];
          n_cx[order[o]].ph := X_IDLE;
        end;
      end;
    end;

    -- update engine
    switch eng.ph
    case E_IDLE:
      if exists c : ctx_t do unlink_post[c] end then
        for c : ctx_t do
          if unlink_post[c] then n_eng.c := c; end;
        end;
        n_post[n_eng.c] := false;
        n_eng.job := J_UNLINK;
        n_eng.x := claim[n_eng.c];
        n_eng.h := mem[claim[n_eng.c]].owner;
        n_eng.ph := E_WAIT;
        n_eng.grant := false;
      elsif to_free != NODES then
        n_eng.x := to_free;
        n_eng.ph := E_FREE;
      elsif k < NODES then
        commands_left := commands_left - 1;
        if mem[k].st = N_LIVE then
          n_eng.job := J_DELETE;
          n_eng.x := k;
          n_eng.h := mem[k].owner;
          n_eng.ph := E_WAIT;
          n_eng.grant := false;
        end;
      elsif k < NODES + HEADS then
        commands_left := commands_left - 1;
        if mem[2].st = N_FREE then
          n_eng.job := J_INSERT;
          n_eng.x := 2;
          n_eng.h := k - NODES;
          n_eng.ph := E_WAIT;
          n_eng.grant := false;
        end;
      elsif j then
        microjobs_left := microjobs_left - 1;
        for y : node_t do
          if mem[y].st = N_LIVE then n_eng.mx := y; end;
        end;
        if mem[0].st = N_LIVE | mem[1].st = N_LIVE | mem[2].st = N_LIVE then
          n_eng.ph := E_MJ_READ;
          n_eng.waiting := false;
        end;
      end;
    case E_WAIT:
      -- registered grant: rises after a cycle with no context holding the head
      if eng.grant then
        if eng.job = J_DELETE & (mem[eng.x].st != N_LIVE | mem[eng.x].owner != eng.h | Claimed(eng.x)) then
          undefine n_eng;
          n_eng.ph := E_IDLE;
          n_eng.grant := false;
        else
          n_eng.ph := E_READ_MASTER;
        end;
      else
        n_eng.grant := !exists c : ctx_t do Holds(c) & cx[c].h = eng.h end;
        -- micro-jobs are served while the holding register waits
        if j & (mem[0].st = N_LIVE | mem[1].st = N_LIVE | mem[2].st = N_LIVE) then
          microjobs_left := microjobs_left - 1;
          for y : node_t do
            if mem[y].st = N_LIVE then n_eng.mx := y; end;
          end;
          n_eng.ph := E_MJ_READ;
          n_eng.waiting := true;
        end;
      end;
    case E_READ_MASTER:
      n_eng.master_copy := master;
      if eng.job = J_INSERT then
        n_eng.ph := E_WRITE_NEW;
      else
        n_eng.ph := E_READ_NODE;
      end;
    case E_READ_NODE:
      n_eng.node_copy := mem[eng.x];
      n_eng.ph := E_WRITE_CHAIN;
    case E_WRITE_CHAIN:
      assert forall g : head_t do eng.master_copy[g] = master[g] end "engine master copy stale";
      if eng.master_copy[eng.h] = eng.x then
        n_master := eng.master_copy;
        n_master[eng.h] := eng.node_copy.next;
      else
        for p : node_t do
          if mem[p].st = N_LIVE then
            if mem[p].next = eng.x then n_mem[p].next := eng.node_copy.next; end;
          end;
        end;
      end;
      n_eng.ph := E_WRITE_DEAD;
    case E_WRITE_DEAD:
      n_mem[eng.x].st := N_DEAD;
      undefine n_mem[eng.x].next;
      undefine n_mem[eng.x].owner;
      undefine n_mem[eng.x].oneshot;
      if eng.job = J_UNLINK then
        n_pulse[eng.c] := true;
      end;
      n_free := eng.x;
      undefine n_eng;
      n_eng.ph := E_IDLE;
      n_eng.grant := false;
    case E_WRITE_NEW:
      n_mem[eng.x].st := N_LIVE;
      n_mem[eng.x].next := eng.master_copy[eng.h];
      n_mem[eng.x].owner := eng.h;
      n_mem[eng.x].oneshot := false;
      n_eng.ph := E_WRITE_HEAD;
    case E_WRITE_HEAD:
      assert forall g : head_t do eng.master_copy[g] = master[g] end "engine master copy stale";
      n_master := eng.master_copy;
      n_master[eng.h] := eng.x;
      undefine n_eng;
      n_eng.ph := E_IDLE;
      n_eng.grant := false;
    case E_MJ_READ:
      n_eng.node_copy := mem[eng.mx];
      n_eng.ph := E_MJ_WRITE;
      if eng.waiting & !eng.grant then
        n_eng.grant := !exists c : ctx_t do Holds(c) & cx[c].h = eng.h end;
      end;
    case E_MJ_WRITE:
      -- read-modify-write of a timer link: every other field written back as read
      assert SameWord(eng.node_copy, mem[eng.mx]) "micro-job wrote back a stale word";
      n_mem[eng.mx] := eng.node_copy;
      undefine n_eng.node_copy;
      undefine n_eng.mx;
      if eng.waiting then
        n_eng.ph := E_WAIT;
        if !eng.grant then
          n_eng.grant := !exists c : ctx_t do Holds(c) & cx[c].h = eng.h end;
        end;
      else
        undefine n_eng;
        n_eng.ph := E_IDLE;
        n_eng.grant := false;
      end;
    case E_FREE:
      n_mem[eng.x].st := N_FREE;
      n_free := NODES;
      undefine n_eng;
      n_eng.ph := E_IDLE;
      n_eng.grant := false;
    end;

    cx := n_cx;
    claim := n_claim;
    unlink_post := n_post;
    clear_pulse := n_pulse;
    eng := n_eng;
    mem := n_mem;
    master := n_master;
    eldest := n_eldest;
    to_free := n_free;
  end;
endruleset;

rule "all work done"
  Quiet()
==>
begin
  finished := !finished;
end;

invariant "a claim names a live one-shot node of the claiming walk"
  forall c : ctx_t do
    claim[c] != NODES -> (cx[c].ph = X_CLAIM
      & (clear_pulse[c] | (mem[claim[c]].st = N_LIVE & mem[claim[c]].oneshot)))
  end;
