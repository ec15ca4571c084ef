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
       dispatch, queue slot pool, 64-entry reorder buffer, response register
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
   with a queue slot, the lowest free one of 32, and a reorder place, the
   reorder tail of 64. ``exi_hash`` takes cycles 1 and 2.
   In cycle 3 the slot word ``{tag, row, remote address, remote port}`` (174
   bits, padded) is written into the queue, and the request is either
   dispatched to its lane at once (bypass: the lane has a credit and nothing
   older is waiting for that lane) or appended to the lane's pending list.

Credits
   Ingress keeps a credit count for each lane, starting at
   ``WALK_CONTEXTS + 1``, because the lane's transport register holds one
   dispatch waiting for the first free context. A dispatch spends one. The lane returns one with ``ctx_free`` for each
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
with ``disp`` two cycles later. The reorder buffer releases results in request
order into the response register. ``lkreq_ready`` is registered and is low
when the next accept could find no free queue slot or no free reorder place.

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
free list head before asking for the lock, and writes its payload into that
node while it waits; with no free node it answers lane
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
     first free way; no way: row full, node returned to the free list head
     with the action ID and consumed mark that it had when the insert took it
     (the engine keeps both beside the free list head), so a consumed node
     keeps its identity until an insert takes its handle.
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

Broadcast bus
~~~~~~~~~~~~~

The controller sends one ``bist_bus_t`` word a cycle from its output register.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning at the collar
   * - ``active``
     - high from the edge that accepts ``start`` until the March has ended;
       the collar owns the macro from the cycle after it sees it
   * - ``op_valid``
     - one operation at the collar's current address
   * - ``op_write``
     - the operation is a write, otherwise a read
   * - ``data_one``
     - write data, or the expected read data, is all ones (all zeros when low)
   * - ``addr_reset``
     - load the address counter with 0, or with 255 when ``addr_down`` is
       high; no operation
   * - ``addr_down``
     - direction of the current element, held through it
   * - ``addr_step``
     - after this operation the counter moves one step in the direction of
       ``addr_down``

Each element starts with one ``addr_reset`` word and then runs 256 address
steps. Elements 0 and 5 make one operation a step, elements 1 to 4 two (a
read and then a write of the complement at the same address), and the last
operation of a step carries ``addr_step``. ``addr_down`` is high in elements
3, 4 and 5. After the last operation the controller keeps ``active`` high for
``DRAIN`` cycles (16), then loads the fail vector from ``fail_in``, raises
``done`` and drops ``active``. ``done``, ``fail`` and the fail vector hold
until the next core reset, and a second ``start`` is ignored.

Distribution
~~~~~~~~~~~~

The controller's output register drives one ``exi_bist_pipe`` for the
ingress queues, one for the timer and one for each lane, all with the same
number of stages (``BIST_PIPE_STAGES`` in ``exi_top``). Every collar sees a
word after the same number of registers, so all 17 macros make the same
operation in the same cycle. ``exi_bist_pipe`` takes a width parameter, so the
fail bits can return through registers as well.

``DRAIN`` must be at least ``P + R + 5``, where ``P`` is the number of pipe
stages on the bus and ``R`` the number of registers on the return of the fail
bits. A fault that only the last read of the March sees is caught with
exactly that wait and missed with one cycle less.

Collar
~~~~~~

Cycles are counted from the edge ``n`` at which a word reaches the collar's
``bist_bus`` input.

.. list-table::
   :header-rows: 1

   * - Edge
     - Collar
   * - ``n + 1``
     - macro-side registers beside the macro take address, enables and data;
       the address counter steps; ``active`` is registered
   * - ``n + 2``
     - the macro makes the operation
   * - ``n + 3``
     - read data compared with the expected background, one register for
       each group of 16 bits
   * - ``n + 4``
     - sticky fail bit (``bist_fail``) set by any group

Each macro input has one 2:1 multiplexer between the functional port and the
macro, selected by the registered ``active``. ``rdata`` is the macro's output
pin. The compare adds one gate input to each read-data bit and a register per
group, so it stays off the functional read path and has the whole cycle after
the macro's clock-to-output. The counter runs over all 256 steps in every
collar, and operations are made only while it is below the macro's depth. A
32-word macro therefore sees its up elements in the first 32 steps and its
down elements in the last 32.

