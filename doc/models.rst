Pimpernel-EXI protocol models
=============================

The lock and timer protocol is checked with two Murphi models before and
beside the RTL. ``model/lock_timer.m`` follows the messages between the
lookups, the lock table, the update engines and the timer sequencer at the
smallest size at which requests collide. ``model/lane_pipeline.m`` follows one
lane cycle by cycle, from lane control to the compare units, with its bank
ports and the update engine's use of them. ``make model`` compiles each run
with Rumur and checks it on four threads. It fails on any error, on a
deadlock, and on a run that takes more than five minutes. It is not part of
CI.

Lock and timer model
--------------------

Size
   Two lanes with one master row each. Lane 0 has two heads (two ways of its
   row) and four nodes, lane 1 one head and two nodes, so a chain holds up to
   three nodes and lane 1 fills with one insert. Two walk contexts a lane.
   One wheel slot, shared by both lanes, so every tick sweeps it. One notice
   entry, one timer request entry and one expiry register a lane. The
   starting table has one-shot nodes on both heads of lane 0 and a plain node
   on lane 1's head, all three linked into the slot.

Units and messages
   Every unit is a set of rules that act on explicit requests: lookups
   arriving at lane control, lock requests and grants per head, host
   commands, the reservation of notice and timer request entries, the
   engine's jobs, timer requests (link, move, remove) from the engines to the
   sequencer, expiry proposals from the sequencer to the engines, the tick,
   and the host taking notices. A request that the receiving state does not
   expect fails an assertion. The environment has a budget of lookups,
   commands and ticks for each run. A lookup may match or miss any node it
   compares, so every pattern of remote addresses is covered.

Rules
   Locks are kept per head in request order. Lookups hold them shared and
   engine jobs exclusive, a waiting writer blocks new readers, and a lookup
   that must wait holds no context. Engine jobs reserve their notice entry,
   timer request entry and (insert) free node before asking for the lock, and
   an insert into a full lane is answered lane full at once. Every check of a
   job is made after the grant. One-shot nodes are consumed through claim
   registers, the consuming context stays allocated until the engine's
   unlink clears its claim, and delete, refresh and expiry treat a claimed
   node as consumed. The sequencer makes every timer-list edit, one at a
   time, proposes expiries that the engine decides under the lock, and never
   waits for an engine.

Lock forms
   The model has two forms of the lock table. In the queue form a waiting
   lookup keeps its place in the head's queue and every job has a holding
   register of its own (command, expiry, and an unlink register a context).
   In the retry form (``RETRY_LOCKS``), which is the one the Pimpernel-EXI
   microarchitecture document describes in its sections "Lock partition" and
   "Update engine", a refused lookup keeps no place and is dispatched again
   after the engine releases its lock, and a lane has one holding register
   that takes unlinks first, then expiries, then commands.

Checks
   - Ownership: every live node is in exactly one chain, of its own lane and
     head, and no other node is in a chain. An idle wheel holds exactly the
     live nodes and the nodes being unlinked, as a well formed doubly linked
     list. A node is freed only when no chain, wheel link, slot head or sweep
     cursor refers to it.
   - Data: a walk only reads live nodes of its own chain. A claim names a
     live node, and no node is claimed twice. A handle gets at most one of
     consumed, deleted and expired.
   - Order: the granted requests of each head form the front of its queue,
     and an exclusive grant is alone.
   - Timer: once the sweep of a tick has ended and the sequencer is idle,
     every live, due and unclaimed node is in its lane's expiry register.
   - Progress: the only state without a successor is the one in which every
     budget is spent, every lookup has answered, every job and edit has
     finished and every notice has been taken. A stuck state anywhere else is
     a deadlock.

Lane pipeline model
-------------------

Size
   One lane with two walk contexts, one master row of two ways, node bank A
   with two nodes and node bank B with one. The starting chain of head 0 is a
   one-shot node in bank A followed by a plain node in bank B; head 1 is
   empty and one node is free.

Timing
   One rule is one clock cycle, with the cycle numbers of the Pimpernel-EXI
   microarchitecture document, section "Lookup path". A dispatch is checked
   against the registered engine head in cycle 4 and issues its master read
   in the same cycle, the tag compare is in cycle 5, the node read is issued
   in cycle 6 and registered in cycle 7, and the compare with the claim check
   is in cycle 8. Every macro is single-port with its data in the cycle
   after the read. At each port the engine comes first and then the oldest
   context, and a context that loses asks again in the next cycle.

Engine
   The engine takes an unlink post first, then a free, then a command (delete
   of a node or insert into a head), then a micro-job. It asserts its lock
   request, gets its grant in the cycle after a cycle in which no context
   holds the head, and then makes one port access a cycle: master read, node
   read, chain write (master or predecessor), dead-state write; or master
   read, new node write, master write. The lock request stays until the
   cycle of the last write. ``claim_clear`` follows in the next cycle. A
   micro-job is a read-modify-write of a live node and is also served while
   the holding register waits for its grant.

