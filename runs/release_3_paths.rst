Worst paths of sign-off run ``exi_1g`` in the release run (verdict OPEN), from the slack check's reports. The report lines give times in ns.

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
     - +71.4 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[5]$_SDFF_PP0_``
   * - func
     - slow (SS)
     - hold
     - +47.2 ps
     - ``u_regs.long_walks[11]$_SDFFE_PP0P_``
     - ``u_regs.long_walks[13]$_SDFFE_PP0P_``
   * - func
     - fast (FF)
     - setup
     - +254.6 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[5]$_SDFF_PP0_``
   * - func
     - fast (FF)
     - hold
     - +17.8 ps
     - ``u_lane2.u_walker.data_ctx_q[1]$_DFF_P_``
     - ``u_lane2.u_walker.read_ctx_q[0]$_DFF_P_``
   * - mbist
     - slow (SS)
     - setup
     - +71.4 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[5]$_SDFF_PP0_``
   * - mbist
     - slow (SS)
     - hold
     - +47.2 ps
     - ``u_regs.long_walks[11]$_SDFFE_PP0P_``
     - ``u_regs.long_walks[13]$_SDFFE_PP0P_``
   * - mbist
     - fast (FF)
     - setup
     - +254.6 ps
     - ``lkrsp_ready``
     - ``u_ingress.used[5]$_SDFF_PP0_``
   * - mbist
     - fast (FF)
     - hold
     - +17.8 ps
     - ``u_lane2.u_walker.data_ctx_q[1]$_DFF_P_``
     - ``u_lane2.u_walker.read_ctx_q[0]$_DFF_P_``
   * - shift
     - slow (SS)
     - setup
     - +749.0 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - slow (SS)
     - hold
     - +47.2 ps
     - ``u_regs.long_walks[11]$_SDFFE_PP0P_``
     - ``u_regs.long_walks[13]$_SDFFE_PP0P_``
   * - shift
     - fast (FF)
     - setup
     - +946.2 ps
     - ``core_rst_n``
     - ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_``
   * - shift
     - fast (FF)
     - hold
     - +17.8 ps
     - ``u_lane2.u_walker.data_ctx_q[1]$_DFF_P_``
     - ``u_lane2.u_walker.read_ctx_q[0]$_DFF_P_``

