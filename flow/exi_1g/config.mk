export DESIGN_NAME = exi_top
export DESIGN_NICKNAME = exi
export PLATFORM = asap7

# the grade's own scripts lie here, and release 2.x's floorplan, grid, pin, scan and clock scripts one folder up
EXI_GRADE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
EXI_FLOW_DIR := $(patsubst %/,%,$(dir $(EXI_GRADE_FLOW_DIR)))
export EXI_GRADE_FLOW_DIR EXI_FLOW_DIR

# netlist and constraints from the grade's make include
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
# the outline is release 2.x's: these four figures give 325.890 x 232.740 um, whatever the grade's cell area
export EXI_CELL_AREA = 10728
export EXI_MACRO_AREA = 28722
export EXI_UTILIZATION = 0.52
export EXI_ASPECT = 1.4
EXI_CORE := $(shell tclsh $(EXI_FLOW_DIR)/core_size.tcl $(EXI_CELL_AREA) $(EXI_MACRO_AREA) $(EXI_UTILIZATION) $(EXI_ASPECT))
export DIE_AREA = 0 0 $(EXI_CORE)
export CORE_AREA = 0 0 $(EXI_CORE)

# macro places as in release 2.x
export EXI_CHANNEL_W1 = 34
export EXI_TIER_GAP = 15
export EXI_QUEUE_CHANNEL = 20
export EXI_QUEUE_LIFT = 14.0

export POST_FLOORPLAN_TCL = $(EXI_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(EXI_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(EXI_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid as in release 2.x
export PDN_TCL = $(EXI_FLOW_DIR)/pdn.tcl
export EXI_MESH_PITCH = 8
export EXI_UPPER_MESH_PITCH = 6
export PRE_FINAL_REPORT_TCL = $(EXI_FLOW_DIR)/final_layer_rc.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EXI_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(EXI_GRADE_FLOW_DIR)/global_place_before.tcl
export POST_GLOBAL_PLACE_TCL = $(EXI_GRADE_FLOW_DIR)/global_place_after.tcl
export EXI_COMPARE_LIMIT_UM ?= 60
export DONT_BUFFER_PORTS = 1
export EXI_INPUT_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
export PLACE_DENSITY ?= 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# setup repair before the tree, with the SRAM lead in
export POST_RESIZE_TCL = $(EXI_GRADE_FLOW_DIR)/place_repair.tcl
export EXI_PLACE_SETUP_MARGIN ?= 20
export EXI_MACRO_CLOCK_LEAD ?= 80
export POST_DETAIL_PLACE_TCL = $(EXI_GRADE_FLOW_DIR)/place_checks.tcl
export EXI_PORT_BUFFER_MAX_UM = 5

include $(EXI_GRADE_FLOW_DIR)/config_route.mk

export SKIP_REPORT_METRICS = 1
