First route
===========

The first run past the clock tree: the placed design with the clock tree of
cts-4 (see the clock tree record), global routing with signals on M2 to M7,
repair at both corners on global-route parasitics, detailed routing, antenna
check, fill cells, the final report and the GDS merge (``make grt``, ``make
route``, ``make final``). The fakeregfile, like the other macros, has an empty
GDS view, so ``GDS_ALLOW_EMPTY = fake.*`` lets the merge go on. Sign-off was
then run as ``signoff run signoff/exi.toml --only slack,electrical``.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflowing gcells
   * - M2
     - 16.6%
     - 6
   * - M3
     - 30.7%
     - 0
   * - M4
     - 31.8%
     - 10
   * - M5
     - 19.0%
     - 0
   * - M6
     - 27.8%
     - 6
   * - M7
     - 19.5%
     - 0

After repair 18 gcells were over capacity, each by one wire: 14 in the north
strip beside the queue macros and where the lanes' dispatch buses leave the
central column (x 162 to 173 um), 2 in the tier gap under lane 0's node bank B,
and 2 over lane 0's node bank B and master at y 171 um, next to the north
strip. DR-9 asks for no overflow over the lanes, so it is missed by those two
gcells, and the detailed router cleared all of them.

Wires over node bank B and the master, counted from the route guides
(``flow/route_crossings.py``, 2 um inside the macro edges):

.. list-table::
   :header-rows: 1

   * - Lane
     - Nets over the pair
     - on M6
     - crossing the pair east to west on M6
   * - 0
     - 539
     - 538
     - 178
   * - 1
     - 490
     - 488
     - 178
   * - 2
     - 261
     - 261
     - 116
   * - 3
     - 223
     - 223
     - 129

The plan expected about 440 wires a lane over the pair, half of the M6 tracks
(1,312 over 84 um before the power straps). The lower lanes carry half that.
The upper lanes carry 490 to 539, because the transport to the lower tier runs
north to south over them on M5 and M7 as well. M6 stays under 30% overall.

Timing at global routing: setup was met in ``core_clk`` (the only miss, -3.7
ps, is ``scan_en`` into register-domain scan enables, a path of the flow's own
constraints that no sign-off mode has), and hold needed 4,877 more buffers on
1,583 endpoints.

Detailed routing
----------------

Detailed routing took 23 s and ended with 10 violations after 7 rounds, all
Metal Spacing between the obstructions of a node bank B and the master behind
it (M1 to M4, at x 100.53 um and 225.32 um):

::

  Violations left: 4 Metal Spacing on M4, 2 Metal Spacing on M1, 2 Metal Spacing on M2, 2 Metal Spacing on M3.
    4 at ( 100.53 0.00 ) - ( 100.55 84.00 ): pins or wires hemmed in by obstructions or supply wires
    4 at ( 100.53 99.12 ) - ( 100.55 183.12 ): pins or wires hemmed in by obstructions or supply wires

The back-to-back macros were placed on the site grid only, 14 nm apart in the
west lanes and 20 nm in the east lanes, under the 18 to 24 nm spacing of M1 to
M4. A second run with a gap of at least 24 nm left 2 violations on M4 in the
west lanes (gap 68 nm), because M4's spacing table asks 72 nm beside wide
metal. The geometry now keeps 72 nm before snapping to the site
(``back_to_back`` in ``flow/geometry.tcl``). No antenna violation was found;
ASAP7 has no antenna rules.

Sign-off timing
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +151 / +269 / +339
     - +18 / +6 / -4
   * - mbist
     - +151 / +269 / +339
     - +18 / +6 / -4
   * - shift
     - +782 / +910 / +977
     - -214 / -168 / -143

The electrical check passed (19 of 19). The sign-off report's failing lines:

::

  fail hold/func/FF: -0.004193 ns (at least 0), u_lane2.u_engine.u_notice_queue.entry[3][34]$_DFFE_PP_/QN to u_lane0.u_engine.u_notice_queue.entry[2][18]$_DFFE_PP_/SI; 7 of 34733 endpoints miss, by 0.01433 ns in all
  fail hold/shift/SS: -0.21389 ns (at least 0), u_regs.request_level$_DFFE_PP_/QN to u_regs.u_request_sync.stage[0]$_DFF_P_/D; 142 of 50699 endpoints miss, by 14.33 ns in all

In ``shift`` both clocks come in phase from the tester and are timed as one
clock, but the flow's constraints keep them asynchronous, so the flow never
saw these paths. The ``reg_clk`` tree reached its registers at 92 ps and
``core_clk`` reached the synchronizer at 394 ps, so every path from the
register domain into the core domain missed hold by about 200 ps. The fix is
in the tree: ``flow/clock_taps.tcl`` now delays the ``reg_clk`` tree at its
root until its registers meet the mean of ``core_clk``'s.

The seven ``func`` misses at FF are scan inputs, 4 ps under, against a hold
margin of 10 ps in the flow. The margin is now 15 ps.

Extracted, the clock tree is faster than the flow's placement estimate: the
north strip's registers are reached at 394 ps against about 470 ps estimated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after routing, with hold and clock buffers
     - 85,786 without fill, decap and taps (63,067 at synthesis)
   * - hold buffers
     - 10,599 (5,722 after the tree, 4,877 at global routing)
   * - design area after placement
     - 41,611 um2, 55% of the core
   * - wire length
     - 1,135,516 um, 980,237 vias
