# commands and options of the synthesis, place and route, simulation and equivalence tools;
# the Makefile and the flow name only these variables

THREADS ?= 4
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MACROS := fakeregfile_32x46 fakeram_256x128 fakeram7_256x256 fakeram7_256x32

# synthesis
SYNTHESIS_CMD := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_DIR := build/exi/synth
SYNTHESIS_NETLIST := $(SYNTHESIS_DIR)/exi_top.v
SYNTHESIS_STAGES := $(SYNTHESIS_DIR)/stages
# the folder of a run's log and record; the grade's copy synthesizes into its own
SYNTHESIS_LOG_DIR ?= $(SYNTHESIS_DIR)
SYNTHESIS_VTS := LVT RVT SLVT
SYNTHESIS_CELL_LIBS := $(foreach vt,$(SYNTHESIS_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTHESIS_MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# DFFHQx4 and DFFLQx4 have no scan twin and DFFASRHQN takes no scan; scan flops and clock gates
# come only from the flow and the RTL; the kit's fractional sizes are barred as in its platform
SYNTHESIS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# slvt is priced so that it stays on late paths; the netlist is refused above the specification's share
SYNTHESIS_SLVT_PRICE := 0.3
SLVT_MAX_PCT := 28

SYNTHESIS_ENV := SYNTH_CELL_LIBS="$(strip $(SYNTHESIS_CELL_LIBS))" SYNTH_MACRO_LIBS="$(SYNTHESIS_MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTHESIS_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_SLVT_PRICE=$(SYNTHESIS_SLVT_PRICE) \
  SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT)
SYNTHESIS_RUN = @echo "synthesis, log in $(SYNTHESIS_LOG_DIR)/synth.log"; $(SYNTHESIS_ENV) nice $(SYNTHESIS_CMD) --run-record $(SYNTHESIS_LOG_DIR)/run.json $(SYNTHESIS_SCRIPT)

# place and route: the flow runs the stock scripts on this executable
ROUTER_EXE := $(shell command -v laypnr)

# four-state simulation, compiled and run at once; a gate netlist runs without its cells' specify blocks
SIMULATE = poppy sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps
SIMULATE_GATES = poppy sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps -nospecify

# one thread a run, for many runs side by side; the lines of a run's log that the simulator writes
# itself, and those of an error, a failed assertion or a fatal stop
SIMULATE_SERIAL = poppy sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps
SIMULATE_OWN_LINES := ^(poppy: |[^ ]+:[0-9]+: (warning|note): |       Time: )
SIMULATE_ERROR_LINES := ^(ERROR|FATAL):

# equivalence of the placed netlist with the RTL
EQUIV_CMD := eqcheck
EQUIV_REF_CMD := gatesyn ref
EQUIV_DIR := build/exi/equiv
EQUIV_JOB_TEMPLATE := tools/eqcheck_job.yaml
EQUIV_BUDGET_S := 1800
EQUIV_LIBS = $(SYNTHESIS_CELL_LIBS) $(SYNTHESIS_MACRO_LIBS)
EQUIV_INSERTED_OUTPUTS := scan_out

# the checker refuses paths through links and inputs in its own folder: it runs in the real
# folder, with its inputs one folder below
EQUIV_RUN = @echo "equivalence, in $(EQUIV_DIR)"; rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  $(EQUIV_REF_CMD) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_INSERTED_OUTPUTS)) \
    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(DESIGN_FILES) && \
  tclsh tools/netlist_without_ports.tcl $(PLACED_NETLIST) $(EQUIV_DIR)/in/netlist.v $(TOP) $(EQUIV_INSERTED_OUTPUTS) && \
  cp -r $(SYNTHESIS_STAGES) $(EQUIV_DIR)/in/stages && \
  sed -e "s|@LIBS@|$(shell echo $(foreach lib,$(EQUIV_LIBS),'$(lib)') | sed 's/ /, /g')|" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml && \
  cd $$(realpath $(EQUIV_DIR)) && nice $(EQUIV_CMD) --config job.yaml
