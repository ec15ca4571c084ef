Hold endpoints by class
=======================

The layout as frozen (run ``final``) carried 9,548 hold buffers after the tree
and 3,149 more from the hold ECO, about 14% of its placed cells. This record
sorts the hold endpoints by cause, counts the buffers that repair put on each
class, and follows each fix.

Both layouts below come from the same synthesis netlist (62,269 cells) and the
same placement, built with ``make synth final``. The baseline is the flow of
commit b7b8eaa rebuilt, so its counts differ from those of run
``final``, which came from an older netlist. The tree is saved before repair
(``4_1_cts_tree.odb``) and timed in each mode's constraints (``func``,
``mbist``, ``shift``) at the slow and the fast corner, with placement
parasitics and clock reconvergence pessimism removal on. An endpoint counts
when its hold slack is under the flow's repair margin of 15 ps in some mode
and corner. Each hold buffer that repair added is followed through buffers
and logic to the register and macro pins that it reaches, and it is counted in
the first class of those pins in the order of the tables. The hold ECO ran
under the ``shift`` constraints on the flow's own extraction for both
corners, not on sign-off's.

Classes
-------

Scan, ``QN`` to ``SI``
  The chains were stitched by location before the tree, in 5 um bands, and
  neighbours hung on different clock leaves at 9,458 of some 14,300 links. A
  shift path has no logic, so the skew between two leaves, and the derate on
  the part of the tree that the two clocks do not share, decide its hold. The
  worst one (``shift``, fast corner) crossed from lane 3's tap to lane 0's,
  with 77 ps of skew and 10 ps of pessimism removed::

    Startpoint: u_lane3.u_engine.micro[21]$_SDFFE_PP0P_
    Endpoint: u_lane3.u_walker.g_copy[1].copy_addr[103]$_DFF_P_
                    15.4    0.7  259.2 ^ u_lane3.u_engine.micro[21]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3   16.3   37.1  296.3 v u_lane3.u_engine.micro[21]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                    16.3    0.1  296.3 v u_lane3.u_walker.g_copy[1].copy_addr[103]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
         5   53.3   29.4   22.0  155.2 ^ clkbuf_0_clock_tap_lane0/Y (BUFx12_ASAP7_75t_L)
         1    2.9   21.2   53.3  208.5 ^ u_lane3.u_walker.g_copy[1].u_copy_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                    12.2    1.4  336.3 ^ u_lane3.u_walker.g_copy[1].copy_addr[103]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -10.0  336.3   clock reconvergence pessimism
                                 -45.5   slack (VIOLATED)

SRAM inputs
  The buffer of each SRAM clock stood beside the tree and drove the whole
  wire to the macro. On the node A banks, at the die edge, that wire took
  227 ps with a 516 ps slew at the clock pin by the placement estimate (88 ps
  once routed), so no level of the branch was early enough, and the four node
  A banks were clocked within 16 ps of their registers instead of 80 ps ahead
  (``func``, fast corner, on the same tree with the chains reordered, which
  leaves the macros as they were)::

    Startpoint: u_lane0.u_engine.node_buffer[150]$_SDFFE_PP0P_
    Endpoint: u_lane0.u_node_a.u_ram
                    13.9    0.7  262.8 ^ u_lane0.u_engine.node_buffer[150]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                    28.3    0.8  363.2 ^ u_lane0.u_node_a.u_ram/wd_in[150] (fakeram7_256x256)
         1   62.4   15.4   20.4  153.5 ^ macro_clock_11/Y (BUFx12_ASAP7_75t_L)
                   515.6  227.6  381.2 ^ u_lane0.u_node_a.u_ram/clk (fakeram7_256x256)
                           50.0  425.9   library hold time
                                 -62.7   slack (VIOLATED)

Register-port crossings
  In ``shift`` both clocks are timed as one, and the ``reg_clk`` tree is
  delayed at its root by 13 to 17 buffers to meet ``core_clk``. The two trees
  share no cell, so the whole derate of both counts. None missed at the tree;
  the ECO pads them, since the flow's constraints leave these paths out.

North inputs
  The minimum input delay of the north ports is 0 from the mean register
  arrival. Their registers in the north strip see the clock later than the
  mean, and the derate of 5% early and late on about 450 ps of tree adds
  some 45 ps. The reference pin below stands for the mean, timed early; the
  capturing register is timed late (``func``, slow corner)::

    Startpoint: lkreq_data[147] (input port clocked by core_clk)
    Endpoint: u_ingress.request[147]$_DFF_P_
                    17.6    1.3  450.6 ^ u_lane0.u_walker.disp_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  450.6 v input external delay
                    12.5    0.1  481.7 v u_ingress.request[147]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    29.0    0.9  492.5 ^ u_ingress.request[147]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -28.6   slack (VIOLATED)