In the queue wrapper the collar's chip enable drives the register file's read
enable, and the BIST address drives both its read and write address. The
write mask is tied to ones, and ``rclk`` and ``wclk`` both take ``core_clk``.

Cycle count
~~~~~~~~~~~

The March takes ``6 + 10 x 256 + DRAIN`` = 2,582 cycles from the edge that
accepts ``start`` to the edge that raises ``done``. BIST_CYCLES gives this
figure, against the specification's limit of 12,000.

Fault injection
~~~~~~~~~~~~~~~

The macro models in ``models/`` read the package ``exi_fault_pkg``, whose
variables the testbench sets before the start write. No bench reaches into
the design for this.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``enable``
     - inject the fault; while low the models skip every check
   * - ``target``
     - tokens separated by spaces that select the faulty macros
   * - ``word``
     - faulty word, or -1 for every word
   * - ``bit_index``
     - faulty bit of the word
   * - ``value``
     - the value that this bit reads

At time zero each model takes its own instance path from ``%m`` and removes
backslashes and spaces, so that the escaped names of a flattened netlist read
like the hierarchical ones. A model is selected when every token of
``target`` occurs in that path and is not followed by a letter or digit. The
separators between the tokens (``.``, ``/`` or ``_``) do not matter. On every
read of a selected model at the faulty word, the faulty bit reads ``value``.
The stored word is left as written, so the fault acts as a stuck cell.

.. list-table::
   :header-rows: 1

   * - Macro (BIST_FAIL bit)
     - ``target``
   * - lookup queue ``q`` (``q``)
     - ``u_queue0`` .. ``u_queue3``
   * - master bank of lane ``l`` (``4 + l``)
     - ``u_lane0 u_master`` .. ``u_lane3 u_master``
   * - node bank A of lane ``l`` (``8 + 2l``)
     - ``u_lane0 u_node_a`` .. ``u_lane3 u_node_a``
   * - node bank B of lane ``l`` (``9 + 2l``)
     - ``u_lane0 u_node_b`` .. ``u_lane3 u_node_b``
   * - timer wheel (16)
     - ``u_timer``

A token that several macros share selects them all: ``u_node_b`` alone
selects the four B banks.

Lane internals
--------------

A lane is ``exi_lane`` with its three macros, the walker, the lock partition
and the update engine. The lane itself holds only the bank port arbiters and
the wiring between them. Every port below is on ``clk`` (the core clock), and
``rst_n`` is the synchronized core reset, active low and used synchronously.
Cycle numbers are those of the lookup path above.

Lane ports
~~~~~~~~~~

Parameter ``LANE`` (0 to 3) is the lane index. It forms bits 10:9 of every
handle that the lane returns.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous core reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the lane's clock gates
   * - ``disp_valid``, ``disp``
     - in
     - 1, ``dispatch_t``
     - dispatch from ingress, taken at every edge where ``disp_valid`` is high
   * - ``ctx_free``
     - out
     - 1
     - one credit back, at most one a cycle
   * - ``blocked_valid``, ``blocked_slot``
     - out
     - 1, 5
     - the dispatched lookup was refused by the lock check
   * - ``lock_retry``
     - out
     - 1
     - the engine released an exclusive lock
   * - ``result_valid``, ``result``
     - out
     - 1, ``result_t``
     - a decision, at most one a cycle
   * - ``cmd_valid``, ``cmd_job``, ``cmd_ready``
     - in, in, out
     - 1, ``job_t``, 1
     - command to the engine
   * - ``ntf_valid``, ``ntf``, ``ntf_ready``
     - out, out, in
     - 1, ``ntf_t``, 1
     - notice from the engine
   * - ``treq_valid``, ``treq``, ``treq_ready``
     - out, out, in
     - 1, ``treq_t``, 1
     - timer request from the engine
   * - ``mj_valid``, ``mj``, ``mj_ready``
     - in, in, out
     - 1, ``micro_job_t``, 1
     - micro-job from the timer sequencer
   * - ``mj_reply_valid``, ``mj_reply``
     - out
     - 1, ``micro_reply_t``
     - answer to a micro-job, one for each micro-job, no ready
   * - ``exp_valid``, ``exp``, ``exp_ready``
     - in, in, out
     - 1, ``expiry_t``, 1
     - expiry proposal from the timer sequencer
   * - ``wheel_time``
     - in
     - 16
     - current tick
   * - ``init_start``
     - in
     - 1
     - one-cycle pulse that starts the initialization sweep
   * - ``init_done``
     - out
     - 1
     - high from the end of the sweep until the next core reset
   * - ``live_count``
     - out
     - 10
     - live nodes of the lane, 0 to 512
   * - ``idle``
     - out
     - 1
     - no context busy, no unlink post waiting and the engine idle
   * - ``bist_bus``
     - in
     - ``bist_bus_t``
     - one registered copy for the lane, fanned out to its three collars
   * - ``bist_fail``
     - out
     - 3
     - sticky fail bits: bit 0 master, bit 1 node bank A, bit 2 node bank B

