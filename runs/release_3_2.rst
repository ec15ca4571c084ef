Release 3.2 (release-3.2)
=========================

Release 3.2 changes the bench and the interface specification only. It is
``make signoff`` from a clean checkout of commit 4474946, cloned beside the
project's own folder with ``build/`` linked to an empty folder, on 8 threads,
in 227 minutes (04:15 to 08:03). It builds release 2.0's flow and the
1.0 GHz grade's flow to GDS side by side, release 2.0's hold ECO and its
sign-off (``signoff/exi.toml``, ``signoff/exi_mbist.toml``) and own checks,
the long-walk ECO and its sign-off (``signoff/exi_eco1.toml``,
``signoff/exi_eco1_mbist.toml``), own checks and hand-off views, then the
grade's hold ECO on sign-off's parasitics, its sign-off
(``signoff/exi_1g.toml``, ``signoff/exi_1g_mbist.toml``), own checks and
hand-off views. Every run compared the locked limits, and ``make signoff``
ended without an error.

**Release 3.2 is signed off.** All six configurations give SIGNOFF PASS, each
with its lock check passing::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS exi_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS exi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS exi_eco1_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS exi_1g_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock now holds the two limits files of the specification and no bench
file, since ``tb/`` left it for this release: the lock check compares those
files in every configuration and, in ``exi`` and ``exi_1g``, that the
configuration includes its limits (in release 3.1 it compared seven locked
files and the pending list, hence its three items).

.. image:: release_3_2.png
   :width: 900