Functional paths
  Short paths between registers on different branches. Buffers that global
  routing added on endpoints that met hold at the tree are counted here too.

Before
------

Endpoints under 15 ps of hold slack before repair (of them, those under 0),
and hold buffers added at each step:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - After the tree
     - At global routing
     - Hold ECO
   * - scan ``QN`` to ``SI``
     - 3,178
     - 1,098
     - -45.5
     - 4,738
     - 3,363
     - 2,318
   * - SRAM inputs
     - 1,729
     - 1,148
     - -82.9
     - 5,344
     - 79
     - 3
   * - register-port crossings (``shift``)
     - 33
     - 0
     - +5.2
     - 0
     - 0
     - 55
   * - north inputs
     - 363
     - 179
     - -28.6
     - 944
     - 646
     - 0
   * - functional
     - 53
     - 6
     - -5.2
     - 113
     - 926
     - 170
   * - total
     - 5,356
     - 2,431
     -
     - 11,139
     - 5,014
     - 2,546

``func`` and ``mbist`` give the same endpoints, since the scan inputs are
checked in every mode; ``shift`` adds the crossings.

Fixes
-----

* Scan: once the tree is built, the ``core_clk`` flops of each chain are put
  in the order in which a walk of the tree reaches them, nearest load first,
  and the last flop stays next to the lockup latch. Each chain keeps its
  flops, latch and tail, so lengths (901 to 902), the lockup latches and the
  chain ends are as before, and no chain ends on a synchronizer. Leaf changes
  fell from 9,458 to 969, and the scan endpoints under the margin from 3,178
  to 31. ``make scan-shift`` passes on the routed netlist after the ECO.
* SRAM inputs: a second buffer at each macro drives its clock pin, so the long
  wire carries no macro load, and a macro still more than a delay buffer ahead
  of its aim gets one. The leads came to 70 to 104 ps at the slow corner once
  routed, and no SRAM input is under the margin before repair.
* Clock gates join the tap of the region where their registers are. Before,
  a gate joined the tap of the place where the placer had left it and was
  then moved to its registers: lane 3's copy gates hung on lane 0's tap at
  the end of a long wire, as in the scan path above, which deepened lane 0's
  tree and every tap that was delayed to meet it.
* With these, a trunk of two BUFx24 and taps balanced within one delay buffer,
  the mean insertion delay fell from 481 to 391 ps at the slow corner (see the
  run record Clock tree), which narrows every class that the derate widens.
* Hold repair keeps 120 ps of setup in hand. With no setup margin, global
  routing put hold buffers on endpoints whose long paths then set the worst
  setup slack.

After
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - After the tree
     - At global routing
     - Hold ECO
   * - scan ``QN`` to ``SI``
     - 31
     - 3
     - -14.4
     - 34
     - 36
     - 143
   * - SRAM inputs
     - 0
     - 0
     -
     - 1
     - 1
     - 1
   * - register-port crossings (``shift``)
     - 19
     - 0
     - +2.2
     - 0
     - 0
     - 43
   * - north inputs
     - 358
     - 295
     - -30.2
     - 636
     - 540
     - 6
   * - functional
     - 38
     - 6
     - -3.7
     - 68
     - 296
     - 140
   * - total
     - 446
     - 304
     -
     - 739
     - 873
     - 333

The flow and the ECO together add 1,945 hold buffers, 2.6% of the 74,603
placed cells, against 18,583 before.

Open
----

* The north inputs are now the largest class, and their count did not fall.
  Their minimum input delay is the specification's, counted from the mean
  arrival, so the derate on the tree and the lateness of the north-strip
  registers against the mean remain. Registers clocked earlier, or a minimum
  input delay agreed with the parser, would remove them; neither was tried.
* The ECO ran on the flow's own extraction. ``make signoff`` runs it on
  sign-off's parasitics, under which run ``final`` needed 3,149 buffers where
  the flow's extraction asked for 2,546 on the baseline; the figure for the
  new layout under sign-off's parasitics was not measured.
* The scan-input hold in ``shift`` at the ECO (143 buffers) was not traced
  further; it sits at the leaf changes that the reorder leaves.

Release-1
---------

