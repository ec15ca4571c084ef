Clock tree
==========

The clock tree of the plan was built on the placed full design (63,067 cells
at synthesis, 15,807 ``core_clk`` registers and latches, 60 clock gates, 21
SRAM clock pins) in four layout runs of the clock tree step (``make cts``),
each from the same placement. Figures are at the slow corner with placement
parasitics, as the step's own reports give them (``cts_clocks.txt``,
``clock_taps.txt``).

The structure is the plan's. ``core_clk`` enters on the west edge in the tier
gap and four ``BUFx12`` trunk buffers carry it along the gap to the central
column. There five tap buffers start the branches to the four lanes and the
north strip, and each register and clock gate is moved to the tap of its
region. The SRAM clock pins are taken off before the tree and hung on the
register tree after it, each through a buffer of its own. The constraints are
then read again with ``::clock_tree_built`` set, and setup and hold are
repaired at both corners (``flow/clock_trunk.tcl``, ``flow/clock_taps.tcl``,
``flow/post_cts.tcl``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Register arrival (ps)
     - Hold buffers
     - Result
   * - stock trial
     - the tree builder from the port, SRAMs on its macro tree
     - 370 to 400
     - 5,718
     - the baseline
   * - cts-1
     - taps and all 60 gated nets in one call of the builder
     - 159 to 617 (the builder: 332 apart)
     - 16,467, hold still -29.7
     - refused
   * - cts-2
     - gated subtrees first, then the taps; SRAM buffers at the macro pins
     - taps 338 to 427 before balancing
     - 4,614
     - SRAM taps loaded the upper tree
   * - cts-3
     - SRAM buffers beside the tap they hang on; tap delay by estimate
     - 403 to 487
     - 6,091
     - tap delay overshot
   * - cts-4
     - tap delay one buffer a round until within 12 ps
     - 450 to 487 (1% to 99%: 457 to 485), median 471
     - 5,722, and 4,877 more at global routing
     - kept

Diagnosis
---------

The tree builder balances each net that it is given on its own. In cts-1 the
tap trees were balanced within themselves (2 to 24 ps each), but the registers
behind clock gates came late by the gate and its subtree. The worst were the
walkers' dispatch gates, which the placer put in the north strip beside their
enables, 100 um from their 179 registers in the lanes. The skew bound of the
builder does not act across the listed nets (CTS-0928 reported 332 ps as
passing ``-max_skew 40``). The SRAM tap search of that run read
``arrival_max``, which is the falling edge, so it aimed 625 ps too late.

Scratch sessions on the same placement settled the next step. Listing the
gated nets ahead of the taps in the same call changed nothing (363 ps), and
``repair_clock_tree -no_timing`` left the skew as it was. Building from the
port without a net list gave a spread of 25 ps, but the builder then rebuilt
everything below the trunk and left each tap with three loads, so the branches
of the plan were gone. Moving each clock gate up its branch by script put long
unbuffered wires on the upper tree and its registers came at 400 to 650 ps.

The fix is to move each clock gate to the middle of its registers and have the
builder make the 60 gated subtrees first, in a call of their own. The tap
trees built afterwards allow for the time behind each gate (CTS-0927: the
gates are reached 175 to 194 ps before the last register). The taps still end
apart, because the lower lanes' trees are shallower (338 against 417 to 427
ps), so delay buffers are added ahead of the early taps one at a time until
each tap's mean lies within 12 ps of the latest. cts-3 added six at once from
an estimate of 14 ps a buffer, and each gave about 23 ps.

An SRAM buffer placed at the macro pin and hung on a net near the top of the
tree puts a long wire on that net, which slowed the whole lane below it by
about 60 ps in cts-2. The buffer now sits beside the driver of the net it
hangs on and drives the wire to the macro itself. Every level of each branch
is timed for all macros together, and each macro keeps the level whose lead
comes nearest 80 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - cts-4
   * - register skew (1% to 99%, slow corner)
     - under 60 ps
     - 28 ps (37 ps min to max)
   * - insertion delay (median, slow corner)
     - about 300 ps
     - 471 ps, missed
   * - SRAM lead over their launching registers
     - about 80 ps
     - 65 to 103 ps at 13 pins, 33 to 48 ps at 6, 3 to 8 ps at the three node A banks of lanes 1 to 3
   * - hold buffers
     - met by skew at the macros
     - 5,722 after the tree, 10,599 with global routing
   * - delay buffers ahead of the taps
     -
     - 18

