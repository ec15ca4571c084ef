Pimpernel-EXI interface
=======================

Pimpernel-EXI is the media-pinhole expectation index of the session border
controller. The host installs expectations through the command port, the
packet parser asks for a decision through the lookup port, and completion and
expiry notices return on the notice port. This document gives everything that
is seen at the ports and registers. A verification engineer writes the
testbench and reference model from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 800 MHz, and 1.0 GHz in the 1.0 GHz grade (release 3.0).
       Every north port and the MBIST run on it.
   * - ``reg_clk``
     - in
     - Register-port clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Synchronized to ``core_clk`` by two flops and
       then used synchronously.
   * - ``reg_rst_n``
     - in
     - Register-domain reset, active low. Synchronized to ``reg_clk`` by two
       flops and then used synchronously.

``core_rst_n`` must be held low for at least 8 ``core_clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Either may be asserted at any
time, alone or together with the other, and either clock may run at any
phase. Each minimum covers the two synchronizer stages, one cycle of the
synchronous reset itself and the crossing handshake stage that the domain owns.

Core reset
   Every core-domain register returns to its reset value: the configuration
   registers, the lookup reorder state, the queues, the engines and the timer.
   Lookups and commands in flight are dropped without a response or notice.
   After release the block runs an initialization sweep of 256 cycles that
   writes every master row empty, every node free (threaded onto its lane's
   free list with generation 0), and every wheel slot empty. All north
   ``*_ready`` outputs and ``ntf_valid``/``lkrsp_valid`` are low from the
   cycle the reset is seen until the sweep ends. The reset is seen, and the
   ready outputs fall, within 3 ``core_clk`` cycles after ``core_rst_n``
   falls, because of its synchronizer; a transfer accepted in that window is
   dropped like any other in flight. A register access that
   arrives during the reset or the sweep is held and completed afterwards, on
   the reset values.

Register-domain reset
   Only the register port's front end is reset: ``reg_ack`` goes low and
   ``reg_rdata`` goes to zero. The table, the north ports and the core-domain
   registers are not affected. A request that the host still holds
   (``reg_req`` high) when the reset ends is carried out again, so every
   register is idempotent: a repeated write leaves the same state, and reads
   have no side effect. The one exception is a clear of LONG_WALKS (release
   2.1 on), a counter that goes on counting between the two executions: a
   repeated clear leaves the count that the last execution leaves, and takes
   effect at that last execution.

North ports
-----------

All north ports are valid/ready on ``core_clk``. A transfer happens on a
rising edge where both are high. A source that raises valid holds it and its
data until the transfer. Every data and valid output comes from a register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Width
   * - Lookup request (in)
     - ``lkreq_valid``, ``lkreq_ready``, ``lkreq_data``
     - 178
   * - Lookup response (out)
     - ``lkrsp_valid``, ``lkrsp_ready``, ``lkrsp_data``
     - 34
   * - Command (in)
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 232
   * - Completion and expiry notice (out)
     - ``ntf_valid``, ``ntf_ready``, ``ntf_data``
     - 48

``lkreq_ready`` and ``cmd_ready`` are low during core reset and
initialization, while ``bist_mode`` is high, and while the matching enable bit
of CTRL is clear. ``lkreq_ready`` is also low while 64 lookups are
outstanding (accepted and not yet answered), and while 32 accepted lookups
wait for their walk's decision; it is never low for these reasons while fewer
than 32 are outstanding. ``cmd_ready`` is also low while
the command cannot be queued to its lane.

After a core reset both readies stay low until a CTRL write sets their enable
bits. CTRL takes the written value at a rising edge of ``core_clk``, and each
ready follows its bit at the next rising edge. It rises there unless another
condition above holds it low, and falls there when the write clears the bit.
Because the edge at which a write is carried out cannot be seen at the ports,
the delay is counted from the register port. Once the table is initialized,
the block takes a request at the first rising edge of ``reg_clk`` at which
``reg_req`` is high, and CTRL takes the value at the fourth rising edge of
``core_clk`` after it (two synchronizer flops, one cycle to start the access
and one to carry it out). Counting the first ``core_clk`` edge after that
``reg_clk`` edge as the first, a ready that the write sets is still low at the
fifth edge and high at the sixth, the first edge at which a transfer can take
place. A ``core_clk`` edge at the same instant as the ``reg_clk`` edge does
not count. In silicon, a ``core_clk`` edge too close after it for the first
synchronizer flop can miss the request, which makes the delay one cycle
longer.

