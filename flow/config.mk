export DESIGN_NAME = exi_top
export DESIGN_NICKNAME = exi
export PLATFORM = asap7

EXI_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export EXI_FLOW_DIR

# netlist and constraints from flow.mk
export SYNTH_NETLIST_FILES ?=
export SDC_FILE ?=

# macros
EXI_MACROS = fakeregfile_32x46 fakeram_256x128 fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(EXI_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(EXI_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# slow corner, Vt flavours with LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# floorplan
# scan netlist cell area in um2 from make exi-core-size, frozen with the outline at RTL freeze
export EXI_CELL_AREA ?= 10728
export EXI_MACRO_AREA = 28722
export EXI_UTILIZATION = 0.52
export EXI_ASPECT = 1.4
EXI_CORE := $(shell tclsh $(EXI_FLOW_DIR)/core_size.tcl $(EXI_CELL_AREA) $(EXI_MACRO_AREA) $(EXI_UTILIZATION) $(EXI_ASPECT))
# core and die are one, since the macros sit flush with the die edge and the grid has no ring
export DIE_AREA = 0 0 $(EXI_CORE)
export CORE_AREA = 0 0 $(EXI_CORE)

export EXI_CHANNEL_W1 = 34
export EXI_TIER_GAP = 15
export EXI_QUEUE_CHANNEL = 20

# 14 um of rows under the queue macros, the least that keeps taps and cells, since flush on lane 0's
# macros a wire across the seam had only M6 and global routing overflowed there
export EXI_QUEUE_LIFT = 14.0

export POST_FLOORPLAN_TCL = $(EXI_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(EXI_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(EXI_FLOW_DIR)/macro_place.tcl

# rows stay 2 um clear of the macros for M4 pin access and the macro grid's halo
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid, pitches per rail from the specification's section "Power"
export PDN_TCL = $(EXI_FLOW_DIR)/pdn.tcl
export EXI_MESH_PITCH = 8
export EXI_UPPER_MESH_PITCH = 6
export PRE_FINAL_REPORT_TCL = $(EXI_FLOW_DIR)/final_layer_rc.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EXI_FLOW_DIR)/scan_stitch.tcl
# the grade's soft keep-out at the central column's north end: with the 64-place reorder buffer in the
# north strip, global routing overflowed 104 gcell edges there without it and 38 with it
export PRE_GLOBAL_PLACE_TCL = $(EXI_FLOW_DIR)/global_place_before.tcl
export POST_GLOBAL_PLACE_TCL = $(EXI_FLOW_DIR)/port_buffers_at_pins.tcl
export DONT_BUFFER_PORTS = 1
export EXI_INPUT_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
# a density under the stock 0.60 spreads the compare logic over W1 instead of packing it at the
# bank pins, and global routing overflowed 10 gcells at 0.45 against 30 at 0.60, with the same slack
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(EXI_FLOW_DIR)/place_checks.tcl

# later stages are set in their own file, so that a change there leaves floorplan and placement standing
include $(EXI_FLOW_DIR)/config_route.mk

export SKIP_REPORT_METRICS = 1