The outputs towards ingress come from lane registers. Commands, notices, timer requests, micro-jobs, replies, expiry
proposals, ``wheel_time``, ``init_start``, ``init_done``, ``live_count`` and
``bist_fail`` go straight through to the engine and the wrappers.

Dispatch timing
~~~~~~~~~~~~~~~

``disp_valid`` and ``disp`` are captured by the lane's transport register in
the central column, so a dispatch that ingress drives in cycle 3 is in lane
control in cycle 4. A dispatch that finds every context busy waits in the
transport register and takes the first context that becomes free, in the
cycle in which it is free. The lane therefore takes ``WALK_CONTEXTS + 1``
dispatches without a credit back, and ingress may start its credit count at
that value; with ``WALK_CONTEXTS`` it never waits. The lock check is made in
the cycle in which the lookup takes its context (cycle 4 without waiting). A
refused lookup is seen on ``blocked_valid`` and ``blocked_slot`` in the next
cycle (cycle 5), and its credit comes back on ``ctx_free`` in that cycle or,
when a result's credit takes it, in a later one.

``lock_retry`` and ``blocked_valid`` are both registered in the lane. A lookup
refused in the cycle in which the engine releases its lock is reported by
``blocked_valid`` in the same cycle as that ``lock_retry``, so ingress must
append a blocked lookup to the lock-wait list before it acts on a
``lock_retry`` of the same cycle.

Without contention ``result_valid`` is seen in cycle 9 for a decision at the
first node and 3 cycles later for each further node, and in cycle 7 for a
master miss (hit 0, depth 0). A context freed by its result returns its credit
on ``ctx_free`` in the same cycle as ``result_valid``, so a context is busy
from the dispatch in cycle 3 to the credit in cycle ``9 + 3 (d - 1)`` for a
decision at depth ``d``. The turn of ``7 + 3 (d - 1)`` cycles that the
interface promises for a single key holds only if ingress drives the next
dispatch in the cycle after it sees ``ctx_free``. A queued lookup, which
ingress sends one cycle later, makes the turn ``8 + 3 (d - 1)``: a single key
at depth 2 with four contexts then gets 4 lookups in 11 cycles, under the
promised 400 per 1,000. A dispatch waiting in the transport register takes a
context in the cycle in which it becomes free, so the context's own turn is
``5 + 3 (d - 1)`` cycles, and with ``WALK_CONTEXTS + 1`` credits the loop
through ingress is hidden behind the waiting dispatch.
Refusals, results and ``claim_clear`` can free up to three credits in one
cycle; the lane counts them and returns one a cycle, a result's first.

Walker
~~~~~~

``exi_walker`` holds the ``WALK_CONTEXTS`` contexts. A context keeps the
slot, row, tag, depth, the node it is at, its result and a copy of the 144
compare bits (remote address and port), which is loaded once at allocation
through a clock gate. Every cycle the walker issues at most one master read
and one read on each node bank. Among contexts waiting for a port the oldest
is served, and the engine comes before all of them, so a context that loses
asks again in the next cycle.

- Cycle 4: free context chosen, lock checked, master row read issued from the
  transport register. A refused lookup's read is dropped.
- Cycle 5: four ways compared with the tag. A hit loads the head into the
  context's node register; a miss is the decision, and its result waits one
  cycle in the context.
- Cycle 6: the node register is issued to its bank.
- Cycle 7: node data register, one per bank. The address under the prefix
  length, the port under the mask and the live state are compared as the word
  arrives, with the context's compare bits chosen a cycle before, and the
  claim registers are checked against the node being read.
- Cycle 8: decision of the compare unit of that bank: a match unless the node
  was claimed, or the end of the chain. The depth counts this node, and the
  next node index is taken from the chain link.

