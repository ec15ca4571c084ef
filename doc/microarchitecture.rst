Pimpernel-EXI microarchitecture
===============================

This document fixes the units, their module names, the interfaces between
them and the rules that keep the lock and timer protocol safe. The types named
here are defined in ``exi_pkg``. Each unit's internals are free as long as its
interfaces and the latency budget hold.

Module tree
-----------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Content
   * - ``u_regs``
     - ``exi_reg_block``
     - register-domain front end, request/acknowledge synchronizers, core-domain
       configuration and status registers, reset synchronizers of both domains
   * - ``u_ingress``
     - ``exi_ingress``
     - request register, ``exi_hash``, ``u_queue0`` .. ``u_queue3``
       (``exi_sram_queue``), per-lane pending and lock-wait lists, credits,
       dispatch, 32-entry reorder buffer, response register
   * - ``u_cmd``
     - ``exi_cmd_path``
     - command register, ``exi_hash``, steering to the engines, notice merge and
       notice register
   * - ``u_lane0`` .. ``u_lane3``
     - ``exi_lane``
     - ``u_master`` (``exi_sram_master``), ``u_node_a`` and ``u_node_b``
       (``exi_sram_node``), ``u_walker`` (``exi_walker``), ``u_lock``
       (``exi_lock_partition``), ``u_engine`` (``exi_engine``), bank port
       arbiters
   * - ``u_timer``
     - ``exi_timer``
     - ``u_wheel`` (``exi_sram_timer``), tick counter, sequencer
   * - ``u_bist``
     - ``exi_bist_ctrl``
     - March sequencer, fail vector, cycle counter

Wrappers: ``exi_sram_node``, ``exi_sram_master``, ``exi_sram_timer`` and
``exi_sram_queue`` each hold one macro (instance ``u_ram``) and its MBIST collar
(``exi_bist_collar``). ``exi_clock_gate`` holds the ICG cell and ``exi_sync``
the synchronizer flops. The lock table of the plan is built as four
partitions, one in each lane's control.

Every lane reads ``WALK_CONTEXTS`` from ``exi_pkg``.

Macro wrappers
--------------

A single-port wrapper (node, master, timer) has the functional port ``ce``,
``we``, ``addr[7:0]``, ``wdata``, ``rdata``. A read with ``ce`` high and ``we``
low at edge ``n`` gives ``rdata`` in the cycle after edge ``n``; the wrapper
does not register ``rdata`` again. A write replaces the whole word (the
macros have no bit mask). ``rdata`` holds its value until the next read.

The queue wrapper has a write port (``we``, ``waddr[4:0]``, ``wdata[45:0]``)
and a read port (``re``, ``raddr[4:0]``, ``rdata[45:0]``) with the same read
timing. Four queue wrappers together hold one 184-bit slot word.

Every wrapper also has ``bist_bus`` (``bist_bus_t``, already registered by
the controller's distribution pipeline) and ``bist_fail`` (sticky, cleared by
core reset). While ``bist_bus.active`` is high the collar owns the macro and
the functional port is ignored.

The macros' own models live in ``models/`` and read their contents as written
(no OR of writes). They also hold the fault injection that the MBIST test
uses, driven from a testbench package, so that the bench never reaches into
the design.

Lookup path
-----------

Ingress (cycles 0 to 3)
   The request register takes ``lkreq_data`` at the accepting edge (cycle 0)
   with the slot number (the reorder tail). ``exi_hash`` takes cycles 1 and 2.
   In cycle 3 the slot word ``{tag, row, remote address, remote port}`` (174
   bits, padded) is written into the queue, and the request is either
   dispatched to its lane at once (bypass: the lane has a credit and nothing
   older is waiting for that lane) or appended to the lane's pending list.

Credits
   Ingress keeps a credit count for each lane, starting at ``WALK_CONTEXTS``.
   A dispatch spends one. The lane returns one with ``ctx_free`` for each
   context that becomes free, and for a refused lookup.

Dispatch interface (ingress to lane, one per lane)

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``disp_valid``, ``disp`` (``dispatch_t``)
     - ingress to lane
     - a lookup for this lane; only sent with a credit, always taken
   * - ``ctx_free``
     - lane to ingress
     - one credit back (a context became free, or a lookup was refused)
   * - ``blocked_valid``, ``blocked_slot``
     - lane to ingress
     - the lookup was refused by the lock check; ingress appends it to the
       lane's lock-wait list
   * - ``lock_retry``
     - lane to ingress
     - an exclusive lock was released; the lock-wait list is dispatched again,
       ahead of the pending list
   * - ``result_valid``, ``result`` (``result_t``)
     - lane to ingress
     - the decision for a slot; the reorder buffer has a write port per lane

Pending and lock-wait lists hold slot numbers. A lookup taken from either is
read from the queue (one read a cycle, round robin over the lanes) and sent
with ``disp`` two cycles later. The reorder buffer releases results in slot
order into the response register. ``lkreq_ready`` is registered and is low
when the next accept could find its slot still in use.

Lane control (cycle 4)
   The lane registers ``disp`` (transport to the central column), asks the
   lock partition for a shared lock on ``(row, tag)``, allocates a free context
   and registers the master address. A refused lookup is returned through
   ``blocked_valid`` and ``ctx_free`` and holds no context.

Master read and tag compare (cycle 5)
   The master row is read; the four ways are compared with the tag. No
   valid way with the tag is a miss at depth 0: the context answers and
   is freed. Otherwise the head node index is registered.

Node read (cycles 6, 7)
   The context asks its bank's port for the node; ``exi_lane`` arbitrates each
   bank port with the update engine first, then the oldest context. The node
   word lands in the node data register beside the compare unit of that bank.

