Pimpernel-EXI integration notes
===============================

Pimpernel-EXI is delivered to the session border controller's top level as a
flat hard block of 325.890 x 232.740 um in ASAP7. Its wide interfaces abut the
packet parser and session manager on the north edge, the clocks, resets,
register port, scan and BIST pins sit on the west edge, and the chip's bumps
feed its VDD and VSS straps on M9. The 1.0 GHz grade is the same block laid
out again for a core clock of 1.0 GHz in the same outline (section 1.0 GHz
grade).

Hand-off views
--------------

``make signoff`` builds the routed design from ``rtl/`` in a clean checkout,
applies the hold ECO on sign-off's parasitics, signs it off, and runs
``make handoff`` on that layout and its full sign-off run, which writes every
view into ``build/exi/handoff/``; it does the same for the grade into
``build/exi_1g/handoff/`` (section 1.0 GHz grade). The outline, pin places,
pin order and M8/M9 grid are those of every release since 2.0, so the LEF
abstract's pins and straps lie where they did. Every view comes from what sign-off read or wrote: the
GDS and the DEF that its configuration names, and the database, netlist and
parasitics of its full run. The netlist and the SPEF therefore carry the names
that sign-off timed. ``make handoff`` fails on a missing or empty view, and
when a sign-off output is older than the routed design's DEF.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``exi_top.gds``
     - the merged GDS with fill, tap and decap cells, as sign-off's DRC and
       LVS read it
   * - routed design
     - ``exi_top.def``
     - the DEF that sign-off read and that LVS held the GDS to, with every
       instance (fill, tap and decap cells included)
   * - flat netlist
     - ``exi_top.v``
     - sign-off's final netlist, written from that DEF without the cells that
       have no signal pin: fill, tap and decap cells are left out, tie cells
       stay
   * - parasitics, slow corner
     - ``exi_top_slow.spef``
     - sign-off's extraction at maximum RC, read with the slow libraries
   * - parasitics, fast corner
     - ``exi_top_fast.spef``
     - sign-off's extraction at minimum RC, read with the fast libraries
   * - abstract
     - ``exi_top.lef``
     - outline, signal pins, supply pins on the M9 straps, obstruction
   * - timing, one file a corner
     - ``exi_top_slow.lib``, ``exi_top_fast.lib``
     - functional mode, from the routed design with its parasitics
   * - constraints, one file a mode
     - ``exi_top_func.sdc``, ``exi_top_mbist.sdc``, ``exi_top_shift.sdc``
     - the signed-off constraints as files that read alone
   * - pin order
     - ``pin_order.rst``
     - the Pimpernel-EXI pin order
   * - bump map
     - ``bump_map.rst``
     - the bump map below

Decap cells are left out of the flat netlist because they have no logic and
no signal pin. Their capacitance between the rails is present only in the DEF
and the GDS, so a chip-level power analysis that reads the netlist does not
see it. ASAP7 has a single set of extraction rules, so the slow and fast SPEF
files hold the same extraction; each is sign-off's file for its own corner.

``make handoff`` also checks what the views must agree on:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - flat netlist
     - it holds a fill, tap or decap cell
   * - abstract
     - a rail has no M9 strap, or a signal pin is not on the edge and at the
       position that the DEF gives it
   * - pin order
     - a north bus does not follow the field layout of the Pimpernel-EXI
       interface, or the committed pin order document differs from the one
       written from the routed design
   * - pin order generator
     - it accepts one of its bad inputs (a lookup response bus laid from its
       top bit)
   * - bump map
     - the committed bump map differs from the one written from sign-off's
       power sources
   * - constraints
     - a copy sources another file, or gives any warning or error when read
       alone by OpenSTA with the flat netlist and sign-off's slow libraries, in an
       empty folder
   * - timing views
     - a clock-to-output arc of the fast view is not faster than the same arc
       of the slow view

Abstract
~~~~~~~~

