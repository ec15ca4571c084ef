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
     - +197.6 ps
     - ``u_timer.wheel_time[1]$_SDFFE_PP0P_``
     - ``u_timer.wheel_wdata[0]$_SDFFE_PP0P_``
   * - func
     - slow (SS)
     - hold
     - +52.3 ps
     - ``u_lane3.u_walker.disp_q[175]$_DFF_P_``
     - ``u_ingress.g_entry[8].entry_value[20]$_DFF_P_``
   * - func
     - fast (FF)
     - setup
     - +393.0 ps
     - ``u_lane3.u_walker.mread_tag_q[12]$_DFF_P_``
     - ``scan_lockup_8``
   * - func
     - fast (FF)
     - hold
     - +17.5 ps
     - ``u_lane0.u_walker.disp_q[134]$_DFF_P_``
     - ``u_lane0.u_walker.disp_q[86]$_DFF_P_``
   * - mbist
     - slow (SS)
     - setup
     - +197.6 ps
     - ``u_timer.wheel_time[1]$_SDFFE_PP0P_``
     - ``u_timer.wheel_wdata[0]$_SDFFE_PP0P_``
   * - mbist
     - slow (SS)
     - hold
     - +52.3 ps
     - ``u_lane3.u_walker.disp_q[175]$_DFF_P_``
     - ``u_ingress.g_entry[8].entry_value[20]$_DFF_P_``
   * - mbist
     - fast (FF)
     - setup
     - +393.0 ps
     - ``u_lane3.u_walker.mread_tag_q[12]$_DFF_P_``
     - ``scan_lockup_8``
   * - mbist
     - fast (FF)
     - hold
     - +17.5 ps
     - ``u_lane0.u_walker.disp_q[134]$_DFF_P_``
     - ``u_lane0.u_walker.disp_q[86]$_DFF_P_``
   * - shift
     - slow (SS)
     - setup
     - +754.9 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - slow (SS)
     - hold
     - +52.3 ps
     - ``u_lane3.u_walker.disp_q[175]$_DFF_P_``
     - ``u_ingress.g_entry[8].entry_value[20]$_DFF_P_``
   * - shift
     - fast (FF)
     - setup
     - +950.6 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - fast (FF)
     - hold
     - +17.5 ps
     - ``u_lane0.u_walker.disp_q[134]$_DFF_P_``
     - ``u_lane0.u_walker.disp_q[86]$_DFF_P_``