The insertion delay misses the plan by about 170 ps. The trunk alone takes
143 ps from the port to the centre, the tap trees 160 to 254 ps, and the
lower taps then wait about 90 ps for the upper ones. The plan's figure came
from a tree fed at the die centre. A shallower upper tree, or taps placed
nearer their lanes, would be the next step.

The node A banks lie at the die edge, as far from the taps as the tree
reaches, and no level of their branch is early enough to give a lead once the
wire to the macro is counted. Their input hold is left to hold repair.

Most hold buffers go to scan shift paths (``QN`` to ``SI``) and to the
registers beside the node banks: at global routing 1,583 endpoints missed
hold, the worst by 31 ps on scan inputs, because the routed clock wires move
the arrivals that the placement estimate gave. DR-11's expectation of few hold
buffers is therefore not met.

Shorter tree and fewer hold buffers
-----------------------------------

The layout as frozen (run ``final``) was clocked 460 ps after the port at
sign-off and carried 12,697 hold buffers. The hold endpoints were sorted by
cause first (run record Hold endpoints by class); this section follows the
tree. Every trial below was built by ``make cts`` from the same placement and
judged at the tree with placement parasitics, at the slow corner: the median
and the spread of the ``core_clk`` register arrivals (``FLW-0984``), the hold
buffers that repair added after the tree, and the flow's worst setup slack,
whose constraints time ``scan_en`` at the north budget (the baseline's
-23 ps lies on such a path). ``tolerance``, ``layers`` and ``SRAM delay``
went on to the routed design.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Median (ps)
     - Spread (ps)
     - Hold buffers
     - Setup (ps)
   * - baseline
     - the flow of run ``final``, rebuilt
     - 492
     - 482 to 521
     - 11,139
     - -22.9
   * - scan
     - chains reordered along the tree
     - 492
     - 482 to 521
     - 6,310
     - -24.9
   * - gates
     - clock gates join the tap of their registers; a buffer at each SRAM
       clock pin
     - 442
     - 428 to 466
     - 1,069
     - +13.9
   * - trunk 2
     - trunk of two BUFx24 for four BUFx12
     - 410
     - 396 to 434
     - 1,045
     - +18.9
   * - trunk 3
     - trunk of three BUFx24
     - 421
     - 406 to 445
     - 1,067
     - +20.4
   * - sizes
     - trunk 2, builder given BUFx12, BUFx16f and BUFx24, BUFx24 roots and taps
     - 453
     - 432 to 473
     - 1,232
     - +4.1
   * - clusters 40
     - trunk 2, leaf clusters of 40 within 60 um
     - 483
     - 458 to 497
     - 1,454
     - -11.0
   * - clusters 64
     - trunk 2, leaf clusters of 64 within 80 um
     - 472
     - 453 to 495
     - 1,415
     - -2.1
   * - SLVT
     - trunk 2, every clock buffer SLVT
     - 422
     - 412 to 436
     - 1,112
     - +24.1
   * - SLVT, 100 um
     - SLVT, tree buffers at most 100 um apart
     - 449
     - 433 to 462
     - 1,217
     - +9.1
   * - tolerance
     - trunk 2, taps balanced within 24 ps instead of 12
     - 408
     - 388 to 429
     - 731
     - +38.8
   * - layers
     - tolerance, clock wires above the leaves on M5 to M7
     - 395
     - 378 to 414
     - 1,080
     - +37.7
   * - slew 60
     - tolerance, builder aiming at 60 ps edges
     - 396
     - 380 to 439
     - 1,019
     - +46.6
   * - load ratio
     - tolerance, builder load ratio 1.2
     - 405
     - 381 to 422
     - 1,326
     - +25.7
   * - slew 60, gates
     - slew 60 also for the gated subtrees
     - 406
     - 384 to 430
     - 939
     - +35.8
   * - SRAM delay
     - tolerance, a delay buffer on SRAM clocks more than 24 ps early
     - 408
     - 388 to 429
     - 723
     - +37.5