The abstract gives the outline, every signal pin on M4 (west edge) or M5
(north edge) where the DEF places it, an obstruction over the whole block on
M1 to M8, and the supply pins ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) as
the M9 straps of the routed design: 1.8 um wide, each rail's straps at a 6 um
pitch and the two rails 3 um apart. The routed design's own supply pins are
the ends of the M8 straps at the die edge, where nothing can connect, and the
abstract writer copies those, so the hand-off replaces them by the M9 straps.
M9 leaves the obstruction, since it holds nothing else. M8 stays obstructed:
it carries the block's own mesh. The obstruction reaches 23 nm beyond the
north and south edges, where the M5 straps of the grid end past the die.

Timing views
~~~~~~~~~~~~

Each timing view is written in an OpenROAD session of its own with only that
corner's libraries and SPEF loaded, so that the fast view carries the fast
clock-to-output. The views model the functional mode, from its hand-off
constraints without the ports' driving cells, which the timing-model writer
would otherwise count into every arc. Clock latency is inside the arcs. In
release 3.3 (run ``release-3.3``) the arc from ``core_clk`` to
``lkrsp_valid`` reads 572.1 ps in the slow view and 329.1 ps in the fast one,
at the least load, and every one of the 137 clock-to-output arcs of the fast
view is at most 0.60 of its slow figure.

Every hand-off session reads the libraries that sign-off timed the corner
with, as its timing script for the functional mode names them: the platform's
files, and in place of the platform's three sequential libraries of the corner
the copies that sign-off writes into its run folder. Those copies leave out
the condition on the clock gates' falling arc, with which a gate whose enable
is held at 1 passes no rising edge. The release 2.0 views were written again
so from the full sign-off run of the release layout (routed DEF byte for byte
the release's). Every one of the 2,416 timing tables of each view equals the
table of the view written with the platform's libraries, and the three
constraint files, with their port budgets, are unchanged as well.

The timing-model writer keeps setup and hold arcs, the false paths for hold
among them, but drops the other exceptions on port paths and the ports that
case analysis holds. The views therefore differ from the block's constraints
at these pins, and the integrator applies the constraint in the table at the
chip level in their place, with the block's pins named through its instance:

.. list-table::
   :header-rows: 1

   * - Pins
     - In the timing views
     - Constraint at the chip level
   * - ``bist_done``, ``bist_fail``
     - ordinary registered outputs on ``core_clk``, with setup and hold
     - ``set_max_delay 1250 -ignore_clock_latency`` and ``set_false_path
       -hold`` through the pins, since they are levels that hold from the end
       of the March until the next core reset
   * - ``scan_out[15:0]``
     - ordinary registered outputs on ``reg_clk``, with setup and hold
     - in functional and MBIST modes ``set_max_delay 1250
       -ignore_clock_latency`` and ``set_false_path -hold`` through the pins;
       in shift, flat timing with the shift constraints
   * - ``core_rst_n``, ``scan_in[15:0]``
     - a setup check against ``core_clk`` in place of the bound of 1,250 ps
       to the first register; no hold
     - ``set_max_delay -ignore_clock_latency`` to the pins, at most 1,250 ps
       less the block's own path from the pin to its first register (in the
       flat netlist), and ``set_false_path -hold``
   * - ``reg_rst_n``
     - a setup check against ``reg_clk`` in place of the bound of 10 ns; no
       hold
     - as for ``core_rst_n``, with 10 ns
   * - ``bist_mode``, ``scan_mode``, ``scan_en``
     - no arc, since the functional mode holds them
     - held static in functional use; ``bist_mode`` changes only while
       ``core_rst_n`` is low

The MBIST and shift modes have no timing view. They are timed flat, with the
netlist, the SPEF of each corner and that mode's hand-off constraints.

Constraints
~~~~~~~~~~~

