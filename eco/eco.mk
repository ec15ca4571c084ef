# long-walk count, an ECO on release 2.0's routed database
# kept for releases 2.1 to 3.2; it runs at tag v3.2 (commit 4962ba4), outside today's build
ECO_NAME := long_walks
ECO_PATCHES := $(wildcard eco/$(ECO_NAME)/*.patch)
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/exi_top.v
ECO_CONFIG := signoff/exi_eco1.toml
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-source eco-synth eco-bench

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(DESIGN_FILES) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_DESIGN) $(ECO_SRC)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): SYNTHESIS_LOG_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(wildcard constraints/*.sdc) $(SYNTHESIS_SCRIPT) tools/tools.mk
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIS_RUN) $(ECO_SYNTH_DIR) $(TOP) $(SYNTHESIS_SDC) $(ECO_DESIGN_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|slvt cells" $(ECO_SYNTH_DIR)/synth.log

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench

# the ECO stage: the patch's cones copied into release 2.0's final database (make signoff's eco
# stage has made it), placed, clocked, stitched and routed there, then the final report and the GDS
ECO_VARIANT := eco1
ECO_RESULTS = $(EXI_WORK)/results/asap7/exi/$(ECO_VARIANT)
ECO_LOGS = $(EXI_WORK)/logs/asap7/exi/$(ECO_VARIANT)
ECO_REPORTS = $(EXI_WORK)/reports/asap7/exi/$(ECO_VARIANT)
ECO_LIBS = $(SYNTHESIS_CELL_LIBS) $(SYNTHESIS_MACRO_LIBS)
ECO_QUEUE_MACRO := fakeregfile_32x46
# new cells fill at most this share of the free area in each bin
ECO_BIN_UM := 2.7
ECO_BIN_SHARE := 0.15

.PHONY: eco-cones eco-layout

eco-cones: $(ECO_DIR)/cones.tcl

$(ECO_DIR)/cones.tcl: $(ECO_SYNTH_NETLIST) $(SYNTHESIS_NETLIST) scripts/eco_cones.py eco/$(ECO_NAME)/registers
	python3 scripts/eco_cones.py --base $(SYNTHESIS_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(ECO_LIBS)) --changed eco/$(ECO_NAME)/registers --prefix $(ECO_VARIANT)_ --tcl $@ --summary $(ECO_DIR)/cones.json

eco-layout: $(ECO_DIR)/cones.tcl
	test -f $(EXI_RESULTS)/6_final_before_eco.odb || { echo "release 2.0's database has not had its hold ECO"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(EXI_ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(EXI_FLOW_DIR)/eco_patch.tcl RUN_LOG_NAME_STEM=7_eco_patch \
	  EXI_ECO_START=$(EXI_RESULTS)/6_final.odb EXI_ECO_START_SDC=$(EXI_RESULTS)/6_final.sdc \
	  EXI_ECO_CONES=$(abspath $(ECO_DIR)/cones.tcl) EXI_ECO_PREFIX=$(ECO_VARIANT)_ EXI_ECO_QUEUE_MACRO=$(ECO_QUEUE_MACRO) EXI_ECO_BIN_UM=$(ECO_BIN_UM) EXI_ECO_BIN_SHARE=$(ECO_BIN_SHARE) \
	  EXI_ECO_REMOVED=$(abspath $(ECO_DIR)/removed.txt) EXI_ECO_REMOVED_FILL=$(abspath $(ECO_DIR)/removed_fill.txt) \
	  EXI_ECO_CHAIN_LIST=$(EXI_REPORTS)/scan_chains.txt EXI_FLOW_SDC=$(EXI_FLOW_SDC)
	$(EXI_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	QT_QPA_PLATFORM=offscreen EXI_LEFS="$(EXI_LEFS)" EXI_DEF=$(ECO_RESULTS)/6_final.def EXI_IMAGE=$(EXI_WORK)/$(ECO_VARIANT)_6_final.png \
	  $(EXI_OPENROAD) -exit -no_init $(EXI_FLOW_DIR)/picture.tcl > $(EXI_WORK)/$(ECO_VARIANT)_picture.log 2>&1
	python3 scripts/eco_except.py $(ECO_DIR)/removed.txt $(ECO_CONFIG)

# the ECO stage must stop on a cone end joined to a port net in place of its buffer's output
.PHONY: eco-layout-cases
eco-layout-cases: $(ECO_DIR)/cones.tcl
	@mkdir -p $(ECO_DIR)/cases $(EXI_WORK)/results/asap7/exi/$(ECO_VARIANT)_case $(EXI_WORK)/logs/asap7/exi/$(ECO_VARIANT)_case
	@buffer=$$(awk '/^NETS/{n=1} n && $$2 == "lkrsp_ready" {print; exit}' $(EXI_RESULTS)/6_final.def | grep -o '( [^ ]* A )' | awk '{print $$2}'); \
	  test -n "$$buffer" || { echo "no buffer on lkrsp_ready in $(EXI_RESULTS)/6_final.def"; exit 1; }; \
	  sed "s|{port {lkrsp_ready} {lkrsp_ready} {}}|{cell {lkrsp_ready} {$$buffer} {A}}|" $(ECO_DIR)/cones.tcl > $(ECO_DIR)/cases/port_net.tcl; \
	  ! cmp -s $(ECO_DIR)/cones.tcl $(ECO_DIR)/cases/port_net.tcl || { echo "the case changed nothing"; exit 1; }
	@if $(EXI_ORFS) run FLOW_VARIANT=$(ECO_VARIANT)_case RUN_SCRIPT=$(EXI_FLOW_DIR)/eco_patch.tcl RUN_LOG_NAME_STEM=7_eco_patch \
	  EXI_ECO_START=$(EXI_RESULTS)/6_final.odb EXI_ECO_START_SDC=$(EXI_RESULTS)/6_final.sdc \
	  EXI_ECO_CONES=$(abspath $(ECO_DIR)/cases/port_net.tcl) EXI_ECO_PREFIX=$(ECO_VARIANT)_ EXI_ECO_QUEUE_MACRO=$(ECO_QUEUE_MACRO) \
	  EXI_ECO_BIN_UM=$(ECO_BIN_UM) EXI_ECO_BIN_SHARE=$(ECO_BIN_SHARE) \
	  EXI_ECO_REMOVED=$(abspath $(ECO_DIR)/cases/removed.txt) EXI_ECO_REMOVED_FILL=$(abspath $(ECO_DIR)/cases/removed_fill.txt) \
	  EXI_ECO_CHAIN_LIST=$(EXI_REPORTS)/scan_chains.txt EXI_FLOW_SDC=$(EXI_FLOW_SDC) > $(ECO_DIR)/cases/port_net.log 2>&1; then \
	  echo "eco stage: passed a cone end on the port net"; exit 1; fi
	@grep -q "is on the port net lkrsp_ready" $(ECO_DIR)/cases/port_net.log || { echo "no port-net message in $(ECO_DIR)/cases/port_net.log"; exit 1; }
	@echo "eco stage: stops as expected, $$(grep -m1 -o 'eco: .*is on the port net lkrsp_ready' $(ECO_DIR)/cases/port_net.log)"

# the ECO's layout with its new cells marked, for the run record
.PHONY: eco-picture
eco-picture:
	python3 scripts/eco_picture.py $(EXI_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  "$(filter-out %tech_1x_201209.lef,$(EXI_LEFS))" $(EXI_WORK)/$(ECO_VARIANT)_cells.png

.PHONY: eco-saturation
eco-saturation: $(ECO_DESIGN)
	@$(call saturation_run,$(ECO_SRC),$(ECO_DESIGN_FILES),1.25,$(ECO_DIR)/saturation)