func, setup at the slow corner (SS), path group core_clk: launched at 893.3 ps, 328.4 ps from the startpoint through 12 cells to the endpoint, arriving at 1221.7 ps against 1293.2 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.8921 ^ input external delay
  1    0.6482    0.0113    0.0012    0.8933 ^ lkrsp_ready (in)
  2    4.5694    0.0400    0.0388    0.9321 ^ input619/Y (BUFx2_ASAP7_75t_R)
  1    0.5328    0.0134    0.0455    0.9776 ^ hold16697/Y (BUFx4_ASAP7_75t_R)
  ...
  3    2.2955    0.0246    0.0394    1.1431 ^ remap14019/Y (AND4x2_ASAP7_75t_SL)
  ...
                 0.0182    0.0000    1.2217 v u_ingress.used[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                     1.2217   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0234    0.0005    1.3553 ^ u_ingress.used[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.3153   clock uncertainty
                           0.0000    1.3153   clock reconvergence pessimism
                          -0.0222    1.2932   library setup time
                                     1.2932   data required time
                                     0.0714   slack (MET)

func, hold at the slow corner (SS), path group core_clk: launched at 356.1 ps, 66.8 ps from the startpoint directly to the endpoint, arriving at 422.9 ps against 375.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0250    0.0009    0.3561 ^ u_regs.long_walks[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  5    2.3992    0.0406    0.0665    0.4225 v u_regs.long_walks[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                 0.0406    0.0004    0.4229 v u_regs.long_walks[13]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                     0.4229   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0292    0.0013    0.4088 ^ u_regs.long_walks[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0100    0.4188   clock uncertainty
                          -0.0524    0.3665   clock reconvergence pessimism
                           0.0092    0.3757   library hold time
                                     0.3757   data required time
                                     0.0472   slack (MET)

func, setup at the fast corner (FF), path group core_clk: launched at 737.1 ps, 182.9 ps from the startpoint through 12 cells to the endpoint, arriving at 920.0 ps against 1174.6 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.7365 ^ input external delay
  1    0.7188    0.0061    0.0006    0.7371 ^ lkrsp_ready (in)
  2    5.1284    0.0197    0.0187    0.7559 ^ input619/Y (BUFx2_ASAP7_75t_R)
  1    0.6375    0.0066    0.0235    0.7793 ^ hold16697/Y (BUFx4_ASAP7_75t_R)
  ...
  4    3.8577    0.0154    0.0203    0.8140 ^ u_ingress._09269_/Y (AND3x2_ASAP7_75t_SL)
  ...
  3    2.7143    0.0145    0.0235    0.8734 ^ remap14019/Y (AND4x2_ASAP7_75t_SL)
  ...
                 0.0104    0.0000    0.9200 v u_ingress.used[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                     0.9200   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0142    0.0006    1.2254 ^ u_ingress.used[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.1854   clock uncertainty
                           0.0000    1.1854   clock reconvergence pessimism
                          -0.0108    1.1746   library setup time
                                     1.1746   data required time
                                     0.2546   slack (MET)

func, hold at the fast corner (FF), path group core_clk: launched at 226.3 ps, 35.5 ps from the startpoint directly to the endpoint, arriving at 261.8 ps against 243.9 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0144    0.0012    0.2263 ^ u_lane2.u_walker.data_ctx_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.9764    0.0144    0.0354    0.2617 v u_lane2.u_walker.data_ctx_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0144    0.0000    0.2618 v u_lane2.u_walker.read_ctx_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2618   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0166    0.0018    0.2580 ^ u_lane2.u_walker.read_ctx_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2680   clock uncertainty
                          -0.0311    0.2369   clock reconvergence pessimism
                           0.0070    0.2439   library hold time
                                     0.2439   data required time
                                     0.0178   slack (MET)

mbist, setup at the slow corner (SS), path group core_clk: launched at 893.3 ps, 328.4 ps from the startpoint through 12 cells to the endpoint, arriving at 1221.7 ps against 1293.2 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.8921 ^ input external delay
  1    0.6482    0.0113    0.0012    0.8933 ^ lkrsp_ready (in)
  2    4.5694    0.0400    0.0388    0.9321 ^ input619/Y (BUFx2_ASAP7_75t_R)
  1    0.5328    0.0134    0.0455    0.9776 ^ hold16697/Y (BUFx4_ASAP7_75t_R)
  ...
  3    2.2955    0.0246    0.0394    1.1431 ^ remap14019/Y (AND4x2_ASAP7_75t_SL)
  ...
                 0.0182    0.0000    1.2217 v u_ingress.used[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                     1.2217   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0234    0.0005    1.3553 ^ u_ingress.used[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.3153   clock uncertainty
                           0.0000    1.3153   clock reconvergence pessimism
                          -0.0222    1.2932   library setup time
                                     1.2932   data required time
                                     0.0714   slack (MET)

mbist, hold at the slow corner (SS), path group core_clk: launched at 356.1 ps, 66.8 ps from the startpoint directly to the endpoint, arriving at 422.9 ps against 375.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0250    0.0009    0.3561 ^ u_regs.long_walks[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  5    2.3992    0.0406    0.0665    0.4225 v u_regs.long_walks[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                 0.0406    0.0004    0.4229 v u_regs.long_walks[13]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                     0.4229   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0292    0.0013    0.4088 ^ u_regs.long_walks[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0100    0.4188   clock uncertainty
                          -0.0524    0.3665   clock reconvergence pessimism
                           0.0092    0.3757   library hold time
                                     0.3757   data required time
                                     0.0472   slack (MET)

mbist, setup at the fast corner (FF), path group core_clk: launched at 737.1 ps, 182.9 ps from the startpoint through 12 cells to the endpoint, arriving at 920.0 ps against 1174.6 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                           0.4750    0.7365 ^ input external delay
  1    0.7188    0.0061    0.0006    0.7371 ^ lkrsp_ready (in)
  2    5.1284    0.0197    0.0187    0.7559 ^ input619/Y (BUFx2_ASAP7_75t_R)
  1    0.6375    0.0066    0.0235    0.7793 ^ hold16697/Y (BUFx4_ASAP7_75t_R)
  ...
  4    3.8577    0.0154    0.0203    0.8140 ^ u_ingress._09269_/Y (AND3x2_ASAP7_75t_SL)
  ...
  3    2.7143    0.0145    0.0235    0.8734 ^ remap14019/Y (AND4x2_ASAP7_75t_SL)
  ...
                 0.0104    0.0000    0.9200 v u_ingress.used[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                     0.9200   data arrival time
                           1.0000    1.0000   clock core_clk (rise edge)
                           0.0000    1.0000   clock source latency
  ...
                 0.0142    0.0006    1.2254 ^ u_ingress.used[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -0.0400    1.1854   clock uncertainty
                           0.0000    1.1854   clock reconvergence pessimism
                          -0.0108    1.1746   library setup time
                                     1.1746   data required time
                                     0.2546   slack (MET)

mbist, hold at the fast corner (FF), path group core_clk: launched at 226.3 ps, 35.5 ps from the startpoint directly to the endpoint, arriving at 261.8 ps against 243.9 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0144    0.0012    0.2263 ^ u_lane2.u_walker.data_ctx_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.9764    0.0144    0.0354    0.2617 v u_lane2.u_walker.data_ctx_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0144    0.0000    0.2618 v u_lane2.u_walker.read_ctx_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2618   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0166    0.0018    0.2580 ^ u_lane2.u_walker.read_ctx_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2680   clock uncertainty
                          -0.0311    0.2369   clock reconvergence pessimism
                           0.0070    0.2439   library hold time
                                     0.2439   data required time
                                     0.0178   slack (MET)

shift, setup at the slow corner (SS), path group path delay: launched at 418.2 ps, 44.1 ps from the startpoint through 1 cell to the endpoint, arriving at 462.3 ps against 1211.3 ps required::

                           0.0000    0.4171 ^ input external delay
  1    0.6289    0.0112    0.0011    0.4182 ^ core_rst_n (in)
  1    5.1140    0.0447    0.0401    0.4583 ^ input439/Y (BUFx2_ASAP7_75t_R)
                 0.0458    0.0040    0.4623 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.4623   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0387    1.2113   library setup time
                                     1.2113   data required time
                                     0.7490   slack (MET)

shift, hold at the slow corner (SS), path group core_clk: launched at 356.1 ps, 66.8 ps from the startpoint directly to the endpoint, arriving at 422.9 ps against 375.7 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0250    0.0009    0.3561 ^ u_regs.long_walks[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  5    2.3992    0.0406    0.0665    0.4225 v u_regs.long_walks[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                 0.0406    0.0004    0.4229 v u_regs.long_walks[13]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                     0.4229   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0292    0.0013    0.4088 ^ u_regs.long_walks[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                           0.0100    0.4188   clock uncertainty
                          -0.0524    0.3665   clock reconvergence pessimism
                           0.0092    0.3757   library hold time
                                     0.3757   data required time
                                     0.0472   slack (MET)

shift, setup at the fast corner (FF), path group path delay: launched at 262.1 ps, 22.3 ps from the startpoint through 1 cell to the endpoint, arriving at 284.4 ps against 1230.6 ps required::

                           0.0000    0.2615 ^ input external delay
  1    0.6994    0.0061    0.0006    0.2621 ^ core_rst_n (in)
  1    5.2141    0.0201    0.0183    0.2805 ^ input439/Y (BUFx2_ASAP7_75t_R)
                 0.0227    0.0040    0.2844 ^ u_regs.u_core_reset_sync.stage[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                     0.2844   data arrival time
                           1.2500    1.2500   max_delay
                          -0.0194    1.2306   library setup time
                                     1.2306   data required time
                                     0.9462   slack (MET)

shift, hold at the fast corner (FF), path group core_clk: launched at 226.3 ps, 35.5 ps from the startpoint directly to the endpoint, arriving at 261.8 ps against 243.9 ps required::

                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0144    0.0012    0.2263 ^ u_lane2.u_walker.data_ctx_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  2    0.9764    0.0144    0.0354    0.2617 v u_lane2.u_walker.data_ctx_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 0.0144    0.0000    0.2618 v u_lane2.u_walker.read_ctx_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                     0.2618   data arrival time
                           0.0000    0.0000   clock core_clk (rise edge)
                           0.0000    0.0000   clock source latency
  ...
                 0.0166    0.0018    0.2580 ^ u_lane2.u_walker.read_ctx_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0100    0.2680   clock uncertainty
                          -0.0311    0.2369   clock reconvergence pessimism
                           0.0070    0.2439   library hold time
                                     0.2439   data required time
                                     0.0178   slack (MET)
