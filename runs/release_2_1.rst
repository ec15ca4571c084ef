Release 2.1 (release-2.1)
=========================

Release 2.1 is the layout that ``make signoff`` builds from a clean checkout
of commit 01ad2ea with ``build/`` empty, on 8 threads, in 153 minutes:
release 2.0 from its frozen RTL and scripts (synthesis, the flow to GDS,
sign-off's extraction for the hold ECO, the hold ECO, the full sign-off runs
of ``signoff/exi.toml`` and ``signoff/exi_mbist.toml``, the own checks on its
routed netlist), then the long-walk ECO (the patched copy, its synthesis and
``make eco-layout``), the full sign-off runs of ``signoff/exi_eco1.toml`` and
``signoff/exi_eco1_mbist.toml``, the own checks on the ECO's routed netlist
and the hand-off views from the ECO database. The ECO and its figures before
and after are in the run record Long-walk count ECO (eco_long_walks.rst).

The clean checkout stood beside the project's own checkout, so the sign-off
command compared the locked limits there: ``lock`` passed in each of the four
runs. Its routed DEFs of release 2.0 and of the ECO are byte for byte those of
the working build, whose sign-off runs recorded the figures of ``exi_eco1``
and ``exi_eco1_mbist`` in ``runs/signoff.csv`` with ``--record``.

.. image:: release_2_1.png
   :width: 900

Release 2.0's netlist
---------------------

Sign-off report of ``make signoff``, clean checkout::

  signoff run signoff/exi.toml -j 8
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 180 s
  PASS  lvs          7 of 7 items passed, 450 s
  PASS  electrical   19 of 19 items passed, 635 s
  PASS  slack        54 of 54 items passed, 642 s
  PASS  ir           2 of 2 items passed, 1290 s
  PASS  clocks       24 of 24 items passed, 1436 s
  PASS  drc          3 of 3 items passed, 1907 s
  PASS  mutants      2 of 2 items passed, 2004 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/exi_mbist.toml -j 8
  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 243 s
  PASS  lvs          7 of 7 items passed, 428 s
  PASS  electrical   19 of 19 items passed, 607 s
  PASS  slack        54 of 54 items passed, 610 s
  PASS  ir           2 of 2 items passed, 1237 s
  PASS  clocks       24 of 24 items passed, 1419 s
  PASS  drc          3 of 3 items passed, 1861 s
  PASS  mutants      2 of 2 items passed, 1940 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on release 2.0's routed netlist::

  PASS scan shift: 16 chains of 901 to 902 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 2998 of 75854 cells SLVT (4.0%), limit 28%
  PASS utilization: 53.2% (cells 11428, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 46 ps, mean insertion 399 ps at SS
  PASS hold buffers from the flow: 1654, at most 2000
  PASS hold buffers from the eco: 393, at most 500

Release 2.0's worst paths are those of the run record Release 2.0
(release_2.rst), section Worst paths: the clean run's excerpt of
``signoff/exi.toml`` is the same, line for line.

The ECO netlist (exi_eco1)
--------------------------

Sign-off report of ``make signoff``, clean checkout::

  signoff run signoff/exi_eco1.toml -j 8
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 248 s
  PASS  lvs          7 of 7 items passed, 463 s
  PASS  electrical   19 of 19 items passed, 679 s
  PASS  slack        54 of 54 items passed, 682 s
  PASS  equiv        6 of 6 items passed, 752 s
  PASS  clocks       24 of 24 items passed, 1439 s
  PASS  ir           2 of 2 items passed, 1479 s
  PASS  drc          3 of 3 items passed, 1942 s
  PASS  mutants      2 of 2 items passed, 2008 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/exi_eco1_mbist.toml -j 8
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 264 s
  PASS  lvs          7 of 7 items passed, 531 s
  PASS  equiv        6 of 6 items passed, 580 s
  PASS  electrical   19 of 19 items passed, 603 s
  PASS  slack        54 of 54 items passed, 609 s
  PASS  clocks       24 of 24 items passed, 1370 s
  PASS  ir           2 of 2 items passed, 1452 s
  PASS  drc          3 of 3 items passed, 1909 s
  PASS  mutants      2 of 2 items passed, 1999 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_eco1_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO's routed netlist, where the four-state run on RTL is
that of the patched copy and the corner views are the hand-off views written
from the ECO database::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 3034 of 76107 cells SLVT (4.0%), limit 28%
  PASS utilization: 53.3% (cells 11458, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.3 points since
  PASS clock tree: skew 45 ps, mean insertion 400 ps at SS
  PASS hold buffers from the flow: 1654, at most 2000
  PASS hold buffers from the eco: 396, at most 500
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 568.3 ps slow, 328.1 ps fast (least load)
  PASS corner views: every clock-to-output arc is faster in the fast view

``signoff run signoff/exi_eco1.toml --release`` in the clean checkout, on its
layout, with its own output folder::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 820 s
  PASS  drc          3 of 3 items passed, 1924 s
  PASS  mutants      2 of 2 items passed, 1989 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's worst paths, from the clean run's full sign-off of
``signoff/exi_eco1.toml``:

.. include:: release_2_1_paths.rst

CI
--

CI (``make ci``) passed 7 of 7 steps on a clean clone of commit 01ad2ea in
13.5 minutes on 4 threads, with an empty home folder; its new step checks
the lock, design and bench of the ECO's patched copy.
