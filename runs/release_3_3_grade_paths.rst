Worst paths of sign-off run ``exi_1g`` (verdict PASS), from the slack check's reports in ``build/signoff/exi_1g/timing/MODE/CORNER/``. The report lines give times in ns.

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
     - +19.9 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[6]$_SDFF_PP0_``
   * - func
     - slow (SS)
     - hold
     - +43.6 ps
     - ``u_ingress.wait_released[2]$_SDFFE_PP0P_``
     - ``u_ingress.pending_tail[3]$_DFFE_PP_``
   * - func
     - fast (FF)
     - setup
     - +219.4 ps
     - ``ntf_ready``
     - ``u_cmd.ntf_data[16]$_SDFFE_PP0P_``
   * - func
     - fast (FF)
     - hold
     - +17.6 ps
     - ``u_ingress.stage1_remote_addr[50]$_DFF_P_``
     - ``u_ingress.stage2_remote_addr[44]$_DFF_P_``
   * - mbist
     - slow (SS)
     - setup
     - +19.9 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[6]$_SDFF_PP0_``
   * - mbist
     - slow (SS)
     - hold
     - +43.6 ps
     - ``u_ingress.wait_released[2]$_SDFFE_PP0P_``
     - ``u_ingress.pending_tail[3]$_DFFE_PP_``
   * - mbist
     - fast (FF)
     - setup
     - +219.4 ps
     - ``ntf_ready``
     - ``u_cmd.ntf_data[16]$_SDFFE_PP0P_``
   * - mbist
     - fast (FF)
     - hold
     - +17.6 ps
     - ``u_ingress.stage1_remote_addr[50]$_DFF_P_``
     - ``u_ingress.stage2_remote_addr[44]$_DFF_P_``
   * - shift
     - slow (SS)
     - setup
     - +772.3 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - slow (SS)
     - hold
     - +43.6 ps
     - ``u_ingress.wait_released[2]$_SDFFE_PP0P_``
     - ``u_ingress.pending_tail[3]$_DFFE_PP_``
   * - shift
     - fast (FF)
     - setup
     - +957.0 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - fast (FF)
     - hold
     - +17.6 ps
     - ``u_ingress.stage1_remote_addr[50]$_DFF_P_``
     - ``u_ingress.stage2_remote_addr[44]$_DFF_P_``

