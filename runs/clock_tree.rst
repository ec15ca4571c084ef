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
