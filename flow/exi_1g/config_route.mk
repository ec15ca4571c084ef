# both corners from the clock tree on, as in release 2.x
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export PRE_CTS_TCL = $(EXI_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(EXI_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EXI_SDC = $(abspath $(EXI_FLOW_DIR)/../constraints/exi_1g/flow.sdc)
export EXI_CLOCK_MAX_SKEW ?= 40
export EXI_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export EXI_TRUNK_BUFFERS = 2
export EXI_TAP_BUFFER = BUFx12_ASAP7_75t_L
export EXI_CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export EXI_CLOCK_BUFFERS = BUFx12_ASAP7_75t_L
export EXI_TAP_TOLERANCE = 24

export PRE_GLOBAL_ROUTE_TCL = $(EXI_FLOW_DIR)/crpr.tcl

# repair margins in ps
export SETUP_SLACK_MARGIN ?= 40
export HOLD_SLACK_MARGIN = 15

# routing layers, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
