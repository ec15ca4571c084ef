Release 2.0 (release-2)
=======================

Release 2.0 is the layout that ``make signoff`` builds from a clean checkout
of commit 17846c3 with ``build/`` empty, on 8 threads, in 72 minutes:
synthesis, the flow to GDS, sign-off's extraction for the hold ECO, the ECO,
the full sign-off runs of ``signoff/exi.toml`` and of its MBIST variant, the
project's own checks on the routed netlist and the hand-off views. It differs
from release 1.0 in one flow setting: the input ports' buffers are the RVT
``BUFx2`` (run record Hold endpoints by class, section Release-2), which
brings the hold buffers inside the specification's budget. The routed DEF is
byte for byte the one that the same commit built in the working build, whose
sign-off runs recorded the figures in ``runs/signoff.csv`` with ``--record``.

The clean checkout stood outside the project's folder, where the sign-off
command finds no locked limits to compare with, so its ``lock`` check was not
applicable there. ``signoff lock`` in the working checkout at the same commit
gives LOCK PASS, and the release run below, made there on the identical
layout, ran the lock check.

.. image:: release_2.png
   :width: 900

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - setup slack, SS, func / mbist / shift
     - +190 / +195 / +795 ps
     - +190 / +190 / +726 ps
   * - hold slack, FF / SS
     - +17.6 / +44.3 ps
     - +17.5 / +47.0 ps
   * - clock skew / mean latency, SS (sign-off)
     - 56 / 351 ps
     - 55 / 376 ps (own check on the flow extraction: 46 / 399 ps)
   * - IR drop VDD / VSS, func
     - 0.97% / 1.07%
     - 0.98% / 1.11%
   * - IR drop VDD / VSS, full MBIST
     - 0.97% / 1.07%
     - 0.98% / 1.10%
   * - power, functional workload
     - 113.0 mW (macros 94.7)
     - 113.5 mW (macros 94.7)
   * - hold buffers after the tree / at global routing / ECO
     - 1,257 / 965 / 395 (2,617)
     - 767 / 887 / 393 (2,047)
   * - global-route overflow after repair
     - 7 gcell edges
     - 8 gcell edges
   * - placed cells, cell area, utilization
     - 76,025, 11,418 um2, 53.2%
     - 75,854, 11,428 um2, 53.2%
   * - SLVT share
     - 4.2%
     - 4.0%
   * - DRC, LVS, routing
     - clean
     - clean

The sign-off figures for IR per rail come from the working build's runs of
the same layout; the clean run's report gives the same worst figure
(1.106%).

Sign-off report
---------------

``make signoff``, clean checkout::

  PASS  lvs          7 of 7 items passed, 323 s
  PASS  electrical   19 of 19 items passed, 664 s
  PASS  slack        54 of 54 items passed, 666 s
  PASS  gatesim      24 of 24 items passed, 1026 s
  PASS  ir           2 of 2 items passed, 1042 s
  PASS  routing      6 of 6 items passed, 1088 s
  PASS  clocks       24 of 24 items passed, 1330 s
  PASS  drc          3 of 3 items passed, 1520 s
  PASS  mutants      2 of 2 items passed, 1620 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff run signoff/exi_mbist.toml
  PASS  ir           2 of 2 items passed, 1061 s
  PASS  gatesim      24 of 24 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  mutants      2 of 2 items passed, 1794 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi_mbist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

::

  PASS scan shift: 16 chains of 901 to 902 flops shift their pattern intact
  PASS four-state (RTL): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS four-state (6_final.v): 4003 checks over 3000 core cycles, 157 lookups, 157 responses, 58 commands, 58 notices, no unknown control output
  PASS slvt share: 2998 of 75854 cells SLVT (4.0%), limit 28%
  PASS utilization: 53.2% (cells 11428, taps 228, macros 28722 um2 over a core of 75848 um2), starting 52%, +1.2 points since
  PASS clock tree: skew 46 ps, mean insertion 399 ps at SS
  PASS hold buffers from the flow: 1654, at most 2000
  PASS hold buffers from the eco: 393, at most 500
  PASS corner views: every clock-to-output arc is faster in the fast view

Release run
-----------

``signoff run signoff/exi.toml --release``, in the working checkout on the
identical layout, with its own output folder::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        54 of 54 items passed, 534 s
  PASS  drc          3 of 3 items passed, 1573 s
  PASS  mutants      2 of 2 items passed, 1624 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS exi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``make ci``) passed 6 of 6 steps on a clean clone of commit a740efa in
9.7 minutes on 4 threads, with an empty home folder.

Worst paths
-----------

