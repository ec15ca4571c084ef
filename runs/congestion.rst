Global-route overflow after repair (congestion-1 to congestion-6)
=================================================================

Run ``final`` left 38 gcell edges over the router's adjusted capacity after
repair, with the detailed route clean. Its congestion report put them in
three places: the M6 edges over the top of lane 0's node bank B and master
under the queue macros (capacity 6, where M1 to M4 belong to the macros on
both sides of a 0.24 um seam), the middle of the north strip (x 160 to
215 um, y 180 to 200 um, horizontal), and single vertical edges in channel W1
of lanes 0 and 1. Every edge is over by one track, and the router notes that
each still has free tracks (GRT-9010).

The grid of run ``grid-1`` left 13 edges before repair and 10 after. A map of
the placed cells by 10 um square shows why density is not the lever: the
north strip is filled at the placer's target (45 to 55%) only between x 70
and 220 um, where the ingress logic (about 5,900 cells in the strip's middle)
joins the lookup pins to all four lanes, while its west and east ends stay
empty. Lanes 1 and 3 also place part of their walkers there.

Each attempt below changed one cause and was judged at global routing, with
the same netlist and the flow of commit e799cd7. Runs at 4 and 8 threads gave
the same overflow list.

.. list-table::
   :header-rows: 1

   * - Run
     - Change and the reason for it
     - Overflow after repair
     - Where
   * - grid-1
     - the power grid of run grid-1
     - 10
     - 2 at the queue macros, 6 in the north strip's middle, 1 in W1, 1 over
       lane 0's master
   * - congestion-1
     - placement density 0.40, to spread the north strip's cluster
     - 11
     - the cluster moves east (x 194 to 216 um), W1 of both lanes
   * - congestion-2
     - placement density 0.35
     - 11
     - under the queue macros (8), north strip (1), W1
   * - congestion-3
     - the queue macros lifted 3.8 um, a channel without rows under them, so
       that horizontal wires there get M2 and M4
     - 41
     - the new channel fills (capacity 26, usage 27 to 28) and the north
       strip's middle gets worse
   * - congestion-4
     - M5 core straps on 10.8 um instead of 5.4 um, half the M2 to M5 via
       stacks whose M3 and M4 pads block horizontal tracks
     - 18
     - north strip and W1
   * - congestion-5
     - lookup pins over the west 60% of the north edge instead of 50%, nearer
       the ingress logic
     - 10
     - the north strip's middle clears, the queue macros' seam and the tier
       gap take its place
   * - congestion-6
     - with the port buffers and the clock tree rework (16 edges, 9 of them
       at the seam), the queue macros 14 um above lane 0's macros, the least
       row height that keeps taps, so that wires across the seam pass under
       the queues on M2 to M7
     - 7
     - north strip (3), tier gap (1), channel W1 of lane 0 (2 vertical
       edges), none over a lane's macros

Congestion-1 to congestion-5 were not kept. The port buffers and the clock
tree rework, merged after them, raised the count from 10 to 16, 9 of the 16
being M6 edges of capacity 6 over the top of lane 0's node bank B and master,
where a wire between the north strip and the central column had only M6 over
the seam of the queue macros and lane 0's macros. Congestion-6 removes that
seam and was kept (commit d594ed0). The overflow is not zero: the 7 edges that
remain are each over by one track with free tracks left, and the detailed
route of every run was clean. It stays listed in ``signoff/pending``
(``grt_overflow``).

The crossing count of grid-1 over node bank B and the master
(``flow/route_crossings.py`` on its routing guides)::

  M6 tracks over one lane's 84 um: 1312, before power straps and the router's derating
  lane 0: 521 nets over node bank B and the master; 174 cross them east to west on M6
  lane 1: 570 nets over node bank B and the master; 171 cross them east to west on M6
  lane 2: 237 nets over node bank B and the master; 90 cross them east to west on M6
  lane 3: 225 nets over node bank B and the master; 109 cross them east to west on M6

Release-2 leaves 8 edges after repair with the same floorplan: the input port
buffers, now the RVT ``BUFx2``, change placement and repair, and the edges
move within the same places, six in the north strip just south and east of the
queue macros (x 75 to 140 um, y 187 to 193 um, where the walkers of lanes 1
and 3 meet the ingress logic) and two in the tier gap east of the centre
(x 232 um, y 92 um). Each is over by one track with free tracks left, and the
detailed route is clean.
