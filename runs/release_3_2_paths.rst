Worst paths of sign-off run ``exi_1g`` in run ``release-3.2`` (verdict PASS), written by ``make worst-paths`` (``scripts/worst_paths.py``) from the slack check's reports. The report lines give times in ns.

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
     - +107.0 ps
     - ``ntf_ready``
     - ``u_cmd.ntf_data[21]$_SDFFE_PP0P_``
   * - func
     - slow (SS)
     - hold
     - +48.2 ps
     - ``u_cmd.command[168]$_DFFE_PP_``
     - ``u_cmd.command[189]$_DFFE_PP_``
   * - func
     - fast (FF)
     - setup
     - +263.4 ps
     - ``ntf_ready``
     - ``u_cmd.ntf_data[40]$_SDFFE_PP0P_``
   * - func
     - fast (FF)
     - hold
     - +18.0 ps
     - ``u_timer.wheel_wdata[3]$_SDFFE_PP0P_``
     - ``u_timer.cursor[3]$_SDFFE_PP0P_``
   * - mbist
     - slow (SS)
     - setup
     - +107.0 ps
     - ``ntf_ready``
     - ``u_cmd.ntf_data[21]$_SDFFE_PP0P_``
   * - mbist
     - slow (SS)
     - hold
     - +48.2 ps
     - ``u_cmd.command[168]$_DFFE_PP_``
     - ``u_cmd.command[189]$_DFFE_PP_``
   * - mbist
     - fast (FF)
     - setup
     - +263.4 ps
     - ``ntf_ready``
     - ``u_cmd.ntf_data[40]$_SDFFE_PP0P_``
   * - mbist
     - fast (FF)
     - hold
     - +18.0 ps
     - ``u_timer.wheel_wdata[3]$_SDFFE_PP0P_``
     - ``u_timer.cursor[3]$_SDFFE_PP0P_``
   * - shift
     - slow (SS)
     - setup
     - +782.2 ps
     - ``u_bist.fail$_SDFFE_PP0P_``
     - ``bist_fail``
   * - shift
     - slow (SS)
     - hold
     - +48.2 ps
     - ``u_cmd.command[168]$_DFFE_PP_``
     - ``u_cmd.command[189]$_DFFE_PP_``
   * - shift
     - fast (FF)
     - setup
     - +969.8 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - fast (FF)
     - hold
     - +18.0 ps
     - ``u_timer.wheel_wdata[3]$_SDFFE_PP0P_``
     - ``u_timer.cursor[3]$_SDFFE_PP0P_``

func, setup at the slow corner (SS), path group core_clk: launched at 848.8 ps, 302.4 ps from the startpoint through 10 cells to the endpoint, arriving at 1151.2 ps against 1258.1 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                            0.4750    0.8477 v input external delay
   1    0.6440    0.0128    0.0011    0.8488 v ntf_ready (in)
   1    2.3384    0.0194    0.0349    0.8836 v input620/Y (BUFx2_ASAP7_75t_R)
  ...
   9    7.9806    0.0249    0.0407    0.9901 v remap15009/Y (OR2x6_ASAP7_75t_SL)
  ...
  24   14.8841    0.0437    0.0363    1.0538 v rebuffer15793/Y (BUFx3_ASAP7_75t_SL)
   1    1.1856    0.0304    0.0791    1.1329 v u_cmd._2206_/Y (OA332x1_ASAP7_75t_R)
  ...
                  0.0235    0.0001    1.1512 ^ u_cmd.ntf_data[21]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                      1.1512   data arrival time
                            1.0000    1.0000   clock core_clk (rise edge)
                            0.0000    1.0000   clock source latency
  ...
                  0.0226    0.0005    1.3334 ^ u_cmd.ntf_data[21]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           -0.0400    1.2934   clock uncertainty
                            0.0000    1.2934   clock reconvergence pessimism
                           -0.0352    1.2581   library setup time
                                      1.2581   data required time
                                      0.1070   slack (MET)

func, hold at the slow corner (SS), path group core_clk: launched at 320.5 ps, 68.2 ps from the startpoint directly to the endpoint, arriving at 388.7 ps against 340.4 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0305    0.0019    0.3205 ^ u_cmd.command[168]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  3    2.4350    0.0407    0.0681    0.3885 v u_cmd.command[168]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 0.0407    0.0001    0.3887 v u_cmd.command[189]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.3887   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0354    0.0025    0.3725 ^ u_cmd.command[189]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3825   clock uncertainty
                          -0.0514    0.3312   clock reconvergence pessimism
                           0.0093    0.3404   library hold time
                                     0.3404   data required time
                                     0.0482   slack (MET)