Run ``release-1`` carries 2,617 hold buffers (1,257 after the tree, 965 at
global routing, 395 in the hold ECO), over the specification's 2,500. Between
the clock rework and the release, the port buffers were made dont_touch ahead
of placement and moved back to their pins, and the queue macros were lifted
14 um. The same classification on the release tree (its saved tree before
repair, all three modes, both corners, placement parasitics, pessimism
removal on) gives:

.. list-table::
   :header-rows: 1

   * - Class
     - after the tree, release-1 / rework
     - at global routing
     - hold ECO
   * - scan ``QN`` to ``SI``
     - 46 / 34
     - 43 / 36
     - 253 / 143
   * - SRAM inputs
     - 0 / 1
     - 3 / 1
     - 16 / 1
   * - register-port crossings
     - 0 / 0
     - 0 / 0
     - 32 / 43
   * - north inputs
     - 1,169 / 636
     - 641 / 540
     - 1 / 6
   * - functional
     - 42 / 68
     - 278 / 296
     - 93 / 140
   * - total
     - 1,257 / 739
     - 965 / 873
     - 395 / 333

The north inputs account for 629 of the 672 more buffers. The 414 north input
buffers now stay the cell that port buffering chose, ``BUFx3_ASAP7_75t_SL``,
where repair had turned 396 of them into ``BUFx2_ASAP7_75t_R``; the SLVT cell
is about twice as fast, and the mean data path from a north port to its
register fell from 77 to 56 ps at the slow corner. The worst path, ``func``,
slow corner, tree before repair::

  release:  0.0  336.8 v input external delay            (ref u_lane2.u_engine.micro[7]/CLK)
            19.2  356.8 v input631/Y (BUFx3_ASAP7_75t_SL)
                  389.0 ^ u_ingress.request[128]$_DFF_P_/CLK      hold 8.8   slack -49.9
  rework:   0.0  351.0 v input external delay            (ref u_lane3.u_walker.disp_q[100]/CLK)
            41.3  394.1 v input471/Y (BUFx2_ASAP7_75t_R)
                  395.7 ^ u_ingress.request[128]$_DFF_P_/CLK      hold 3.0   slack -11.3

Hold repair alone on a copy of the release tree (1,254 buffers, against the
flow's 1,257) gave 967 with the north input buffers swapped to
``BUFx2_ASAP7_75t_R``, 852 with the delay buffer of the north tap bypassed,
and 594 with both, with setup on the tree unchanged. None of these trials was
carried through routing or sign-off, so the hold-buffer figure stays open in
``signoff/pending``. The ECO column is not like for like: the release ECO
read sign-off's extraction and the rework's the flow's own.

Release-2
---------

Input ports now get ``BUFx2_ASAP7_75t_R`` as their port buffer
(``EXI_INPUT_PORT_BUFFER`` in the flow configuration), and outputs keep the
cell that port buffering chooses. The buffers stay dont_touch at their pins,
so this is the cell that the north inputs keep to the end; the cause is the
one measured above, and the trial on the release tree had given 967 buffers
after the tree instead of 1,254. The north tap's delay buffer was not
bypassed: it would have moved the north strip one delay buffer ahead of the
other taps, against a sign-off skew of 56 ps under the specification's 60.

``make hold-buffers`` counts the buffers of the routed design before the
hold ECO and after it, each by the class of the pins that it reaches and the
pin or port that drives it. Functional takes the register-port crossings
here, since the database does not say which clock a register takes, so the
classes are coarser than in the tables above. In run ``release-2``
(``make signoff`` from a clean checkout of commit 17846c3):

.. list-table::
   :header-rows: 1

   * - Class
     - Flow
     - Hold ECO
     - Total
   * - scan input
     - 84
     - 215
     - 299
   * - SRAM input
     - 0
     - 7
     - 7
   * - input port ``lkreq_data``
     - 759
     - 0
     - 759
   * - input port ``cmd_data``
     - 91
     - 0
     - 91
   * - functional and crossings
     - 720
     - 171
     - 891
   * - total
     - 1,654
     - 393
     - 2,047

The flow inserts 767 after the tree (against 1,257 in release-1) and 887 at
global routing (965), and the ECO 393 (395): 2,047 in all against 2,617,
inside the specification's 2,000 from the flow and 500 from the ECO. Setup
at SS in ``func`` stays at +190 ps. The lookup inputs remain the largest
class, for the reason given above, and the functional class grows at global
routing, where the clock wires' estimate changes the skew between branches.

The check fails on a placed database (no hold buffers) and on the two
databases swapped (``make hold-buffers-cases``).