Command rate
~~~~~~~~~~~~

The command path holds one command at a time, from its acceptance until the
lane's engine has taken it, or until the path has answered it itself when it is
invalid. It hashes the key for two cycles and steers the command in the third,
and ``cmd_ready`` is registered, so it rises one cycle after the command has
left. Back to back, an invalid command is therefore accepted every 4 cycles
and any other command at best every 6 cycles, when its engine takes it at once.

An engine carries out one job at a time and takes a command only while its
queue of four notices and its queue of four wheel edits both have room. Every
insert, delete and refresh that is carried out queues one wheel edit (a link,
an unlink or a move), and one sequencer carries out the edits of all lanes,
each as one to five micro-jobs in the engines. A long run of such commands is
accepted at the rate of the engine and the sequencer, not of the command path.
The rates below hold with the notice port ready, no lookups, a TICK_PERIOD
of 800 and every key holding one node, for 64 commands (first three rows) or 128 commands offered back to back
to an idle block.

.. list-table::
   :header-rows: 1

   * - Commands
     - Accepted per 1,000 cycles
     - Set by
   * - invalid
     - 250, one every 4 cycles
     - the command path
   * - delete of a free node, lanes in turn
     - 166, one every 6 cycles
     - the command path
   * - delete of a free node, all in one lane
     - 142, one every 7 cycles
     - the engine's read-ahead job of 7 cycles
   * - insert, lanes in turn, each due in another wheel slot
     - at least 110
     - the sequencer's link into an empty slot, 8 cycles with its micro-job
   * - insert, lanes in turn, all due in one wheel slot
     - at least 55
     - the sequencer's link into an occupied slot, with two micro-jobs
   * - insert, all in one lane
     - at least 55
     - the engine's insert job of 11 cycles with its free-list refill, and the
       link's micro-job
   * - refresh of a live node, in random order
     - at least 30
     - the sequencer's move: an unlink and a link
   * - delete of a live node, in random order
     - at least 38
     - the sequencer's unlink, and the engine's unlink from the chain

Lookup request fields
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 177:170
     - local address index (key bits 31:24)
   * - 169:154
     - local port (key bits 23:8)
   * - 153:146
     - protocol (key bits 7:0)
   * - 145:18
     - remote address
   * - 17:2
     - remote port
   * - 1:0
     - source context, returned unchanged in the response

Lookup response fields
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33:32
     - source context of the request
   * - 31
     - hit: an expectation matched
   * - 30
     - consumed: the match was a one-shot expectation and this lookup removed it
   * - 29:14
     - action ID of the match, zero on a miss
   * - 13:3
     - node handle of the match, zero on a miss
   * - 2:0
     - walk depth: nodes compared, 1 for the first node of the chain, saturating
       at 7; 0 when the key has no chain

Responses leave in the order in which the requests were accepted.

Command fields
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 231:230
     - opcode: 0 insert, 1 delete, 2 refresh, 3 invalid
   * - 229
     - one-shot (insert)
   * - 228:216
     - timeout in ticks, 1 to 8,191 (insert, refresh)
   * - 215:200
     - action ID (insert; checked by delete and refresh)
   * - 199:168
     - insert: the 32-bit key; delete and refresh: bits 186:179 hold the
       generation and bits 178:168 the node handle, the other bits are ignored
   * - 167:40
     - remote address (insert)
   * - 39:32
     - prefix length, 0 to 128 (insert)
   * - 31:16
     - remote port (insert)
   * - 15:0
     - port mask (insert)