func, setup at the fast corner (FF), path group core_clk: launched at 713.8 ps, 174.8 ps from the startpoint through 10 cells to the endpoint, arriving at 888.6 ps against 1151.9 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                            0.4750    0.7132 ^ input external delay
   1    0.7146    0.0061    0.0006    0.7138 ^ ntf_ready (in)
   1    2.8296    0.0116    0.0161    0.7299 ^ input620/Y (BUFx2_ASAP7_75t_R)
  ...
   9    9.3368    0.0149    0.0266    0.7976 ^ remap15009/Y (OR2x6_ASAP7_75t_SL)
  ...
  31   23.1557    0.0330    0.0305    0.8372 v remap13913/Y (OR2x4_ASAP7_75t_SL)
   1    1.4414    0.0158    0.0431    0.8802 v u_cmd._2104_/Y (OA332x1_ASAP7_75t_R)
  ...
                  0.0130    0.0001    0.8886 ^ u_cmd.ntf_data[40]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                      0.8886   data arrival time
                            1.0000    1.0000   clock core_clk (rise edge)
                            0.0000    1.0000   clock source latency
  ...
                  0.0197    0.0010    1.2083 ^ u_cmd.ntf_data[40]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           -0.0400    1.1683   clock uncertainty
                            0.0000    1.1683   clock reconvergence pessimism
                           -0.0164    1.1519   library setup time
                                      1.1519   data required time
                                      0.2634   slack (MET)

