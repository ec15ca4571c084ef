Closure of the 1.0 GHz grade
============================

The grade is release 2.1's RTL (the long-walk patch applied to a copy) laid
out anew at a 1,000 ps core period in release 2.x's outline, macro places,
pins and grid. These runs took it from synthesis to a routed database. Every
figure is setup at the slow corner with 5% OCV and 40 ps of uncertainty, from
the flow's own estimate; the sign-off figures are in the release 3.0 record.
Each run was at 8 threads unless it says otherwise.

Synthesis
---------

Run grade-synth-1 synthesized at 1,000 ps with the layout constraints: 62,000
cells with 14,458 registers and 107 SLVT cells (0.2%), met by synthesis's
layout estimate with 3 ps to spare. Synthesis met the long-walk count's loop
with an incrementer built for area, and after layout (run grade-final-1) its
carry was a chain of 20 OR gates, met at +185.8 ps only because repair had
made every one of them SLVT::

  u_regs.long_walks[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  u_regs._1326_/Y (OR2x2_ASAP7_75t_SL)
  ... 18 more OR2 and OR3, all SLVT
  u_regs._1585_/Y (AO331x1_ASAP7_75t_L)
  u_regs.long_walks[31]$_SDFFE_PP0P_/D            185.8   slack (MET)

Run grade-synth-2 reads the grade's synthesis constraints, which add a bound
of half a period on the count's own loop (``constraints/exi_1g/synthesis.sdc``;
layout and sign-off do not see it). Synthesis then builds the increment for
speed (its estimate lists the 32-bit sum "for speed" in place of "small") at
44 more cells: 62,044 cells, 14,458 registers, 84 SLVT cells, met with 3 ps
to spare. On the routed database of grade-final-2 the latest path into the
count's top bit is the core reset's clear, at +247.9 ps, and the carry no
longer shows. The scan netlist has 10,207 um2 of standard cells, against
10,728 um2 in release 2.0's outline figure, so the grade starts at 51.3% of
the core.

Placement
---------

Placed timing is judged after detailed placement with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst endpoints
   * - grade-place-1
     - release 2.x's placement settings at 1,000 ps
     - -188.7
     - -148.0
     - lane 1 and 3 compare registers (``fields_equal_q``), lane engines
   * - grade-place-2
     - setup repair after placement, with the SRAM lead as ideal latency
     - -50.4
     - -27.1
     - ``scan_en`` to the SE pins of lane 1
   * - grade-place-3
     - ``scan_en`` keeps release 2.x's 735 ps path budget in layout
     - +63.1
     - 0
     - none failing
   * - grade-place-4
     - grade-synth-2's netlist, with the compare pull below
     - +73.6
     - 0
     - none failing

In grade-place-1 the worst path ran from a walker's context select
(``read_ctx_q``) through six buffer levels of its fan-out (about 400 ps) to
the compare logic and ``fields_equal_q``. The stock flow repairs setup only
after the clock tree, so the placed netlist was still synthesis's. The grade
now repairs setup right after placement (``flow/exi_1g/place_repair.tcl``),
with the macros' clock pins given the 80 ps lead that the tree will build, so
that read paths out of the macros and paths into them are repaired as they
will be timed. That took the compare paths from -189 to about 0 ps::

  [INFO FLW-0948] SRAM clock lead of 80 ps on 21 macro clock pins
  worst slack max -204.14
  [INFO RSZ-0051] Resized 14425 instances: 3408 up, 0 up match, 2058 down, 8959 VT
  worst slack max -21.88

The worst paths left in grade-place-2 were ``scan_en`` to the scan enables.
The layout constraints give ``scan_in`` and ``scan_en`` the north input delay
of 475 ps, which leaves the scan enable tree 485 ps at 1,000 ps. Sign-off
times ``scan_en`` only in shift, at 10 ns, so the grade's layout constraints
give it 225 ps of input delay, which keeps release 2.x's 735 ps path budget
and a tree of moderate size. grade-place-3 then met with +63 ps, 52.6% of the
core in cells and macros, 3.3% SLVT and 16.0% LVT cells.

Compare placement and the first route
-------------------------------------

The clock tree and global route of grade-place-3 (run grade-route-1) give
+51.6 ps at global route, with the macro read paths at +68 ps, the macro
input paths at +71 ps and macro input hold at +26.8 ps (fast corner). The
80 ps lead of release 2.x therefore stays at 1.0 GHz: the read and write
sides have the same slack, and the 50 ps hold of the macro inputs is met.

Run compare-60 (4 threads) pulls each bank's compare registers and the gates
between the bank's read data and them to within 60 um of the bank's data pins
after global placement (``flow/exi_1g/compare_place.tcl``). Global placement
had left them up to 101 to 135 um away, across the lane. About 390 cells a
bank are in the cone, and 194 of the 3,153 were pulled::

  lane 2 bank 0: 389 cells, farthest 130.5 um from the data pins
  lane 3 bank 1: 388 cells, farthest 134.8 um from the data pins
  [INFO FLW-0950] compare logic: 3153 cells, 194 pulled to within 60 um of their bank's data pins

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at global route (ps)
     - Macro read paths (ps)
     - Macro input paths (ps)
     - Macro input hold (ps)
     - Overflow (gcell edges)
   * - grade-route-1
     - +51.6
     - +68.2
     - +70.9
     - +26.8
     - 11
   * - compare-60
     - +71.1
     - +181.6
     - +100.3
     - +28.4
     - 13
   * - bands-50
     - +61.3
     - +105.4
     - +75.8
     - +25.1
     - 12

