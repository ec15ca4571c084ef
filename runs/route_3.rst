Third route and the hold ECO
============================

The third run went from the floorplan to GDS with the two fixes of the first
route: back-to-back macros 72 nm apart, and the ``reg_clk`` tree delayed at
its root to meet ``core_clk`` for ``shift``. The hold margin of the flow was
raised from 10 to 15 ps. Sign-off's timing, electrical and routing checks
were run on it (``signoff run signoff/exi.toml --only
slack,electrical,routing``), and the remaining hold misses were repaired by
the hold ECO (``make eco``, ``flow/eco.tcl``) on the routed database. The
second route, with a gap of 24 nm, is described in the first route's record.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``core_clk`` register arrival, slow corner, placement estimate
     - 473 to 516 ps, 1% to 99% 474 to 509 ps (36 ps), median 490 ps
   * - ``reg_clk`` register mean
     - 114 ps, 495 ps after 17 delay buffers at the root
   * - delay buffers ahead of early taps
     - 22
   * - SRAM leads
     - 41 to 117 ps at 15 pins, 16 to 26 ps at 4, -34 and -74 ps at lane 0's node banks
   * - hold buffers
     - 9,548 after the tree, 5,352 at global routing, 3,514 in the ECO

The tap trees came out in another order than in the first route (lane 0 the
earliest at 342 ps, lane 1 the latest at 446 ps), so lane 0's SRAMs were hung
before its tap got five delay buffers and ended behind their registers. The
SRAM step should run again after the tap delays, or count them.

Raising the hold margin from 10 to 15 ps took the buffers after the tree from
5,394 (second route) to 9,548: thousands of scan paths lie within 15 ps.

Global and detailed routing
---------------------------

Global routing first overflowed 24 gcells, and 12 after repair: 8 in the north
strip, 2 in the central column, 1 in lane 1's W1 and 1 over the pin edge of
lane 0's master (x 116.3 um, y 175.6 um). Wires over node bank B and the
master:

.. list-table::
   :header-rows: 1

   * - Lane
     - Nets over the pair
     - crossing it east to west on M6
   * - 0
     - 543
     - 200
   * - 1
     - 499
     - 203
   * - 2
     - 260
     - 117
   * - 3
     - 264
     - 141

Detailed routing ended with no violation, and sign-off's routing check passed
(6 of 6 items, 1,130,400 um of signal wire).

Sign-off timing before the ECO
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
   * - func, mbist
     - +155
     - met at every corner
   * - shift
     - met
     - -7 / -16 / -20, 29 endpoints at FF, -179 ps in all

::

  fail hold/shift/FF: -0.020478 ns (at least 0), u_regs.acknowledge_level$_SDFFE_PP0P_/QN to u_regs.u_acknowledge_sync.stage[0]$_DFF_P_/D; 29 of 50699 endpoints miss, by 0.1785 ns in all

The balance of the two trees took the ``shift`` misses from 214 ps to 20 ps.
What is left are the paths between the domains, which the flow's constraints
keep asynchronous and so never repair.

The hold ECO
------------

``flow/eco.tcl`` reads the routed database with the ``shift`` constraints and
sign-off's extracted parasitics of both corners, repairs hold with the flow's
margin of 15 ps, legalizes with every unchanged cell locked, removes the
wires of the 9,908 nets whose pins changed, and routes them again
incrementally. The fill cells are placed again, and the final report and the
GDS are made from the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold in ``shift`` at the ECO's own timing
     - -3.6 ps, 108 endpoints under the margin
     - +17.6 ps
   * - setup in ``shift``
     - 
     - +699.5 ps
   * - hold buffers added
     -
     - 3,514
   * - detailed routing violations
     - 0
     - 194 at the first round, 0 at the end
   * - cells without fill, decap and taps
     - 89,962
     - 93,476

The ECO pads every endpoint under the 15 ps margin in ``shift``, which are
mostly scan paths, so it added far more buffers than the 29 failing crossing
paths need. A margin of 0 in the ECO would be the next step.

Netlist names
-------------

The first full sign-off run on the ECO's database stopped at once in the
netlist checks (``rtl``, ``structure``, ``crossings``):

::

  ERROR: Cannot add cell `\clock_delay_clock_tap_lane0_0' because a signal with the same name was already created

The clock and scan steps name each net they create after the buffer that
drives it, and a Verilog netlist keeps cells and nets in one name space. The
final report's first step (``flow/final_layer_rc.tcl``) now gives every such
net a ``_net`` suffix before the netlist is written (616 nets here), and the
final report and GDS were made again from the ECO's database.

Full sign-off on the ECO's database
-----------------------------------

``signoff run signoff/exi.toml`` (54 minutes on 8 cores) ended ``SIGNOFF
FAIL``: 22 checks passed or had nothing to judge, among them slack (54 of
54: setup +158 ps, hold +15.6 ps over every mode and corner), clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, placement,
macros, grid, routing, drc, lvs, crossings, goals and power (114.3 mW).

::

  FAIL  equiv        fail registers: 7848 of 14174 registers' next states differ from the synthesised netlist
  FAIL  rtl          fail registers: 7122 of 15567 registers' next states differ from the RTL
  FAIL  gatesim      21 of 24 items passed (hotkey, races, random seed 2 on the final netlist)
  FAIL  ir           fail drop/VDD: 8.6383 % (at most 2), 60.5 mV at u_ingress.u_queue3.u_ram (114.334, 191.904)
  FAIL  structure    16 latches not listed under [[allow]]; scan_mode unread
  ERROR record       runs/signoff.csv has no row for exi

The equivalence, RTL and gate-level failures have one cause: every layout
run of this record started from the netlist synthesized at 22:49, while the
synthesis netlist was rebuilt at 00:35 from newer RTL. The stages were run
with the flow's inputs held (``EXI_INPUTS=``) so that a change of the shared
constraints would not remove them, and that also held the old netlist. The
layout must be made again from the current netlist (``make final``, then
``make eco`` on sign-off's parasitics).

The IR drop is measured without the bump feed points: the sign-off
configuration names no ``[power]`` sources, so the grid is fed as sign-off
chooses, and the drop is 8.6%, centred on the queue macros in the north
strip. ``flow/power_sources.toml`` holds the feed points for it. The lockup
latches and ``scan_mode`` need entries in the sign-off configuration. Each
miss stands in ``signoff/pending``.
