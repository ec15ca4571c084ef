Pimpernel-EXI specification
===========================

Pimpernel-EXI is the media-pinhole expectation index of the session border
controller. When signaling opens a media or data channel, the host installs an
expectation keyed by the local side (an 8-bit local address index, the local
port and the protocol) that also carries a remote address and port, each of
which may be wildcarded by a prefix length or a port mask. The packet parser
then asks, once per packet, whether a remote endpoint may use the pinhole. The
block holds 2,048 expectations, answers one lookup per core clock, and is
built flat in ASAP7 at 800 MHz with 17 SRAM macros, memory BIST and scan.
The 1.0 GHz grade is the same RTL laid out again at 1.0 GHz in the same
outline (section Speed grade: 1.0 GHz).

What is seen at the ports and registers is specified in the Pimpernel-EXI
interface document. The units and the interfaces between them are in the
Pimpernel-EXI microarchitecture document, and the lock and timer protocol
checks in the protocol models document.

Function
--------

A keyed, bijective hash of the 32-bit key picks one of four lanes and one of
256 master rows, and the remaining 22 bits are the tag, so the key itself is
never stored. A master row holds four ways of ``{valid, tag, chain head}``.
The chain of a key is a singly linked list of 256-bit nodes, newest first, in
the lane's two node banks. A lookup walks the chain and the first node whose
remote address matches under its prefix length and whose remote port matches
under its port mask wins. A one-shot node is consumed by the lookup that
matches it.

Each lane has ``WALK_CONTEXTS`` walk contexts (4), one update engine that is
the only writer of the lane's master rows and nodes, and one partition of the
lock table. Lookups hold their head's lock shared, engine jobs exclusive, and a
waiting writer blocks new readers. The timer wheel has 256 slots, each the head
of a doubly linked list of the nodes due in that slot, and one sequencer makes
every edit of those lists.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.25 ns, 1.0 ns in the 1.0 GHz grade (10 ns in ``shift``)
     - north ports, lanes, timer, MBIST, configuration registers
   * - ``reg_clk``
     - 10 ns
     - register-port front end and the ends of the scan chains