Compare (cycle 8)
   The compare unit checks the node (state live, address under prefix, port
   under mask) with the context's own 144 compare bits, loaded at allocation,
   and checks every claim register of the lane. A claimed node is no match. A
   match or the end of the chain is the decision; otherwise the next node is
   requested. One node costs 3 cycles (address, data, compare).

One-shot claim
   On a match of a one-shot node the context writes the node index into its
   own claim register in the compare cycle. If two contexts match the same
   node in one cycle, the older wins and the other counts it as no match. The
   winner answers consumed, releases its shared lock at once and posts an
   unlink job to the engine (``unlink_valid``, context, node, row, tag). The
   context stays allocated, and its credit is not returned, until the engine
   signals ``claim_clear`` for it.

Lock partition
--------------

Holders are the contexts (shared) and the engine's holding register
(exclusive). The engine's head register ``(row, tag)`` is valid from its lock
request until its release.

- A context acquires shared on ``(row, tag)`` only if the engine's head
  register is not valid on the same ``(row, tag)``. The check is made in the
  cycle of allocation against the registered engine head, so a waiting writer
  blocks new readers.
- The engine's request is granted in the first cycle in which no context holds
  ``(row, tag)``. Readers already holding finish their walk, which never waits
  for the engine, so the grant always comes.
- Release of the engine's lock pulses ``lock_retry`` to ingress.

Update engine
-------------

The engine of a lane is the only writer of the lane's master rows and nodes.
It takes one job at a time into its holding register, and only when the job's
notice entry and timer request entry are free (the engine is the only producer
of both queues and holds one job at a time, so checking "not full" at
selection reserves the entry). An insert also takes its free node from the
free list head before asking for the lock; with no free node it answers lane
full at once, with no lock. Jobs are picked in this order: one-shot unlinks
posted by contexts, expiry proposals, commands. In the holding register the
job reads what it needs to name its lock (for delete, refresh and expiry: the
node's owner row and way, then the master row's tag), then asks for the lock
and waits. Micro-jobs from the timer need no lock and are served whenever no
job is executing, including while the holding register waits. Once granted,
the job repeats every check (node live, generation, action ID, owner way's tag,
claim registers) and executes without waiting for anything but its bank
ports.

Jobs
   - insert: existing key in the row: new node at the chain head; new key:
     first free way; no way: row full, node returned to the free list.
     Generation = old generation + 1. Notice insert with the generation.
     Timer request link (node, due tick).
   - delete: checks, then unlink from the chain (walk from the head for the
     predecessor), state dead, notice, timer request unlink. A way whose chain
     becomes empty is written invalid.
   - refresh: checks, new due tick written, notice, timer request move.
   - one-shot unlink: unlink from the chain, state dead, ``claim_clear`` to
     the context once the chain write is in the macro, timer request unlink.
     No notice.
   - expiry: checks live, due and not claimed; a claimed or not due node is
     dropped without a notice. Otherwise as delete with an expired notice.

A claimed node met by delete or refresh is answered consumed. Initialization
after core reset is made by the engine: 256 cycles writing every master row
zero and node ``(A, r)`` and ``(B, r)`` free with generation 0 in the same
cycle, threaded A0, B0, A1, B1 and so on, with the free list head at A0.

Timer wheel and sequencer
-------------------------

A wheel word holds ``{valid, head handle[10:0]}`` and 20 spare bits. The
sequencer does one thing at a time, in this priority: an edit from the request
queues (round robin over the lanes, one queue of four entries a lane), then
one step of the sweep. An edit is finished, including the engines' writes of
the link fields, before the next edit or sweep step starts.

- link (node, due tick): swap the slot head, then micro-jobs write the node's
  links (next = old head, no prev) and the old head's prev. If the node is
  already due, an expiry proposal is sent at once.
- unlink (node): a micro-job reads the node's links and due tick; the
  predecessor's next (or the slot head) and the successor's prev are written;
  if the sweep cursor is the node, the cursor moves to its successor; then a
  free micro-job returns the node to its lane's free list.
- move: unlink without the free, then link.
- sweep: at each tick (when TICK_PERIOD cycles have passed and the previous
  sweep has ended) the cursor starts at the slot's head; each step reads one
  node and, if it is live and due (``(now - due) mod 2^16 < 2^15``), proposes
  its expiry to its lane (waiting for room in that lane's expiry queue of
  four; edits go on meanwhile). A tick that comes while a sweep runs is
  counted and started after it, so none is lost.

Micro-jobs go to one engine at a time and are answered with ``micro_reply_t``.
The engine never waits for the timer inside a job and the timer never waits
for a job, so neither can block the other.

Command path and notices
------------------------

The command register takes ``cmd_data``; an insert is hashed in two cycles,
and a delete or refresh takes its lane from the handle. Invalid commands are
answered by the command path itself. Each lane has a command queue of two
entries; the command path holds a command until its lane's queue has room.
Each lane has a notice queue of four entries; the notice register takes them
round robin.

Clock gates
-----------

Wide register banks that load rarely (the reorder buffer entries, the
contexts' compare fields, the queue's output staging) are clock gated through
``exi_clock_gate``, whose test enable is ``scan_en``.

MBIST
-----

The controller walks March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; down r0) over 256 address steps and broadcasts ``bist_bus_t``
through a register pipeline of equal depth to every collar. A collar keeps its
own address counter and acts only while the counter is below its own depth,
so a 32-word macro is never addressed past its last word. A read is compared
one cycle later with the expected background and a mismatch sets the
collar's sticky fail bit. The controller counts cycles from start to done and
gathers the 17 fail bits.
