Long-walk count ECO (eco-long-walks)
====================================

Release 2.1 adds the register LONG_WALKS at 0x0c (interface, section
Long-walk count) as a functional ECO on release 2.0's routed database. The
RTL and bench changes are the patches ``eco/long_walks/rtl.patch`` and
``eco/long_walks/tb.patch``, which ``make eco-source`` applies to a copy of
``rtl/``, ``tb/`` and ``design.json`` in ``build/eco/long_walks/src``;
``rtl/`` and ``tb/`` of release 2.0 stay as they are, and ``make`` still
builds release 2.0's database from them. The ECO stage is
``flow/eco_patch.tcl``, run by ``make eco-layout`` on release 2.0's final
database after its hold ECO, and signed off by ``signoff/exi_eco1.toml``
(name ``exi_eco1``) and its MBIST-workload variant
``signoff/exi_eco1_mbist.toml``.

This record is run eco-long-walks: the ECO stage and the sign-off runs of
``exi_eco1`` and ``exi_eco1_mbist`` on the working build, at 8 threads, on a
release 2.0 database whose routed DEF is byte for byte the one that the
release-2 run built.

.. image:: eco_long_walks.png
   :width: 900

The picture shows the macros in grey, the start cells as a light shade and
the 416 cells that the ECO added in red, each drawn larger than it is
(``make eco-picture``).

The patch and its size, before the run
--------------------------------------

Synthesis of the patched copy (``make eco-synth``) gives 33 new registers,
``u_ingress.long_walk`` (the pulse) and ``u_regs.long_walks[0..31]`` (the
count), all DFFHQNx1. Synthesis restructures the whole design when any RTL
changes (the patched netlist has 61,982 cells against 62,269, and the lanes
lose 22 to 96 cells each although their RTL is unchanged), so the registers
whose next state the patch changes cannot be found by comparing cone shapes:
they are named in ``eco/long_walks/registers`` (``u_regs.read_hold[*``, whose
read mux takes LONG_WALKS), and sign-off's equivalence check proves every
other register unchanged against the patched netlist.
``scripts/eco_cones.py`` traces the fan-in cones of the 33 new and 32 changed
registers in the patched netlist to registers, macros and ports:

- 359 gates and 33 flops, 392 cells in all, the patched cones' synthesized
  size; their cones end on 240 nets, two of them ports (``lkrsp_ready`` and
  ``bist_mode``);
- so the goal ``cells_added`` is at most 2 x 392 = 784, and ``cells_moved``
  is 0 (``signoff/exi_eco1.toml``).

The plan expected 150 to 300 cells. The cones are larger because
``read_hold``'s cone holds the whole read mux of 13 registers (212 gates in
the patched netlist), which the copy takes whole; the new logic alone is
about 143 gates and 33 flops.

The ECO stage
-------------

``flow/eco_patch.tcl`` reads release 2.0's ``6_final.odb`` and:

1. records every cell, takes out the fill (171,831 fill and decap cells) and
   opens an incremental global route;