The clocks are asynchronous. The register port crosses them with a four-phase
request/acknowledge handshake: the request is synchronized by two flops into
the core domain, address and data are held by the host and sampled once the
synchronized request is seen, and the acknowledge returns through two flops
into the register domain. Both resets are synchronized in their own domains
by two flops and then used synchronously. Their minimum lengths and effects
are given in the interface document.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``bist_mode`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` 1.25 ns (1.0 ns in the 1.0 GHz grade), ``reg_clk`` 10 ns
   * - ``mbist``
     - ``bist_mode`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
     - ``core_clk`` 1.25 ns (1.0 ns in the 1.0 GHz grade), ``reg_clk`` 10 ns
   * - ``shift``
     - ``scan_mode`` = 1, ``bist_mode`` = 0, ``scan_en`` timed as a 4 ns input
     - both 10 ns, in phase, timed together

``bist_mode`` is static. It may change only while ``core_rst_n`` is low, so
MBIST is entered and left through a core reset and the initialization sweep
that follows it.

Timing budget
-------------

The core clock period is 1,250 ps, and 1,000 ps in the 1.0 GHz grade. Setup
uncertainty is 40 ps and hold uncertainty 10 ps in both. Every cell and net is
derated by 5% early and late, and the macros, which have only a typical view,
by 10%. Port budgets count from the mean clock arrival at the registers, as
sign-off times them, so clock insertion is not part of them.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget at 800 MHz
     - Budget in the 1.0 GHz grade
   * - north input, from the port to its register
     - 1,250 - 475 - 40 = 735 ps
     - 1,000 - 475 - 40 = 485 ps
   * - north output, from its register to the port
     - 1,250 - 500 - 40 = 710 ps
     - 1,000 - 500 - 40 = 460 ps
   * - macro read, clock to a register beside the macro
     - 218 ps x 1.1 = 240 ps of macro, 955 ps left for wire and logic
     - 240 ps of macro, 705 ps left
   * - macro input, from a register to the macro pin
     - 50 ps x 1.1 = 55 ps setup, about 1,150 ps left
     - 55 ps setup, about 900 ps left
   * - macro input hold
     - 50 ps; met by hanging the macro clock pins about 80 ps ahead of their
       launching registers
     - the same
   * - register port and scan pins
     - 4 ns in and out on a 10 ns clock
     - the same

Lookup latency
~~~~~~~~~~~~~~

The lookup pipeline is budgeted for a lane in the lower tier, the farthest
from the north edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - request register at the north edge
   * - 1, 2
     - hash
   * - 3
     - queue write and bypass decision; transport register in the central column
   * - 4
     - lane control: lock check, context allocation, master address register
   * - 5
     - master read, tag compare, head register
   * - 6
     - node address to the node collar
   * - 7
     - node data register beside the compare units
   * - 8
     - compare, decision register
   * - 9, 10
     - response transport to the north strip
   * - 11
     - reorder buffer to response register; ``lkrsp_valid`` is seen in cycle 12

A further node costs 3 cycles (address, data, compare). The target is 13
cycles to a decision at the first node plus 3 per further node, so one cycle
is kept in reserve.

Throughput
~~~~~~~~~~

A lookup takes one of 32 queue slots from its acceptance until its walk's
decision returns, and one of the 64 places of the in-order reorder window
from its acceptance until its response leaves. A context is committed from
lane control until ingress sees it free: 7 cycles for a decision at the first
node and 3 more for each further node, so 10 cycles at a mean walk of two.
With the load spread over four lanes each lane receives 0.25 lookups a cycle
and keeps 2.5 of its 4 contexts busy on average. A walk of ``k`` nodes holds
its place in the window for about 12 + 3 (``k`` - 1) cycles, and the lookups
accepted behind it wait in the window, not in the queue slots, so a walk of
nine nodes (about 36 cycles) leaves room for those behind it at one lookup a
cycle. The rate is promised for walks of at most nine nodes (Interface
specification, Lookup rate and latency); no finite in-order window covers
every mix with a mean of two. One key alone is
limited by its lane's contexts to ``WALK_CONTEXTS`` / 10 = 0.4 lookups a cycle
at depth 2.

``WALK_CONTEXTS`` may be set from 3 to 6. It is chosen nearest 50,000 cells
among the settings that meet the throughput target, and the choice is recorded
in the runs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - node banks
     - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - 22,344.0
   * - master tables
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - timer wheel
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351.1
   * - lookup queue
     - ``fakeregfile_32x46``
     - 4
     - 6.08 x 16.8
     - 408.6
   * - total
     -
     - 17
     -
     - 28,721.6

The macros are single-port except the register files, which have one read
and one write port. None has a bit mask, so every partial update is a
read-modify-write by the one unit that owns the word. All are clocked by
``core_clk`` and their views are typical only.

MBIST
-----

Every macro has a collar with a multiplexer on address, write data, write
enable and chip enable, a local address counter that stops at the macro's own
last word, a solid data background and a read comparator with a sticky fail
bit. The controller broadcasts only the March operation and a step strobe, so
the BIST wiring is a few bits wide and every collar sees it after the same
number of register stages. All 17 macros run March C- together:
10 x 256 = 2,560 operations, about 2,600 core cycles with the pipeline, against
the limit of 12,000. The register port gives a pass or fail bit for each macro.

Test
----

Every flip-flop is replaced by its scan twin after the floorplan, and the
chains are stitched by location after global placement into 16 chains whose
lengths differ by at most 5%. Each chain ends on a few register-domain flops
behind a lockup latch, so ``scan_out`` is launched by ``reg_clk`` in every
mode and no chain ends on a synchronizer's first stage. Once the clock tree is
built, the ``core_clk`` flops of each chain are put in the order in which a
walk of the tree reaches them, keeping the last flop next to the latch, so
that neighbours in a chain share their last clock buffer. A chain then changes
clock leaf about 60 times, where the order by location changed it at two
flops in three, and shift paths need almost no hold buffers. The clock gates take
``scan_en`` on their test enable, and ``scan_en`` is buffered as a tree.

Floorplan
---------

The outline is a rectangle of about 1.4:1 with the long edge north. The core
area is set by a starting utilization of 52%, counted as the standard-cell
area of the scan netlist plus the macro area, over the core. With the plan's
cell estimate of 9,200 um2 the core is (9,200 + 28,722) / 0.52 = 72,900 um2,
about 320 x 228 um. The outline is fixed at RTL freeze from the measured cell
area and never grows.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area of the scan netlist (first full RTL)
     - 10,728 um2
   * - macro area
     - 28,722 um2
   * - core area at 52%
     - (10,728 + 28,722) / 0.52 = 75,865 um2
   * - die and core, on the placement grid
     - 325.890 x 232.740 um = 75,846 um2, 1.40:1, long edge north

The die and the core are the same rectangle: the macros of the west, east and
south edges sit flush with it. The extra width over the plan's geometry went
to the central column (91.3 um) and the extra height to the north strip
(49.6 um); channel W1 stays at 34 um and the tier gap at 15.1 um.

The lanes sit 2 x 2: lanes 0 and 1 in the upper tier, lanes 2 and 3 in the
lower tier against the south edge, lanes 0 and 2 in the west half. Within a
west lane, from the die edge inward: node bank A with its pins facing east,
channel W1, node bank B with its pins facing west, then the master bank back
to back with node bank B and its pins facing the central column. East lanes
are mirrored. Macros sit flush with the die edge or back to back, never with a
row gap under 14 um, and their pins face only channels.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value (um)
   * - lane width
     - 33.25 + 34 (W1) + 33.25 + 16.72
     - 117.2
   * - central column
     - ingress transport, lane control, timer macro, MBIST controller
     - 78
   * - core width
     - 2 x 117.2 + 78
     - 312
   * - tier height
     - one node macro
     - 84
   * - tier gap
     - clock trunk from the west edge, at least the 14 um row minimum plus margin
     - 15
   * - north strip
     - ingress, command path, register block, queue macros
     - 40
   * - core height
     - 84 + 15 + 84 + 40
     - 223

Channel W1 holds the node collars, the node data registers, the compare units,
a copy of each context's 144 compare bits loaded at allocation, and the
engine's read-modify-write buffer and write-data builder. Only the insert
payload, the compare-field load bus, addresses and results cross node bank B
and the master bank, about 440 wires a lane, half of the M6 tracks over 84 um.

North pins carry the lookup request and response over the west half and the
command and notice over the east half, inside the north strip's span. West
pins sit in the north strip and the tier gap, since the node banks cover the
rest of the west edge. The north strip holds the four queue macros as two
back-to-back pairs with their pins facing outward, 14 um above lane 0's
macros, so that wires between the north strip and the central column pass
under them on every layer rather than on M6 over the macros' seam.

Power
-----

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1 and
M2 rails, M5 and M6 straps over the whole core that also cross every macro's
M4 supply pins, M7 straps that join M6 to an M8/M9 mesh, and M9 under the
chip's bumps. The bumps of both rails sit on one 25 um grid centred on the die,
with VDD and VSS alternating along both axes, so that each rail has a 50 um
pitch and even margins on all four sides: VDD has 7 x 4 bumps and VSS 6 x 5.
Each bump is a pad of 16 um, and its feed points lie on the M9 straps of its
net under it (``flow/power_sources.tcl`` writes them for sign-off).

The static drop is judged at the typical corner (0.70 V), so the 2% limit is
14 mV per rail. The currents come from the sign-off power run of the
functional workload, in which each macro draws its Liberty view's power plus
the specification's figure for one access a clock.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (run grid-1)
     - Current density
   * - 8 node banks, 2.3 + 4.0 mW each
     - 50 mW
     - 2.3 W/mm2
   * - 4 master banks, 2.3 + 2.5 mW each
     - 19 mW
     - 3.4 W/mm2
   * - timer macro, 2.3 + 1.0 mW
     - 3.3 mW
     - 9.4 W/mm2
   * - 4 queue macros, 4.4 + 1.0 mW each
     - 22 mW
     - 53 W/mm2
   * - standard cells
     - 19 mW
     - 0.4 W/mm2
   * - total over 0.076 mm2
     - 114 mW, 163 mA a rail
     - 1.5 W/mm2

The two-port queue macros clock both ports every cycle, so their Liberty power
is twice that of the others, and on 102 um2 each they draw 7.8 mA, more than
twenty times the density of a node bank. Their current is the hot spot of the
grid, and the grid is sized from it.

The 14 mV are shared out as follows: 3 mV from the bumps through M9 and M8,
3 mV through M7 to M5 and their vias, 4 mV in the macros' pin connections
(M4 pins and V4 cuts), 1 mV in the cell rails and their stacks to M5, and
3 mV left for placement changes and the MBIST workload.

* M8 and M9 carry no signals, so their straps are 1.8 um wide, just under the
  width above which the kit asks for two cuts, at a 6 um pitch per rail. Each
  layer then has 1.34 ohm a square per rail (0.401 ohm a square times 6/1.8),
  against 2.0 with the former 1.6 um straps on 8 um. A bump that feeds 15 mA
  to a load 25 um away then drops about 2 mV in the two layers together, and
  a 16 um pad covers two or three M9 straps of its net.
* M7 keeps 0.544 um straps on an 8 um pitch, which leaves 84% of its tracks
  to signals. M6 keeps 0.288 um straps and M5 0.12 um straps on 5.4 um, which
  leave 86% and 95% of their tracks, because M5 and M6 carry most of the long
  buses.
* Each queue macro's VDD and VSS pins are 12 M4 strips of 5.9 x 0.096 um
  (5.1 ohm/um), fed at the macro's centre. The 5.4 um pitch of M5 crosses a
  6 um macro with one strap of each net, with two V4 cuts (11.8 ohm each) per
  strip: 0.65 mA through 5.9 ohm is 3.8 mV in the cuts alone, and the M6 run
  to the single M7 strap of the net over the macro adds as much again.
  Each queue macro therefore has its own grid: M5 straps of 0.408 um on a
  1.2 um pitch, five of each net across the macro with seven cuts at each
  strip, and M7 straps of 0.544 um on a 2 um pitch joined to M6 and M8. Over
  queue 1 this gives 385 V4 cuts of VDD against 22, 105 V5 cuts against 6,
  and 252 V6 cuts where there were none. M5 and M7 over the queue macros then
  carry no signals, which costs 24 um of M5 and M7 tracks in the north strip.
* The other macros keep the core's M5 and M6 straps across their pins.

Run ``grid-1`` measured 0.79% on VDD and 1.27% on VSS with this grid, against
3.32% and 2.87% before, and release 1.0 (run ``release-1``, queue macros
lifted off lane 0's macros) 0.97% and 1.07%, in functional mode and at full
MBIST activity alike. The IR figures rest on abstract, typical-only SRAM
models and are estimates. Concurrent MBIST accesses every macro on every
cycle, so the IR check is also run with the MBIST workload.

Clock tree
----------

``core_clk`` enters on the west edge at the tier gap and runs as a trunk of two
BUFx24 buffers to the die centre, where five tap buffers start the branches to
the four lanes and the north strip. Each clock gate is placed at the middle of
its registers and joins the tap of the region where they lie. The tree builder
makes the gated subtrees first and then the tap trees, which allow for the
time behind each gate. Taps that end early get delay buffers until they lie
within one delay buffer (about 24 ps) of the latest tap.

The SRAM clock pins are taken off before clock tree synthesis and hung after it
on the branch of their launching registers, about 80 ps ahead of them, through
one buffer beside the tree and one at the macro pin. The 50 ps input hold of the
3,138 macro input pins is therefore met by skew, and read paths gain the same
margin. ``reg_clk`` is a small separate tree in the west end of the north
strip, delayed at its root to meet the ``core_clk`` registers, because shift
times both clocks as one.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Target at 800 MHz
     - Target in the 1.0 GHz grade
   * - mean insertion delay of the ``core_clk`` registers, slow corner
     - 390 ps, within 60 ps (about 300 ps at the typical corner)
     - the same
   * - register skew, slow corner
     - under 60 ps
     - under 50 ps
   * - SRAM clock lead over the mean of its launching registers, slow corner
     - 80 ps, within 40 ps
     - the same
   * - hold buffers
     - at most 2,000 from the flow and 500 from the hold ECO, about 3% of
       the placed cells
     - at most 2,500 from the flow and 500 from the hold ECO, about 4% of
       the placed cells

The grade's targets are derived in section Speed grade: 1.0 GHz.

The insertion delay follows from the clock port on the west edge. The trunk
takes about 97 ps to the centre, and from there the east lanes and the far
corners of the west lanes lie 150 to 250 um of wire away, which the builder
crosses in five to ten levels of about 35 ps each. The first plan of 300 ps
assumed a tree fed at the die centre. Every path between two registers is
derated on the part of the tree that the two clocks do not share, so the depth
costs hold margin on paths between branches and on the north inputs, whose
minimum delay counts from the mean arrival.

Hold buffers are few because the hold of each large group of endpoints is met
at its cause: the macro inputs by the SRAM lead, and the scan paths by the
order of the chains, which follows the tree (see Test). What the flow and the
ECO still insert goes mostly to the north inputs, whose registers see the
clock later than the mean by their skew plus the derate on about 390 ps of
tree, and to short functional paths between branches. The input ports' own
buffers are the slow RVT ``BUFx2``, which are kept at the pins to the end and
so carry part of that delay: with the fast SLVT buffer that port buffering
chooses by default, the flow inserted 2,222 hold buffers (run
``release-1``), and with the RVT buffer 1,654 (run ``release-2``).

Verification
------------

The reference model and the self-checking testbench are written from the
interface document by an author other than the RTL's. The testbench runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - workload
     - a lookup every cycle with keys spread over the four lanes, in three
       mixes with a mean walk of two nodes: 256 keys with chains of three
       matched at positions 1 to 3 (uniform); 48 keys of nine nodes, 12 a
       lane, timer off, matched at a geometric depth of at most nine
       (geometric) and 7 in 8 at depth 1, 1 in 8 at depth 9 (bimodal); prints
       each mix's rate, the lowest as the sustained rate, and the peak reorder
       occupancy
   * - latency
     - first-node and per-node latency without contention, and the command
       port's back-to-back rates of the interface document
   * - hotkey
     - the single-key rate
   * - races
     - the concurrent-request cases of the interface document
   * - limits
     - row full, lane full, stale handles, invalid commands, timeouts 1 and
       8,191, each north output held not ready
   * - hash
     - structured key sets over several seeds
   * - resets
     - each reset alone and both together, exactly at the minimum length, in
       mid-traffic, after random traffic of random length, and in each core
       and register cycle of a register transfer, and an access in each of the
       first cycles after each reset
   * - mbist
     - the March over all 17 macros, a fault in each macro caught, entry and
       exit through core reset with traffic before and after

The protocol models, the scan shift simulation, the four-state run after reset
and the checks of the floorplan, scan chains, SLVT share, utilization and
clock skew are the project's own scripts; the remaining checks, IR drop under
MBIST among them (a second sign-off configuration with the mbist run as its
workload), are made by the sign-off command.

Speed grade: 1.0 GHz
--------------------

The chip's faster product runs the packet parser, the session manager and this
block at 1.0 GHz. The grade (configuration ``exi_1g``) is a full layout of
the same RTL as the 800 MHz block (configuration ``exi``), with ``core_clk``
at 1.0 GHz in the same slot: the same outline, pin places and pin order, bump
map and M8/M9 grid. Both are built from ``rtl/``. This section's estimates
were derived, and its measured columns taken, from release 2.1 and the grade's
layouts of releases 3.0 and 3.1, before the queue slot pool and the 64-place
reorder window of release 3.3; the README gives release 3.3's figures.

Budgets
~~~~~~~

The core period is 1,000 ps in ``func`` and ``mbist``. ``reg_clk`` and the
shift clocks stay at 10 ns, and the uncertainty at 40 ps for setup and 10 ps
for hold. The north input and output delays stay at 475 and 500 ps. They are
the abutting block's figures, and nothing known of its boundary cells and
wires makes them faster at 1.0 GHz, so the whole 250 ps of the shorter
period comes out of this block's side: 485 ps from a north input to its
register and 460 ps from a register to a north output (section Timing
budget). The macros keep their energy per access, so their power at one
access a clock rises with the clock. Every cycle count and the other targets
stay as they are.

.. list-table::
   :header-rows: 1

   * - Target
     - 800 MHz (releases 2.x)
     - 1.0 GHz grade
   * - macro power at one access a clock, 256x256 / 256x128 / timer and
       queue macros
     - 4 / 2.5 / 1 mW, 47 mW in all
     - 5 / 3.125 / 1.25 mW, 58.75 mW in all
   * - lookup latency
     - 13 cycles to a decision at the first node, 3 per further node
     - the same cycle counts
   * - SLVT share of cells
     - at most 28%
     - at most 28%
   * - static IR drop per rail
     - at most 2%
     - at most 2%
   * - MBIST March of all 17 macros
     - at most 12,000 core cycles
     - at most 12,000 core cycles
   * - scan chains
     - 16, lengths within 5%
     - 16, lengths within 5%

Utilization and routing headroom
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline stays 325.890 x 232.740 um (75,848 um2) with 28,722 um2 of
macros, and the grade's netlist must fit it. Synthesis at 1,000 ps gives
62,044 cells with 14,458 registers, and 10,207 um2 of standard cells as the
scan netlist, with each flop counted as its scan twin (run
``grade-synth-2``, which builds the long-walk count's increment for speed;
``grade-synth-1`` without that gave 62,000 cells and 10,201 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - 1.0 GHz grade
   * - cells at synthesis
     - 61,965
     - 62,044 (run ``grade-synth-2``)
   * - standard-cell area of the scan netlist
     - 10,728 um2 (outline at RTL freeze)
     - 10,207 um2 (run ``grade-synth-2``)
   * - starting utilization
     - (10,728 + 28,722) / 75,848 = 52.0%
     - (10,207 + 28,722) / 75,848 = 51.3%
   * - after repair, hold buffers and taps
     - 53.3% (release 2.1)
     - 53.1% to 53.5% expected, 53.2% measured (run ``grade-signoff-1``)

Release 2.1's 53.3% is the own utilization check on its routed netlist (the
README, section Targets and results, run ``release-2.1``): 11,458 um2 of
cells and 228 um2 of tap cells, so the cells grew by 730 um2 after
synthesis. The grade grows for the same reasons but more, because every path
with less than 250 ps of slack in release 2.1 fails at 1,000 ps before repair.
Repair sizes cells up and adds buffers, and the hold flow adds the buffers
that the faster cells call for (section Clock tree targets below). A change of
threshold alone adds no area, since the kit gives the RVT, LVT and SLVT
version of a cell the same footprint. With 1.5 to 2 times release 2.1's
growth, 1,100 to 1,460 um2, the grade ends at 53.1% to 53.5%, close to
release 2.1.

The routing therefore has no more headroom than in release 2.x, where the
global route after repair left 8 gcell edges over by one track at 53.3%, six
of them in the north strip where the walkers of lanes 1 and 3 meet the
ingress logic (run record Global-route overflow after repair). The grade adds
its port-path buffers in that strip, and its own global route is a new
attempt at the overflow there. The grade's cells and macros fill 52.6% of
the core after placement and 53.2% after routing and the hold ECO, and its
global route ends with 13 or 21 gcell edges over by one track, depending on
the netlist (runs ``grade-final-1`` and ``grade-final-2``, record Closure of
the 1.0 GHz grade), with a clean detailed route.

Those edges lie in the 14 um gap between the upper tier and the queue banks,
across the central column, where the nets from the queue banks to the east
lanes cross and placement had put gates of the ingress and of lane 1's walker.
Global placement therefore keeps cells out of the gap's lower half at the
column, by a soft blockage that leaves the rows' taps in place. The column's
north end then routes clear, and the count falls to 18 edges, most of them
now in lane 1's channel where the moved cells went (run ``keepout-1``, record
Keep-out at the column's north end).

Clock tree targets
~~~~~~~~~~~~~~~~~~

The tree and the outline are release 2.x's, so the mean insertion delay stays
at 390 ps within 60 ps at the slow corner. The register skew target falls to
50 ps, 5% of the period, the same share that sign-off allows the north port
registers around their mean arrival. No port register gets an early or late
clock: its paths close by placement at the pins and by the sizing of the port
buffers and enable trees.

Three skew figures are in use, and the 50 ps target bounds only the first:

.. list-table::
   :header-rows: 1

   * - Figure
     - What it spans
     - Bound
     - Release 2.1 (``release-2.1``)
     - Grade (``grade-signoff-1``)
   * - register skew (the project's clock tree check)
     - insertion delay of every ``core_clk`` register at the slow corner,
       largest less smallest
     - 50 ps
     - 45 ps
     - 39 ps
   * - port register skew (sign-off)
     - clock arrival of each north port register against their mean
     - 5% of the period (50 ps)
     - passed, against 62.5 ps
     - 10.2 ps
   * - clock skew (sign-off)
     - the largest skew between launch and capture clock over the timed
       paths, as the timer reports it
     - none
     - 55 ps
     - 51.3 ps

Sign-off's clock skew is a figure of its record, not a limit. It exceeds the
register skew because the timer takes it over timed paths with their clock
pessimism removed and the derates applied, and not from the spread of the
registers' insertion delays alone.

The SRAM clock lead moves time between the two kinds of macro path. Each
picosecond of lead gives the read paths out of the macro one more and takes
one from the paths into it, whose hold it also meets. At 1.0 GHz the worst
path is expected to be a read: the lane node read into the walker compare
register, which had +190 ps at 1,250 ps (run ``release-2``, lane 1, node bank
B, through 14 cells) and so about -60 ps at 1,000 ps before repair. The paths
into the macros keep about 820 ps, their 900 ps less the lead. At the
grade's first global route the two sides came out even, +68 ps on the read
paths and +71 ps on the paths into the macros, with macro input hold at
+27 ps (run ``grade-route-1``), so a longer lead would only move the worst
path to the other side. The lead stays at release 2.x's 80 ps, within 40 ps.
Placement repairs with the lead set as ideal clock latency on the macro
clock pins, so that the read paths are repaired as the tree will time them.
The routed grade has its macro clock pins 63 to 100 ps ahead at the slow
corner (run ``grade-signoff-1``).

The hold-buffer budget grows because the LVT and SLVT cells of the repair
shorten minimum paths as well. Release 2.x measured how much a faster cell
costs: with SLVT buffers on the input ports the flow inserted 2,222 hold
buffers (run ``release-1``), a third more than the 1,654 with RVT buffers (run
``release-2``). The grade's repair puts faster cells on many more paths, so
the flow's budget is half again release 2.x's count, 1,654 x 1.5 = 2,481,
taken as 2,500. The hold ECO keeps its 500 (release 2.1 used 396). Together
that is about 4% of the 79,000 cells expected after placement. The grade
used 1,957 and 384 (run ``grade-signoff-1``).

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 2.1's sign-off power of the functional workload is 113.6 mW at
800 MHz (run record Long-walk count ECO), of which the macros draw 94.7 mW
as in release 2.0. Switching power scales with the clock, by 1.25 at
1.0 GHz. Leakage depends on the threshold mix, which the repair changes. The
typical Liberty files of the kit give these leakage powers, at 0.7 V and 25 C
as the IR analysis reads them:

.. list-table::
   :header-rows: 1

   * - Cell
     - RVT
     - LVT
     - SLVT
   * - ``INVx2``
     - 102 pW
     - 1,006 pW
     - 10,207 pW
   * - ``BUFx2``
     - 136 pW
     - 1,342 pW
     - 13,615 pW
   * - ``NAND2x1``
     - 91 pW
     - 853 pW
     - 8,539 pW
   * - ``DFFHQNx1``
     - 230 pW
     - 2,223 pW
     - 22,540 pW
   * - mean over the cells of run ``grade-synth-1``, flops as ``SDFHx1``
     - 154 pW
     - 1,479 pW
     - 14,987 pW

An LVT cell thus leaks about 10 times as much as its RVT version and an SLVT
cell about 100 times, yet the cells' leakage stays small beside switching.
Release 2.1, with 3,034 SLVT cells of 76,107 and the rest taken as RVT, leaks
about 0.06 mW in its standard cells. The grade is assumed to end with about
79,000 cells (release 2.1's 76,107 with the larger hold budget and the
repair's buffers), 30% of them LVT and 10% SLVT, which gives 0.16 mW. Even at
the SLVT limit of 28% with every other cell LVT it would be 0.42 mW.

The macros leak more than all the cells together. The abstract Liberty model
of each of the 17 macros gives a leakage of 128.9 uW whatever its size, so the
macros leak 2.19 mW at every clock rate. This part is already inside the
macros' row below, which takes the Liberty power of the macros as a whole,
so the block's leakage is 2.19 + 0.16 = 2.35 mW. The macros' row scales
release 2.1's measurement by the clock ratio and so also scales their leakage,
which does not depend on the clock. That overstates the row by
0.25 x 2.19 = 0.55 mW, which is left in as margin.

.. list-table::
   :header-rows: 1

   * - Load
     - Release 2.1, 800 MHz (measured)
     - 1.0 GHz grade (estimate)
   * - macros, Liberty power and one access a clock
     - 94.7 mW
     - 118.4 mW
   * - standard cells, switching
     - 18.8 mW
     - 23.6 mW
   * - standard cells, leakage
     - 0.06 mW
     - 0.16 mW
   * - of the above, macro leakage (inside the macros' row)
     - 2.19 mW
     - 2.19 mW
   * - total, current a rail at 0.7 V
     - 113.6 mW, 162 mA
     - 142.1 mW, 203 mA
   * - static IR drop VDD / VSS, ``func``
     - 0.98% / 1.11%
     - 1.23% / 1.39%
   * - static IR drop VDD / VSS, full MBIST
     - 0.98% / 1.10%
     - 1.23% / 1.38%

The cells' switching is taken at release 2.1's, since the grade's cell area is
expected to end close to it. Every load grows by about the same factor, so the
current keeps its distribution over the grid, the queue macros' hot spot
included, and the drop rises in proportion to the current, by
142.1 / 113.6 = 1.25. The worst rail then drops 9.7 mV of the 14 mV allowed.
These figures scale release 2.1's measurement, whose macro currents rest on
abstract, typical-only SRAM models, so they are estimates. The grade's
sign-off IR check, in ``func`` and with the MBIST workload, measures them.

Sign-off measured 141.7 mW with the functional workload and 141.4 mW with
MBIST, and 1.22% / 1.33% and 1.21% / 1.33% of IR drop (run
``grade-signoff-1``). Its leakage of 2.3 mW matches the 2.35 mW above. Of
the routed grade's 2.28 mW of leakage at the typical corner, the macros draw
2.19 mW and the standard cells 0.09 mW (run ``grade-leakage-1``), so the
cells leak about half of the 0.16 mW estimated for them.