func, setup at the slow corner (SS), path group core_clk: launched at 390.6 ps, 957.9 ps from the startpoint through 22 cells to the endpoint, arriving at 1348.5 ps against 1546.2 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                  0.0302    0.0014    0.3906 ^ u_timer.wheel_time[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   1    1.7761    0.0442    0.0968    0.4874 v u_timer.wheel_time[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  15   15.8586    0.1015    0.0736    0.5959 ^ rebuffer10082/Y (BUFx2_ASAP7_75t_L)
  ...
   1    0.8122    0.0259    0.0869    1.2392 v u_timer._2704_/Y (OA332x1_ASAP7_75t_R)
  ...
                  0.0133    0.0000    1.3485 ^ u_timer.wheel_wdata[0]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
                                      1.3485   data arrival time
                            1.2500    1.2500   clock core_clk (rise edge)
                            0.0000    1.2500   clock source latency
  ...
                  0.0215    0.0006    1.6039 ^ u_timer.wheel_wdata[0]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
                           -0.0400    1.5639   clock uncertainty
                            0.0130    1.5769   clock reconvergence pessimism
                           -0.0307    1.5462   library setup time
                                      1.5462   data required time
                                      0.1976   slack (MET)

func, hold at the slow corner (SS), path group core_clk: launched at 339.9 ps, 101.6 ps from the startpoint directly to the endpoint, arriving at 441.5 ps against 389.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0135    0.0005    0.3399 ^ u_lane3.u_walker.disp_q[175]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    4.3360    0.0722    0.1002    0.4401 v u_lane3.u_walker.disp_q[175]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0723    0.0013    0.4415 v u_ingress.g_entry[8].entry_value[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.4415   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0136    0.0010    0.3936 ^ u_ingress.g_entry[8].entry_value[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.4036   clock uncertainty
                          -0.0130    0.3906   clock reconvergence pessimism
                          -0.0015    0.3891   library hold time
                                     0.3891   data required time
                                     0.0523   slack (MET)

func, setup at the fast corner (FF), path group core_clk: launched at 261.7 ps, 170.4 ps from the startpoint through 4 cells to the endpoint, arriving at 432.1 ps against 825.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0153    0.0013    0.2617 ^ u_lane3.u_walker.mread_tag_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1    0.7693    0.0128    0.0397    0.3014 ^ u_lane3.u_walker.mread_tag_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  1    7.2176    0.0443    0.0306    0.3584 v rebuffer5627/Y (INVx1_ASAP7_75t_SL)
  1    9.9587    0.0293    0.0327    0.3911 v rebuffer5631/Y (BUFx2_ASAP7_75t_L)
  ...
                 0.0646    0.0141    0.4321 ^ scan_lockup_8/D (DLLx1_ASAP7_75t_R)
                                     0.4321   data arrival time
                           0.6250    0.6250   clock core_clk (fall edge)
                           0.0000    0.6250   clock source latency
  ...
                 0.0104    0.0009    0.8562 v scan_lockup_8/CLK (DLLx1_ASAP7_75t_R)
                          -0.0400    0.8162   clock uncertainty
                           0.0089    0.8251   clock reconvergence pessimism
                           0.0000    0.8251   time borrowed from endpoint
                                     0.8251   data required time
                                     0.3930   slack (MET)

func, hold at the fast corner (FF), path group core_clk: launched at 210.0 ps, 35.6 ps from the startpoint directly to the endpoint, arriving at 245.6 ps against 228.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0163    0.0019    0.2100 ^ u_lane0.u_walker.disp_q[134]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.8931    0.0139    0.0355    0.2455 v u_lane0.u_walker.disp_q[134]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0139    0.0000    0.2456 v u_lane0.u_walker.disp_q[86]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2456   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0182    0.0025    0.2413 ^ u_lane0.u_walker.disp_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2513   clock uncertainty
                          -0.0307    0.2205   clock reconvergence pessimism
                           0.0076    0.2281   library hold time
                                     0.2281   data required time
                                     0.0175   slack (MET)

mbist, setup at the slow corner (SS), path group core_clk: launched at 390.6 ps, 957.9 ps from the startpoint through 22 cells to the endpoint, arriving at 1348.5 ps against 1546.2 ps required::

                            0.0000    0.0000   clock core_clk (rise edge)
                            0.0000    0.0000   clock source latency
  ...
                  0.0302    0.0014    0.3906 ^ u_timer.wheel_time[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   1    1.7761    0.0442    0.0968    0.4874 v u_timer.wheel_time[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  15   15.8586    0.1015    0.0736    0.5959 ^ rebuffer10082/Y (BUFx2_ASAP7_75t_L)
  ...
   1    0.8122    0.0259    0.0869    1.2392 v u_timer._2704_/Y (OA332x1_ASAP7_75t_R)
  ...
                  0.0133    0.0000    1.3485 ^ u_timer.wheel_wdata[0]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
                                      1.3485   data arrival time
                            1.2500    1.2500   clock core_clk (rise edge)
                            0.0000    1.2500   clock source latency
  ...
                  0.0215    0.0006    1.6039 ^ u_timer.wheel_wdata[0]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
                           -0.0400    1.5639   clock uncertainty
                            0.0130    1.5769   clock reconvergence pessimism
                           -0.0307    1.5462   library setup time
                                      1.5462   data required time
                                      0.1976   slack (MET)

mbist, hold at the slow corner (SS), path group core_clk: launched at 339.9 ps, 101.6 ps from the startpoint directly to the endpoint, arriving at 441.5 ps against 389.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0135    0.0005    0.3399 ^ u_lane3.u_walker.disp_q[175]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    4.3360    0.0722    0.1002    0.4401 v u_lane3.u_walker.disp_q[175]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0723    0.0013    0.4415 v u_ingress.g_entry[8].entry_value[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.4415   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0136    0.0010    0.3936 ^ u_ingress.g_entry[8].entry_value[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.4036   clock uncertainty
                          -0.0130    0.3906   clock reconvergence pessimism
                          -0.0015    0.3891   library hold time
                                     0.3891   data required time
                                     0.0523   slack (MET)

mbist, setup at the fast corner (FF), path group core_clk: launched at 261.7 ps, 170.4 ps from the startpoint through 4 cells to the endpoint, arriving at 432.1 ps against 825.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0153    0.0013    0.2617 ^ u_lane3.u_walker.mread_tag_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  1    0.7693    0.0128    0.0397    0.3014 ^ u_lane3.u_walker.mread_tag_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  1    7.2176    0.0443    0.0306    0.3584 v rebuffer5627/Y (INVx1_ASAP7_75t_SL)
  1    9.9587    0.0293    0.0327    0.3911 v rebuffer5631/Y (BUFx2_ASAP7_75t_L)
  ...
                 0.0646    0.0141    0.4321 ^ scan_lockup_8/D (DLLx1_ASAP7_75t_R)
                                     0.4321   data arrival time
                           0.6250    0.6250   clock core_clk (fall edge)
                           0.0000    0.6250   clock source latency
  ...
                 0.0104    0.0009    0.8562 v scan_lockup_8/CLK (DLLx1_ASAP7_75t_R)
                          -0.0400    0.8162   clock uncertainty
                           0.0089    0.8251   clock reconvergence pessimism
                           0.0000    0.8251   time borrowed from endpoint
                                     0.8251   data required time
                                     0.3930   slack (MET)

mbist, hold at the fast corner (FF), path group core_clk: launched at 210.0 ps, 35.6 ps from the startpoint directly to the endpoint, arriving at 245.6 ps against 228.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0163    0.0019    0.2100 ^ u_lane0.u_walker.disp_q[134]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.8931    0.0139    0.0355    0.2455 v u_lane0.u_walker.disp_q[134]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0139    0.0000    0.2456 v u_lane0.u_walker.disp_q[86]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2456   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0182    0.0025    0.2413 ^ u_lane0.u_walker.disp_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2513   clock uncertainty
                          -0.0307    0.2205   clock reconvergence pessimism
                           0.0076    0.2281   library hold time
                                     0.2281   data required time
                                     0.0175   slack (MET)

shift, setup at the slow corner (SS), path group path delay: launched at 395.2 ps, 56.7 ps from the startpoint through 1 cell to the endpoint, arriving at 451.9 ps against 1206.8 ps required::

                           0.0000    0.3941 ^ input external delay
  1    0.6189    0.0112    0.0011    0.3952 ^ core_rst_n (in)
  1    8.1626    0.0694    0.0481    0.4433 ^ input497/Y (BUFx2_ASAP7_75t_R)
                 0.0727    0.0086    0.4519 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.4519   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0432    1.2068   library setup time
                                     1.2068   data required time
                                     0.7549   slack (MET)

shift, hold at the slow corner (SS), path group core_clk: launched at 339.9 ps, 101.6 ps from the startpoint directly to the endpoint, arriving at 441.5 ps against 389.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0135    0.0005    0.3399 ^ u_lane3.u_walker.disp_q[175]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    4.3360    0.0722    0.1002    0.4401 v u_lane3.u_walker.disp_q[175]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0723    0.0013    0.4415 v u_ingress.g_entry[8].entry_value[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.4415   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0136    0.0010    0.3936 ^ u_ingress.g_entry[8].entry_value[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.4036   clock uncertainty
                          -0.0130    0.3906   clock reconvergence pessimism
                          -0.0015    0.3891   library hold time
                                     0.3891   data required time
                                     0.0523   slack (MET)

shift, setup at the fast corner (FF), path group path delay: launched at 250.6 ps, 28.4 ps from the startpoint through 1 cell to the endpoint, arriving at 279.0 ps against 1229.6 ps required::

                           0.0000    0.2500 ^ input external delay
  1    0.6894    0.0061    0.0006    0.2506 ^ core_rst_n (in)
  1    8.2627    0.0308    0.0203    0.2709 ^ input497/Y (BUFx2_ASAP7_75t_R)
                 0.0380    0.0081    0.2790 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.2790   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0204    1.2296   library setup time
                                     1.2296   data required time
                                     0.9506   slack (MET)

shift, hold at the fast corner (FF), path group core_clk: launched at 210.0 ps, 35.6 ps from the startpoint directly to the endpoint, arriving at 245.6 ps against 228.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0163    0.0019    0.2100 ^ u_lane0.u_walker.disp_q[134]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.8931    0.0139    0.0355    0.2455 v u_lane0.u_walker.disp_q[134]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0139    0.0000    0.2456 v u_lane0.u_walker.disp_q[86]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2456   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0182    0.0025    0.2413 ^ u_lane0.u_walker.disp_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2513   clock uncertainty
                          -0.0307    0.2205   clock reconvergence pessimism
                           0.0076    0.2281   library hold time
                                     0.2281   data required time
                                     0.0175   slack (MET)