func, setup at the slow corner (SS), path group core_clk: launched at 867.8 ps, 373.0 ps from the startpoint through 11 cells to the endpoint, arriving at 1240.8 ps against 1260.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.8667 v input external delay
  1    0.6665    0.0128    0.0011    0.8678 v lkrsp_ready (in)
  1    2.3386    0.0197    0.0347    0.9025 v input1036/Y (BUFx2_ASAP7_75t_R)
  ...
  3    1.7019    0.0239    0.0509    1.0508 ^ u_ingress._16646_/Y (XNOR2x2_ASAP7_75t_R)
  4    2.4027    0.0254    0.0398    1.0906 ^ u_ingress._16649_/Y (AND2x2_ASAP7_75t_R)
  ...
  2    1.2316    0.0196    0.0383    1.1856 v remap23234/Y (OR3x1_ASAP7_75t_L)
  ...
                 0.0175    0.0000    1.2408 ^ u_ingress.used[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                     1.2408   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0240    0.0010    1.3342 ^ u_ingress.used[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.2942   clock uncertainty
                           0.0000    1.2942   clock reconvergence pessimism
                          -0.0335    1.2607   library setup time
                                     1.2607   data required time
                                     0.0199   slack (MET)

func, hold at the slow corner (SS), path group core_clk: launched at 332.3 ps, 60.0 ps from the startpoint directly to the endpoint, arriving at 392.3 ps against 348.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0265    0.0011    0.3323 ^ u_ingress.wait_released[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
  6    4.1220    0.0482    0.0599    0.3921 v u_ingress.wait_released[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                 0.0482    0.0002    0.3923 v u_ingress.pending_tail[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.3923   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0311    0.0008    0.3810 ^ u_ingress.pending_tail[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3910   clock uncertainty
                          -0.0491    0.3420   clock reconvergence pessimism
                           0.0068    0.3487   library hold time
                                     0.3487   data required time
                                     0.0436   slack (MET)

func, setup at the fast corner (FF), path group core_clk: launched at 725.7 ps, 213.0 ps from the startpoint through 13 cells to the endpoint, arriving at 938.7 ps against 1158.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.7250 ^ input external delay
  1    0.7670    0.0062    0.0007    0.7257 ^ ntf_ready (in)
  1    1.4978    0.0077    0.0139    0.7396 ^ input1037/Y (BUFx2_ASAP7_75t_R)
  ...
  1    8.5226    0.0134    0.0258    0.8025 v remap19211/Y (OR2x6_ASAP7_75t_SL)
  ...
  2    7.1969    0.0256    0.0309    0.8608 ^ u_cmd._1824_/Y (AO332x2_ASAP7_75t_SL)
  ...
  1    1.2693    0.0140    0.0304    0.9040 v u_cmd._2502_/Y (OA332x1_ASAP7_75t_SL)
  ...
                 0.0091    0.0000    0.9387 ^ u_cmd.ntf_data[16]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                     0.9387   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0153    0.0015    1.2148 ^ u_cmd.ntf_data[16]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.1748   clock uncertainty
                           0.0000    1.1748   clock reconvergence pessimism
                          -0.0167    1.1581   library setup time
                                     1.1581   data required time
                                     0.2194   slack (MET)

func, hold at the fast corner (FF), path group core_clk: launched at 215.9 ps, 35.3 ps from the startpoint directly to the endpoint, arriving at 251.2 ps against 233.6 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0150    0.0012    0.2159 ^ u_ingress.stage1_remote_addr[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.9099    0.0140    0.0353    0.2512 v u_ingress.stage1_remote_addr[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0140    0.0001    0.2512 v u_ingress.stage2_remote_addr[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2512   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0173    0.0017    0.2465 ^ u_ingress.stage2_remote_addr[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2565   clock uncertainty
                          -0.0301    0.2263   clock reconvergence pessimism
                           0.0073    0.2336   library hold time
                                     0.2336   data required time
                                     0.0176   slack (MET)

mbist, setup at the slow corner (SS), path group core_clk: launched at 867.8 ps, 373.0 ps from the startpoint through 11 cells to the endpoint, arriving at 1240.8 ps against 1260.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.8667 v input external delay
  1    0.6665    0.0128    0.0011    0.8678 v lkrsp_ready (in)
  1    2.3386    0.0197    0.0347    0.9025 v input1036/Y (BUFx2_ASAP7_75t_R)
  ...
  3    1.7019    0.0239    0.0509    1.0508 ^ u_ingress._16646_/Y (XNOR2x2_ASAP7_75t_R)
  4    2.4027    0.0254    0.0398    1.0906 ^ u_ingress._16649_/Y (AND2x2_ASAP7_75t_R)
  ...
  2    1.2316    0.0196    0.0383    1.1856 v remap23234/Y (OR3x1_ASAP7_75t_L)
  ...
                 0.0175    0.0000    1.2408 ^ u_ingress.used[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                     1.2408   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0240    0.0010    1.3342 ^ u_ingress.used[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.2942   clock uncertainty
                           0.0000    1.2942   clock reconvergence pessimism
                          -0.0335    1.2607   library setup time
                                     1.2607   data required time
                                     0.0199   slack (MET)

mbist, hold at the slow corner (SS), path group core_clk: launched at 332.3 ps, 60.0 ps from the startpoint directly to the endpoint, arriving at 392.3 ps against 348.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0265    0.0011    0.3323 ^ u_ingress.wait_released[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
  6    4.1220    0.0482    0.0599    0.3921 v u_ingress.wait_released[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                 0.0482    0.0002    0.3923 v u_ingress.pending_tail[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.3923   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0311    0.0008    0.3810 ^ u_ingress.pending_tail[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3910   clock uncertainty
                          -0.0491    0.3420   clock reconvergence pessimism
                           0.0068    0.3487   library hold time
                                     0.3487   data required time
                                     0.0436   slack (MET)

mbist, setup at the fast corner (FF), path group core_clk: launched at 725.7 ps, 213.0 ps from the startpoint through 13 cells to the endpoint, arriving at 938.7 ps against 1158.1 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.7250 ^ input external delay
  1    0.7670    0.0062    0.0007    0.7257 ^ ntf_ready (in)
  1    1.4978    0.0077    0.0139    0.7396 ^ input1037/Y (BUFx2_ASAP7_75t_R)
  ...
  1    8.5226    0.0134    0.0258    0.8025 v remap19211/Y (OR2x6_ASAP7_75t_SL)
  ...
  2    7.1969    0.0256    0.0309    0.8608 ^ u_cmd._1824_/Y (AO332x2_ASAP7_75t_SL)
  ...
  1    1.2693    0.0140    0.0304    0.9040 v u_cmd._2502_/Y (OA332x1_ASAP7_75t_SL)
  ...
                 0.0091    0.0000    0.9387 ^ u_cmd.ntf_data[16]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                     0.9387   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0153    0.0015    1.2148 ^ u_cmd.ntf_data[16]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.1748   clock uncertainty
                           0.0000    1.1748   clock reconvergence pessimism
                          -0.0167    1.1581   library setup time
                                     1.1581   data required time
                                     0.2194   slack (MET)

mbist, hold at the fast corner (FF), path group core_clk: launched at 215.9 ps, 35.3 ps from the startpoint directly to the endpoint, arriving at 251.2 ps against 233.6 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0150    0.0012    0.2159 ^ u_ingress.stage1_remote_addr[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.9099    0.0140    0.0353    0.2512 v u_ingress.stage1_remote_addr[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0140    0.0001    0.2512 v u_ingress.stage2_remote_addr[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2512   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0173    0.0017    0.2465 ^ u_ingress.stage2_remote_addr[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2565   clock uncertainty
                          -0.0301    0.2263   clock reconvergence pessimism
                           0.0073    0.2336   library hold time
                                     0.2336   data required time
                                     0.0176   slack (MET)

shift, setup at the slow corner (SS), path group path delay: launched at 392.9 ps, 46.1 ps from the startpoint through 1 cell to the endpoint, arriving at 439.0 ps against 1211.3 ps required::

                           0.0000    0.3917 ^ input external delay
  1    0.6639    0.0113    0.0012    0.3929 ^ core_rst_n (in)
  1    5.5739    0.0483    0.0414    0.4343 ^ input856/Y (BUFx2_ASAP7_75t_R)
                 0.0497    0.0047    0.4390 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.4390   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0387    1.2113   library setup time
                                     1.2113   data required time
                                     0.7723   slack (MET)

shift, hold at the slow corner (SS), path group core_clk: launched at 332.3 ps, 60.0 ps from the startpoint directly to the endpoint, arriving at 392.3 ps against 348.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0265    0.0011    0.3323 ^ u_ingress.wait_released[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
  6    4.1220    0.0482    0.0599    0.3921 v u_ingress.wait_released[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                 0.0482    0.0002    0.3923 v u_ingress.pending_tail[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                     0.3923   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0311    0.0008    0.3810 ^ u_ingress.pending_tail[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.3910   clock uncertainty
                          -0.0491    0.3420   clock reconvergence pessimism
                           0.0068    0.3487   library hold time
                                     0.3487   data required time
                                     0.0436   slack (MET)

shift, setup at the fast corner (FF), path group path delay: launched at 250.7 ps, 23.3 ps from the startpoint through 1 cell to the endpoint, arriving at 274.0 ps against 1231.0 ps required::

                           0.0000    0.2500 ^ input external delay
  1    0.7344    0.0061    0.0007    0.2507 ^ core_rst_n (in)
  1    5.6741    0.0216    0.0187    0.2694 ^ input856/Y (BUFx2_ASAP7_75t_R)
                 0.0249    0.0046    0.2740 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.2740   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0190    1.2310   library setup time
                                     1.2310   data required time
                                     0.9570   slack (MET)

shift, hold at the fast corner (FF), path group core_clk: launched at 215.9 ps, 35.3 ps from the startpoint directly to the endpoint, arriving at 251.2 ps against 233.6 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0150    0.0012    0.2159 ^ u_ingress.stage1_remote_addr[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.9099    0.0140    0.0353    0.2512 v u_ingress.stage1_remote_addr[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0140    0.0001    0.2512 v u_ingress.stage2_remote_addr[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2512   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0173    0.0017    0.2465 ^ u_ingress.stage2_remote_addr[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2565   clock uncertainty
                          -0.0301    0.2263   clock reconvergence pessimism
                           0.0073    0.2336   library hold time
                                     0.2336   data required time
                                     0.0176   slack (MET)
