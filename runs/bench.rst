Testbench runs
==============

The twelve runs of the top-level testbench were run by the sign-off command
with ``--only lock,design,bench,coverage,mutants`` on committed sources (RTL of
commit ca29b80, testbench of commit 8152663), in one output folder. The
gate-level runs were made in the full sign-off runs of ``make signoff``
(runs record "Release 1.0"). In the first of them every gate-level run failed
in its first cycle, because the monitors took a valid notice that the
netlist, started from a random state, showed before reset had acted; the
testbench now ignores outputs from time 0 until its first reset task takes
over (commit 8b04f9b), and in run ``release-1`` all 24 gate-level runs pass on
the synthesized and on the routed netlist with its hold buffers, from three
random starts and from all ones, the mbist run among them.

Drive timing
------------

Every input of the block, in both clock domains, changes 200 ps after the
rising edge of its own clock. The bench's tasks set each input's next level,
and a process of its own for each input drives the port 200 ps after the
level changes (an intra-assignment delay), so that no task waits for a drive
(section Stimulus in two simulators gives why). Before, the register-domain inputs and the
north inputs changed at the edge itself, so which edge saw a new value rested
on the simulator's order of events, most of all on a netlist whose clock
reaches its flops through buffers. Every run passed again after the change.
Outputs are still sampled at the edge, where they hold the values of the cycle
before.

Resets
------

The resets run (seeds 1 and 2) applies every reset at exactly its minimum
length, 8 ``core_clk`` cycles for ``core_rst_n`` and 4 ``reg_clk`` cycles for
``reg_rst_n``, counted in the edges that sample the reset low. The power-on
reset that starts it is counted from time 0. The bench fails any reset that it
applies under the minimum, and the resets run also fails one over it; seed 1
applies 376 core resets and 219 register resets. The bench checks in every
run that the north ready and valid outputs are low from the fourth cycle after
``core_rst_n`` falls until the initialization sweep has ended, that
``reg_ack`` and ``reg_rdata`` are low during a register reset, and that no
response or notice of a transfer accepted before a core reset ever leaves.

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - What it checks
   * - core reset alone, in mid-traffic
     - resets, "core reset alone in mid-traffic" and the random part
     - a burst of 300 lookups and 20 inserts, reset after 50 to 150 cycles:
       quiet outputs, nothing answered from before the reset, the registers
       read back at their reset values, the table empty and working again
   * - register reset alone, in mid-traffic
     - resets, "register reset alone in mid-traffic", the random part and the
       sweep through a transfer
     - north traffic goes on and is checked by the model, SCRATCH and CTRL
       keep their values, and an access held across the reset completes
   * - an access in the first cycle after the core reset ends
     - resets, the step after "core reset alone" and "requests rising in each
       of the first reg_clk cycles"
     - lookups and commands are offered from the first or second cycle after
       the release and are accepted from the first cycle that CTRL allows; a
       SCRATCH read or write whose request rises in each of the first 6
       ``reg_clk`` cycles after the release, and 29 to 35 cycles after it
       about the end of the 256-cycle sweep, is acknowledged only after the
       sweep, on the reset value
   * - an access in the first cycle after the register reset ends
     - resets, "requests rising in each of the first reg_clk cycles"
     - a SCRATCH read or write whose request rises in the cycle of the release
       and in each of the 5 after it completes once, with the value kept
   * - each reset alone at its minimum length
     - resets, every step
     - every reset of the run is exactly 8 or 4 cycles long, or the run fails
   * - both resets together at their minimum length
     - resets, "both together, from traffic", the sweep through a transfer and
       the random part
     - both resets from the same cycle, and in the random part with their
       starts up to 12 ``core_clk`` cycles apart in either order
   * - from a random start state, alone and together
     - resets, the random part (16 rounds)
     - random traffic of 0 to 599 cycles (lookups, inserts, deletes, refreshes
       with timeouts of 1 to 20 ticks at a TICK_PERIOD of 16 to 63, random
       stalls of both north outputs), with an ID read in flight, then the core
       reset, the register reset or both: the read completes with the ID,
       after a core reset the registers read their reset values, after a
       register reset CTRL and LIVE_COUNT keep theirs, and the model checks
       the traffic after it
   * - from a random start state, at power-on
     - resets, the power-on reset, on the netlists
     - the sign-off's gate-level check runs each run from three random states
       and from all ones; the resets run starts with both resets at exactly
       their minimum from time 0, so this covers both together from a random
       state, and no other item; made in run ``release-1``, where every run
       passes on both netlists
   * - the ready outputs after a core reset
     - resets, "the ready outputs follow CTRL writes"
     - six core resets, each followed by two CTRL writes once the table is
       initialized: ``lkreq_ready`` and ``cmd_ready`` must show the old
       enable bits at the fifth ``core_clk`` edge after the ``reg_clk`` edge
       that takes the request and the new ones at the sixth, rising and
       falling, as the interface document states (section "North ports")
   * - each reset in each cycle of a transfer between the clocks
     - resets, "each reset in each reg_clk cycle" and "in each core_clk
       cycle"
     - a SCRATCH read and write with the core reset, the register reset or
       both starting 0 to 11 ``reg_clk`` cycles after the request, and the core
       reset alone or with the register reset starting 0 to 71 ``core_clk``
       cycles after it (the whole transfer): the access completes, a read
       gives the old value or, after a core reset, zero, and a write leaves
       its value or zero