The trunk took 126 ps to the central column with four BUFx12 and 97 ps with
two BUFx24; a third BUFx24 only added its own delay. Below the taps the
builder's trees are five to ten levels deep for every setting tried, each
level some 35 ps at the slow corner, most of it wire: the east lanes and the
far corners of the west lanes lie 150 to 250 um from the die centre, where
the taps stand. Larger cells, other clusters and a looser slew aim each made
some tap shallower and another deeper, and lane 3, whose two copy gates sit
at the top of its tree with 170 ps of gated subtree behind them, stayed the
latest tap in every trial after the gates were moved. The taps are balanced
to the latest, so the median follows lane 3.

Balancing the taps within one delay buffer instead of 12 ps used five delay
buffers instead of six and cut the hold buffers after the tree from 1,045 to
731, for 3 ps more spread. Clock wires on M5 to M7, routed, gave 5 ps less
insertion but 43 ps of skew and 1,748 hold buffers in the flow against
1,459, so they were not kept. With every clock buffer in SLVT as well
(``tolerance`` with the SLVT cells, routed), the mean insertion came to 353 ps
at the slow corner, but the flow and the ECO added 2,381 hold buffers against
1,945, setup in ``func`` read +156 ps against +166 by the flow's extraction,
and two queue macros were clocked only 26 and 31 ps ahead of their
registers; that was not kept either.

Routed result
-------------

``tolerance`` with the SRAM delay buffers was routed twice: first with the
flow's setup margin of 0, then with 120 ps, because hold repair at global
routing had put buffers on endpoints whose long paths then set the worst
setup slack (two hold buffers, 54 ps, on ``u_cmd.ntf_data[47]``, +111 ps at
sign-off). Clock figures are from ``make clock-tree`` on the routed design
with the flow's extraction; slack under "sign-off" is from ``signoff run
--only parasitics,slack`` on the first routing, the only sign-off run made.
The figures of run ``final`` came from an older netlist and sign-off
parasitics throughout; the baseline rebuilt here uses the flow's extraction
like the new layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - run ``final``
     - baseline rebuilt
     - margin 0
     - margin 120 (kept)
   * - hold buffers of the flow
     - 9,548
     - 16,037
     - 1,423
     - 1,612
   * - of them after the tree
     -
     - 11,139
     - 723
     - 739
   * - of them at global routing
     -
     - 4,898
     - 700
     - 873
   * - hold buffers of the ECO
     - 3,149
     - 2,546
     - 327
     - 333
   * - mean insertion, slow corner
     - 460 ps (sign-off)
     - 481 ps
     - 391 ps
     - 391 ps
   * - mean insertion, typical corner
     -
     - 359 ps
     - 300 ps
     - 299 ps
   * - register skew, slow corner
     - 49 ps (sign-off)
     - 44 ps
     - 34 ps
     - 34 ps
   * - SRAM lead, slow corner
     -
     - 3 banks over 120 ps
     - 71 to 106 ps
     - 70 to 104 ps
   * - setup slack, func, slow corner
     - +131 ps
     - +112 ps
     - +100 ps; +111 ps at sign-off
     - +166 ps
   * - setup slack, shift, slow corner
     - +683 ps
     - +664 ps
     - +772 ps; +766 ps at sign-off
     - +777 ps
   * - hold slack after the ECO, fast corner
     - +17.7 ps
     - +17.9 ps
     - +18.1 ps; +17.6 ps at sign-off
     - +18.0 ps
   * - placed cells, cell area
     - 92,079, 12,801 um2
     - 88,947, 12,863 um2 before the ECO
     -
     - 74,603, 11,559 um2

Detailed routing ended with no violations in every run, and the ECO's
routing with none. ``make scan-shift`` passes on the routed netlist of the
kept layout, and ``make clock-tree`` passes against the specification's
390 ps.

The insertion delay stays about 90 ps over the first plan's 300 ps at the
slow corner, so the specification now gives 390 ps with its cause. The kept
layout had no sign-off run of its own: its setup figure in ``func`` rests on
the flow's extraction, which read 11 ps worse than sign-off on the first
routing, and its hold after the ECO on the flow's extraction for both
corners, which read 0.5 ps better than sign-off there. Under ``make signoff``
the ECO runs on sign-off's own parasitics.