Notice fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - kind: 0 insert, 1 delete, 2 refresh, 3 expired
   * - 45:43
     - status (table below)
   * - 42:32
     - node handle (insert: the new node, 0 when refused; delete, refresh: the
       handle given; expired: the node)
   * - 31:16
     - action ID (from the command, or the expired node's)
   * - 15:0
     - insert with status 0: the new node's generation in bits 7:0 and zero above;
       otherwise the wheel time when the notice was made

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ok
     - the command was carried out, or the node expired
   * - 1
     - row full
     - insert of a new key whose master row already holds four other keys
   * - 2
     - lane full
     - insert into a lane with no free node
   * - 3
     - stale
     - delete or refresh of a node that is not live, or whose generation or
       action ID differs
   * - 4
     - consumed
     - delete or refresh, with its generation and action ID, of a one-shot
       node that a lookup has already consumed
   * - 5
     - invalid
     - opcode 3, a timeout of 0 on insert or refresh, or a prefix length over 128

Every accepted command gets exactly one notice. An invalid command is
answered with its opcode as the kind, so opcode 3 gives kind 3 with status 5
(invalid), which no expiry carries. Notices of one lane leave in
the order of their commands; notices of different lanes and expired notices
interleave freely. An invalid command is answered with handle 0.

Matching
--------

The key selects a chain. A keyed hash of the key under the 64-bit seed gives a
lane (2 bits), a master row (8 bits) and a tag (22 bits); together they
identify the key exactly. The chain of a key holds its live expectations,
newest first. A lookup compares each node in chain order and the first node
whose remote address equals the request's in the top prefix-length bits, and
whose remote port equals the request's in the bits set in the port mask,
matches. A prefix length of 0 matches every address, and a port mask of 0
every port.

A match on a one-shot node consumes it: that response has hit and consumed
set, and the node leaves the table without a notice. A node that another
lookup is consuming counts as no match, and the walk goes on to the next node.
A consumed node stays linked until its lane's engine has unlinked it, so a
later walk may still compare it, and count it in the walk depth, without
matching it. The engine unlinks it as a job of its own, which waits for the
lane's job in progress, the unlinks of other consuming lookups of the lane and
room in the lane's queue of wheel edits; the section Consumption timing gives
the bounds in cycles. The unlink does not wait for the consuming response:
when the response port is stalled, the node can be unlinked, freed and taken
by another insert before that response leaves. The response carries the
consumed node's action ID, which tells it from the node that took its handle.
A deleted or expired node is unlinked before its notice leaves.
When the last node of a key leaves its chain, the key's way in the master row
is freed.

A node handle is ``{lane, bank, row}``: bits 10:9 the lane, bit 8 the node
bank and bits 7:0 the row in that bank.

Consumption timing
~~~~~~~~~~~~~~~~~~

The match is the cycle in which the consuming walk decides on the node; it
lies between the lookup's acceptance and its response. From the match on, no
other lookup matches the node, a delete or refresh of it is answered consumed
(or stale once an insert has taken its handle, whose notice then leaves
first), and it does not expire. Three later steps have bounds, in ``core_clk``
cycles after the match, the same at 800 MHz and at 1.0 GHz:

- **count**: the node counts in LIVE_COUNT until its lane's engine marks it
  dead, at most ``T_count`` cycles after the match (a register read takes its
  value at one instant between its request and its acknowledge);
- **compare**: a walk may compare the node, and count it in the walk depth,
  only before the engine's unlink holds the key's lock, so never later than
  ``T_count`` cycles after the match;
- **handle**: the node keeps its handle until the timer has taken it out of
  its wheel slot and freed it, at most ``T_free`` cycles after the match; an
  insert in its lane may be given the handle from then on.

The bounds follow from the engines' arbitration and the timer's queues. Each
lane's engine carries out one job at a time and, once an unlink is waiting,
starts no command or expiry until every waiting unlink of the lane has been
carried out; it starts the waiting unlinks lowest walk context first, each
once its queue of four wheel edits has room. The one sequencer serves the
lanes' queues in turn, one edit a turn, and alternates edits with the steps of
a sweep while both wait. Between its jobs and while a job waits for its key's
lock, an engine carries out the sequencer's micro-jobs first. With ``D`` the
longest chain in the table while the node is consumed (at least 1; a chain
counts its consumed nodes until they are unlinked), and ``F`` the number of
other consumed nodes of the same lane whose unlinks go before this one (those
waiting at the match and those consumed later in lower walk contexts) beyond
the first three, in cycles:

.. list-table::
   :header-rows: 1

   * - Term
     - Bound
     - What it is
   * - ``w``
     - ``5 + 3 D``
     - the longest stretch in which an engine takes no micro-job: the read,
       check and chain walk of a job, 3 cycles for each node ahead of its
       target
   * - ``m``
     - ``w + 6``
     - one micro-job, from the sequencer's request to its next step: the
       wait, at most 5 cycles to carry it out and 1 to see its reply
   * - ``E``
     - ``5 m + 8``
     - one wheel edit; a move, the longest, is five micro-jobs and 8 cycles of
       the sequencer's own steps
   * - ``S``
     - ``m + 2``
     - one step of a sweep
   * - ``P``
     - ``4 E + 4 S``
     - the longest time from one service of a lane's queue to the next: the
       edit in progress, the other three lanes' edits and a sweep step after
       each
   * - ``L``
     - ``7 + 6 D``
     - the wait for a key's lock: the walks of that key that had started
       before the engine asked for it finish (new walks of the key wait), each
       reading a node at least every 6 cycles while four walks share the
       lane's two node banks
   * - ``J``
     - ``26 + 3 D + L``
     - the longest job, a delete or an expiry of a node at depth ``D``: 13
       cycles, 3 for each node ahead of it, its lock wait, the free-list refill
       and two micro-jobs
   * - ``U``
     - ``15 + 3 D + L``
     - an unlink of a consumed node at depth ``D``: 7 cycles, 3 for each node
       ahead of it, its lock wait and a micro-job
   * - ``T_count``
     - ``4 + J + 3 U + 4 P + 11 + L + F (U + P)``
     - 4 to post the unlink behind the lane's other posts, the job in
       progress, up to three unlinks of lower walk contexts, a turn of the
       sequencer before the lane's queue has room for each of them and for
       this one, and 11 cycles and the lock wait to the mark; each further
       consumption adds its unlink and a turn
   * - ``T_free``
     - ``T_count + 3 D + 12 + 4 P + E``
     - the unlink's chain walk and its push, then its wheel edit behind at
       most three edits of its lane, one a turn, which frees the node at its
       end

For a table whose longest chain is 1 node (``D = 1``) and ``F = 0`` the bounds
are ``T_count`` = 1,667 and ``T_free`` = 3,264 cycles; each further node of the
longest chain adds 330 and 636 cycles, and each further consumption ``U + P``
(407 cycles at ``D = 1``). These are worst cases in which every micro-job
waits for the longest stretch and every queue is full. The bench's runs see
far less: run ``consume-probe-1`` found at most 206 cycles to the count's
mark, 207 to the chain's unlink and 510 to the free, over the twelve runs and
``random`` at seeds 1 to 40, at 800 MHz.

``F`` has no bound of its own below the lane's supply of one-shot nodes. A
lookup that consumes in a lower walk context while this unlink waits goes
first, and its context can take a new lookup that consumes again, so a stream
of lookups of one lane, each consuming a one-shot node, holds the unlink back
for as long as the lane has one-shot nodes to consume (at most 511 others).
Since the engine starts no command or expiry meanwhile, the stream holds the
lane's commands and expiries back as long: an expired notice can then leave
after the window of the section Timeouts and expiry, and the command path,
which holds one command at a time, holds the commands of the other lanes
behind a command of that lane. Run ``consume-probe-1``'s directed cases held
an unlink back for 38,337 cycles (493 consumptions in lower contexts, other
lanes busy) and 13,006 (483, other lanes quiet). Commands and expiries alone
cannot hold an unlink back: the engine starts none while an unlink waits, and
the sequencer takes the lanes in turn and gives edits and sweep steps
alternate turns.

A lookup of the key that is accepted after the consuming response has left
does not compare the consumed node, and so does not count it in its walk
depth, when the lane has nothing else to do: a read of STATUS requested after
every earlier response and notice has returned idle set, and from that read
until the consuming response has left, no command is accepted, no other lookup
consumes a node of the lane, and the wheel reaches the due tick of no node of
the lane.

When the consumed node was the last of its key, the key's way in the master
row is freed at the end of the unlink's chain walk, at most ``T_count + 3 D +
12`` cycles after the match; an insert of a new key into that row may be
answered row full until then.

When nothing is in flight in the block (no lookup or command accepted and not
answered, no live node whose due tick the wheel may have reached, and
``T_count`` passed since the last match), LIVE_COUNT is exactly the number of
live nodes.

Hash
~~~~

The hash is two Feistel rounds on 16-bit halves. With key ``k``,
``L0 = k[31:16]`` and ``R0 = k[15:0]``, and seed ``s``:

- ``R1 = L0 ^ F(R0, s[15:0], s[31:16])``, ``L1 = R0``
- ``R2 = L1 ^ F(R1, s[47:32], s[63:48])``, ``L2 = R1``
- lane ``= R2[15:14]``, row ``= R2[13:6]``, tag ``= {R2[5:0], L2}``

``F(x, a, b) = S(D(S(x ^ a)) ^ b)``, where ``S`` replaces each 4-bit nibble
``n`` by entry ``n`` of (C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2) and
``D(v) = v ^ rotl(v, 5) ^ rotl(v, 9)`` on 16 bits. Lane and row come only
from the half that the second round computes through the non-linear ``F``,
so keys that differ only in a few bits of one half still spread over every
lane and row under every seed.

Capacity
~~~~~~~~

The table holds 2,048 expectations: 512 nodes in each lane. A master row holds
four keys, each with a chain of any length. An insert of a fifth key into a
row is refused with row full, and an insert into a lane with no free node with
lane full. With keys spread uniformly (a random lane and row for each key,
over 300 key sets) the first row-full refusal comes at about 700 distinct keys,
and about 82 of 2,048 single-expectation keys are refused, about 77 row full
and 5 lane full. A node removed by delete or expiry is free again once it has
left its wheel slot: its wheel edit was queued before its notice and waits
behind at most three edits of its lane, one a turn, so it is free at most
``4 P + E`` cycles after its notice (1,582 cycles when the longest chain is one
node, and 303 more for each further node; terms of section Consumption
timing). A consumed node is free within ``T_free`` cycles of its match, and an
insert into a lane whose
only remaining nodes are still leaving their slots is answered lane full. A
delete or refresh of a node that is no longer live is answered at once, stale
or consumed, whatever the lock state of its key.

Lookup rate and latency
~~~~~~~~~~~~~~~~~~~~~~~

The block accepts one lookup per cycle. With keys spread over the lanes, a
mean walk of two nodes and no walk longer than nine nodes it sustains at least
990 lookups per 1,000 cycles. Responses leave in request order, and a walk of
``k`` nodes holds the 64-place reorder window for about ``12 + 3 (k - 1)``
cycles, so mixes with longer walks sustain less.
Lookups of one key share one lane. A single key whose match is at depth ``d``
is served at ``WALK_CONTEXTS`` lookups per ``7 + 3 (d - 1)`` cycles: at least
400 lookups per 1,000 cycles at depth 2 with four contexts.

Without contention a response is seen at most 13 cycles after the accepting
edge when the decision is made at the first node, and 3 cycles later for each
further node compared. Cycle 0 is the accepting edge, and the count is the
cycle in which ``lkrsp_valid`` is first high for that response.

Timeouts and expiry
-------------------

Time runs in ticks of TICK_PERIOD core cycles. The wheel time counts ticks
from 0 after reset and wraps at 16 bits. An insert or refresh at wheel time
``t`` with timeout ``n`` makes the node due at tick ``t + n``. A timeout of
8,191 ticks waits 31 wheel turns.

A node never expires before the wheel reaches its due tick, and every node
that stays live expires once, with an expired notice. A tick starts a sweep of
its wheel slot only when TICK_PERIOD cycles have passed since the previous
tick and the previous sweep has ended; a tick that comes earlier is counted
and started later, so none is lost. With TICK_PERIOD at least 512 cycles, the
notice port ready, at most 16 nodes due in one tick, and, from its due tick
to its notice, no tick waiting for an earlier sweep and no lookup consuming a
node of the node's lane, the expired notice leaves before the wheel time
passes ``t + n + 1``. A lane's engine starts no
expiry while an unlink waits, so consumptions in the lane delay the notice,
each by up to ``U + P`` cycles and a stream of them without a bound of its
own (section Consumption timing). With a shorter period, or
when sweeps, timer edits and expiry jobs take longer than a tick, ticks back
up and the notice can carry a later wheel time.

Concurrent requests
-------------------

Each lookup sees the table as it stood at one instant between its acceptance
and its response. The cases in which requests meet on one key, node or slot:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a command on one key
     - The lookup sees the command's effect if the command's notice left
       before the lookup was accepted, and does not see it if the lookup's
       response left before the command was accepted. Otherwise the order is
       free.
   * - Two lookups in flight match one one-shot node
     - Exactly one of them answers consumed with that node. The other walks on
       and answers with a later match or a miss. Which one consumes is free.
   * - Consumption, delete or refresh meets an expiry of the same node
     - Exactly one terminal event. If the consumption is first, the delete or
       refresh is answered consumed and no expired notice is sent. If the
       expiry is first, the delete or refresh is answered stale and a later
       lookup does not match. A refresh that is first moves the due tick and
       the node does not expire at the old one.
   * - Delete and consumption of one node
     - The first one wins. A delete or refresh after the consumption is
       answered consumed, or stale once the node has been taken by another
       insert, whose notice then leaves first. A lookup after the delete does
       not match.
   * - Two lanes link nodes into one wheel slot
     - Both are linked, in either order, and both expire at their own tick.
   * - A node becomes due while its link into the wheel is in flight
     - It expires in the same tick window as any other node (no 256-tick delay).
   * - Seed write while lookups or commands are enabled, an engine or the
       timer is busy, or the table is not empty
     - The write is refused: the seed keeps its value and STATUS.seed_refused
       is set.
   * - Register access during a core reset or initialization
     - Held and completed after initialization, on the reset values.
   * - Register access across a register-domain reset
     - Abandoned with ``reg_ack`` low. If the host still holds ``reg_req``
       when the reset ends, the access is carried out again.
   * - Stale handle: a freed node reused with the same action ID
     - The generation differs, so a late delete or refresh is answered stale.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises ``reg_req`` and
holds all of them. The block carries the access out in the core domain and
raises ``reg_ack`` with ``reg_rdata`` valid (reads). The host then drops
``reg_req``, and the block drops ``reg_ack``. An access takes about 10
``reg_clk`` cycles. ``reg_rdata`` is zero after a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x45584901
     - block identity
   * - 0x01
     - CTRL
     - RW
     - 0
     - bit 0 lookup enable, bit 1 command enable, bit 2 timer enable (the
       wheel does not tick while it is clear); bits 31:3 read 0
   * - 0x02
     - STATUS
     - RO, bit 1 write 1 to clear
     - 0
     - bit 0 initialized, bit 1 seed refused (sticky), bit 2 idle (no lookup,
       command, job or timer edit in flight), bit 3 table empty, bit 4
       ``bist_mode``, bit 5 BIST done, bit 6 BIST fail; bits 31:7 read 0
   * - 0x03
     - TICK_PERIOD
     - RW
     - 800
     - core cycles per tick, bits 19:0; a value under 16 is stored and read
       back as 16
   * - 0x04
     - WHEEL_TIME
     - RO
     - 0
     - current tick, bits 15:0; counts a tick when its sweep starts
   * - 0x05
     - SEED_LO
     - RW
     - 0
     - seed bits 31:0
   * - 0x06
     - SEED_HI
     - RW
     - 0
     - seed bits 63:32
   * - 0x07
     - LIVE_COUNT
     - RO
     - 0
     - live expectations, bits 11:0; a consumed node counts until its
       lane's engine marks it dead, at most ``T_count`` cycles after its match
       (section Consumption timing)
   * - 0x08
     - BIST_CTRL
     - RW
     - 0
     - bit 0 start: a write of 1 with ``bist_mode`` high after initialization
       starts the March; reads 1 while it runs
   * - 0x09
     - BIST_FAIL
     - RO
     - 0
     - bit ``i`` set if macro ``i`` failed (numbering below)
   * - 0x0a
     - BIST_CYCLES
     - RO
     - 0
     - core cycles from the start write, counted while the March runs and
       held once it ends
   * - 0x0b
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x0c
     - LONG_WALKS
     - RO, write clears
     - 0
     - long-walk count (release 2.1 on): lookup responses that transferred
       with walk depth 7, 32 bits, saturating at 0xffffffff; a write of any
       value clears it (section Long-walk count)

Other addresses read 0 and ignore writes. Release 2.0 has no LONG_WALKS:
there 0x0c reads 0 and ignores writes. A seed write is carried out only
while CTRL bits 0 and 1 are clear, STATUS.idle is set and the table is empty.

Long-walk count
~~~~~~~~~~~~~~~

LONG_WALKS (release 2.1 on) counts lookup responses that transfer
(``lkrsp_valid`` and ``lkrsp_ready`` high at one rising edge of ``core_clk``)
with walk depth 7, the saturated value of the depth field: seven or more
nodes were compared. A chain holds the expectations of one key (one local
address, port and protocol), so the count shows keys that hold many
expectations, whose lookups walk long chains and lower the sustained lookup
rate below one per cycle. It does not show a flood of keys that share one
master row: a row holds four keys, and the rest are refused with a row-full
notice, so their chains stay short.

- Delay. A long response that transfers at a rising edge of ``core_clk``
  enters the count at the next rising edge (a fixed delay of one core cycle),
  and a read carried out in the core domain at a later edge returns it from
  the second edge after the transfer on.
- Clear. A write of any value to 0x0c clears the count at the rising edge at
  which the write is carried out in the core domain. A long response that
  would enter the count at that same edge (one that transferred one cycle
  before it) is discarded: the clear takes priority over a count in the same
  cycle. After a clear, LONG_WALKS therefore holds exactly the long responses
  that transferred at the clear's edge or later, as long as it has not
  saturated.
- Saturation. At 0xffffffff the count stays until it is cleared or the core
  is reset.
- Resets. A core reset clears the count (it reads 0 in the first access
  after initialization). A register-domain reset alone leaves it unchanged.
  A clear that is held across a register-domain reset and carried out again
  takes effect at its last execution: the long responses between the two
  executions are discarded too.
- MBIST. No lookup response transfers while ``bist_mode`` is high, so the
  count stays 0.

Macro numbering for BIST_FAIL: 0 to 3 the lookup queue macros, 4 to 7 the
master banks of lanes 0 to 3, 8 to 15 the node banks (8 + 2 x lane + bank),
16 the timer wheel.

MBIST and test ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bist_mode``
     - in
     - static; may change only while ``core_rst_n`` is low. High selects MBIST:
       the collars own every macro and the north ready outputs stay low.
   * - ``bist_done``
     - out
     - high once the March has ended, until the next core reset
   * - ``bist_fail``
     - out
     - high with ``bist_done`` if any macro failed
   * - ``scan_mode``
     - in
     - scan test mode; 0 in functional use
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - sixteen scan chains; ``scan_out`` is launched by ``reg_clk``

The March is March C- over all 17 macros at once, with solid data
backgrounds, in at most 12,000 core cycles from the start write to
``bist_done``. The host reads BIST_FAIL and then leaves MBIST through a core
reset with ``bist_mode`` low, which initializes the table again.

1.0 GHz grade
-------------

The 1.0 GHz grade runs ``core_clk`` at 1.0 GHz with the function of the
800 MHz block, LONG_WALKS included. ``reg_clk`` and the shift clocks stay at 100 MHz. Every
cycle count in this document is counted in ``core_clk`` cycles unless it names
``reg_clk``, and holds unchanged in the grade, so every north port behaves as
at 800 MHz, cycle for cycle: the ready rules, the lookup latency and
rates, the command rates, the LONG_WALKS delay, the core reset minimum of 8
cycles and the March's limit of 12,000 cycles. Only their length in time is
20% shorter. The delay from the ``reg_clk`` edge that takes a CTRL write to
the ready outputs is counted in ``core_clk`` edges too, and stays as stated in
section North ports.

The register port gives the same outcomes as at 800 MHz: every access
reads or writes the same register with the same effect, under the same rules
for resets and for a request carried out again. Its timing in ``reg_clk``
cycles is not promised cycle for cycle, since the two clocks are asynchronous.
The part of an access that is carried out in the core domain takes the same
number of ``core_clk`` cycles, which are shorter, so the acknowledge can come
one ``reg_clk`` cycle sooner than at 800 MHz at the same phase of the two
clocks. An access still takes about 10 ``reg_clk`` cycles.

TICK_PERIOD counts core cycles, so at its reset value of 800 a tick lasts
0.8 us in the grade against 1 us at 800 MHz. The integration notes give the
value that keeps the tick's length in time.
