# both corners from the clock tree on, so that hold is repaired where sign-off checks it;
# the macros have one typical view, which both corners take
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree: own trunk and taps, then the builder on the taps, the gated nets and reg_clk
# (clock_trunk.tcl); taps balanced and SRAM clocks hung after it (clock_taps.tcl). The constraints are read
# again once the tree stands, so repair follows in POST_CTS_TCL and not in the stock step.
export PRE_CTS_TCL = $(EXI_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(EXI_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EXI_SDC = $(abspath $(EXI_FLOW_DIR)/../constraints/flow.sdc)
export EXI_CLOCK_MAX_SKEW = 40
# Two BUFx24 carry the trunk to the central column in 97 ps at the slow corner, where four BUFx12
# took 126 ps. The builder makes BUFx12 trees below the taps.
export EXI_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export EXI_TRUNK_BUFFERS = 2
export EXI_TAP_BUFFER = BUFx12_ASAP7_75t_L
export EXI_CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export EXI_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L
# Early taps get delay buffers until they lie within one delay buffer (about 24 ps) of the latest
# tap, not 12 ps: each buffer adds its own variation to every path that leaves the tap.
export EXI_TAP_TOLERANCE = 24
export EXI_MACRO_CLOCK_LEAD = 80

# global routing repairs hold too, so its session reads back clock reconvergence pessimism removal
export PRE_GLOBAL_ROUTE_TCL = $(EXI_FLOW_DIR)/crpr.tcl

# repair margins in ps: sign-off read hold up to 14 ps worse than the flow at the fast corner.
# Hold repair spends setup slack down to the setup margin. With 0, global routing put hold
# buffers on endpoints whose long paths then set the worst setup (u_cmd's notice registers), and
# setup in func read +100 ps by the flow's extraction and +111 at sign-off; with 120, +166.
export SETUP_SLACK_MARGIN = 120
export HOLD_SLACK_MARGIN = 15

# routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