Checks
   Every tag compare and node compare uses data equal to the macro's
   contents at that moment, so no read is stale across an engine write. The
   engine's own read-modify-write copies are current when written back. No
   two compares fall on one bank in one cycle, a claimed node is never
   matched again, and a claim belongs to a context waiting for its
   ``claim_clear``. The run fails on a deadlock (a state whose every next
   cycle is the same state) unless all work is done.

Runs
----

Figures from ``make model`` on four threads. Every run ends with no error
and no deadlock; the seven runs take about twelve minutes together.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and budget
     - States
     - Time
   * - lock_claims
     - lock and timer, queue form: 4 lookups in lane 0, 1 command, 1 tick
     - 4,843,329
     - 106 s
   * - lock_retry
     - lock and timer, retry form: 4 lookups in lane 0, 1 command, 1 tick
     - 5,398,055
     - 127 s
   * - lock_wheel
     - lock and timer, queue form: 1 lookup, 2 commands, 2 ticks
     - 7,293,379
     - 125 s
   * - lock_lanes
     - lock and timer, queue form: 1 lookup in each lane, 2 commands, 1 tick
     - 6,764,589
     - 130 s
   * - lock_retry_wheel
     - lock and timer, retry form: 1 lookup, 2 commands, 2 ticks
     - 6,110,464
     - 101 s
   * - lock_retry_lanes
     - lock and timer, retry form: 1 lookup in each lane, 2 commands, 1 tick
     - 6,059,063
     - 120 s
   * - lane_pipeline
     - lane pipeline: 4 lookups, 3 commands, 2 micro-jobs
     - 216,203
     - 18 s

``make -C model counterexamples`` turns each fix below off in turn and
passes only if the model then finds the counterexample again; the lane
pipeline's lock check and claim check are turned off in the same way.

What the models leave out
-------------------------

The lock and timer model leaves out:

- way allocation, row full, and a way taken over by another key (a stale
  job is caught by the generation and the owner head);
- the threaded free list, which is a set with the lowest free node taken
  first;
- the engines' micro-job messages: each timer-list edit, with both link
  writes, is one step, which the rule that an edit is finished before the
  next one starts makes exact, because only the sequencer reads timer links;
- more than one slot, the 16-bit wheel time and its comparison modulo 2^16;
- queues deeper than one entry (the RTL's are deeper, which only removes
  waiting);
- generation wrap, action IDs, the response reorder buffer, the ingress
  pending list and the command queue;
- one-shot nodes created by inserts (the two starting nodes are one-shot);
- more than two walk contexts a lane (the RTL has ``WALK_CONTEXTS``);
- in any one run, more than the budget above; runs with 2 lookups and 2
  commands together, with one or two ticks, did not finish in five
  minutes.

The lane pipeline model leaves out ingress (a refused lookup simply comes
back later as a new dispatch), the timer, the response and unlink post
registers, the context's copy of the compare fields, row-full handling, more
than two contexts and more than one job at a time.

Decisions
---------

These decisions were needed to write the models. They belong to the
specification.

1. A lookup that finds a writer in its head's queue, granted or waiting,
   waits without a context; in the retry form it is refused and dispatched
   again after the engine's release. In the queue form a lookup also waits
   while a lookup ahead of it on the same head is still waiting, so lookups
   of one head keep their order.
2. A delete or refresh whose node is not live at the read-ahead is answered
   at once, with its notice entry and without a lock (stale, or consumed if
   a consumption removed the node), because a node that has left its chain
   never returns with the same generation. Every positive decision is made
   after the grant. The models do not tell the statuses apart.
3. An insert into a lane whose only remaining nodes are still being unlinked
   (off their chain, not yet out of their slot) is answered lane full.
4. A one-shot unlink sends no notice and needs no notice entry. It takes its
   place in the lock order ahead of every waiting request (queue form), or
   is taken first by the holding register (retry form).
5. In the queue form each context owns one timer request entry for its
   unlink, so an unlink never waits for an entry.
6. An expiry proposal names only the node. The engine reads the owner head
   before asking for the lock and, after the grant, expires the node only if
   it is live, still owned by that head, due and unclaimed. Otherwise the
   proposal is dropped without a notice, and a duplicate proposal is harmless.
7. The sequencer never waits for an engine. Edits come before sweep steps.
   A sweep step whose node is due while the lane's expiry register is full
   stays on that node, and edits go on meanwhile. The next tick waits for
   the sweep to end.