2. joins each cone end to the start's net: a register's or macro's output
   pin by name, and a port through the output net of the port's buffer
   (ECO-2); it stops if a new cell's input would sit on a port net
   (``make eco-layout-cases`` shows that stop on a case file that joins a cone
   end to ``lkrsp_ready``'s port net);
3. creates the 392 cells, the flops as their scan twins (SDFHx1);
4. connects the D pins of the 32 ``read_hold`` flops to their new cones and
   sweeps the old cone gates that nothing else reads: 163 cells (57 OA332,
   23 AO32, 14 AO21, 34 inverters, 2 buffers and 33 other gates), each listed under ``[frozen] except`` in the configuration, which
   ``scripts/eco_except.py`` checks against the stage's list;
5. places each new cell at the mean of its placed neighbours' pins, then
   spreads the cells so that the new cells of a 2.7 um bin take at most 15%
   of the bin's free area, the nearest bin with room first, and legalizes
   them with every start cell locked;
6. clocks each new flop from the nearest start register whose leaf net
   reaches ``core_clk`` through buffers and inverters only and clocks
   registers only, and takes that register's scan enable net (ECO-4): all 33
   land on the north tap's leaves ``clknet_leaf_*_clock_tap_north``;
7. stitches the new flops into the chains whose lockup latch lies in the
   north strip (ECO-3), ahead of the latch, the chain with the fewest added
   flops first and then the nearest: all 16 lockup latches lie there, so
   each chain takes 2 flops and one takes 3, and the chain list of the scan
   shift check is written again (903 to 904 flops);
8. makes every start cell and every net without a new cell dont_touch and
   repairs slew, setup (120 ps margin) and hold (15 ps margin) of the new
   cells only, with placement parasitics: 8 slew buffers, 14 buffers for
   setup, 3 hold buffers and 180 of the new cells resized;
9. removes the wires of the 761 nets whose pins changed, routes them
   globally and in detail, and puts the fill back in its old places where no
   new cell stands (429 fill cells displaced), filling the gaps with new fill.

The stage takes under two minutes at 8 threads. Then the flow's final report
and GDS stages run on the result (``make eco-layout``).

Overflow
--------

Release 2.0's global route ends with 8 gcell edges over by one track after
repair (six in the north strip, two in the tier gap, runs/congestion.rst). The
ECO's incremental global route of its 761 nets first left an overflow of 32
tracks and then rerouted them with the nets around the congestion; it ended
with no overflow of its own, and its congestion report holds only the 8
markers of release 2.0's route, which the incremental route does not judge
again. A first version of the stage that left the new cells at their mean
places, piled between the queue macros, ended with 30 edges over by 32 tracks,
all at x 118 to 121 um, y 188 to 197 um; the bin spread removed them. The
overflow row of release 2.0 stays in ``signoff/pending`` for the ECO too.

Sign-off and own checks
-----------------------

``signoff run signoff/exi_eco1.toml`` and ``signoff run
signoff/exi_eco1_mbist.toml``, each with ``--record``: SIGNOFF PASS for both,
29 checks each (not applicable: antenna, rebuilt, levels, faults, and record,
which ``--record`` writes). Among them ``frozen`` (outline, pins, pin order,
ports, placement with the 163 listed removals, and M8, M9 and V8 unchanged),
``goals`` (``cells_moved`` 0 of at most 0, ``cells_added`` 416 of at most 784),
``equiv`` against the patched netlist and ``rtl`` against the patched RTL,
``electrical`` (no unbuffered port), and the bench, coverage and mutants on
the patched copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (working build)
     - after the ECO
   * - cells added / removed / resized / moved (sign-off frozen)
     -
     - 416 / 163 / 0 / 0
   * - nets routed again (the stage's wires removed / sign-off's count of nets
       whose wires differ)
     -
     - 761 / 1,101
   * - setup, SS, func / mbist / shift
     - +190.0 / +190.0 / +725.9 ps
     - +158.6 / +158.6 / +727.2 ps
   * - setup, FF, func / mbist / shift
     - +407.9 / +407.9 / +952.7 ps
     - +461.2 / +461.2 / +952.5 ps
   * - hold, SS, every mode
     - +47.0 ps
     - +47.0 ps
   * - hold, FF, every mode
     - +17.5 ps
     - +14.1 ps
   * - clock skew / mean latency, SS (sign-off)
     - 55.4 / 376.3 ps
     - 55.2 / 376.4 ps
   * - static IR drop VDD / VSS, func
     - 0.98% / 1.11%
     - 0.98% / 1.11%
   * - static IR drop VDD / VSS, full MBIST
     - 0.98% / 1.10%
     - 0.98% / 1.10%
   * - power, functional workload
     - 113.5 mW
     - 113.6 mW
   * - cell area
     - 11,427.7 um2
     - 11,457.5 um2
   * - hold buffers from the flow / from the ECOs (own check)
     - 1,654 / 393
     - 1,654 / 396 (3 added by this ECO, within the 500 of the
       specification)
   * - scan chains (own check)
     - 16 of 901 to 902 flops
     - 16 of 903 to 904 flops, flushed through every chain
   * - SLVT share, utilization (own check)
     - 4.0%, 53.2%
     - 4.0%, 53.3%
   * - clock skew / mean insertion, SS (own check)
     - 46 / 399 ps
     - 45 / 400 ps
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - coverage, lines / branches
     - 98.9% / 98.3%
     - 98.9% / 98.3%

The worst setup path of func and mbist at SS is now the count's own carry,
from ``u_regs.long_walks[0]`` through 25 cells to ``u_regs.long_walks[31]``
(+158.6 ps against +190.0 ps on release 2.0's worst path, inside a lane's
walker). The worst hold path at FF ends on the new flop
``u_regs.long_walks[31]``, from the scan output of the lane 0 node collar's
``bist_addr[0]``, which is the flop ahead of it in its chain (+14.1 ps). The
four-state run after reset passes on the patched RTL and on the ECO netlist.

Mutants on the patched copy: the inverted saturation compare of the count
(``long_walks != 32'hffff_ffff``) survived in a first sign-off run of the
ECO, whose patched copy was made again by hand while it ran, and is caught in
this run, where the long-walk cases count responses. The four survivors are
those of release 2.0's bench (runs/bench.rst), among them the lane 1 unlink
tag bit, which the interface's matching rule leaves unobservable
(runs/bench.rst, survivors).

Saturation
----------

The sign-off bench does not reach saturation. It needs 2\ :sup:`32` long
responses, nothing at the ports can preset the count, and sign-off's design
check refuses a bench that reaches inside the design. The bench patch adds
the test ``long_walks_saturation`` under its own top, ``exi_saturation_tb``,
which sets ``u_regs.long_walks`` a few counts below all ones. In run
``saturation-1`` the test drives long responses past all ones, reads all ones
through the register port while 300 more transfer, reads 0 after a write and
after a core reset, and passes on the patched RTL in the simulator and in
Verilator. On a scratch copy whose count wraps it fails with 24 errors, while
the sign-off bench's long-walk run passes on that copy. The test runs on RTL
only, left out on the netlists, and no make target or CI step runs it yet
(run record Testbench runs, section Long-walk count saturation).

Run ``mutants-c``, the mutant check of ``exi_eco1`` again with this bench
patch, catches 26 of 30 mutants over all modules (one more proved
equivalent) and 20 of 20 in control logic. The four survivors are those
above: the register port's fields taken outside the idle state, queue 2's read
enable held high, bit 6 of lane 1's unlink tag and bit 9 of lane 3's due
compare constant. The saturation test takes no part in it, because the mutant check runs the
sign-off bench alone (run record Testbench runs, section Mutants of the
long-walk copy).

Worst paths
-----------

.. include:: eco_long_walks_paths.rst
