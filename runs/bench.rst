Testbench runs
==============

The twelve runs of the top-level testbench were run by the sign-off command
with ``--only lock,design,bench``, then ``--only coverage`` and ``--only
mutants``, on committed sources (RTL of commit ca29b80, testbench of commit 99d8582
for the runs and the mutants; coverage on the testbench of commit 49e1ab5). Each group was given its own
output folder. No full sign-off run was made.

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
otherwise idle machine, built as the bench check builds them.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
     - Figures
   * - workload
     - 23,890
     - 0.58
     - lookups_per_kcycle 1,000 (at least 990), peak_reorder 31
   * - latency
     - 1,481
     - 0.06
     - latency_first_node 11 (at most 13), latency_per_node 3 (at most 3)
   * - hotkey
     - 43,754
     - 1.85
     - hotkey_lookups_per_kcycle 454 (at least 400)
   * - races
     - 70,009
     - 1.27
     - window_misses 0, late_expiries 1
   * - races_timer
     - 133,376
     - 2.47
     - late_expiries 7
   * - limits
     - 101,352
     - 3.56
     -
   * - hash
     - 11,518
     - 0.25
     -
   * - resets, seeds 1 and 2
     - 34,231 and 34,191
     - 0.59 and 0.61
     -
   * - mbist
     - 62,296
     - 1.11
     - bist_cycles 2,582 (at most 12,000)
   * - random, seeds 1 and 2
     - 9,024 and 9,538
     - 0.20 and 0.22
     - late_expiries 6 and 6

The hotkey and limits runs were timed again after their new steps, one at a
time but with other jobs on the machine, so their times read high against
the others. The twelve runs take about 12.8 s together, against 40 s; the
sign-off bench check, with four runs at a time, reports 13.5 s.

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

The benches catch 26 of the 30 mutants drawn over all modules (86.7%, 26
needed) and 18 of 20 in control logic (90%, 14 needed), so the check passes
and has left the testbench's pending list. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - register port fields taken outside the idle state
     - the host holds the fields while ``reg_req`` is high, so the value taken
       is the same
   * - read enable of a lookup queue macro held high
     - extra reads of a slot that is not rewritten change no output
   * - bit 6 of the tag of a one-shot unlink held high (lane 1)
     - the unlink locks another head; a lookup would have to walk the chain
       in the few cycles of the chain write
   * - bit 9 of the constant in the engine's due compare inverted
     - it marks nodes 32,256 to 32,767 ticks ahead as due, beyond the largest
       timeout of 8,191
   * - oldest-first pick of the master port, lane 0 (control)
     - two contexts must wait for the master port in the same cycle, with
       context 0 the younger
   * - the engine's notice register taken as free when it picks an expiry,
       lane 2 (control)
     - no run has an expiry of lane 2 picked while that lane's notice waits
       for the port; the limits run caught it before its new steps moved its
       timing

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