There is one compare unit per bank and a bank reads one node a cycle, so two
compares of the same node never fall into one cycle. The age rule for claims
is therefore only needed between a claim and a later compare of the same
node. That compare sees the claim register, or, when the claim is made in its
own data cycle, a compare of the claimed row with the row being read. Results
leave through one register, in the order: waiting contexts (oldest first),
bank A's decision, bank B's decision. A decision that finds the register
taken waits in its context. Unlink posts leave through one register, oldest
first, one cycle after the claim at the earliest.

Lock partition
~~~~~~~~~~~~~~

``exi_lock_partition`` keeps a hold bit for every context. The hold is taken
in cycle 4 unless ``eng_lock_valid`` is high on the same ``(row, tag)``, and
dropped at the context's decision (hit, miss or consumption). The engine's
grant is registered: ``eng_lock_grant`` rises in the cycle after one in which
``eng_lock_valid`` is high and no context holds ``(row, tag)``, and stays high
until the cycle after ``eng_lock_release``. ``lock_retry`` is
``eng_lock_release`` delayed by one register.

Engine ports
~~~~~~~~~~~~

``exi_engine`` is instantiated as ``u_engine`` with parameter ``LANE`` and the
ports below. The command, notice, timer, micro-job, expiry, wheel time,
initialization and ``live_count`` ports have the names, types and meaning of
the lane ports above; ``idle`` is the engine's own (no job, micro-job or
queued request).

.. code-block:: systemverilog

   module exi_engine
     import exi_pkg::*;
   #(
     parameter int LANE = 0
   ) (
     input  logic                                   clk,
     input  logic                                   rst_n,

     input  logic                                   cmd_valid,
     input  job_t                                   cmd_job,
     output logic                                   cmd_ready,
     output logic                                   ntf_valid,
     output ntf_t                                   ntf,
     input  logic                                   ntf_ready,

     output logic                                   treq_valid,
     output treq_t                                  treq,
     input  logic                                   treq_ready,
     input  logic                                   mj_valid,
     input  micro_job_t                             mj,
     output logic                                   mj_ready,
     output logic                                   mj_reply_valid,
     output micro_reply_t                           mj_reply,
     input  logic                                   exp_valid,
     input  expiry_t                                exp,
     output logic                                   exp_ready,
     input  logic [15:0]                            wheel_time,

     input  logic                                   init_start,
     output logic                                   init_done,
     output logic [9:0]                             live_count,
     output logic                                   idle,

     output logic                                   eng_master_req,
     output logic                                   eng_master_we,
     output logic [7:0]                             eng_master_addr,
     output logic [127:0]                           eng_master_wdata,
     input  logic                                   eng_master_grant,
     input  logic [127:0]                           master_rdata,

     output logic [1:0]                             eng_node_req,
     output logic [1:0]                             eng_node_we,
     output logic [1:0][7:0]                        eng_node_addr,
     output logic [1:0][255:0]                      eng_node_wdata,
     input  logic [1:0]                             eng_node_grant,
     input  logic [1:0][255:0]                      node_rdata,

     output logic                                   eng_lock_valid,
     output logic [7:0]                             eng_lock_row,
     output logic [21:0]                            eng_lock_tag,
     input  logic                                   eng_lock_grant,
     output logic                                   eng_lock_release,

     input  logic [WALK_CONTEXTS-1:0]               claim_valid,
     input  node_index_t [WALK_CONTEXTS-1:0]        claim_node,
     input  logic                                   unlink_valid,
     input  logic [$clog2(WALK_CONTEXTS)-1:0]       unlink_ctx,
     input  node_index_t                            unlink_node,
     input  logic [7:0]                             unlink_row,
     input  logic [21:0]                            unlink_tag,
     output logic [WALK_CONTEXTS-1:0]               claim_clear
   );

Bank ports
   Index 0 of the node ports is bank A and index 1 bank B, as in
   ``node_index_t``. Write data and read data are a ``way_t`` row (way ``w``
   at bits ``32w+31:32w``) for the master and a ``node_t`` for a node. The
   grant is combinational in the cycle of the request. The engine comes first
   at every port, so in functional mode ``eng_*_grant`` equals ``eng_*_req``
   and a request is never refused. A read at edge ``n`` gives its data on
   ``master_rdata`` or ``node_rdata`` in the cycle after edge ``n`` only: the
   walker's reads share these buses, so the engine must take the data in that
   cycle. Request, write enable, address and write data must come straight
   from engine registers, because the lane adds its arbiter mux and the wire
   across the banks in the same cycle.

