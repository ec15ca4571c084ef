Release 2.0 (release-2)
=======================

Release 2.0 is the layout that ``make signoff`` builds from a clean checkout
of commit 17846c3 with ``build/`` empty, on 8 threads, in 72 minutes:
synthesis, the flow to GDS, sign-off's extraction for the hold ECO, the ECO,
the full sign-off runs of ``signoff/exi.toml`` and of its MBIST variant, the
project's own checks on the routed netlist and the hand-off views. It differs
from release 1.0 in one flow setting: the input ports' buffers are the RVT
``BUFx2`` (run record Hold endpoints by class, section Release-2), which
brings the hold buffers inside the specification's budget. The routed DEF is
byte for byte the one that the same commit built in the working build, whose
sign-off runs recorded the figures in ``runs/signoff.csv`` with ``--record``.

The clean checkout stood outside the project's folder, where the sign-off
command finds no locked limits to compare with, so its ``lock`` check was not
applicable there. ``signoff lock`` in the working checkout at the same commit
gives LOCK PASS, and the release run below, made there on the identical
layout, ran the lock check.

.. image:: release_2.png
   :width: 900

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - setup slack, SS, func / mbist / shift
     - +190 / +195 / +795 ps
     - +190 / +190 / +726 ps
   * - hold slack, FF / SS
     - +17.6 / +44.3 ps
     - +17.5 / +47.0 ps
   * - clock skew / mean latency, SS (sign-off)
     - 56 / 351 ps
     - 55 / 376 ps (own check on the flow extraction: 46 / 399 ps)
   * - IR drop VDD / VSS, func
     - 0.97% / 1.07%
     - 0.98% / 1.11%
   * - IR drop VDD / VSS, full MBIST
     - 0.97% / 1.07%
     - 0.98% / 1.10%
   * - power, functional workload
     - 113.0 mW (macros 94.7)
     - 113.5 mW (macros 94.7)
   * - hold buffers after the tree / at global routing / ECO
     - 1,257 / 965 / 395 (2,617)
     - 767 / 887 / 393 (2,047)
   * - global-route overflow after repair
     - 7 gcell edges
     - 8 gcell edges
   * - placed cells, cell area, utilization
     - 76,025, 11,418 um2, 53.2%
     - 75,854, 11,428 um2, 53.2%
   * - SLVT share
     - 4.2%
     - 4.0%
   * - DRC, LVS, routing
     - clean
     - clean

The sign-off figures for IR per rail come from the working build's runs of
the same layout; the clean run's report gives the same worst figure
(1.106%).

Sign-off report
---------------

``make signoff``, clean checkout::

  PASS  lvs          7 of 7 items passed, 323 s
  PASS  electrical   19 of 19 items passed, 664 s
  PASS  slack        54 of 54 items passed, 666 s
  PASS  gatesim      24 of 24 items passed, 1026 s
  PASS  ir           2 of 2 items passed, 1042 s
  PASS  routing      6 of 6 items passed, 1088 s
  PASS  clocks       24 of 24 items passed, 1330 s
  PASS  drc          3 of 3 items passed, 1520 s
  PASS  mutants      2 of 2 items passed, 1620 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff run signoff/exi_mbist.toml
  PASS  ir           2 of 2 items passed, 1061 s
  PASS  gatesim      24 of 24 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  mutants      2 of 2 items passed, 1794 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_mbist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

::

  PASS scan shift: 16 chains of 901 to 902 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 2998 of 75854 cells SLVT (4.0%), limit 28%
  PASS utilization: 53.2% (cells 11428, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 46 ps, mean insertion 399 ps at SS
  PASS hold buffers from the flow: 1654, at most 2000
  PASS hold buffers from the eco: 393, at most 500
  PASS corner views: every clock-to-output arc is faster in the fast view

Release run
-----------

``signoff run signoff/exi.toml --release``, in the working checkout on the
identical layout, with its own output folder::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        54 of 54 items passed, 534 s
  PASS  drc          3 of 3 items passed, 1573 s
  PASS  mutants      2 of 2 items passed, 1624 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``make ci``) passed 6 of 6 steps on a clean clone of commit a740efa in
9.7 minutes on 4 threads, with an empty home folder.

Hand-off
--------

``make handoff`` wrote every view from this run (``build/exi/handoff``): the
GDS with fill (138.7 MB), the DEF that LVS read, the integration netlist,
slow and fast SPEF from sign-off's extraction, the abstract, the slow and
fast timing views (``core_clk`` to ``lkrsp_valid`` 559.8 ps slow, 323.9 ps
fast; every one of the 137 clock-to-output arcs faster in the fast view), the
three mode constraint files, the pin order and the bump map.

Open
----

Every check of the sign-off command passes for ``exi`` and for its MBIST
variant, and so do the project's own checks, the hold-buffer budget now
among them. One figure of the specification that no check measures is
missed and stands in ``signoff/pending``, so the design is not signed off on
every target: the global-route overflow after repair (8 gcell edges, each
over by one track with free tracks left, detailed route clean; run record
Global-route overflow after repair). The IR and MBIST figures rest on
abstract, typical-only SRAM models and are estimates.