func, hold at the fast corner (FF), path group core_clk: launched at 205.8 ps, 37.1 ps from the startpoint directly to the endpoint, arriving at 242.9 ps against 224.9 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0188    0.0010    0.2058 ^ u_timer.wheel_wdata[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  2    1.0745    0.0150    0.0370    0.2428 v u_timer.wheel_wdata[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0150    0.0000    0.2429 v u_timer.cursor[3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2429   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0221    0.0020    0.2358 ^ u_timer.cursor[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2458   clock uncertainty
                          -0.0289    0.2168   clock reconvergence pessimism
                           0.0080    0.2249   library hold time
                                     0.2249   data required time
                                     0.0180   slack (MET)

mbist, setup at the slow corner (SS), path group core_clk: launched at 848.8 ps, 302.4 ps from the startpoint through 10 cells to the endpoint, arriving at 1151.2 ps against 1258.1 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                            0.4750    0.8477 v input external delay
   1    0.6440    0.0128    0.0011    0.8488 v ntf_ready (in)
   1    2.3384    0.0194    0.0349    0.8836 v input620/Y (BUFx2_ASAP7_75t_R)
  ...
   9    7.9806    0.0249    0.0407    0.9901 v remap15009/Y (OR2x6_ASAP7_75t_SL)
  ...
  24   14.8841    0.0437    0.0363    1.0538 v rebuffer15793/Y (BUFx3_ASAP7_75t_SL)
   1    1.1856    0.0304    0.0791    1.1329 v u_cmd._2206_/Y (OA332x1_ASAP7_75t_R)
  ...
                  0.0235    0.0001    1.1512 ^ u_cmd.ntf_data[21]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                      1.1512   data arrival time
                            1.0000    1.0000   clock core_clk (rise edge)
                            0.0000    1.0000   clock source latency
  ...
                  0.0226    0.0005    1.3334 ^ u_cmd.ntf_data[21]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           -0.0400    1.2934   clock uncertainty
                            0.0000    1.2934   clock reconvergence pessimism
                           -0.0352    1.2581   library setup time
                                      1.2581   data required time
                                      0.1070   slack (MET)

mbist, hold at the slow corner (SS), path group core_clk: launched at 320.5 ps, 68.2 ps from the startpoint directly to the endpoint, arriving at 388.7 ps against 340.4 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0305    0.0019    0.3205 ^ u_cmd.command[168]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  3    2.4350    0.0407    0.0681    0.3885 v u_cmd.command[168]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 0.0407    0.0001    0.3887 v u_cmd.command[189]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.3887   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0354    0.0025    0.3725 ^ u_cmd.command[189]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3825   clock uncertainty
                          -0.0514    0.3312   clock reconvergence pessimism
                           0.0093    0.3404   library hold time
                                     0.3404   data required time
                                     0.0482   slack (MET)

mbist, setup at the fast corner (FF), path group core_clk: launched at 713.8 ps, 174.8 ps from the startpoint through 10 cells to the endpoint, arriving at 888.6 ps against 1151.9 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                            0.4750    0.7132 ^ input external delay
   1    0.7146    0.0061    0.0006    0.7138 ^ ntf_ready (in)
   1    2.8296    0.0116    0.0161    0.7299 ^ input620/Y (BUFx2_ASAP7_75t_R)
  ...
   9    9.3368    0.0149    0.0266    0.7976 ^ remap15009/Y (OR2x6_ASAP7_75t_SL)
  ...
  31   23.1557    0.0330    0.0305    0.8372 v remap13913/Y (OR2x4_ASAP7_75t_SL)
   1    1.4414    0.0158    0.0431    0.8802 v u_cmd._2104_/Y (OA332x1_ASAP7_75t_R)
  ...
                  0.0130    0.0001    0.8886 ^ u_cmd.ntf_data[40]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                      0.8886   data arrival time
                            1.0000    1.0000   clock core_clk (rise edge)
                            0.0000    1.0000   clock source latency
  ...
                  0.0197    0.0010    1.2083 ^ u_cmd.ntf_data[40]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           -0.0400    1.1683   clock uncertainty
                            0.0000    1.1683   clock reconvergence pessimism
                           -0.0164    1.1519   library setup time
                                      1.1519   data required time
                                      0.2634   slack (MET)

mbist, hold at the fast corner (FF), path group core_clk: launched at 205.8 ps, 37.1 ps from the startpoint directly to the endpoint, arriving at 242.9 ps against 224.9 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0188    0.0010    0.2058 ^ u_timer.wheel_wdata[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  2    1.0745    0.0150    0.0370    0.2428 v u_timer.wheel_wdata[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0150    0.0000    0.2429 v u_timer.cursor[3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2429   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0221    0.0020    0.2358 ^ u_timer.cursor[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2458   clock uncertainty
                          -0.0289    0.2168   clock reconvergence pessimism
                           0.0080    0.2249   library hold time
                                     0.2249   data required time
                                     0.0180   slack (MET)

shift, setup at the slow corner (SS), path group path delay: launched at 0.0 ps, 467.8 ps from the startpoint through 6 cells to the endpoint, arriving at 467.8 ps against 1250.0 ps required::

                 0.0355    0.0000    0.0000 ^ u_bist.fail$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  4    8.3373    0.1378    0.1463    0.1463 ^ u_bist.fail$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  1   12.4007    0.1038    0.0963    0.2426 ^ load_slew11676/Y (BUFx2_ASAP7_75t_R)
  1    2.7419    0.0535    0.0609    0.3035 v rebuffer3065/Y (INVx1_ASAP7_75t_R)
  ...
                 0.0172    0.0005    0.4678 v bist_fail (out)
                                     0.4678   data arrival time
                           1.2500    1.2500   max_delay
                           0.0000    1.2500   output external delay
                                     1.2500   data required time
                                     0.7822   slack (MET)

shift, hold at the slow corner (SS), path group core_clk: launched at 320.5 ps, 68.2 ps from the startpoint directly to the endpoint, arriving at 388.7 ps against 340.4 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0305    0.0019    0.3205 ^ u_cmd.command[168]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  3    2.4350    0.0407    0.0681    0.3885 v u_cmd.command[168]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                 0.0407    0.0001    0.3887 v u_cmd.command[189]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.3887   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0354    0.0025    0.3725 ^ u_cmd.command[189]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3825   clock uncertainty
                          -0.0514    0.3312   clock reconvergence pessimism
                           0.0093    0.3404   library hold time
                                     0.3404   data required time
                                     0.0482   slack (MET)

shift, setup at the fast corner (FF), path group path delay: launched at 238.8 ps, 23.6 ps from the startpoint through 1 cell to the endpoint, arriving at 262.4 ps against 1232.1 ps required::

                           0.0000    0.2382 ^ input external delay
  1    0.7244    0.0061    0.0007    0.2388 ^ core_rst_n (in)
  1    5.7020    0.0214    0.0189    0.2577 ^ input439/Y (BUFx2_ASAP7_75t_R)
                 0.0249    0.0047    0.2624 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.2624   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0179    1.2321   library setup time
                                     1.2321   data required time
                                     0.9698   slack (MET)

shift, hold at the fast corner (FF), path group core_clk: launched at 205.8 ps, 37.1 ps from the startpoint directly to the endpoint, arriving at 242.9 ps against 224.9 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0188    0.0010    0.2058 ^ u_timer.wheel_wdata[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  2    1.0745    0.0150    0.0370    0.2428 v u_timer.wheel_wdata[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0150    0.0000    0.2429 v u_timer.cursor[3]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2429   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0221    0.0020    0.2358 ^ u_timer.cursor[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2458   clock uncertainty
                          -0.0289    0.2168   clock reconvergence pessimism
                           0.0080    0.2249   library hold time
                                     0.2249   data required time
                                     0.0180   slack (MET)