The worst setup and hold path of each mode at the slow and fast corners,
written by ``make worst-paths SIGNOFF_RUN=build/signoff/exi`` from the full
sign-off run of ``signoff/exi.toml`` in the working build (SIGNOFF PASS exi:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults). That
build's routed DEF is byte for byte the release's (the same sha256 as the
clean checkout's), and every slack below equals the figure that the release
run above recorded. The functional and MBIST modes have the same worst
paths, and the shift mode's worst hold paths are the functional ones. The
slowest path at the slow corner runs from a node bank's read data through
the walker's field compare, with 1,012.5 ps between the macro's clock pin
and the register.

Worst paths of sign-off run ``exi`` (verdict PASS), from the slack check's reports in ``build/signoff/exi/timing/MODE/CORNER/``. The report lines give times in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack
     - Startpoint
     - Endpoint
   * - func
     - slow (SS)
     - setup
     - +190.0 ps
     - ``u_lane1.u_node_b.u_ram``
     - ``u_lane1.u_walker.g_bank[1].fields_equal_q$_DFF_P_``
   * - func
     - slow (SS)
     - hold
     - +47.0 ps
     - ``u_ingress.wait_released[0]$_SDFFE_PP0P_``
     - ``u_ingress.pending_tail[1]$_DFFE_PP_``
   * - func
     - fast (FF)
     - setup
     - +407.9 ps
     - ``u_lane3.u_walker.g_copy[1].copy_addr[19]$_DFF_P_``
     - ``scan_lockup_13``
   * - func
     - fast (FF)
     - hold
     - +17.5 ps
     - ``u_ingress.request[91]$_DFF_P_``
     - ``u_ingress.stage1_remote_addr[73]$_DFF_P_``
   * - mbist
     - slow (SS)
     - setup
     - +190.0 ps
     - ``u_lane1.u_node_b.u_ram``
     - ``u_lane1.u_walker.g_bank[1].fields_equal_q$_DFF_P_``
   * - mbist
     - slow (SS)
     - hold
     - +47.0 ps
     - ``u_ingress.wait_released[0]$_SDFFE_PP0P_``
     - ``u_ingress.pending_tail[1]$_DFFE_PP_``
   * - mbist
     - fast (FF)
     - setup
     - +407.9 ps
     - ``u_lane3.u_walker.g_copy[1].copy_addr[19]$_DFF_P_``
     - ``scan_lockup_13``
   * - mbist
     - fast (FF)
     - hold
     - +17.5 ps
     - ``u_ingress.request[91]$_DFF_P_``
     - ``u_ingress.stage1_remote_addr[73]$_DFF_P_``
   * - shift
     - slow (SS)
     - setup
     - +725.9 ps
     - ``u_bist.fail$_SDFFE_PP0P_``
     - ``bist_fail``
   * - shift
     - slow (SS)
     - hold
     - +47.0 ps
     - ``u_ingress.wait_released[0]$_SDFFE_PP0P_``
     - ``u_ingress.pending_tail[1]$_DFFE_PP_``
   * - shift
     - fast (FF)
     - setup
     - +952.7 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - fast (FF)
     - hold
     - +17.5 ps
     - ``u_ingress.request[91]$_DFF_P_``
     - ``u_ingress.stage1_remote_addr[73]$_DFF_P_``

func, setup at the slow corner (SS), path group core_clk: launched at 328.5 ps, 1012.5 ps from the startpoint through 14 cells to the endpoint, arriving at 1341.0 ps against 1531.0 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                  0.0308    0.0031    0.3285 ^ u_lane1.u_node_b.u_ram/clk (fakeram7_256x256)
  11   12.5425    0.0123    0.2398    0.5683 v u_lane1.u_node_b.u_ram/rd_out[127] (fakeram7_256x256)
   5    3.9857    0.0488    0.0655    0.6339 v u_lane1._3331_/Y (AO21x1_ASAP7_75t_R)
  ...
   1    1.2498    0.0269    0.0735    1.1338 v u_lane1.u_walker._6694_/Y (AO332x1_ASAP7_75t_R)
  ...
                  0.0506    0.0031    1.3410 ^ u_lane1.u_walker.g_bank[1].fields_equal_q$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                      1.3410   data arrival time
                            1.2500    1.2500   clock core_clk (rise edge)
                            0.0000    1.2500   clock source latency
  ...
                  0.0097    0.0002    1.5940 ^ u_lane1.u_walker.g_bank[1].fields_equal_q$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                           -0.0400    1.5540   clock uncertainty
                            0.0224    1.5764   clock reconvergence pessimism
                           -0.0454    1.5310   library setup time
                                      1.5310   data required time
                                      0.1900   slack (MET)

func, hold at the slow corner (SS), path group core_clk: launched at 340.0 ps, 61.8 ps from the startpoint directly to the endpoint, arriving at 401.8 ps against 354.8 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0234    0.0005    0.3400 ^ u_ingress.wait_released[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
  5    4.7019    0.0533    0.0617    0.4016 v u_ingress.wait_released[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                 0.0533    0.0002    0.4018 v u_ingress.pending_tail[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.4018   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0271    0.0006    0.3892 ^ u_ingress.pending_tail[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3992   clock uncertainty
                          -0.0493    0.3500   clock reconvergence pessimism
                           0.0048    0.3548   library hold time
                                     0.3548   data required time
                                     0.0470   slack (MET)

func, setup at the fast corner (FF), path group core_clk: launched at 278.4 ps, 170.0 ps from the startpoint through 4 cells to the endpoint, arriving at 448.4 ps against 856.4 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0105    0.0011    0.2784 ^ u_lane3.u_walker.g_copy[1].copy_addr[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  3    5.7492    0.0440    0.0559    0.3343 ^ u_lane3.u_walker.g_copy[1].copy_addr[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  1    6.3049    0.0305    0.0298    0.3830 ^ rebuffer14189/Y (INVx2_ASAP7_75t_SL)
  ...
                 0.0867    0.0248    0.4484 ^ scan_lockup_13/D (DLLx1_ASAP7_75t_R)
                                     0.4484   data arrival time
                           0.6250    0.6250   clock core_clk (fall edge)
                           0.0000    0.6250   clock source latency
  ...
                 0.0068    0.0009    0.8706 v scan_lockup_13/CLK (DLLx1_ASAP7_75t_R)
                          -0.0400    0.8306   clock uncertainty
                           0.0258    0.8564   clock reconvergence pessimism
                           0.0000    0.8564   time borrowed from endpoint
                                     0.8564   data required time
                                     0.4079   slack (MET)

func, hold at the fast corner (FF), path group core_clk: launched at 222.1 ps, 34.7 ps from the startpoint directly to the endpoint, arriving at 256.8 ps against 239.3 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0139    0.0011    0.2221 ^ u_ingress.request[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.8445    0.0135    0.0347    0.2568 v u_ingress.request[91]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0135    0.0000    0.2568 v u_ingress.stage1_remote_addr[73]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2568   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0158    0.0013    0.2539 ^ u_ingress.stage1_remote_addr[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2639   clock uncertainty
                          -0.0315    0.2324   clock reconvergence pessimism
                           0.0070    0.2393   library hold time
                                     0.2393   data required time
                                     0.0175   slack (MET)

mbist, setup at the slow corner (SS), path group core_clk: launched at 328.5 ps, 1012.5 ps from the startpoint through 14 cells to the endpoint, arriving at 1341.0 ps against 1531.0 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                  0.0308    0.0031    0.3285 ^ u_lane1.u_node_b.u_ram/clk (fakeram7_256x256)
  11   12.5425    0.0123    0.2398    0.5683 v u_lane1.u_node_b.u_ram/rd_out[127] (fakeram7_256x256)
   5    3.9857    0.0488    0.0655    0.6339 v u_lane1._3331_/Y (AO21x1_ASAP7_75t_R)
  ...
   1    1.2498    0.0269    0.0735    1.1338 v u_lane1.u_walker._6694_/Y (AO332x1_ASAP7_75t_R)
  ...
                  0.0506    0.0031    1.3410 ^ u_lane1.u_walker.g_bank[1].fields_equal_q$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                      1.3410   data arrival time
                            1.2500    1.2500   clock core_clk (rise edge)
                            0.0000    1.2500   clock source latency
  ...
                  0.0097    0.0002    1.5940 ^ u_lane1.u_walker.g_bank[1].fields_equal_q$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                           -0.0400    1.5540   clock uncertainty
                            0.0224    1.5764   clock reconvergence pessimism
                           -0.0454    1.5310   library setup time
                                      1.5310   data required time
                                      0.1900   slack (MET)

mbist, hold at the slow corner (SS), path group core_clk: launched at 340.0 ps, 61.8 ps from the startpoint directly to the endpoint, arriving at 401.8 ps against 354.8 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0234    0.0005    0.3400 ^ u_ingress.wait_released[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
  5    4.7019    0.0533    0.0617    0.4016 v u_ingress.wait_released[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                 0.0533    0.0002    0.4018 v u_ingress.pending_tail[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.4018   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0271    0.0006    0.3892 ^ u_ingress.pending_tail[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3992   clock uncertainty
                          -0.0493    0.3500   clock reconvergence pessimism
                           0.0048    0.3548   library hold time
                                     0.3548   data required time
                                     0.0470   slack (MET)

mbist, setup at the fast corner (FF), path group core_clk: launched at 278.4 ps, 170.0 ps from the startpoint through 4 cells to the endpoint, arriving at 448.4 ps against 856.4 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0105    0.0011    0.2784 ^ u_lane3.u_walker.g_copy[1].copy_addr[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  3    5.7492    0.0440    0.0559    0.3343 ^ u_lane3.u_walker.g_copy[1].copy_addr[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  1    6.3049    0.0305    0.0298    0.3830 ^ rebuffer14189/Y (INVx2_ASAP7_75t_SL)
  ...
                 0.0867    0.0248    0.4484 ^ scan_lockup_13/D (DLLx1_ASAP7_75t_R)
                                     0.4484   data arrival time
                           0.6250    0.6250   clock core_clk (fall edge)
                           0.0000    0.6250   clock source latency
  ...
                 0.0068    0.0009    0.8706 v scan_lockup_13/CLK (DLLx1_ASAP7_75t_R)
                          -0.0400    0.8306   clock uncertainty
                           0.0258    0.8564   clock reconvergence pessimism
                           0.0000    0.8564   time borrowed from endpoint
                                     0.8564   data required time
                                     0.4079   slack (MET)

mbist, hold at the fast corner (FF), path group core_clk: launched at 222.1 ps, 34.7 ps from the startpoint directly to the endpoint, arriving at 256.8 ps against 239.3 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0139    0.0011    0.2221 ^ u_ingress.request[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.8445    0.0135    0.0347    0.2568 v u_ingress.request[91]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0135    0.0000    0.2568 v u_ingress.stage1_remote_addr[73]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2568   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0158    0.0013    0.2539 ^ u_ingress.stage1_remote_addr[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2639   clock uncertainty
                          -0.0315    0.2324   clock reconvergence pessimism
                           0.0070    0.2393   library hold time
                                     0.2393   data required time
                                     0.0175   slack (MET)

shift, setup at the slow corner (SS), path group path delay: launched at 0.0 ps, 524.1 ps from the startpoint through 8 cells to the endpoint, arriving at 524.1 ps against 1250.0 ps required::

                 0.0277    0.0000    0.0000 ^ u_bist.fail$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  4    4.5619    0.0843    0.1169    0.1169 ^ u_bist.fail$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  1    6.4445    0.1029    0.0668    0.2318 ^ rebuffer15097/Y (INVx1_ASAP7_75t_R)
  1   10.9187    0.0557    0.0836    0.3154 ^ load_slew11570/Y (BUFx4_ASAP7_75t_R)
  ...
                 0.0187    0.0005    0.5241 v bist_fail (out)
                                     0.5241   data arrival time
                           1.2500    1.2500   max_delay
                           0.0000    1.2500   output external delay
                                     1.2500   data required time
                                     0.7259   slack (MET)

shift, hold at the slow corner (SS), path group core_clk: launched at 340.0 ps, 61.8 ps from the startpoint directly to the endpoint, arriving at 401.8 ps against 354.8 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0234    0.0005    0.3400 ^ u_ingress.wait_released[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
  5    4.7019    0.0533    0.0617    0.4016 v u_ingress.wait_released[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                 0.0533    0.0002    0.4018 v u_ingress.pending_tail[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.4018   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0271    0.0006    0.3892 ^ u_ingress.pending_tail[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3992   clock uncertainty
                          -0.0493    0.3500   clock reconvergence pessimism
                           0.0048    0.3548   library hold time
                                     0.3548   data required time
                                     0.0470   slack (MET)

shift, setup at the fast corner (FF), path group path delay: launched at 255.4 ps, 23.0 ps from the startpoint through 1 cell to the endpoint, arriving at 278.4 ps against 1231.1 ps required::

                           0.0000    0.2547 ^ input external delay
  1    0.7194    0.0061    0.0007    0.2554 ^ core_rst_n (in)
  1    5.5817    0.0213    0.0186    0.2740 ^ input599/Y (BUFx2_ASAP7_75t_R)
                 0.0244    0.0044    0.2784 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.2784   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0189    1.2311   library setup time
                                     1.2311   data required time
                                     0.9527   slack (MET)

shift, hold at the fast corner (FF), path group core_clk: launched at 222.1 ps, 34.7 ps from the startpoint directly to the endpoint, arriving at 256.8 ps against 239.3 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0139    0.0011    0.2221 ^ u_ingress.request[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.8445    0.0135    0.0347    0.2568 v u_ingress.request[91]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0135    0.0000    0.2568 v u_ingress.stage1_remote_addr[73]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2568   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0158    0.0013    0.2539 ^ u_ingress.stage1_remote_addr[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2639   clock uncertainty
                          -0.0315    0.2324   clock reconvergence pessimism
                           0.0070    0.2393   library hold time
                                     0.2393   data required time
                                     0.0175   slack (MET)

Hand-off
--------

``make handoff`` wrote every view from this run (``build/exi/handoff``): the
GDS with fill (138.7 MB), the DEF that LVS read, the integration netlist,
slow and fast SPEF from sign-off's extraction, the abstract, the slow and
fast timing views (``core_clk`` to ``lkrsp_valid`` 559.8 ps slow, 323.9 ps
fast; every one of the 137 clock-to-output arcs faster in the fast view), the
three mode constraint files, the pin order and the bump map. Written again
with the libraries that sign-off timed each corner with (integration notes,
section Timing views), from the working build's full sign-off run of the
identical layout, the views are unchanged: every timing table, the three
constraint files, the netlist, the DEF and the abstract are the same, and the
SPEF files differ only in their date line.

Port buffer of ntf_ready
------------------------

The buffer of ``ntf_ready`` (``input780``, the RVT ``BUFx2``) stands next to
its pin in release 2.0, not 33 um from it. The pin is on M5 at the north edge
(x = 295.452 um, y = 232.698 um), among the 284 command and notice pins,
which stand 0.545 um apart. ``port_buffers_at_pins.tcl`` moves each buffer
whose port net is dont_touch onto its pin after global placement, with the
status PLACED, and detailed placement then puts it on a row. The two top rows
run the full width of the die up to its edge and hold the port buffers of the
neighbouring pins. There is no placement blockage in the layout, and the
nearest macro (``u_lane1.u_node_a.u_ram``) ends 49.6 um below the pin.
Distances are from the pin's centre to the buffer's centre:

.. list-table::
   :header-rows: 1

   * - Stage
     - Buffer's corner (um)
     - Distance from the pin
   * - ``3_3_place_gp``, moved to the pin
     - 295.317, 232.470 (top row)
     - 0.09 um
   * - ``3_5_place_dp``, legalized
     - 294.300, 232.200 (one row lower)
     - 1.08 um (1.02 um west, 0.36 um south)
   * - ``4_cts``, ``5_1_grt``, ``6_final_before_eco``, ``6_final``
     - unchanged
     - 1.08 um

No port buffer of the release lies further than 2.5 um from its pin
(``bist_fail``), apart from the clock trunk's first buffer on ``core_clk``,
which the clock trunk script places 7.2 um from it. The buffer drives one inverter
of repair, ``rebuffer10457``, 20.6 um west of it on the same row.

The 33 um belong to an earlier layout, the first with the port buffers moved
to their pins (commit 2efc4f8, before release 1.0). There the buffer
(``input620``, an SLVT ``BUFx3``) was 1.6 um from its pin after detailed
placement, as here, and drove a single buffer 110 um to the west. After the
clock tree stage, whose timing repair (``post_cts.tcl``) is the only step
there that changes a data net, it drove an inverter of repair at
x = 262.8 um and stood beside it, at x = 263.4 um one row lower: 31.9 um from
its pin (32.5 um along x and y), and so to the end of the flow. None of that
stage's legalization runs moved a cell by more than 20.7 um, the buffer's old
site stayed empty and its neighbours moved by 0.2 um at most, so repair moved
it, not legalization. The buffer was dont_touch, which keeps a cell from being
resized or removed but not from being moved, and its status was PLACED, as
it still is. Nothing in the flow holds the port buffers at their pins after
detailed placement, so a later repair can move them again.

Fix for the next full layout: once detailed placement has put the port
buffers on rows, the placement hook sets each of them LOCKED, so that repair
and the later legalization runs leave them in place, and the placement check
fails when a port buffer other than a clock's lies more than 3 um from its
pin, at the placed and at the final stage. That the router's repair keeps a
LOCKED cell in place is to be confirmed in that layout. The layout scripts of
release 2.0 are unchanged.

Open
----

Every check of the sign-off command passes for ``exi`` and for its MBIST
variant, and so do the project's own checks, the hold-buffer budget now
among them. One figure of the specification that no check measures is
missed and stands in ``signoff/pending``, so the design is not signed off on
every target: the global-route overflow after repair (8 gcell edges, each
over by one track with free tracks left, detailed route clean; run record
Global-route overflow after repair). The IR and MBIST figures rest on
abstract, typical-only SRAM models and are estimates.