8. A node whose due tick has come when it is linked, after the sweep of the
   current tick has begun, is put where a sweep of the current tick reaches
   it (in the model the sweep is run again, in the RTL the sequencer's late
   list is walked), so it expires in the tick of its link.
9. The engine's lock request stays valid until the cycle of its last write.
   A dispatch refused in that cycle retries after ``lock_retry``. A dispatch
   in the next cycle reads the new data, and a read in the cycle of the last
   write loses the port to the engine and reads one cycle later.
10. Micro-jobs write back every field other than the timer links exactly as
    read, so a walk that read the node before the write still compares
    current data.

Counterexamples
---------------

Counterexamples 1 to 4 are faults that the lock and timer model found in
the rules as first written, each fixed by the decision named. Counterexamples
5 and 6 are what the lane pipeline model finds when the lock check in lane
control or the claim check at compare is left out. Each is a testbench case
for the races or limits run. Tick ``T`` is the
current wheel time; "lane 0" is any lane; H0 and H1 are two keys of that
lane, B and C one-shot expectations on them.

1. Sequencer waits for an engine (``ce_sequencer_wait``, design review
   PM-1, decision 7). Hold ``ntf_ready`` low. In the cycles before tick ``T`` send
   refreshes and deletes to lane 0 until its timer request queue is full,
   while more nodes of lane 0 than its expiry queue holds are due at ``T``.
   Raise ``ntf_ready`` after tick ``T``. Outcome: every command gets its
   notice, every due node that was not deleted or refreshed gets exactly one
   expired notice with wheel time ``T``, and ``lkreq_ready`` and
   ``cmd_ready`` return high. In the model a refresh of C with timeout 1
   held the only timer request entry. The sweep of tick ``T`` put B into
   the expiry register, whose job needed that entry, and then waited at C
   for the register, so the refresh's timer request was never taken.
2. Link after the sweep began (``ce_late_link``, SR-4, decision 8). Insert into H0 with
   timeout 1 at tick ``T - 1`` so that the insert's timer link reaches the
   sequencer after the sweep of tick ``T`` has started; repeat with the
   insert accepted in each cycle from 30 cycles before to 5 cycles after
   the tick, and the same for a refresh with timeout 1. Outcome: an expired
   notice within tick ``T`` (before the wheel time passes ``T + 1``) for
   every insert accepted before tick ``T``, never 256 ticks later.
3. Waiting lookups ahead of unlinks (``ce_unlink_front``, PM-2, decision
   4). B is due
   at ``T`` and C later. In order: lookup L0 on H0 starts its walk at B; an
   insert into H1 with timeout 2 is accepted and gets the lock; lookups L1
   and L2 on H1 arrive and must wait; tick ``T`` comes, the insert is
   carried out and the sweep proposes B, whose expiry waits for L0; lookup
   L3 on H0 arrives and must wait; L1 walks past the new node and consumes
   C; L0 consumes B, and the expiry of B is dropped. The model has two
   contexts; in the testbench use one such one-shot key for each of the
   lane's ``WALK_CONTEXTS`` contexts. Outcome: every lookup answers, B and C
   are each consumed exactly once, L2 and L3 hit the new node or miss, no
   expired notice is sent for B, the insert's notice is ok, and later
   lookups do not match B or C.
4. Unlink without a timer request entry (``ce_unlink_entry``, PM-3,
   decision 5). A
   lookup on H1 consumes C; an insert into H1 with timeout 1 is accepted
   next, then a lookup on H1 (refused) and a lookup on H0 that consumes B;
   tick ``T`` makes the inserted node due. Outcome: both consumptions
   answered once, the refused lookup answered with the new node or a miss,
   the new node expires in tick ``T``, and the lane goes idle.
5. Lock check in lane control (``ce_lock_check``). The chain of a key
   holds a one-shot node B at depth 1 and a plain node D at depth 2. Two
   lookups on the key are dispatched in consecutive cycles, the first one
   consuming B, and a delete of D is accepted in the next cycle. From then
   on, dispatch a lookup on the key in every cycle until the delete's
   notice. Outcome: every lookup dispatched while the delete waits for or
   holds its lock is refused and retried after ``lock_retry``; no lookup
   accepted after the delete's notice hits D; no lookup hits B after the
   consumed response; every lookup answers. Without the check the model
   found a walk that compared B with the next pointer it had before the
   delete rewrote it.
6. Claim check at compare (``ce_claim_check``). Two lookups one cycle apart
   on a key whose only match is a one-shot node at depth 1. Outcome: exactly
   one consumed response; the other answers miss (or a later match), and a
   third lookup after the consumption also misses.

The lock and timer model also confirmed the second review's fixes: with
two one-shot nodes on two heads of one lane no handle is consumed twice, a
full lane with the notice queue full for a while does not block any lookup,
and a claimed node is never removed by a delete or an expiry.