Command rate
------------

The latency run also runs the commands test, which offers each batch of the
command rate table in the Pimpernel-EXI interface document, section "Command
rate", back to back to an idle block with no lookups and the notice port
ready, and holds it to the stated figure. The figures (commands per 1,000
cycles, first to last acceptance):

.. list-table::
   :header-rows: 1

   * - Batch
     - Measured
     - Specified
   * - invalid commands (``commands_invalid_per_kcycle``)
     - 250
     - 250
   * - deletes of free nodes, lanes in turn (``commands_dead_per_kcycle``)
     - 166
     - 166
   * - deletes of free nodes, one lane (``commands_dead_lane_per_kcycle``)
     - 143
     - 142
   * - inserts, lanes and wheel slots in turn (``inserts_per_kcycle``)
     - 118
     - at least 110
   * - inserts, lanes in turn, one slot (``inserts_slot_per_kcycle``)
     - 60
     - at least 55
   * - inserts in one lane (``inserts_lane_per_kcycle``)
     - 59
     - at least 55
   * - refreshes (``refreshes_per_kcycle``)
     - 34
     - at least 30
   * - deletes (``deletes_per_kcycle``)
     - 43
     - at least 38

Only invalid commands are accepted every 4 cycles. Any command that reaches
an engine takes at least 6 cycles, and a run of inserts, deletes or refreshes
is set by the engine's job and the wheel sequencer, at 8 to 30 cycles a
command. Seeds 1 to 5 gave the same figures.

Expiry window
-------------

The interface specification, section "Timeouts and expiry", now promises the
one-tick expiry window only with a TICK_PERIOD of at least 512 cycles, the
notice port ready and at most 16 nodes due in one tick. Before the change the
bench held every expiry to the window, and races, races_timer and both random
runs failed with expired notices one to three ticks late at TICK_PERIOD 16
to 39, all of them where ticks back up. The reference model now checks the
window only for a node whose life since its insert or last refresh saw a
period of 512 or more and a ready notice port, and whose due ticks it shares
with at most 16 nodes. It still checks in every run that no node expires
before its due tick and that a node expires at most once, and each run
ends by waiting for every node due within 20,000 cycles to expire.
``FIGURE late_expiries`` counts the notices past the window, which are
allowed where the window does not apply.

The races run gains a part with ticks of 512 cycles, where the bench finds the
tick edges from the wheel times of invalid commands and holds each expiry to
the window. The part runs the protocol models' counterexamples 1 to 4 (see
the Pimpernel-EXI protocol models document, section "Counterexamples") and
the second review's late link, an insert and a refresh of timeout 1 accepted
in each cycle from 30 before a tick to 5 after it. Of those 72 nodes, 62
expired one tick after the wheel time at acceptance and 10 two ticks after,
all within the window. A backlog of about 150 ticks, left by the races part
at TICK_PERIOD 16, drained within about 1,000 cycles of the change to 512.

Figures
-------

Run times are the simulator's wall time for each run, one run at a time on an
otherwise idle machine, with the binary that the bench check built.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
     - Figures
   * - workload
     - 23,866
     - 0.60
     - lookups_per_kcycle 1,000 (at least 990), peak_reorder 28
   * - latency and commands
     - 16,481
     - 0.36
     - latency_first_node 11 (at most 13), latency_per_node 3 (at most 3), the
       command rates above
   * - hotkey
     - 58,815
     - 0.77
     - hotkey_lookups_per_kcycle 454 (at least 400)
   * - races
     - 88,283
     - 0.88
     - window_misses 0, late_expiries 0
   * - races_timer
     - 133,993
     - 1.28
     - late_expiries 19
   * - limits
     - 104,293
     - 1.67
     -
   * - hash
     - 12,271
     - 0.16
     -
   * - resets, seeds 1 and 2
     - 237,802 and 239,397
     - 2.26 and 2.39
     -
   * - mbist
     - 64,828
     - 0.65
     - bist_cycles 2,582 (at most 12,000)
   * - random, seeds 1 and 2
     - 10,049 and 9,674
     - 0.14 and 0.13
     - late_expiries 3 and 5

The cycles and figures of races_timer and random are those of run
``release-3.1`` (sign-off of ``signoff/exi.toml``), with the idle-wheel check,
its drain waits and the backlog case; their seconds are from before that
change and were not timed again. The other runs' figures are unchanged.