The pull takes 114 ps from the read paths and 20 ps from the worst path, at
a cost of two overflowed edges, so the grade keeps it at 60 um.

Overflow
--------

The congestion map (``make grade-congestion-map``, the demand of the
horizontal layers M2, M4 and M6 from the route guides) shows two hot bands:
the tier gap between the lane tiers and the lowest rows of the north strip
above the upper tier. The overflowed gcells lie in these bands, at the inner
edges of the lanes' macro columns and in the middle of the north strip. Over a
macro only M6 runs east to west, and M5 and M6 carry the grid's straps, so
the nets between the central column, the lane channels and the north strip
cross these bands on few horizontal tracks.

Run bands-50 (4 threads, without the compare pull) capped the cell density
of both bands at 50% during global placement, so that cells would leave the
bands' tracks to the nets crossing them. The tier gap's overflowed gcells
went, but as many appeared at the inner edges of the upper tier, just above
the band, and in the north strip above it: 12 edges against 11. The demand
moved with the cells rather than fell, so the cap was not kept. Release 2.x's
attempts (density, rows under the queue macros, half the M5 straps, a wider
lookup pin span) changed the count within the same range, and the grid and
macro places are frozen for the grade. The overflow stays listed with its
figure and this cause.

Route
-----

Both routed runs have 0 DRC violations after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Overflow (gcell edges)
     - Setup (ps)
     - Hold (ps)
     - Macro read / input / input hold (ps)
   * - grade-final-1
     - grade-synth-1
     - 13
     - +65.1
     - +3.9
     - +171.8 / +126.9 / +21.1
   * - grade-final-2
     - grade-synth-2
     - 21
     - +69.8
     - +7.9
     - +139.7 / +164.6 / +19.3

The figures are the flow's, on its own extraction, before the hold ECO. The
overflowed edges of grade-final-2 gather where the central column meets the
north strip (x 178 to 189 um, y 182 to 197 um), each over its adjusted
capacity by one track with free tracks left. That the count moves from 13 to
21 with a netlist that differs in 44 cells of the register block shows how
close to capacity the bands are, not a new cause. A longer search of the
global router (100 rounds in place of 30) left grade-final-2's 21 edges as
they were.

The tree puts the ``core_clk`` registers of grade-final-2 at 405 to 450 ps
at the slow corner (median 425 ps, by the flow's estimate); ``reg_clk`` is
delayed at its root to 424 ps to meet them::

  [INFO FLW-0984] core_clk registers at the slow corner: 14393, arrival min 404.9, 1% 409.3, median 424.8, 99% 448.3, max 450.0 ps
  [INFO FLW-0985] reg_clk registers: mean 114.0 ps before, 424.3 ps after 14 delay buffers at the root; core_clk tap mean 426.5 ps

.. image:: grade_congestion.png
   :alt: congestion map of the grade's global route

Bench on the grade's copy (run grade-bench-1)
---------------------------------------------

The locked bench runs the grade's copy at a 1.0 ns core period with
``reg_clk`` at 10.013 ns. Ten of its twelve runs pass with release 2.1's
figures (1,000 lookups per 1,000 cycles, 11 cycles to the first node and 3
per further node, 454 on one key, 2,582 MBIST cycles). Two fail, on the
bench's idle-wheel check alone, and stand in ``signoff/pending``::

  fail run/test=races_timer: BENCH ERROR at cycle 1539: idle wheel went from 5 to 40 in 30 periods of 16 cycles
  fail run/test=random: BENCH ERROR at cycle 9357: idle wheel went from 413 to 508 in 20 periods of 17 cycles

The check reads WHEEL_TIME, waits a number of tick periods and reads it
again, and allows 4 ticks more than it waited. In ``races_timer`` the two
register reads that frame the wait add about 8 ``reg_clk`` cycles. At
800 MHz these are 64 core cycles, 4 ticks of 16, and release 2.1 reads 34 of
30 at the limit; at 1.0 GHz they are 80 core cycles, 5 ticks, and the grade
reads 35. In ``random`` the bench draws TICK_PERIOD after power-on, where its
draws follow the clock ratio: 37 cycles at 800 MHz and 17 at 1.0 GHz. With
17 cycles and the test's notice stalls the wheel backs up, as the interface
allows (section "Timeouts and expiry"), and the check, made just after the
table empties, reads the backlog being worked off as a wheel running fast.
No notice, response or register read in either run differs from the
reference model. The design keeps release 2.x's register handshake and tick
rules, and the bench is locked, so both stay listed.