Each hand-off constraint file is the mode's signed-off constraints with the
files that they source written in, and with the clocks propagated. The port
budgets of the block's constraints call a helper of the sign-off command that
counts each budget from the mean clock arrival at the block's registers. In
the hand-off copies each call is replaced by the words that it gives on the
routed design, with both corners loaded: ``-clock CLOCK -reference_pin PIN``,
where the register at ``PIN`` is the one nearest the mean arrival at both
corners. A budget of 475 ps thus counts from the clock's arrival at that
register, at whichever corner is timed. The file's first lines give the mean
arrivals and the register's distance from them.

Connection
----------

The north edge abuts the packet parser and session manager. Every north data
and valid output comes from a register. The north buses run from bit 0 at
their west ends, as the Pimpernel-EXI pin order records with the position of
every field. The west edge carries the clocks, resets, register port, scan and
BIST pins in the north strip and in the gap between the lane tiers.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Rule at the boundary
   * - ``core_clk``
     - 800 MHz in functional and MBIST modes (1.0 GHz in the 1.0 GHz grade),
       100 MHz from the tester in shift
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``; in shift it runs in phase with
       ``core_clk`` from the tester
   * - ``core_rst_n``
     - active low, held for at least 8 ``core_clk`` cycles; may be asserted
       at any time, since two flops synchronize it
   * - ``reg_rst_n``
     - active low, held for at least 4 ``reg_clk`` cycles; synchronized like
       ``core_rst_n``
   * - ``bist_mode``
     - static; changes only while ``core_rst_n`` is low
   * - ``scan_mode``, ``scan_en``
     - low in functional use

Either reset may be asserted alone or with the other, and either clock may run
at any phase. The minimum lengths cover the two synchronizer stages, one cycle
of the synchronous reset and the crossing handshake stage that each domain
owns. The north budgets count from the mean clock arrival at the block's
registers, so the chip's clock tree must balance the neighbour's registers to
it. Each hand-off constraint file gives that arrival in its first lines. In
release 1.0 it is 351.4 ps at the slow corner and 223.2 ps at the fast corner
for ``core_clk``, and 345.9 ps and 210.4 ps for ``reg_clk``.

Consumed nodes and handle reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet parser and the session manager must not take a handle alone as the
name of an expectation. The interface specification (sections Matching and
Consumption timing) lets a one-shot node that a lookup consumed be unlinked,
freed and taken by a new insert before the consuming response leaves the
lookup response port, when ``lkrsp_ready`` holds that response back. The
session manager can then see the new insert's notice, with the same handle,
before the packet parser sees the consuming response of the old node. The
consuming response carries the action ID of the node that it consumed, and
the insert notice carries the action ID of the new node, so the action ID
(with the generation that the insert notice returns) tells the two nodes
apart. A delete or refresh that the session manager sends for the old node
after the handle was taken is answered stale, not consumed; one sent before
is answered consumed. A block that keeps per-expectation state keyed by the
handle should key it by handle and action ID, or by handle and generation.

Timing at the boundary
~~~~~~~~~~~~~~~~~~~~~~

The integrator times the block's ports either flat, with the netlist and the
SPEF of each corner, or with the timing views. The block's constraints leave
these budgets to the chip:

.. list-table::
   :header-rows: 1

   * - Ports
     - Left to the chip
   * - north inputs
     - arrival at most 475 ps and at least 0 ps after the ``core_clk`` edge
       at the block's registers
   * - north outputs
     - at most 500 ps from the pin to the capturing register, its setup
       included, and at least 0 ps for its hold
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - arrival at most 4 ns and at least 0 ps after the ``reg_clk`` edge
   * - ``reg_ack``, ``reg_rdata``
     - at most 4 ns and at least 0 ps on ``reg_clk``
   * - ``scan_in``, ``scan_en``
     - in shift, arrival at most 4 ns and at least 0 ps after the
       ``core_clk`` edge
   * - ``scan_out``
     - in shift, at most 4 ns and at least 0 ps on ``reg_clk``
   * - ``core_rst_n``
     - asynchronous; the block bounds the path to its first synchronizer
       stage to one ``core_clk`` period and takes no hold
   * - ``bist_mode``
     - static, held by case analysis in every mode
   * - ``bist_done``, ``bist_fail``
     - static levels after the March, sampled by the tester