Lock
   ``eng_lock_valid``, ``eng_lock_row`` and ``eng_lock_tag`` come from
   registers and stay unchanged from the request until the release. In the
   first cycle in which ``eng_lock_valid`` is high it already refuses new
   lookups on that head. ``eng_lock_release`` is a one-cycle pulse while
   ``eng_lock_grant`` is high, at the end of the job. ``eng_lock_valid`` is
   low, or names a new head for a new request, from the next cycle on.

Claims and unlink posts
   ``claim_valid`` and ``claim_node`` are the walker's claim registers. A
   claim is set at the edge that ends the compare, so every engine check made
   after a grant sees it. ``unlink_valid`` is a one-cycle post with the
   context, the claimed node and that context's ``(row, tag)``; there is at
   most one a cycle and no ready, and a context posts at most once until its
   ``claim_clear``, so a store of one entry a context (or a pending bit a
   context, with the row, tag and node kept by the engine) always has room.
   ``claim_clear`` is a one-hot, one-cycle pulse that the engine raises once
   the unlinked node is no longer reachable from its chain in the macro and
   its state dead is written. It clears the claim register and frees the
   context.

Engine notes
   The engine takes a command into its holding register when it selects it,
   before the read-ahead and the lock, and answers with a one-cycle
   ``cmd_ready`` pulse from a register. It has no command queue of its own:
   the command path's register is the second entry. An insert's payload
   waits in its reserved free node, written there at selection, until the
   grant. ``eng_master_grant`` and ``eng_node_grant`` are not used, because
   the engine comes first at every port. A delete, refresh or expiry whose
   node is not live at the read-ahead is answered, or dropped, without a
   lock, since only the engine's own jobs can make a node live. The node's
   ``spare`` bit marks a consumed one-shot node: it is set with state dead by
   the one-shot unlink, kept when the node is freed and cleared by the next
   insert, so that a later delete or refresh with the same generation and
   action ID is answered consumed. Free nodes are threaded through
   ``chain_next``. ``mj_ready`` is high whenever the engine is between tasks
   and no granted job is waiting, and the reply to a write comes in the cycle
   in which the write is presented to the bank. ``mj_reply`` is wired from the
   engine's read-modify-write buffer and is only meaningful for a read. An
   unlink takes its node from ``claim_node`` of its context, so
   ``unlink_node`` is not used. ``eng_lock_release`` comes in the cycle in
   which the job's last write is presented, and ``claim_clear``, the notice
   and the timer request in the next cycle.

Ingress, command path and registers
-----------------------------------

Every port in this section is on the core clock unless it names ``reg_clk``.
``rst_n`` is the synchronized core reset from ``u_regs``, active low and used
synchronously.

Ingress ports
~~~~~~~~~~~~~

``exi_ingress`` has the parameter ``RESULT_STAGES`` (2), the number of
transport registers on the result path.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - core clock, synchronous core reset, test enable of the reorder clock gates
   * - ``lkreq_*``, ``lkrsp_*``
     - 
     - 
     - the north lookup ports of the top
   * - ``seed``
     - in
     - 64
     - hash seed from ``u_regs``
   * - ``lookup_enable``, ``init_done``, ``bist_mode``
     - in
     - 1
     - ``lkreq_ready`` is low unless the first two are high and ``bist_mode`` is low
   * - ``idle``
     - out
     - 1
     - no lookup outstanding
   * - ``long_walk``
     - out
     - 1
     - one-cycle pulse after a response with walk depth 7 transfers (release
       2.1 on)
   * - ``disp_valid``, ``disp``
     - out
     - 4, ``dispatch_t`` x 4
     - dispatch to each lane, driven from ingress registers and the queue read
       data without other logic than the select
   * - ``ctx_free``, ``blocked_valid``, ``blocked_slot``, ``lock_retry``
     - in
     - 4, 4, 5 x 4, 4
     - lane returns, from lane registers
   * - ``result_valid``, ``result``
     - in
     - 4, ``result_t`` x 4
     - lane decisions, from lane registers
   * - ``bist_bus``, ``bist_fail``
     - in, out
     - ``bist_bus_t``, 4
     - one registered copy for the four queue wrappers, and their fail bits

Ingress timing
~~~~~~~~~~~~~~

