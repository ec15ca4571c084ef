Release 1.0 (release-1)
=======================

Release 1.0 is the layout that ``make signoff`` builds from a clean checkout
of the tagged commit with ``build/`` empty, on 8 threads: synthesis, the
flow to GDS, sign-off's extraction for the hold ECO, the ECO, the full
sign-off run of ``signoff/exi.toml``, its MBIST variant, the project's own
checks on the routed netlist and the hand-off views. It brings together the
power grid of run grid-1, the port buffering fix, the clock tree and scan
rework (run records Clock tree and Hold endpoints by class) and the queue
macros of run congestion-6.

The first such run (commit 07e4221) failed two checks. Every gate-level run
failed in its first cycle: the testbench's monitors were not yet ignoring the
outputs when the netlist, started from a random state, showed a valid notice
before reset had acted, because the reset task only took over at the first
clock edge. The testbench now ignores outputs from time 0 (commit 8b04f9b),
and all 24 gate-level runs passed on the main layout before the second run.
The record check failed because ``runs/signoff.csv`` held the figures of run
``final``; they were renewed with ``--record`` on that run's layout. Every
other check passed in that run, with the figures below.

The second run, of commit e7cdb30, is the release layout (52 minutes on 8
threads). Its ``make signoff`` ran the MBIST variant with ``--only power,ir``;
the variant was then run in full by hand on the same build with ``--record``,
which wrote its figures into ``runs/signoff.csv``, and ``make signoff`` of the
tagged commit runs it in full. Beyond that Makefile line and those recorded
figures, the tagged commit adds only documents and run records to e7cdb30.

.. image:: release_1.png
   :width: 900

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final
     - release-1
   * - setup slack, SS, func / mbist / shift
     - +131 / +131 / +683 ps
     - +190 / +195 / +795 ps
   * - hold slack, FF / SS
     - +17.7 / +38.0 ps
     - +17.6 / +44.3 ps
   * - clock skew / mean latency, SS (sign-off)
     - 49 / 460 ps
     - 56 / 351 ps (own check on the flow extraction: 44 / 373 ps)
   * - IR drop VDD / VSS, func
     - 3.32% / 2.87%
     - 0.97% / 1.07%
   * - IR drop VDD / VSS, full MBIST
     - 3.31% / 2.86%
     - 0.97% / 1.07%
   * - power, functional workload
     - 113.6 mW
     - 113.0 mW (macros 94.7 mW)
   * - hold buffers after the tree / at global routing / ECO
     - 9,548 in the flow / 3,149
     - 1,257 / 965 / 395
   * - global-route overflow after repair
     - 38 gcell edges
     - 7 gcell edges
   * - placed cells, cell area, utilization
     - 92,079, 12,801 um2, 55.0%
     - 76,025, 11,418 um2, 53.2%
   * - SLVT share
     - 1.9%
     - 4.2%
   * - DRC, LVS, routing
     - clean
     - clean

Sign-off report
---------------

::

  PASS  equiv        6 of 6 items passed, 350 s
  PASS  lvs          7 of 7 items passed, 328 s
  PASS  electrical   19 of 19 items passed, 719 s
  PASS  bench        16 of 16 items passed, 721 s
  PASS  slack        54 of 54 items passed, 721 s
  PASS  ir           2 of 2 items passed, 951 s
  PASS  gatesim      24 of 24 items passed, 1142 s
  PASS  clocks       24 of 24 items passed, 1339 s
  PASS  routing      6 of 6 items passed, 1363 s
  PASS  drc          3 of 3 items passed, 1552 s
  PASS  mutants      2 of 2 items passed, 1624 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/exi_mbist.toml --only power,ir
  PASS  power        4 of 4 items passed, 336 s
  PASS  ir           2 of 2 items passed, 608 s

  signoff run signoff/exi_mbist.toml --record   (the same build, by hand)
  PASS  ir           2 of 2 items passed, 976 s
  PASS  gatesim      24 of 24 items passed, 1070 s
  PASS  mutants      2 of 2 items passed, 2099 s
  SIGNOFF PASS exi_mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

::

  PASS scan shift: 16 chains of 901 to 902 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3220 of 76025 cells SLVT (4.2%), limit 28%
  PASS utilization: 53.2% (cells 11418, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 44 ps, mean insertion 373 ps at SS
  PASS corner views: every clock-to-output arc is faster in the fast view

Release run
-----------

``signoff run signoff/exi.toml --release``, on the same build with its own
output folder::

  PASS  slack        54 of 54 items passed, 605 s
  PASS  mutants      2 of 2 items passed, 1794 s
  PASS  drc          3 of 3 items passed, 1798 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote every view from this run (``build/exi/handoff``): the
GDS with fill (138.7 MB), the DEF that LVS read, the integration netlist,
slow and fast SPEF from sign-off's extraction, the abstract, the slow and
fast timing views (``core_clk`` to ``lkrsp_valid`` 561.2 ps slow, 324.3 ps
fast; every one of the 137 clock-to-output arcs faster in the fast view), the
three mode constraint files, each read alone without a warning, the pin order
and the bump map, both equal to the committed documents.

Open
----

The sign-off command's checks all pass, for ``exi`` and for its MBIST
variant, and so do the project's own checks. Two figures of the
specification that no check measures are missed and stand in
``signoff/pending``, so the design is not signed off on every target: the
global-route overflow after repair (7 gcell edges, each over by one track
with free tracks left; runs record "Global-route overflow after repair") and
the hold-buffer budget (2,617 against 2,500, from the north input buffers;
run record "Hold endpoints by class", section "Release-1"). The IR and MBIST
figures rest on abstract, typical-only SRAM models and are estimates.