Sign-off figures of ``exi_1g``, the same as release 3.1's: setup +107.0 ps in
``func`` and ``mbist`` at SS, hold +18.0 ps at FF, 141.0 mW on the functional
workload, 1,068,047 um of wire, 74,379 placed cells at 53.2% utilization, no
router or DRC violation. ``exi`` (release 2.0's layout) gives setup +190.0 ps
and hold +17.5 ps, ``exi_eco1`` +158.6 ps and +14.1 ps, as in release 3.1. The
record check held every figure within 2% of ``runs/signoff.csv``.

Own checks on the grade's routed netlist and its hand-off views in
``build/exi_1g/handoff/``, the same as release 3.1's::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3544 of 74379 cells SLVT (4.8%), limit 28%
  PASS utilization: 53.2% (cells 11400, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 39 ps, mean insertion 368 ps at SS
  PASS hold buffers from the flow: 1573, at most 2500
  PASS hold buffers from the eco: 261, at most 500
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 553.9 ps slow, 322.5 ps fast (least load)

Release 2.0's and 2.1's own checks give release 3.1's figures too (16 chains
of 901 to 902 and of 903 to 904 flops, SLVT 4.0%, utilization 53.2% and
53.3%, skew 46 and 45 ps, insertion 399 and 400 ps, 1,654 flow hold buffers
and 393 and 396 from the ECOs, ``core_clk`` to ``lkrsp_valid`` 568.3 ps slow
and 328.1 ps fast).

The worst setup and hold path of each mode at each corner, from this run's
sign-off of ``signoff/exi_1g.toml`` (the same paths and slacks as release
3.1's):

.. include:: release_3_2_paths.rst

The release run of the grade
----------------------------

``signoff run signoff/exi_1g.toml --release -j 4 --out
build/signoff/exi_1g-release`` ran in a second clean checkout of the same
commit, beside ``make signoff``: there ``make grade-layout``, the sign-off's
parasitics of ``exi_1g`` and ``make grade-eco`` on them built the grade's
layout and hold ECO again, and the release run started as soon as the ECO had
written its routed design, at 04:28, some two and a half hours before ``make
signoff`` reached the grade, so that the release run did not lengthen the
release. The routed
DEF and netlist there are byte for byte those of ``make signoff``'s checkout,
and the GDS is the same but for its dates (next section), so the release run
signed off the same layout::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 252 s
  PASS  coverage     3 of 3 items passed, 980 s
  PASS  slack        54 of 54 items passed, 1226 s
  PASS  bench        16 of 16 items passed, 1242 s
  PASS  gatesim      24 of 24 items passed, 2678 s
  PASS  drc          3 of 3 items passed, 3834 s
  PASS  mutants      2 of 2 items passed, 3861 s
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS exi_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set. Every other
check (size, structure, placement, design, grid, lvs, crossings, rtl,
parasitics, electrical, corners, power, macros, ir, routing, exceptions,
clocks, constrained, sdc, goals) passed as well. It ran from 04:28 to 05:33.

The layouts are release 3.1's
-----------------------------

``git diff --stat v3.1 4474946`` shows no change under ``rtl/``,
``constraints/``, ``flow/``, ``grade/`` or ``models/``. Under ``eco/`` only
the long-walk copy's bench patch changed (next sections), under ``signoff/``
only ``signoff/pending`` (row consume_stream), and ``runs/signoff.csv``
has new bench figures (section The first attempt); the Makefile gains the includes of three bench targets and CI's
random step, ``tools/tools.mk`` the simulator's command for runs side by side,
and ``scripts/`` the seeds and traces scripts, none of which a layout step
reads. The three routed DEFs of this run are byte for byte those of v3.1::

  59ffc370cfc4675a52de22b5b0a8ae3740410be3121ce44f5762f940b9d68881  exi/flow/results/asap7/exi/base/6_final.def
  e8cd2b681acabad36f2a9151ace9498007ad6d18dba6b3cd9534eab3bf824524  exi/flow/results/asap7/exi/eco1/6_final.def
  721a184c50dc99b248e60bf46c4f6346d9a38011136cb8da053b2775ae0a94f6  exi_1g/flow/results/asap7/exi/base/6_final.def

These are the hashes that the record Release 3.1 gives. The GDS files differ
from release 3.1's build only in the dates of their library and structure
records: ``scripts/gds_hash.py``, which hashes a stream with those dates set
to zero, gives the same hash for each of the three GDS files of this run and
of release 3.1's build, which is still on this machine (release 2.0 de4fc386..., release 2.1 76ca4345..., the
grade 9cc38473...), and the grade's routed netlist ``6_final.v`` is byte for
byte release 3.1's (d3a32852...).

The grade's layout in the two checkouts::

  $ sha256sum build/exi_1g/flow/results/asap7/exi/base/6_final.{def,v}      # both checkouts
  721a184c50dc99b248e60bf46c4f6346d9a38011136cb8da053b2775ae0a94f6  6_final.def
  d3a32852523c75ec45a55fbaddf3db403dfdcf9cd841f599a22e92fb45d7abc4  6_final.v
  $ python3 scripts/gds_hash.py build/exi_1g/flow/results/asap7/exi/base/6_final.gds   # both checkouts
  9cc38473edeb023b0b884e0ec1c7762addaa686b88bda71179a1216875144bd1 301 6_final.gds

The GDS files' own sha256 differ (07ad4dfe... and d8749966...), by the dates
of their 301 dated records alone.

The first attempt
-----------------

A first clean run, of commit 54a68ca (run ``release-3.2-1``, 03:08 to 04:05),
built release 2.0's layout to the same DEF (59ffc370...) and passed every
check of ``exi`` but one::

  FAIL  record       29 of 32 items passed, 0 s
          fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_hold_command_cycles, bench_hold_expiry_ticks_late, bench_hold_live_count_after, bench_hold_live_count_during, bench_hold_stream_cycles
          fail bench_peak_reorder: 32, recorded as 28 (within 0.56)
          fail bench_refreshes_per_kcycle: 35, recorded as 34 (within 0.68)

The sign-off record ``runs/signoff.csv`` still held release 3.1's bench
figures. The new bench draws other stimulus from the same seeds, and the races
run's consuming stream reports five new figures, but the record had not been
renewed after the bench change. Commit 4474946 renews the bench figures of all
six configurations with ``signoff run CONFIG --only bench --record``, one
configuration after another (three at once lost one configuration's update,
so they were run again one at a time). No other figure moved: peak reorder 32
(28 and 30 before), refreshes 35 per 1,000 cycles (34), lookups 999 per 1,000
cycles (1,000), the bench's cycles by under 0.3%, and the five figures of the
consuming stream (insert held 4,434 cycles at 800 MHz and 4,389 at 1.0 GHz,
expiry 6 ticks late, LIVE_COUNT 264 and 181 at 800 MHz, 266 and 183 at 1.0
GHz). The release run above is of that commit.

The bench against release 3.1
-----------------------------

``git diff --stat v3.1 4474946 -- tb design.json eco/long_walks/tb.patch``::

   design.json             |   4 +-
   eco/long_walks/tb.patch |  64 +++---
   tb/exi_ref_pkg.sv       | 401 +++++++++++++++++++++++++++++++----
   tb/exi_tb.sv            | 329 +++++++++++++++++++++++++----
   tb/exi_tb_pkg.sv        |   8 +-
   tb/exi_tb_tests.svh     | 546 +++++++++++++++++++++++++++++++++++++++---------
   6 files changed, 1135 insertions(+), 217 deletions(-)

``eco/long_walks/tb.patch`` is the long-walk copy's patch of the tests file,
whose hunks were regenerated against the new tests; ``design.json`` names the
bench runs. The eight commits:

.. list-table::
   :header-rows: 1

   * - Commit
     - Files (lines added / removed)
     - Change
   * - 14c2b8e
     - ``exi_tb.sv`` 133/30, ``exi_tb_pkg.sv`` 7/1, ``exi_tb_tests.svh``
       26/15, ``tb.patch`` 17/17
     - The reset race at its cause: tasks set each input's next level and a
       process of its own drives the port; one process makes both clocks and
       samples the north ports before it raises ``core_clk``; draws one a
       statement; DRAW lines print each run's TICK_PERIOD and first accepted
       lookup and command
   * - a6bde53
     - ``exi_tb.sv`` 34/8, ``tb.patch`` 2/2
     - ``+trace_draws`` prints the stimulus as the bench's own clock samples
       it, for ``make bench-traces``
   * - 0b83d73
     - ``exi_tb.sv`` 79/0, ``exi_tb_tests.svh`` 119/80, ``tb.patch`` 22/12
     - Argument-order races: 63 statements in the tests and 8 in the
       long-walk tests took two draws in one call; each now draws once a
       statement, and the commands test shuffles with the bench's generator
   * - 54def10
     - ``exi_ref_pkg.sv`` 361/40, ``exi_tb_tests.svh`` 38/9
     - The reference model: a one-shot node is consumed at its match, with the
       interface specification's bounds (section Consumption timing), and
       exact LIVE_COUNT checks at quiet points in six runs
   * - ff44492, 9b3b6e0
     - ``exi_tb.sv`` 34/11, ``design.json`` 17/17 (net 2/2)
     - ``+seeds=K``: the sign-off's random runs take seeds 1 to 16 and 17 to
       32 in two of the twelve runs
   * - d2972ad
     - ``exi_tb.sv`` 14/2, ``exi_tb_tests.svh`` 151/0
     - The races run's idle-lane depth case (the lane 1 unlink-tag mutant)
   * - 2b2bf2a
     - ``exi_tb_tests.svh`` 108/0
     - The races run's stream of 160 consuming lookups that shows finding
       consume_stream at the ports

The scan and four-state benches under ``tests/`` are as they were; ``tests/``
gains only the consumption probe (``tests/consume_probe/``, ``make
consume-probe``), which neither the sign-off nor CI runs. The record
Testbench runs gives each change's reason and the runs that saw its checks
fail on scratch designs (sections Stimulus in two simulators, Reference model
and consumption timing, Random seeds, Depth after a consumption and Hold-back
by consuming lookups).

Seeds
-----

``make random-seeds JOBS=4`` in a clean checkout of commit 54a68ca (run
``random-seeds-4``; its bench is that of the release commit, which changes
only ``runs/signoff.csv``): random at seeds 1 to 40, both clock rates, both
simulators, on the three copies of the RTL, 480 runs in 181 s:

.. list-table::
   :header-rows: 1

   * - RTL
     - Simulator
     - 800 MHz (1.25 ns)
     - 1.0 GHz (1 ns)
   * - release 2.0
     - the simulator
     - 40 of 40
     - 40 of 40
   * - release 2.0
     - Verilator
     - 40 of 40
     - 40 of 40
   * - release 2.1's copy
     - the simulator
     - 40 of 40
     - 40 of 40
   * - release 2.1's copy
     - Verilator
     - 40 of 40
     - 40 of 40
   * - the grade's copy
     - the simulator
     - 40 of 40
     - 40 of 40
   * - the grade's copy
     - Verilator
     - 40 of 40
     - 40 of 40

The two simulators drew the same stimulus (the DRAW lines) at 240 of 240
seeds. In this release's sign-off each configuration's bench runs random at
seeds 1 to 32 in two runs (``+test=random +seeds=16`` and ``+test=random
+seed=17 +seeds=16``), on RTL and in the gate-level runs on both netlists; CI
runs seeds 101 to 104 at both clocks on the three copies in both simulators
(48 runs).

Coverage and mutants
--------------------

From this run's sign-off:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines / branches
     - Mutants, all / control
     - Survivors
   * - ``exi``
     - 98.9% / 98.3% (1,520 of 1,537 / 528 of 537)
     - 27 of 30 (one more equivalent) / 20 of 20
     - register port fields taken outside the idle state
       (``exi_reg_block.sv`` line 156), queue 2's read enable held high, bit
       9 of lane 3's due compare constant inverted
   * - ``exi_eco1``
     - 98.9% / 98.3% (1,533 of 1,550 / 535 of 544)
     - 27 of 30 (one more equivalent) / 20 of 20
     - the same three (port fields at line 158 of the patched copy)
   * - ``exi_1g``
     - 98.9% / 98.3% (1,533 of 1,550 / 535 of 544)
     - 27 of 30 (one more equivalent) / 20 of 20
     - the same three as ``exi_eco1``

The MBIST variants run the same bench and give the same figures. The lane 1
unlink-tag mutant, which survived in ``exi`` and ``exi_eco1`` in release 3.1,
is caught in all three by the races run's idle-lane depth case; the three
survivors are those of the earlier runs, whose reasons the record Testbench
runs, section Mutants, gives. No new survivor appeared. The grade's figures
are those of its release run; its run in ``make signoff`` gave the same (98.9% / 98.3%, 27 of 30 and 20 of 20, the same three survivors).

Open
----

- Finding consume_stream, listed in ``signoff/pending`` and stated in the
  interface specification (section Consumption timing): a stream of lookups
  that consume one-shot nodes in lower walk contexts of one lane holds a
  waiting unlink back, and with it the lane's commands and expiries, as long
  as the lane has one-shot nodes (38,337 cycles in run consume-probe-1). The
  RTL is left as it is.
- The model's upper bounds are loose under streams of consumptions (the
  count F of further consumptions reached 21 in races and 25 in a random
  seed), so outside the quiet points the bench catches only an unlink held
  back by thousands of cycles.
- Deleted and expired nodes may still count in a walk's depth in the model
  for 600 cycles after their notice, which is wider than the specification.
- Global-route overflow stays listed in ``signoff/pending``: 8 gcell edges in
  releases 2.x and 18 in the grade, each by one track with a clean detailed
  route.
- Later commits up to the tag change only records, the README and
  ``scripts/gds_hash.py`` (the record's GDS comparison), which no build, CI or
  sign-off step reads. CI (``.ci/run`` with an empty HOME on 8 threads) passed
  on a clean clone of 4474946: 11 steps passed, none failed, 17.9 minutes,
  beside the release run.