The request register takes ``lkreq_data`` in every cycle and is valid after
an accepting edge (cycle 0). The hash registers follow in cycles 1 and 2. In
cycle 3 the slot word is written into the queue and, when the lane has a
credit, nothing waits in its pending list, no released lock-wait entry waits
and no queue read for that lane lands in the same cycle, ``disp`` is driven
straight from the hash registers and taken by the lane's transport register.
Otherwise the slot is appended to the lane's pending list.

One queue read is issued a cycle, round robin over the lanes that have a
credit and a waiting entry. Its address comes from the list head in the cycle
of the choice, and ``disp`` is driven from the read data in the next cycle. A
queued lookup reaches its lane two cycles later than a bypassed one.

Credits count ``ctx_free`` at the edge where it is high, so a returned credit
can be spent in the next cycle. ``blocked_valid``, ``blocked_slot`` and
``lock_retry`` pass one ingress register each, in step. A blocked slot is
appended to the lane's lock-wait list. On ``lock_retry`` every entry then in
the list, including one blocked in the same cycle, is released and goes ahead
of the pending list; slots blocked later wait for the next ``lock_retry``.

A lookup holds its queue slot from its accepting edge until its decision
reaches the first result register (cycle 9 after a walk at the first node), so
a lookup that waits for a context or a lock keeps its queue word, and a long
walk holds no slot of the lookups behind it. A table of 32 reorder places,
written in cycle 1, gives each slot's place. Results pass ``RESULT_STAGES``
registers (cycles 9 and 10); the place is read from the table between the two,
and the slot goes back to the pool. Results are written into the reorder buffer
by place, one write port a lane. The response register loads in cycle 11 from
the buffer's head entry, or straight from a result for the head place that
arrives in that cycle, so ``lkrsp_valid`` is seen in cycle 12. A lookup counts
as outstanding from its accepting edge until its response has been taken, and
``lkreq_ready`` is registered so that it is high whenever fewer than 64 will
be outstanding and a queue slot will be free after the current edge.

The window of 64 places covers the longest stretch from an acceptance to its
response at one lookup a cycle: a nine-node walk is answered about 37 cycles
after its acceptance, plus its wait for a context, while the 32 queue slots
are held only until each decision. Each reorder entry (32 bits, without the
source context) is loaded through its own ``exi_clock_gate``. Source contexts
are kept in plain flops by place.

