# both corners from the clock tree on, so that hold is repaired where sign-off checks it, and the
# macros' one typical view serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export PRE_CTS_TCL = $(EXI_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(EXI_FLOW_DIR)/post_cts.tcl
# repair follows in POST_CTS_TCL, once the constraints are read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export EXI_SDC = $(abspath $(EXI_FLOW_DIR)/../constraints/flow.sdc)
export EXI_CLOCK_MAX_SKEW = 40
# two BUFx24 carry the trunk in 97 ps at the slow corner, where four BUFx12 took 126 ps
export EXI_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export EXI_TRUNK_BUFFERS = 2
export EXI_TAP_BUFFER = BUFx12_ASAP7_75t_L
export EXI_CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export EXI_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L
# a tap tolerance of one delay buffer, not 12 ps, since each buffer adds its own variation to every path from its tap
export EXI_TAP_TOLERANCE = 24
# SRAM clocks run ahead of their launching registers, so that the macros' 50 ps input hold is met by skew
export EXI_MACRO_CLOCK_LEAD = 80

# global routing repairs hold too, so its session turns clock reconvergence pessimism removal back on
export PRE_GLOBAL_ROUTE_TCL = $(EXI_FLOW_DIR)/crpr.tcl

# repair margins in ps
# hold repair spends setup slack down to this margin, and at 0 its buffers on u_cmd's notice registers
# set the worst func setup, +100 ps in the flow and +111 at sign-off against +166 at 120
export SETUP_SLACK_MARGIN = 120
# sign-off reads hold up to 14 ps worse than the flow at the fast corner
export HOLD_SLACK_MARGIN = 15

# routing layers, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