The limits run was timed again after its new step, and the hotkey, races and
resets runs after the cases of run ``mutants-b`` (section Mutants), on a
machine that carried other work. The twelve runs took 11.1 s together before
those cases, against 40 s, and 12.5 s in the bench check of run ``mutants-b``,
which ran them four at a time beside other work. The resets runs grew
from about 34,000 cycles each to about 237,000, most of it the sweep through
each ``core_clk`` cycle of a transfer (288 accesses, each with a core reset
and its sweep). The sign-off bench check passed with the build and the
coverage build beside it on three threads.

Coverage
--------

All runs together cover 98.9% of the RTL's lines (1,520 of 1,537) and 98.3% of
its branches (528 of 537), against 90% for each, so no exclusion is needed.
What is left is default arms of case statements, the engine's consumed or
stale answer after a lock grant (the early answer takes these cases first),
a TICK_PERIOD under 16 inside the timer (the register already raises it to
16) and a pending-tick count at its limit.

Mutants
-------

Run ``mutants-b`` (``--only design,bench,coverage,mutants``, RTL of release
2.0, testbench as committed with this record) passes design, bench, coverage
(98.9% of lines, 98.3% of branches) and mutants. The benches catch 26 of the
30 mutants drawn over all modules (86.7%, 26 needed) and all 20 in control
logic (14 needed); one is proved equivalent and none is replaced. The draw is
the same as in the runs before, and so are the survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - register port fields taken outside the idle state
     - the host holds the fields while ``reg_req`` is high, so the value taken
       is the same
   * - read enable of a lookup queue macro held high (queue 2)
     - extra reads of a slot that is not rewritten change no output
   * - bit 6 of the tag of a one-shot unlink held high (lane 1)
     - the unlink locks another head of the row, so lookups of the consumed
       key are let in while it rewrites the chain; they still pass the
       consumed node without matching it, which the interface allows, and
       only their response cycles and walk depths change (below)
   * - bit 9 of the constant in the engine's due compare inverted (lane 3)
     - it marks nodes 32,256 to 32,767 ticks ahead as due, beyond the largest
       timeout of 8,191

The unlink-tag mutant now meets a directed case in the races run. In each
lane a one-shot node is consumed at the head of its chain and behind a node
that does not match, and three more lookups of its key are offered 0 to 23
cycles after the consuming one, so that lookups reach the chain in every
cycle of the unlink; each must match the wildcard node below. Under the
mutant, a temporary probe (not kept in the bench) counted 40 lookups in lane
1 that were let in during an unlink over the races run, and every response is
one that the interface allows (section "Matching"): the consumed node never
matches, and a walk may count it until it is free again. Behind a node that
does not match, lookups accepted up to 3 cycles after the consuming response
count the consumed node (depth 3) under the mutant, where the design answers
them at depth 2 from 4 cycles before the response on, and their responses
come up to 21 cycles sooner or 2 cycles later. At the head of the chain
nothing changes. No check can tell these apart while the interface leaves the
depth free. A promise that a lookup accepted after the consuming response, in
a lane with no other work, does not count the consumed node would let the
races run catch the mutant.

The oldest-first pick of lane 0's master port (the pick's test of older
requesters forced to pass, so that context 0 wins the port even while an
older context waits for it and both take one read) was caught only by chance
before. It shows only when two contexts wait for the master bank at once and
the younger one is the mutated context, which the engine's single-cycle
master accesses make rare. The hotkey run now ends with a directed case: in
each lane, eight lookups are offered back to back 0 to 11 cycles after an
insert into the lane and again after its delete, with keys that have no
chain among them in four patterns, so that contexts free early and are taken
again. A temporary probe counted 2 to 9 cycles in each lane for each of the
four contexts in which it waited behind an older waiting context, against 0
to 3 in the hotkey run's other steps, where context 1 never did and context 0
only in lanes 0 and 3. On the mutated design that the mutant check
simulates, the case alone fails with wrong responses in lane 0. In run
``mutants-b`` the hotkey run fails on the mutant with four errors in this
case and three in an earlier step, which meets two waiting contexts by chance.

The control survivor of the last round, the engine's notice queue taken as
free when it picks an expiry (lane 2), is answered by a new step of the
limits run. For each lane it inserts four nodes due in 12 ticks of 16
cycles, holds the notice port not ready and sends eight deletes to the lane,
which fill the output register, the lane's notice buffer and its engine's
queue of four. The nodes fall due behind them, and each expiry must wait for
room. A temporary probe on the engines, not kept in the bench, counted 242
cycles in which lane 2's engine had an expiry ready and no room, where it had
none before. The mutant loses an expired notice and the run fails.

The oldest-first pick of the master port in lane 0, the other control
survivor of the last round, is now caught by the hotkey run. No test was
aimed at it: the new drive timing and power-on lengths moved the run's
cycles, so the catch is not a sign that the case is tested on purpose.

One survivor of the first runs, STATUS.idle forced high, was answered by a
new check: idle must be clear while an accepted lookup or command is in
flight. Two more were answered later:

- bit 7 of the engine's cached free-list generation held low (lane 3): the
  reference model only asked that a reused handle's generation differ from
  its last, which the mutant's generation did. It now holds each reused
  handle to the generation one above its last (the Pimpernel-EXI
  microarchitecture document, section "Update engine"), and the limits run
  refuses a fifth key of a full row in each lane after 100, 140 and 200
  reuses of the lane's node. The next insert must take the refused node with
  the generation one above, and a delete naming the old generation is stale.
- walker ``res_hit`` of lane 1 cleared in every cycle without a decision: a
  registered result waits two cycles only when four contexts decide within
  two cycles. The hotkey run now sends each lane 150 bursts of 4 to 24
  lookups, one per cycle, on sixteen chains of the lane at depths 1 to 3
  with one in eight a key with no chain, and inserts during every second
  burst; every response is checked.

Long-walk count saturation
--------------------------

LONG_WALKS, the count that release 2.1 adds as an ECO (interface, section
Long-walk count), stays at all ones until a write clears it or the core is
reset. No run of the sign-off bench reaches that value, because it takes
2\ :sup:`32` long responses and no port presets the count. The long-walk
bench patch now adds the test ``long_walks_saturation`` and a top around the
bench, ``exi_saturation_tb``, which sets the count register
(``u_regs.long_walks``) when the bench asks, by a force and release between
two core edges. The reference model takes the value in place of a clear at
the edge before, so that long responses from that edge on add to it. The test
grows one key's chain to eight nodes in each lane, so that every lookup with a
random remote address compares eight nodes and is a long walk. Every read of
LONG_WALKS goes through the register port and is held both to the exact value
and to the reference model.

.. list-table::
   :header-rows: 1

   * - Step
     - LONG_WALKS reads
   * - set to 0xfffffffa, then 3 and 2 more long responses
     - 0xfffffffa, 0xfffffffd, 0xffffffff
   * - one more long response, then 300 with a fifth of the response cycles
       stalled, read while they transfer and after
     - 0xffffffff at every read
   * - a write to LONG_WALKS, then 2 long responses
     - 0, then 2
   * - set to 0xfffffffe, 4 long responses, then a core reset
     - 0xffffffff, then 0 after initialization

The sign-off bench does not run the test. Its design check refuses a bench
that reaches inside the design, and a first version that set the count from
``exi_tb`` itself failed it::

  fail bench/inside: 1 places where the bench reaches inside the design: /var/cache/exi-build/eco/long_walks/src/tb/exi_tb_long_walks.svh:609 dut.u_regs