The register port crosses between ``reg_clk`` and ``core_clk`` inside the
block by a four-phase handshake, so the chip adds no crossing constraint of
its own.

Power
-----

Supplies are ``VDD`` and ``VSS`` only, 0.7 V nominal. Signals use M1 to M7,
and M8 and M9 carry only power. The chip's bumps land on the block's M9
straps, which are the abstract's supply pins. Sign-off feeds the grid at
points on the M9 straps under each bump pad of about 16 um. Those points, and
so the bump map below, are written by the flow's power-source script from the
power grid by its own rule of pitch and margins; the map is never typed in.

.. include:: bump_map.rst

In release 3.3 (run ``release-3.3``) the static drop at 800 MHz is 1.00% on
VDD and 1.07% on VSS in functional mode, and 1.00% and 1.07% at full MBIST
activity, against the block's limit of 2% a rail; the grade's figures are in
section 1.0 GHz grade. These figures are estimates, since the macros'
currents rest on abstract, typical-only SRAM models.

The drop is computed at the power of sign-off's workload run on the final
netlist at the typical corner (0.7 V). Each macro draws its Liberty view's
power plus the specification's figure for one access a clock: 8 node banks at
4 mW, 4 master banks at 2.5 mW, and the timer and 4 queue macros at 1 mW,
47 mW together. In run ``release-3.3`` that power was 114.8 mW in
functional mode, so the drop assumes about 164 mA on each rail, of which the
macros draw about 135 mA (94.6 mW) and the standard cells the rest. The 2% limit a rail is
this block's whole budget; a chip level that adds its own drop must share the
limit out between the levels.

Memory BIST
-----------

The MBIST controller runs March C- over all 17 macros at once, at speed on
``core_clk``, through the collar in each macro wrapper. It takes 10 operations
a word:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - down
     - read 0

The data backgrounds are solid: a write of 0 or 1 writes every bit of the
word alike, and a read compares every bit of the word with that value. Up runs
from word 0 to the macro's last word and down the other way. Every collar
counts the same 256 address steps, and a macro with 32 words takes part only
while the count is below 32, so it sees its up elements in the first 32 steps
and its down elements in the last 32. A read is compared in the cycle after
the macro's edge, at the macro's output pins, and any mismatch sets the
macro's sticky fail bit.

What the March covers on each macro:

* Stuck-at and transition faults of every bit of every word.
* Address decoder faults: a word that no address reaches, an address that
  reaches several words, and several addresses that reach one word.
* Inversion, idempotent and state coupling faults between bits of different
  words, in both address orders.
* On the four queue macros, which have two ports, both ports: every write
  goes through the write port and every read through the read port, at the
  same address on the same clock.
* The collar multiplexers on each macro's address, data and enables, which
  stay in the functional path: the March drives the macro through them, so a
  fault between a multiplexer's output and the macro shows as a fault of that
  macro.

What the March does not cover:

* Data retention faults, since no element waits between a write and its read.
* Faults outside the March C- class: coupling and bridging between bits of one
  word (every bit of a word always holds the same value), pattern-sensitive
  faults, and read faults that leave the right value at the output but
  disturb the cell.
* The queue macros' two ports in one cycle: a read never meets a write, so
  read-during-write faults and faults between the ports are missed.
* The functional inputs of the collar multiplexers and the functional read
  path beyond the macro's output pins, which the March never selects.
* The real macros' timing and faults. The March makes one operation a cycle,
  so on silicon it runs at speed, but the macros are abstract models with
  typical views only. In simulation they have no timing, and a model fails
  only by a fault that the testbench plants in it.

The March takes 2,582 ``core_clk`` cycles from the start write to
``bist_done`` (``6 + 10 x 256 + 16``), measured by the testbench's ``mbist``
run against the specification's limit of 12,000. That run also plants a stuck
bit in each macro in turn and sees each one fail alone.

