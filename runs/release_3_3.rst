Release 3.3 (release-3.3)
=========================

Release 3.3 mends two defects of the lookup and command paths in the RTL and
lays out both configurations again from ``rtl/``. It is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 499ef80,
cloned beside the project's own folder with ``build/`` linked to an empty
folder, in 216 minutes (18:58 to 22:34 on 25 December 2026; for its last hour the grade's release run and CI ran beside it). It synthesizes the RTL for both clocks, builds the
800 MHz layout and the 1.0 GHz grade's to GDS side by side, applies the
800 MHz hold ECO on sign-off's parasitics and signs off ``signoff/exi.toml``
and ``signoff/exi_mbist.toml``, runs the own checks, the worst paths and the
hand-off views, and then does the same for the grade (``signoff/exi_1g.toml``,
``signoff/exi_1g_mbist.toml``). Each full run had ``--record`` and wrote its
figures into ``runs/signoff.csv``, committed after the run. Every run
compared the locked limits, and ``make signoff`` ended without an error.

What changed since release 3.2
------------------------------

- ``rtl/`` holds the long-walk count (commit 79ef918), and both layouts are
  built in full from it (commit b2c9bdd); the long-walk ECO and release 2.0's
  frozen build left the build and CI.
- Ingress (commit 8a439f0): the lookup queue's 32 slots come from a free pool
  and go back when the walk's decision returns; the in-order reorder window
  has 64 places, and each slot's place is kept in a table read in the second
  result transport stage. ``lkreq_ready`` is high while fewer than 64 lookups
  are outstanding and a slot is free.
- Engine (commit 8a439f0): an insert refused row full puts back the action ID
  and consumed mark of the free node that it borrowed, kept beside the
  free-list head.
- Layout at 800 MHz (commit fac128d): global placement takes the grade's
  soft keep-out over the lower half of the gap between the upper tier and the
  queue banks at the central column.
- Bench (commit f6827f7): the workload's three mixes, the races run's row-full
  case after a consumption, and the ready rule below 32 outstanding; the
  reference model's refresh race (commit 562afce). Record Testbench runs,
  section Rate mixes and the refused insert, has the runs before and after.

Verdicts
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS exi_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS exi_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS exi_1g_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**Release 3.3 is signed off** in all four configurations. The record check
is not applicable in a run with ``--record``, which writes the figures in
place of comparing them; the grade's release run below compares them.

.. image:: release_3_3.png
   :width: 900

The 800 MHz layout (above) and the grade's (below), routed after the hold
ECO, without the power grid.

.. image:: release_3_3_grade.png
   :width: 900

The grade's setup margin is +19.9 ps, against +107.0 ps in release 3.2. Its
worst path runs from the north input ``lkrsp_ready``, which the input budget
puts 475 ps after the clock, to the outstanding count ``u_ingress.used``,
through the count's decrement that the new ready rule reads; at 800 MHz the
worst setup path is elsewhere (``u_timer.wheel_time`` to ``wheel_wdata``,
+197.6 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``exi``, 800 MHz
     - ``exi_1g``, 1.0 GHz
     - release 3.2 (``exi`` / ``exi_1g``)
   * - setup, func at SS
     - +197.6 ps
     - +19.9 ps
     - +190.0 / +107.0 ps
   * - hold at FF / at SS
     - +17.5 / +52.3 ps
     - +17.6 / +43.6 ps
     - +17.5 / +18.0 ps at FF
   * - power, functional workload at TT
     - 114.8 mW (2.32 mW leakage, 94.6 mW macros)
     - 142.8 mW (2.30 mW leakage, 117.8 mW macros)
     - 113.5 / 141.0 mW
   * - static IR drop VDD / VSS, func; full MBIST
     - 1.00% / 1.07%; 1.00% / 1.07%
     - 1.25% / 1.34%; 1.24% / 1.33%
     - 0.98% / 1.11% (release 2.0); 1.34% / 1.40% (grade)
   * - cells at synthesis / placed
     - 68,459 / 83,089
     - 68,784 / 83,048
     - 62,252 / 62,027 at synthesis; the grade 74,379 placed
   * - utilization, routed (own check)
     - 54.9%
     - 54.9%
     - 53.2% / 53.2%
   * - wire length
     - 1,163,931 um
     - 1,155,061 um
     - 1,085,460 / 1,068,047 um
   * - global-route overflow after repair (flow)
     - 39 gcell edges (M2 9, M4 19, M6 11)
     - 29 gcell edges (15 gcells)
     - 8 / 18
   * - router and DRC violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - sustained lookups, lowest mix (uniform, geometric, bimodal)
     - 999 (1,000, 1,000, 999), peak 64 outstanding
     - 999 (1,000, 1,000, 999), peak 64 outstanding
     - 999 on the uniform mix alone, peak 32
   * - mutants, all / control
     - 26 of 30 (one more equivalent) / 20 of 20
     - 26 of 30 (one more equivalent) / 20 of 20
     - 27 of 30 / 20 of 20
   * - coverage, lines / branches
     - 98.9% / 98.4%
     - 98.9% / 98.4%
     - 98.9% / 98.3%

Own checks on the 800 MHz routed netlist, and its hand-off views in
``build/exi/handoff/``::

  PASS scan shift: 16 chains of 997 to 998 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3562 of 83089 cells SLVT (4.3%), limit 28%
  PASS utilization: 54.9% (cells 12710, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +2.9 points since
  PASS clock tree: skew 42 ps, mean insertion 391 ps at SS
  PASS hold buffers from the flow: 1778, at most 2000
  PASS hold buffers from the eco: 359, at most 500
  PASS bump map: VDD 28 bumps, VSS 30 bumps
  PASS pin order: 616 signal pins, the four north buses in their field layout
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 572.1 ps slow, 329.1 ps fast (least load)

The bump map and pin order that the hand-off writes are those of
``doc/bump_map.rst`` and ``doc/pin_order.rst``, unchanged.

Own checks on the grade's routed netlist, and its hand-off views in
``build/exi_1g/handoff/``::

  PASS scan shift: 16 chains of 997 to 998 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3358 of 83048 cells SLVT (4.0%), limit 28%
  PASS utilization: 54.9% (cells 12678, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +2.9 points since
  PASS clock tree: skew 40 ps, mean insertion 384 ps at SS
  PASS hold buffers from the flow: 1560, at most 2500
  PASS hold buffers from the eco: 413, at most 500
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 552.7 ps slow, 321.2 ps fast (least load)

The worst setup and hold path of each mode at each corner of the 800 MHz
sign-off, written by ``make worst-paths`` (``scripts/worst_paths.py``) from
this run's slack reports:

.. include:: release_3_3_paths.rst

and of the grade's:

.. include:: release_3_3_grade_paths.rst

Global-route overflow
---------------------

The specification asks for no global-route overflow after repair; no check
measures it, and both layouts miss it (rows grt_overflow and
grt_overflow_exi_1g of ``signoff/pending``). The maps give the horizontal
layers' demand from the route guides, with the overflowed gcells ringed; north
is up. At 800 MHz (39 edges, 22 gcells) every overflowed gcell lies in the
band between the upper tier's macros and the north strip, at x 165 to
238 um and y 183 to 200 um: over lane 1's master and west of it, among about
900 ingress cells (the 64 reorder places and the 32 slots among them) and the
command path's and lane 1 walker's cells, where the east lanes' nets to the
north strip cross. Without the keep-out at the central column, 104 edges
overflowed there (run window-800-1); the keep-out moved the cells out of the
column's gap, and what remains is east of it.

.. image:: release_3_3_congestion.png
   :width: 900

The grade's 29 edges (15 gcells) lie in the same band over lane 1's master,
in the channels beside the node macros of lanes 0 and 1 and between the two
tiers' west masters. Both detailed routes are clean.

.. image:: release_3_3_grade_congestion.png
   :width: 900

Reproducibility
---------------

The routed databases before the hold ECO are byte for byte those of the
first attempt, in the working checkout (both layouts), and of the second
clean checkout used for the grade's release run. The routed 800 MHz design::

  c7c3cd50aa596e0b861fddbeb60b08bccc37f863f1a682a6065d56f755067510  exi/flow/results/asap7/exi/base/6_final.def
  d856325290df5a926048ae17519825c95077973a3c5babc1a254bc1e1b486939  exi/flow/results/asap7/exi/base/6_final.v
  2b203508b99b72fb8c83fc7574f3495783881b0e388c21d117acff3151080db6 281 6_final.gds (scripts/gds_hash.py)

The routed grade, the same in both clean checkouts::

  bdfdde6160aadbda97a4b72ff4db1534234a6f3051213438b44ab212e0dca53a  exi_1g/flow/results/asap7/exi/base/6_final.def
  0ad2207de9eb98279b0fbc157a33ad85a12615fbae96c23b79a817013294b44a  exi_1g/flow/results/asap7/exi/base/6_final.v
  87fed59013cc27a80e17f454ca259e56f5998cc08ba87fd22bfa94ca95103838 310 6_final.gds (scripts/gds_hash.py)

The first attempt (release-3.3-1)
---------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working checkout at
commit 681dfa0, with ``build/`` empty, gave SIGNOFF PASS for ``exi`` with the
same figures as above (all 175 of its report's figures the same). CI on a
clean clone of the same commit, run beside it, failed one step: the grade's
bench failed random at seed 17 (``+seeds=16``) with one error, a refresh
answered ok after the consuming response of its node. The reference model
was fixed (commit 562afce), the first attempt stopped during ``exi_mbist``,
and this run started again from an empty build.

The release run of the grade
----------------------------

A second clean checkout of 499ef80 built the grade's layout again (``make
grade-layout``, sign-off's parasitics of ``exi_1g`` and ``make grade-eco`` on
them), beside ``make signoff``; its routed databases, DEF and netlist are byte
for byte those above. Once ``make signoff`` had recorded the grade's figures,
that checkout took commit 58a7b47, which adds them to ``runs/signoff.csv``
and changes nothing that a layout or check reads besides, and ran
``signoff run signoff/exi_1g.toml --release -j 6 --out
build/signoff/exi_1g-release`` from 21:42 to 22:39::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 1313 s
  PASS  drc          3 of 3 items passed, 3343 s
  PASS  mutants      2 of 2 items passed, 3443 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       40 of 40 items passed, 0 s
  SIGNOFF PASS exi_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set; every other
check (size, placement, structure, design, grid, crossings, lvs, equiv, rtl,
electrical, parasitics, corners, slack, coverage, routing, power, gatesim,
macros, ir, exceptions, clocks, constrained, sdc) passed as well. No release
run of ``exi`` was made.

What stays open
---------------

- The global-route overflow of both layouts, above.
- The rate is promised for walks of at most nine nodes (interface
  specification, section Lookup rate and latency; design review RW-2); the
  bimodal mix fills the 64-place window at its peak.
- Four surviving mutants, with their reasons in record Testbench runs,
  sections Mutants and Rate mixes and the refused insert.
- Finding consume_stream (``signoff/pending``), left as it is.
- IR drop and MBIST figures are estimates on abstract, typical-only SRAM
  models.

CI
--

``.ci/run`` on clean clones with an empty ``HOME``: 11 of 11 steps passed on
commit 58a7b47 in 23.0 minutes at ``THREADS=4`` (beside the end of the
sign-off run), and on commit 0b3356d, the README's last change of this
release, in 17.4 minutes at ``THREADS=8``.