The queue word is ``{10'b0, tag, row, remote_address, remote_port}``, 184
bits, with bits ``46q+45:46q`` in ``u_queue<q>``.

Command path ports
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous core reset
   * - ``cmd_*``, ``ntf_*``
     - 
     - 
     - the north command and notice ports of the top
   * - ``seed``, ``command_enable``, ``init_done``, ``bist_mode``
     - in
     - 64, 1, 1, 1
     - as for ingress
   * - ``wheel_time``
     - in
     - 16
     - for the answers to invalid commands
   * - ``idle``
     - out
     - 1
     - no command or notice in the path
   * - ``job_valid``, ``job``, ``job_ready``
     - out, out, in
     - 4, ``job_t``, 4
     - to each lane's ``cmd_valid``, ``cmd_job`` and ``cmd_ready``; the job bus is
       shared and ``job_valid`` is a register held until ``job_ready``
   * - ``lane_ntf_valid``, ``lane_ntf``, ``lane_ntf_ready``
     - in, in, out
     - 4, ``ntf_t`` x 4, 4
     - from each lane's ``ntf_valid`` and ``ntf``, to its ``ntf_ready``;
       ``lane_ntf_ready`` is a register

The command register holds one command from its accepting edge until it
leaves, so ``cmd_ready`` returns about 4 cycles after an accept. The insert
key is hashed in two cycles; a delete or refresh goes to the lane in handle
bits 10:9. Every field of ``job`` is driven for every opcode: ``row`` and
``tag`` are the hash of the key field, ``node`` is key bits 8:0 and
``generation`` key bits 18:11, and the engine reads those that its opcode
needs. An invalid command is answered by the command path with kind equal to
its opcode, status invalid, handle 0, its action ID and the wheel time.

Each lane's notices pass a one-entry buffer, so a lane can deliver one notice
every two cycles. The notice register takes the four buffers and the invalid
answer round robin.

Register block ports
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - in
     - 1
     - the top's clocks and resets
   * - ``core_rst_sync_n``
     - out
     - 1
     - synchronized core reset, the ``rst_n`` of every core unit
   * - ``init_start``
     - out
     - 1
     - one-cycle pulse in the first cycle after core reset
   * - ``reg_*``
     - 
     - 
     - the register port of the top, on ``reg_clk``
   * - ``init_done``, ``bist_mode``, ``idle``
     - in
     - 1
     - all lanes and the timer initialized; the top's ``bist_mode``; every unit idle
   * - ``live_count``
     - in
     - 10 x 4
     - the lanes' live counts, summed for LIVE_COUNT; the table is empty when
       the sum is 0
   * - ``wheel_time``
     - in
     - 16
     - from the timer
   * - ``bist_done``, ``bist_fail``, ``bist_fail_vector``, ``bist_cycles``
     - in
     - 1, 1, 17, 32
     - from ``u_bist``
   * - ``long_walk``
     - in
     - 1
     - the long-walk pulse from ``u_ingress``, counted in LONG_WALKS (release
       2.1 on)
   * - ``lookup_enable``, ``command_enable``, ``timer_enable``
     - out
     - 1
     - CTRL bits 0 to 2
   * - ``tick_period``, ``seed``
     - out
     - 20, 64
     - TICK_PERIOD, SEED_HI and SEED_LO
   * - ``bist_start``
     - out
     - 1
     - one-cycle start of the March

The front end on ``reg_clk`` takes ``reg_addr``, ``reg_write`` and
``reg_wdata`` into holding registers when it sees ``reg_req``, and raises an
internal request level. The core domain sees it through two flops, waits until
``init_done``, carries the access out one cycle later and raises an
acknowledge level, which the front end sees through two flops. The front end
then raises ``reg_ack``, loads ``reg_rdata`` and drops its request at once, so
an acknowledged access is never repeated after a core reset. It drops
``reg_ack`` when ``reg_req`` falls, and takes a new request only once the
acknowledge level is low again. The holding registers and the core's read
data register are stable whenever the other domain samples them. The read data
register has no reset.

Status inputs (``idle``, the live count sum, ``wheel_time``) are registered
before use, so the seed refusal looks at values one or two cycles old. A
TICK_PERIOD write below 16 stores 16. A BIST_CTRL start is taken only with
``bist_mode`` high and no March running or ended since the core reset.

Long-walk count
~~~~~~~~~~~~~~~

From release 2.1 on, the block counts long walks in LONG_WALKS. The register
is added as an ECO on release 2.0's layout, so the units keep their release
2.0 structure, and the change consists of one pulse flop in ``u_ingress``, a
counter and a wider read mux in ``u_regs``, and the wire between them. It
adds 33 flops.

The event is taken at the response output register. The flop ``long_walk``
in ``u_ingress`` loads ``lkrsp_valid & lkrsp_ready`` and a compare of the
registered depth bits (``lkrsp_data[2:0]``) with 7 at every edge, and
``rst_n`` clears it. It reads nothing else and drives only ``u_regs``, so no
logic is added on the response path itself. A long response that transfers
at edge n gives a pulse in the cycle after that edge, and the counter takes
the pulse at edge n + 1. This one cycle is the whole delay of the event.

The counter ``long_walks`` (32 bits) sits in ``u_regs``. Both units lie in
the north strip, so only the one-bit pulse runs between them and no 32-bit
bus crosses the die. At each edge the counter takes the first of these that
applies:

#. core reset (``core_rst_sync_n`` low) clears it
#. a write access to 0x0c (``write_access`` with ``hold_addr`` equal to
   ``REG_LONG_WALKS``) clears it, whatever the data
#. the pulse adds one, unless the count is already all ones

A clear therefore discards a pulse that arrives in its own cycle. The
register-domain reset does not reach the counter, and a write to 0x0c
changes no other register.

The read mux gains the input ``REG_LONG_WALKS`` and its output still loads
``read_hold`` on a read access. ``read_hold`` and its crossing to ``reg_clk``
are unchanged, so a read returns the count held before its own edge in the
core domain, and a pulse counted at that same edge appears in the next read.

Top
~~~

``exi_top`` ties ``scan_out`` low; scan is inserted and stitched in the
layout, and ``scan_mode`` and ``scan_in`` have no load in the RTL. The BIST
bus reaches ingress, each lane and the timer through an ``exi_bist_pipe`` of
two stages each. ``init_done`` is the AND of the lanes' and the timer's, and
``idle`` the AND of every unit's.