To run it, the tester holds ``core_rst_n`` low, raises ``bist_mode``, releases
the reset, waits for STATUS bit 0 (initialized) and writes 1 to BIST_CTRL
(0x08). ``bist_done`` and STATUS bit 5 rise when the March ends, with
``bist_fail`` and STATUS bit 6 high if any macro failed. BIST_CYCLES (0x0a)
then holds the cycle count, and BIST_FAIL (0x09) holds one fail bit a macro:

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - Macro
     - Instance
     - Words x bits
   * - 0 to 3
     - lookup queue 0 to 3
     - ``u_ingress.u_queue0.u_ram`` to ``u_ingress.u_queue3.u_ram``
     - 32 x 46, two ports
   * - 4 to 7
     - master bank of lane 0 to 3
     - ``u_lane0.u_master.u_ram`` to ``u_lane3.u_master.u_ram``
     - 256 x 128
   * - 8, 10, 12, 14
     - node bank A of lane 0 to 3
     - ``u_lane0.u_node_a.u_ram`` to ``u_lane3.u_node_a.u_ram``
     - 256 x 256
   * - 9, 11, 13, 15
     - node bank B of lane 0 to 3
     - ``u_lane0.u_node_b.u_ram`` to ``u_lane3.u_node_b.u_ram``
     - 256 x 256
   * - 16
     - timer wheel
     - ``u_timer.u_wheel.u_ram``
     - 256 x 32

The fail bits and ``bist_done`` hold until the next core reset, and a second
start is ignored. The tester leaves MBIST through a core reset with
``bist_mode`` low, which initializes the table again.

Estimates
---------

The SRAM macros are abstract models: their Liberty views are typical only and
their power is a fixed figure a macro at one access a clock. The IR-drop
figures, in functional mode and at full MBIST activity, and the MBIST cycle
count and fault coverage rest on these models and are estimates.

1.0 GHz grade
-------------

The grade has the 800 MHz block's function, outline, pin places, pin order, bump
map and M8/M9 grid, with ``core_clk`` at 1.0 GHz in functional and MBIST
modes. ``reg_clk`` and the shift clocks stay at 100 MHz. The budgets left to
the chip stay as in section Timing at the boundary: 475 ps for the north
inputs, 500 ps for the north outputs and 4 ns for the register port and scan
pins. Where a pin is bounded by one core period, 1,250 ps at 800 MHz
(``bist_done``, ``bist_fail``, ``scan_in`` and ``scan_out`` outside shift, and
``core_rst_n``, in the chip-level constraints above), the grade's bound is
1,000 ps. The grade's power and IR-drop estimates are in the specification,
section Speed grade: 1.0 GHz.

Tick length
~~~~~~~~~~~

TICK_PERIOD counts core cycles, and its reset value is 800, a tick of 1 us at
800 MHz. At 1.0 GHz the same value gives a tick of 0.8 us, 20% shorter, so
every timeout in ticks expires 20% sooner. A host that wants the 800 MHz
block's tick in time scales its value by 1.25: it writes 1,000 (0x3e8) in place of the
reset value, and 1.25 times any value that it wrote at 800 MHz. The field has
20 bits, so the longest tick is 1,048,575 cycles, 1.05 ms at 1.0 GHz against
1.31 ms at 800 MHz.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's hand-off views are written by ``make grade-handoff`` into
``build/exi_1g/handoff/``, so that they never replace the 800 MHz block's in
``build/exi/handoff/``. They are the same set, and the
constraint files of ``func`` and ``mbist`` are the grade's, at 1,000 ps.
``make signoff`` writes them from the grade's routed design and its sign-off
run, which gives SIGNOFF PASS (run ``release-3.3``). In that run the slow
view puts ``core_clk`` to ``lkrsp_valid`` at 552.7 ps and the fast view at
321.2 ps, at the least load, and the grade's static IR drop is 1.25% on VDD
and 1.34% on VSS in functional mode and 1.24% and 1.33% at full MBIST
activity (estimates, as at 800 MHz).