The bench also has its limit of twelve runs. The gate-level check runs the
same bench files and plusargs on both netlists, so the bench cannot tell that
it runs on a netlist. There the count is 32 scan flops whose state lies
inside the cell models, under names that the RTL does not have. The test is
therefore left out on the netlists and runs on RTL only, under
``exi_saturation_tb``. Under ``exi_tb`` alone it fails at once
("long_walks_saturation runs only under exi_saturation_tb, which sets the
count"), so it cannot pass without setting the count.

Run ``saturation-1`` built the patched copy's RTL, the macro models and the
bench with ``exi_saturation_tb`` as top, in the simulator and in Verilator
5.046 (``--binary --timing``, with the kit's cell models), and ran
``+test=long_walks_saturation +period_ns=1.25``. The bad input is a scratch copy of the
patched RTL whose count wraps: its increment no longer tests for all ones
(``long_walk && (long_walks != 32'hffff_ffff)`` became ``long_walk``).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Result
   * - simulator, seeds 1, 2 and 3
     - 2,841, 2,814 and 2,749
     - BENCH PASS, with 9, 8 and 8 reads at all ones during the transfers
   * - Verilator, seeds 1, 2 and 3
     - 2,769, 2,838 and 2,773
     - BENCH PASS, with 8, 9 and 8 reads
   * - simulator, seed 1, count wrapping
     - 2,841
     - BENCH FAIL, 24 errors
   * - simulator, the sign-off run ``test=hash,long_walks``, count wrapping
     - 40,361
     - BENCH PASS

On the wrapping count the test reads all ones after the fifth long response,
and then::

  BENCH ERROR: LONG_WALKS read 0 in 1271..1311, expected 4294967295..4294967295 (clear in 925..925)
  BENCH ERROR at cycle 1327: one long response at all ones: LONG_WALKS reads 0, expected 4294967295

The sign-off bench's long-walk run passes on that copy, which is the gap that
the test closes. No make target or CI step runs the test yet. It was run by
hand for this record, and stays unchecked on every later change until a
target runs it.

Mutants of the long-walk copy
-----------------------------

Run ``mutants-c`` (``signoff run signoff/exi_eco1.toml --only
lock,design,bench,mutants -j 4``, the patched copy with the saturation test
in its bench patch) passes lock, design, bench (16 of 16 items) and mutants.
The benches catch 26 of the 30 mutants drawn over all modules (86.7%, 26
needed), with one more proved equivalent, and all 20 in control logic (14
needed), as in the runs before. The mutant check runs the sign-off bench
alone, so the saturation test takes no part in it. The draw holds one mutant
of the count, its compare with all ones inverted, which is a control mutant:
the count then never counts, and the ``hash,long_walks`` run catches it. No
mutant of the draw makes the count wrap. The survivors are the four of run
``mutants-b`` (section Mutants), for the reasons given there:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place in the patched RTL
   * - register port fields taken outside the idle state
     - ``exi_reg_block.sv`` line 158, ``port_state == PORT_IDLE`` stuck at 1
   * - read enable of a lookup queue macro held high (queue 2)
     - ``exi_sram_queue.sv`` line 46, ``ram_ce`` stuck at 1
   * - bit 6 of the tag of a one-shot unlink held high (lane 1)
     - ``exi_walker.sv`` line 646
   * - bit 9 of the constant in the engine's due compare inverted (lane 3)
     - ``exi_engine.sv`` line 112

Idle-wheel check
----------------

The idle-wheel check of races_timer and random read WHEEL_TIME, waited a
number of periods and read it again, and allowed 2 ticks under and 4 over the
periods waited. The reads themselves lie between the two samples, and the
register round trip around the wait (about 8 ``reg_clk`` cycles) is 64 core
cycles at 800 MHz and 80 at 1.0 GHz, 4 and 5 ticks of 16 cycles. Release 2.1
read 34 over 30 periods at 800 MHz, at the limit, and the 1.0 GHz grade read
35. Random timed the wheel just after the table emptied, while ticks that had
backed up behind its notice stalls were still being swept, which the
interface allows (section "Timeouts and expiry"). At 1.0 GHz it draws a
TICK_PERIOD of 17 and read 413 to 508 over 20 periods. Release 2.1 passed
only because of its clock ratio and its draw.

The bench now records, for each WHEEL_TIME read, the core cycle of the
``reg_clk`` edge after which it raises ``reg_req`` (the request) and of the
edge at which it sees ``reg_ack`` high (the acknowledge), the same cycles that
the reference model is given. The block takes the request at the next
``reg_clk`` edge, passes it through two ``core_clk`` synchronizer flops and
samples the wheel time when it carries the read out, and its acknowledge
passes two ``reg_clk`` flops before the bench sees it. Both crossings
therefore lie inside the window, and the sample is one core edge in it. A read
window is 40 or 41 cycles at 800 MHz and 50 or 51 at 1.0 GHz.

Ticks of an idle wheel come exactly one period ``P`` apart, so an interval of
``L`` cycles holds ``floor(L / P)`` or ``ceil(L / P)`` of them. With reads in
``[r1, a1]`` and ``[r2, a2]`` the samples are at least ``r2 - a1`` and at most
``a2 - r1`` cycles apart, and the wheel must step from
``floor((r2 - a1) / P) - 1`` to ``ceil((a2 - r1) / P) + 1`` ticks. The tick at
each end covers the cycle count at a ``reg_clk`` edge, which may or may not
include a core edge at the same instant. There is no other margin. After a
TICK_PERIOD write the first tick at the new period comes at most one new
period after the write, and the ticks after it are again ``P`` apart, so the
same bounds hold for the read pair that follows the write.

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Reads (core cycles)
     - Allowed
     - Read
     - Before
   * - races_timer, 30 periods of 16
     - 800 MHz
     - 855..895, 1,399..1,440
     - 30 to 38
     - 34
     - 28 to 34
   * - races_timer, 30 periods of 16
     - 1.0 GHz
     - 998..1,048, 1,559..1,609
     - 30 to 40
     - 35
     - 28 to 34
   * - races_timer, 10 periods of 100
     - 800 MHz
     - 132,799..132,839, 133,865..133,905
     - 9 to 13
     - 11
     - 8 to 14
   * - races_timer, 10 periods of 100
     - 1.0 GHz
     - 132,843..132,893, 133,924..133,974
     - 9 to 13
     - 11
     - 8 to 14
   * - random seed 1, 20 periods of 37
     - 800 MHz
     - 8,968..9,008, 9,777..9,817
     - 19 to 24
     - 22
     - 18 to 24
   * - random seed 2, 20 periods of 29
     - 800 MHz
     - 8,753..8,793, 9,402..9,442
     - 20 to 25
     - 23
     - 18 to 24
   * - random seed 1, 20 periods of 17
     - 1.0 GHz
     - 9,227..9,277, 9,647..9,697
     - 20 to 29
     - 25
     - 18 to 24
   * - random seed 2, 20 periods of 24
     - 1.0 GHz
     - 8,838..8,888, 9,399..9,449
     - 20 to 27
     - 23
     - 18 to 24

The gap from the first acknowledge to the second request is the wait plus 24
to 29 cycles at 800 MHz and plus 30 or 31 at 1.0 GHz. For ``N`` periods of 16
cycles the range is therefore ``N`` to ``N + 8`` ticks at 800 MHz and ``N`` to
``N + 10`` at 1.0 GHz, against ``N - 2`` to ``N + 4`` before.

Backlog
~~~~~~~

Before each check the bench reads the wheel until it is within one tick of
the reference model's upper bound at the read's request, ``wheel_high(r) -
1``. The model counts that bound from the request of the CTRL write that
enabled the timer, one tick high. The write is carried out and the read
sampled at the same delay after their requests, so a wheel without a backlog
reads exactly ``wheel_high(r) - 1``. Every drained read of the runs below did,
and so did those of races_timer with seeds 1 to 16 and random with seeds 1 to
12 in the simulator at both clock rates. The wait allows 512 cycles for each
tick behind at its first read, plus 512. Each backed-up tick needs one sweep,
and the interface promises the one-tick expiry window from a period of 512
cycles with the notice port ready and up to 16 nodes due in one tick, which
holds only if such a sweep ends within 512 cycles. An idle sweep has no node
due. The limit is loose, since a design whose idle sweeps took that long would
never drain at ticks of 16 cycles. A backlog drained in 216 to 361 cycles in the
runs below. After a TICK_PERIOD write the model restarts its bound from the bound
at the write's acknowledge, up to an access's ticks above the wheel, so
races_timer waits before it writes the period of 100, not after.

races_timer runs the backlog case right after the insert of the longest
timeout, at a period of 16 cycles (its TICK_PERIOD of 5 reads back as 16, as
does any value up to 16). From a drained wheel it inserts 48 nodes, lanes in
turn, with timeouts of 40 to 63 ticks (two of each), about half of them one-shot
nodes. It then holds the notice port for 100 periods and stalls it in
80% of the cycles for 40 more, while the nodes fall due and their sweeps wait
for room in the notice queues. The wheel must then be at least 20 ticks
behind the model's bound. Once the port is ready and the ticks have drained,
every node must have exactly one expired notice, and the wheel must have
stepped every tick since the read before the inserts, within the bounds
above. The model already fails a second expired notice for a node (no live
expectation with that handle and action), but it fails a missing one only
where the one-tick window holds or at the end of the run, so the case counts
the notices itself.

.. list-table::
   :header-rows: 1

   * - Clock
     - Behind the bound
     - Drained in (limit)
     - Ticks stepped
     - Allowed
   * - 800 MHz
     - 59
     - 216 cycles (20,480)
     - 204
     - 199 to 207
   * - 1.0 GHz
     - 57
     - 361 cycles (16,896)
     - 215
     - 211 to 220

Random at 1.0 GHz was 70 ticks behind at the first read of its wait, which
drained in 354 cycles. The bounds alone do not see a single lost tick, since
their range is 9 or 10 ticks wide, but the drain wait does, because a wheel
that has lost one stays a tick below ``wheel_high(r) - 1``.

Runs
~~~~

Runs ``bench-wheel-5``, ``bench-wheel-6`` and ``bench-wheel-7``
(``--only lock,design,bench``) ran the bench as committed on release 2.0's
RTL, on the long-walk ECO's patched copy and on the grade's copy. Lock,
design and all twelve runs pass on all three. On the grade the sign-off
reports only that the pending rows of races_timer and random have nothing
under them. ``make eco-saturation`` and ``make grade-saturation`` pass. Runs
``bench-wheel-1`` to ``bench-wheel-3`` gave the same results with the backlog
case at the end of races_timer, where a design that loses ticks used up the
run's watchdog before the case.

races_timer now takes 133,993 cycles at 800 MHz and 134,084 at
1.0 GHz.

Run ``bench-1g-mut-2`` (``signoff run signoff/exi_1g.toml --only
lock,design,bench,coverage,mutants -j 4``) gives the grade its first coverage
and mutant figures, which waited for every bench run to pass. Coverage is
98.9% of lines (1,533 of 1,550) and 98.3% of branches (535 of 544), with the
same places left as in release 2.0 (section Coverage). The benches catch 27 of
the 30 mutants drawn over all modules (90%, 26 needed), with one more proved
equivalent, and all 20 in control logic. The survivors are three of the four
of run ``mutants-c``: the register port fields taken outside the idle state,
the read enable of lookup queue 2 held high and bit 9 of the constant in lane
3's due compare. The races run, which this change leaves as it was, catches
the fourth, bit 6 of the tag of a one-shot unlink in lane 1, on the grade's
cycles. Why was not examined. No mutant that the bench caught before
survives. Run ``bench-1g-mut``, with the backlog case at the end of
races_timer, gave the same verdict for every mutant and the same coverage.

Each bad input is a scratch copy of the repository. Only the RTL or the test
file named below was changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Copy
     - Result
   * - ``bench-wheel-4``
     - release 3.0's test file, on the ECO's copy at 800 MHz, random's draw of
       TICK_PERIOD forced to 17 after it is made
     - random fails, the other eleven pass
   * - ``bench-wheel-10``
     - the same draw with the new check
     - all twelve pass
   * - ``bench-wheel-8``
     - release 2.0's timer ticking every second period (its period register
       loaded with twice the period, less one)
     - races_timer, races and both random runs fail
   * - ``bench-wheel-9``
     - release 2.0's pending-tick count incremented only from 0, so that it
       holds at most one tick
     - races_timer and both random runs fail

With the forced draw the old check read the drain as a fast wheel::

  BENCH ERROR at cycle 9096: idle wheel went from 431 to 497 in 20 periods of 17 cycles

With ticks every second period, races_timer fails in the wait and then in the
check::

  BENCH ERROR at cycle 2353: wheel time 49 still 50 ticks behind its bound 100 after 1586 cycles
  BENCH ERROR at cycle 2970: idle wheel over 30 periods: wheel went from 51 to 68, 17 ticks of 16 cycles where 30 to 38 lie between the reads

races fails too, on expired notices whose wheel times lie below the windows
that its part at 512 cycles derives from the tick edges that it finds, and
both random runs fail on other checks and reach their watchdog before the
idle-wheel check. With the pending count held to one tick, races_timer fails in the
backlog case, first in its drain wait and then in the check of the ticks
stepped, and both random runs fail in their drain waits::

  BENCH ERROR at cycle 44003: wheel time 2626 still 76 ticks behind its bound 2703 after 39439 cycles
  BENCH ERROR at cycle 44155: wheel over the backlog: wheel went from 56 to 2635, 2579 ticks of 16 cycles where 2651 to 2659 lie between the reads

Every node of the case still expired once on that copy. Its sweeps are not
lost, only its ticks.

In the seed sweep in the simulator, random failed on checks outside the wheel
at some seeds and at both clock rates, with LIVE_COUNT one above the model's
bound or a delete of a consumed node answered stale. It did so with the check
as it was too (seed 1 on the ECO's copy at 800 MHz). The sign-off's
simulation of seeds 1 and 2 passes. The section Random seeds gives the cause.

Random seeds
------------

Run ``random-seeds-1`` ran random at seeds 1 to 40 at both clock rates on
release 2.0's RTL, in the simulator and in Verilator, outside the sign-off
command, on scratch copies. As committed, 54 of the 80 runs pass in the
simulator and 48 of 80 in Verilator, with four messages: LIVE_COUNT one above
the model's bound, a delete or refresh of a consumed node answered stale, an
insert given the handle of a one-shot node that the model holds live, and a
lookup that consumes a node that the model holds expired.

The cause is the reference model, not the design. The model takes a one-shot
node's consumption as happening when its consuming response leaves the
lookup response port. In the design the walker claims the node at the match,
the lane's engine unlinks it later as a job of its own, and only then does the
node leave LIVE_COUNT; the timer then frees it and an insert may take it. None
of these steps waits for the response, which ``lkrsp_ready`` and the in-order
merge can hold back. This is the scheme of the architecture's section on the
chain walker (the claim clears once the engine's unlink is in the macro), and
each lookup still sees the table at one instant between its acceptance and
its response. Two traces from the simulator, at 800 MHz:

- Seed 1: lane 1's consuming response for handle 513 leaves at cycle 3202,
  while the lane's engine runs a delete from 3201 to 3221 and then waits for
  the timer's port until 3256. The register read of LIVE_COUNT, requested at
  3240, samples 8 at 3251. The unlink runs at 3263, 61 cycles after the
  response, and the count falls to 7 at 3265. The model's bound was 7.
- Seed 2: the walker claims handle 768 (generation 1) at cycle 839, the engine
  unlinks it at 848 and the timer frees it at 881. An insert accepted at 970
  takes the node as generation 2. The consuming response, held by
  ``lkrsp_ready`` in 125 of the cycles from 839 to 994, leaves at 994, the
  cycle in which the bench's delete of generation 1 is accepted. The delete is
  answered stale at 1018, after the insert's notice for generation 2 at 997.

The interface specification did not say when a consumed node leaves
LIVE_COUNT, and it said both that a delete after the consumption is answered
consumed and that a stale handle is answered stale. Its sections on matching,
concurrent requests and the registers now state what the design does.

A copy of the model that lets a consumed node count until it may be free,
does not count a one-shot node as surely present while a lookup of its key is
unanswered, and accepts a stale answer once a newer node took the handle,
passes all 80 runs in both simulators, and the other ten runs at 800 MHz in
both. The model is part of the specification's locked bench, so that copy is
not committed. The fix stays open until the specification's bench takes it.
Coverage and mutants were not run with that copy.

The two simulators draw different stimulus from one seed. The bench's own
generator takes only the seed, but in the core reset task the line after
``core_rst_n <= #(DRIVE_DELAY) 1'b1`` runs one core edge later in Verilator
than in the simulator (cycle 10 against 9), so the first register access
starts one ``reg_clk`` edge later and every draw after it differs (seed 1 at
800 MHz draws a TICK_PERIOD of 37 in Verilator and 23 in the simulator). That
the sign-off's seeds 1 and 2 pass is therefore a property of those seeds, not
evidence that the failures are the simulator's.

Stimulus in two simulators
--------------------------

With ``+trace_draws`` the bench prints the stimulus as the edges of its own
clock sample it: ``core_rst_n`` and ``bist_mode``, every accepted lookup and
command with all its fields, ``reg_rst_n`` and every register request, each
with its core cycle, and the generator's state at the end of the run.
``make bench-traces`` runs the twelve bench runs of release 2.0's RTL and of
release 2.1's patched copy at 1.25 ns with it, in the simulator and in
Verilator, and compares the two traces line by line.

Run ``bench-traces-1``, on the bench as committed (86749a8), found 4 of the
24 runs equal, the random runs, whose draws an earlier change had already
ordered. In the others the first difference is the first accepted lookup or
command built by a call that takes two or more draws as arguments. Verilator
evaluates a call's arguments from right to left and the simulator from left
to right, so the two give the same values to different fields, and every
later draw differs too. The commands test also shuffled the live nodes with
the queue's ``shuffle()``, which draws from each simulator's own generator.
The table gives the first differing line.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0, bench-traces-1
     - Release 2.1, bench-traces-1
     - Both, bench-traces-2
   * - workload
     - lookup at cycle 13,086
     - lookup at cycle 13,086
     - identical
   * - latency,commands
     - lookup at cycle 1,361
     - lookup at cycle 1,361
     - identical
   * - hotkey
     - lookup at cycle 8,218
     - lookup at cycle 8,218
     - identical
   * - races
     - command at cycle 658
     - command at cycle 658
     - identical
   * - races_timer
     - command at cycle 1,457
     - command at cycle 1,457
     - identical
   * - limits
     - command at cycle 33,197
     - command at cycle 33,197
     - identical
   * - hash (2.1: hash,long_walks)
     - lookup at cycle 2,766
     - lookup at cycle 2,766
     - identical
   * - resets
     - lookup at cycle 2,579
     - lookup at cycle 2,579
     - identical
   * - resets, seed 2
     - lookup at cycle 2,628
     - lookup at cycle 2,628
     - identical
   * - mbist
     - lookup at cycle 821
     - lookup at cycle 821
     - identical
   * - random
     - identical
     - identical
     - identical
   * - random, seed 2
     - identical
     - identical
     - identical

Each such call now takes its draws from locals, or from a function that makes
them one a statement in the order of the arguments (``random_seed``,
``random_lookup``, ``random_insert``, ``random_address_insert``,
``random_invalid``, ``random_delete`` and ``chain_lookup_any_depth``). There
are 63 such statements in the tests and 8 in the long-walk ECO's tests, among
them the 64-bit seed concatenations, which drew in the same order in both
simulators, and four conditional expressions with a draw in the condition and
in one branch. The shuffles are Fisher-Yates from the bench's generator.

In run ``bench-traces-2`` all 24 runs give identical traces. The simulator's
traces are the ones of run ``bench-traces-1`` in 23 of the 24 runs. In
latency,commands they change from the refresh batch on, where the shuffle
draws from the bench's generator; the refresh and delete rates are 35 and 43
commands per 1,000 cycles (30 and 38 required), against 35 and 41 before. The
verdicts are as before in both simulators: random fails at seeds 1 and 2 with
the same messages in each (LIVE_COUNT above the model's bound, a delete of a
consumed node answered stale), for the cause given in the section Random
seeds. The sign-off bench check gives 12.0 s of Verilator simulation for the
twelve runs of release 2.0 and 14.0 s for the ECO's copy.

What failed
-----------

The first mutant runs could not judge the design. The mutant check simulates
the RTL as Yosys reads it, and the netlist that Yosys wrote turned the
engine's part-select writes at a computed base (``master_buffer[32 * way +:
32]``) into selects at a negative offset. Verilator reads those selects
unshifted (a small test shows ``a[-32 +: 128]`` of a 32-bit ``a`` read as
``a``), so with no mutant on, the workload, hash and limits runs failed.
With ``exi_engine`` simulated as written (a local copy of the configuration
with a ``[[mutants.keep]]`` entry), the benches caught 26 of 30 and 18 of 20.
The engine has since written its master ways with constant bounds (commit
ca29b80), the check runs on the configuration as it stands, and the figures
above come from that run, with mutants inside the engine.

The random part of the resets run failed at first with seed 1, on a lookup
whose window saw handle 0 freed by expiry and taken by a new insert. The
block answered with the older node of that handle, which was live at the
lookup's acceptance, and the reference model, which looked up the response's
handle from the newest node down, held it to the newer node and reported a
wrong action and depth. The model now passes over a node of the same handle
whose action differs from the response's when the chain holds another node of
that handle. The design was right.
