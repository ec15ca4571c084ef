Release 3.0 (release-3.0)
=========================

Release 3.0 is the layout of the 1.0 GHz grade that ``make signoff`` builds
from a clean checkout of commit 52675ed with ``build/`` empty, on 8 threads,
in 224 minutes, together with releases 2.0 and 2.1: release 2.0's flow
and the grade's flow to GDS side by side, release 2.0's hold ECO and its
sign-off (``signoff/exi.toml``, ``signoff/exi_mbist.toml``) and own checks,
the long-walk ECO and its sign-off (``signoff/exi_eco1.toml``,
``signoff/exi_eco1_mbist.toml``), own checks and hand-off views, then the
grade's hold ECO, its sign-off (``signoff/exi_1g.toml``,
``signoff/exi_1g_mbist.toml``), own checks and hand-off views. The checkout
stood beside the project's own, so each run compared the locked limits, and
``make signoff`` ended with exit 0.

**The grade is not signed off.** Two runs of the locked testbench fail on the
grade's copy, on the bench's idle-wheel check (record Closure of the 1.0 GHz
grade, section on the bench), so the bench, the gate-level runs, coverage and
mutants stand open in ``signoff/pending`` and both grade runs end in SIGNOFF
OPEN. ``signoff run signoff/exi_1g.toml --release`` was not run: a release
run fails while any item is open. Release 2.1 stays the signed-off hand-off.

.. image:: grade_final.png
   :width: 900

Release 2.0's build is unchanged
--------------------------------

Every file that release 2.0's build and release 2.1's ECO read, as they stand
at tag v2.1 (124 files: ``design.json``, ``rtl/``, ``tb/``, ``models/``,
``constraints/``, ``flow/``, ``scripts/``, ``tools/``, ``eco/``, ``tests/``
and the five sign-off configurations of releases 2.x), was compared with the
release's commit::

  $ git diff --stat v2.1 52675ed -- <those 124 files>
   eco/eco.mk              |  16 ++++++
   eco/long_walks/tb.patch | 143 ++++++++++++++++++++++++++++++++++++++++++------

``eco/eco.mk`` gains the target ``eco-saturation`` and ``tb.patch`` the
saturation test with its own top (review finding on release 2.1); neither is
read by release 2.0's build or by the ECO's layout. In the Makefile, release
2.0's and 2.1's recipes are as they were, except that ``make signoff`` also
depends on the grade's synthesis and runs ``final`` beside the grade's layout,
and CI's placement step runs both placements side by side; the lines removed
against v2.1 are::

  -signoff: synth
  -	$(MAKE) final
  -CI_STEPS := function eco place equivalence early floorplan floorplan-cases
  -ci-place: synth
  -	$(MAKE) place

Release 2.0's and 2.1's routed DEFs were built again from a clean checkout of
tag v2.1 (synthesis, ``make final``, sign-off's extraction, the hold ECO and
``make eco-layout``, on 8 threads) and are byte for byte the release run's::

  59ffc370cfc4675a52de22b5b0a8ae3740410be3121ce44f5762f940b9d68881  exi/flow/results/asap7/exi/base/6_final.def
  e8cd2b681acabad36f2a9151ace9498007ad6d18dba6b3cd9534eab3bf824524  exi/flow/results/asap7/exi/eco1/6_final.def

Releases 2.0 and 2.1 in the same run
------------------------------------

Both sign off as in release 2.1's run, with the record check of each within
2% of ``runs/signoff.csv``, and every own check gives release 2.1's figures::

  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS exi_mbist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS exi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS exi_eco1_mbist: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on release 2.0's routed netlist::

  PASS scan shift: 16 chains of 901 to 902 flops shift their pattern intact
  PASS slvt share: 2998 of 75854 cells SLVT (4.0%), limit 28%
  PASS utilization: 53.2% (cells 11428, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 46 ps, mean insertion 399 ps at SS
  PASS hold buffers from the flow: 1654, at most 2000
  PASS hold buffers from the eco: 393, at most 500

Own checks on the ECO's routed netlist, and the hand-off views of release 2.1
in ``build/exi/handoff/``::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS slvt share: 3034 of 76107 cells SLVT (4.0%), limit 28%
  PASS utilization: 53.3% (cells 11458, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.3 points since
  PASS clock tree: skew 45 ps, mean insertion 400 ps at SS
  PASS hold buffers from the flow: 1654, at most 2000
  PASS hold buffers from the eco: 396, at most 500
  PASS pin order: 616 signal pins, the four north buses in their field layout, ...
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 568.3 ps slow, 328.1 ps fast (least load)

The four-state runs on RTL and on both netlists pass with 4003 checks and no
unknown control output.

The grade in the same run
-------------------------

The grade's layout, built beside release 2.0's with its placement and
floorplan and scan check, its hold ECO on sign-off's parasitics (384 hold
buffers) and the GDS give a routed DEF that is byte for byte the one signed
off in the working build (run ``grade-signoff-1``)::

  4f2ff86f0a344bd2f60b2b48dff02528ce7abf1ffb5de1aa159d01704a4fd75a  exi_1g/flow/results/asap7/exi/base/6_final.def

Sign-off report of the grade, clean checkout, where the record check holds
every main figure within 2% of the working build's::

  signoff run signoff/exi_1g.toml -j 8
  OPEN  bench        14 of 16 items passed, 655 s
  OPEN  mutants      0 of 1 items passed, 871 s
  PASS  slack        54 of 54 items passed, 838 s
  OPEN  gatesim      20 of 24 items passed, 1111 s
  PASS  ir           2 of 2 items passed, 1128 s
  PASS  clocks       24 of 24 items passed, 1560 s
  PASS  drc          3 of 3 items passed, 1599 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF OPEN exi_1g (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
  SIGNOFF OPEN exi_1g_mbist (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...

Own checks on the grade's routed netlist and its hand-off views in
``build/exi_1g/handoff/``::

  PASS scan shift: 16 chains of 903 to 904 flops shift their pattern intact
  PASS slvt share: 4048 of 74695 cells SLVT (5.4%), limit 28%
  PASS utilization: 53.2% (cells 11401, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 39 ps, mean insertion 409 ps at SS
  PASS hold buffers from the flow: 1957, at most 2500
  PASS hold buffers from the eco: 384, at most 500
  PASS pin order: 616 signal pins, the four north buses in their field layout, ...
  PASS bump map: VDD 28 bumps, VSS 30 bumps, ...
  PASS corner views: every clock-to-output arc is faster in the fast view
  core_clk to lkrsp_valid: 581.8 ps slow, 340.2 ps fast (least load)

The worst setup and hold path of each mode at each corner, from this run's
sign-off of ``signoff/exi_1g.toml``, equal line for line those of the working
build:

.. include:: release_3_paths.rst

The figures, the worst setup and hold path of each mode at each corner and
the own checks of that layout are in the record Sign-off of the 1.0 GHz
grade on the working build.
