Keep-out at the column's north end (run keepout-1)
==================================================

The grade's global route in run ``grade-signoff-1`` ended with 21 gcell edges
over their adjusted capacity by one track. In the working build of the same
sources (run ``grade-final-3``, the grade's layout of tag v3.0 rebuilt, again
with 21 edges) all of them lie between x 145 and 205 um and y 182 and 197 um. That is the gap of
14 um between the top edge of the upper tier (y 183.12 um) and the bottom
edge of the queue banks (y 197.14 um), across the central column between the
master banks of lanes 0 and 1 (x 117.38 to 208.55 um).

Cause
-----

The route guides give the demand. Of the horizontal guide length in that
box, 55% belongs to nets that the repair's buffers drive, and the ends of the
longest ones show what they carry: the dispatch registers of the walkers of lanes 1
and 3 and the MBIST pipeline's first stages, between the queue banks in the
west of the north strip and the east lanes. Those nets have to cross the
column there. Global placement had also filled the gap's rows with the
ingress's gates, the command hash and 755 cells of lane 1's walker, at a
density of 0.30 in the gap's lower half, so that the local wiring took the
horizontal tracks that the crossing nets needed.

Run ``bands-50`` had capped the density of both whole bands at 50%, which
left the gap at 0.30 as it was. This run keeps cells out of the gap's lower
half at the column only (``flow/exi_1g/crossing_keepout.tcl``, a soft
placement blockage found from the master banks and queue banks, before global
placement). It is soft because the rows' taps and end caps lie under it, so
legalization and repair may still place there. Outline, macros, pins, grid
and every other setting are unchanged.

Result
------

Global placement left 5.4 um2 of cells in the keep-out (0.01 density), and
the column's north end routes without overflow but for 3 edges at the
keep-out's east end and just beyond it. Lane 1's walker moved 208 cells out of the north strip
into its own channel between the node banks, whose density at y 135 to
150 um rose from 0.30 to 0.45, and 14 of the 18 edges now lie there. The
last one is at the west end of the tier gap. The
overflow moved with the cells, as in ``bands-50``, but less of it came
back.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup / hold (ps)
     - Global route setup / hold (ps)
     - Routed setup / hold (ps)
     - Overflow (gcell edges)
     - Wire length (um)
     - DRC
   * - grade-final-3 (without)
     - +73.6 / +6.3
     - +49.2 / +15.3
     - +69.8 / +7.9
     - 21
     - 1,059,478
     - 0
   * - keepout-1
     - +62.9 / +5.7
     - +76.9 / +15.2
     - +87.4 / +14.2
     - 18
     - 1,067,918
     - 0

The timing figures are the flow's, at the slow corner for setup, on its own
extraction and before the hold ECO. Placement's figures come before the clock
tree and the repair after it; at global route and after routing the keep-out
gains 27.7 and 17.6 ps of setup and keeps or gains hold (-0.1 and +6.3 ps).
It lowers the overflow without costing setup or hold, so it is kept.

.. image:: grade_keepout_congestion.png
   :alt: demand of the horizontal layers at the grade's global route with the keep-out, overflowed gcells ringed

The floorplan and scan check passes on the placed design, and the early
sign-off run on it passes its placement check. The full sign-off of the
grade with the keep-out comes with the next release run; this run did not
sign it off.

Three attempts on the grade's overflow are recorded: the density cap on
both bands (``bands-50``, 11 to 12 edges, moved), a longer global-route
search (``grade-final-2``, 21 left as they were) and this keep-out (21 to
18, the column's north end cleared and the lane 1 channel hit). The best
figure of the grade is 18 edges.