Timer interface
---------------

``exi_timer`` is instantiated once at the top as ``u_timer``. It holds the
wheel (``u_wheel``, ``exi_sram_timer``), a request queue of four entries for
each lane, the tick counter and the sequencer. Its lane ports are arrays
indexed by lane and connect to the lane ports of the same names.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Type
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous core reset
   * - ``tick_period``, ``timer_enable``
     - in
     - 20, 1
     - TICK_PERIOD and CTRL bit 2; a period under 16 counts as 16, and
       while ``timer_enable`` is low no tick is counted and no pending tick
       starts a walk
   * - ``init_start``
     - in
     - 1
     - one-cycle pulse that starts the wheel sweep of 256 cycles
   * - ``init_done``
     - out
     - 1
     - high from the end of the sweep until the next core reset
   * - ``idle``
     - out
     - 1
     - no request queued, no edit, walk or expiry proposal in progress
   * - ``wheel_time``
     - out
     - 16
     - current tick, from a register
   * - ``treq_valid``, ``treq``, ``treq_ready``
     - in, in, out
     - 4, ``treq_t`` x 4, 4
     - timer requests; ``treq_ready`` is high while the lane's queue has room
       and the wheel is initialized
   * - ``mj_valid``, ``mj``, ``mj_ready``
     - out, out, in
     - 4, ``micro_job_t`` x 4, 4
     - micro-jobs; ``mj_valid`` and ``mj`` come from registers and are held
       until ``mj_ready``; one micro-job is outstanding at a time
   * - ``mj_reply_valid``, ``mj_reply``
     - in
     - 4, ``micro_reply_t`` x 4
     - one reply for each micro-job, taken in the cycle it is high
   * - ``exp_valid``, ``exp``, ``exp_ready``
     - out, out, in
     - 4, ``expiry_t`` x 4, 4
     - expiry proposals, held until ``exp_ready``; one is outstanding at a time
   * - ``bist_bus``, ``bist_fail``
     - in, out
     - ``bist_bus_t``, 1
     - the wheel wrapper's BIST bus and sticky fail bit

A wheel word holds ``{valid, head}`` in bits 11:0, head being the handle of
the slot's first node; bits 31:12 are written zero. A node's ``timer_next``
and ``timer_prev`` are handles. The first node of a list has
``timer_prev_valid`` low and names its list in ``timer_prev`` instead: the
bank bit is set for the late list, and otherwise the row bits give the slot.
An unlink of a first node uses this to find the wheel slot or the late list
that it must change, because a refresh has already overwritten the node's
expiry tick when its move is carried out.

The sequencer makes one edit at a time and finishes it, the engines' writes
included, before anything else starts. A link whose node is already due
(``(now - due) mod 2^16 < 2^15``) goes onto the late list instead of its
slot. The late list is a head register in the sequencer, and it is walked
like a slot as soon as no walk is in progress, ahead of the next tick, so
such a node is proposed within the same tick. A proposal waits in one
register for room in its lane's expiry queue; the walk stops while it waits,
but edits go on, so the sequencer never waits for an engine job.

Edits are taken round robin over the four queues. While both an edit and a
walk step (or the start of a walk) are ready, they take turns, so a steady
command load cannot stop the wheel; the protocol model leaves the order of
the two free, so it covers this choice. At each tick a counter of pending
ticks goes up. A walk starts when none is in progress, no proposal waits, the
late list has nothing new and a tick is pending, and the wheel time goes up
by one as the walk starts, so it stays at a slot's tick until that slot's
walk and its last proposal are done. After a backlog of ticks the walks of
empty slots follow each other in a few cycles, so an expired notice can then
carry a wheel time more than one tick after the node's due tick.

.. list-table::
   :header-rows: 1

   * - Edit
     - Steps
   * - link
     - read the slot (or take the late head), write the node as the new head,
       micro-job write both links of the node (next = old head), micro-job
       write the old head's previous link
   * - unlink
     - micro-job read of the node; micro-job write of the predecessor's next
       link, or a write of the slot or late head; micro-job write of the
       successor's previous link (a copy of the node's); the walk cursor moves
       to the successor if it was at the node; micro-job free
   * - move
     - unlink without the free, then link at the request's tick
   * - walk step
     - micro-job read of the cursor node; a live, due node is proposed to its
       lane; the cursor moves to the node's successor

