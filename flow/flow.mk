EXI_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
EXI_ROOT := $(patsubst %/,%,$(dir $(EXI_FLOW_DIR)))
EXI_WORK ?= $(EXI_ROOT)/build/exi/flow
EXI_RESULTS = $(EXI_WORK)/results/asap7/exi/base
EXI_REPORTS = $(EXI_WORK)/reports/asap7/exi/base
EXI_LOGS = $(EXI_WORK)/logs/asap7/exi/base

EXI_SYNTH_NETLIST ?= $(abspath $(SYNTHESIS_NETLIST))
EXI_FLOW_SDC ?= $(EXI_ROOT)/constraints/flow.sdc
EXI_THREADS ?= 8
EXI_OPENROAD ?= openroad
EXI_SOURCES_TOML ?= $(EXI_FLOW_DIR)/power_sources.toml

# -o skips the flow's own synthesis but also hides a new netlist from the flow, so a new netlist
# removes every stage instead
EXI_ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(EXI_FLOW_DIR)/config.mk WORK_HOME=$(EXI_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(EXI_THREADS) \
  SYNTH_NETLIST_FILES=$(EXI_RESULTS)/1_2_yosys.v SDC_FILE=$(EXI_RESULTS)/1_2_yosys.sdc \
  -o $(EXI_RESULTS)/1_2_yosys.v -o $(EXI_RESULTS)/1_2_yosys.sdc

# stage databases and their scripts
# a changed script removes its stage, while one that is only newer gets the stage's files touched,
# since the stock flow remakes a stage whose pin, macro or grid script is newer
EXI_STAGE_SCRIPTS = \
  2_1_floorplan:config.mk,core_size.tcl,geometry.tcl,scan_swap.tcl,pins.tcl \
  2_2_floorplan_macro:geometry.tcl,macro_place.tcl \
  2_4_floorplan_pdn:pdn.tcl \
  3_1_place_gp_skip_io:scan_stitch.tcl \
  3_3_place_gp:global_place_before.tcl,port_buffers.tcl,exi_1g/crossing_keepout.tcl,port_buffers_at_pins.tcl \
  3_5_place_dp:place_checks.tcl \
  4_1_cts:config_route.mk,clock_trunk.tcl,clock_taps.tcl,post_cts.tcl

.PHONY: exi-stale
exi-stale:
	@mkdir -p $(EXI_RESULTS) $(EXI_LOGS) && cd $(EXI_FLOW_DIR) && for entry in $(EXI_STAGE_SCRIPTS); do \
	  stage=$${entry%%:*}; \
	  scripts=$$(echo $${entry#*:} | tr , ' '); \
	  database=$(EXI_RESULTS)/$$stage.odb; \
	  stamp=$(EXI_RESULTS)/$$stage.sha256; \
	  sums=$$(sha256sum $$scripts) || exit 1; \
	  newer=$$(for script in $$scripts; do [ $$script -nt $$database ] && echo $$script; done); \
	  if [ ! -f $$database ]; then \
	    :; \
	  elif [ ! -f $$stamp ]; then \
	    [ -z "$$newer" ] || { echo "$$(echo $$newer) newer: $$stage is made again"; rm -f $$database; }; \
	  elif [ "$$sums" != "$$(cat $$stamp)" ]; then \
	    changed=$$(echo "$$sums" | diff - $$stamp | sed -n 's/^< [0-9a-f]*  //p'); \
	    echo "$$(echo $$changed) changed: $$stage is made again"; rm -f $$database; \
	  elif [ -n "$$newer" ]; then \
	    for folder in $(EXI_RESULTS) $(EXI_LOGS); do \
	      ls $$folder | LC_ALL=C awk -v stage=$$stage -v folder=$$folder '/^[2-6]_/ && $$0 >= stage {print folder "/" $$0}'; \
	    done | xargs -r touch -d @$$(date +%s.%N); \
	    echo "$$(echo $$newer) touched, content unchanged: $$stage stands"; \
	  fi; \
	  echo "$$sums" > $$stamp; \
	done

$(EXI_RESULTS)/1_2_yosys.v: $(EXI_SYNTH_NETLIST)
	mkdir -p $(EXI_RESULTS)
	rm -f $(EXI_RESULTS)/[1-6]_*
	cp $< $@

# the flow's constraints source their neighbours, so they are read where they lie
$(EXI_RESULTS)/1_2_yosys.sdc: $(wildcard $(dir $(EXI_FLOW_SDC))*.sdc)
	mkdir -p $(EXI_RESULTS)
	rm -f $(filter-out %/1_2_yosys.v,$(wildcard $(EXI_RESULTS)/[1-6]_*))
	echo "source $(EXI_FLOW_SDC)" > $@

EXI_INPUTS = $(EXI_RESULTS)/1_2_yosys.v $(EXI_RESULTS)/1_2_yosys.sdc

# DEF, picture and floorplan check of a stage
EXI_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_32x46 fakeram_256x128 fakeram7_256x256 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

exi_def = EXI_ODB=$(EXI_RESULTS)/$(1).odb EXI_DEF=$(EXI_RESULTS)/$(1).def \
  EXI_NETLIST=$(EXI_RESULTS)/$(1).v $(ROUTER_EXE) -exit -no_init -threads $(EXI_THREADS) $(EXI_FLOW_DIR)/write_def.tcl \
  > $(EXI_WORK)/$(1)_def.log

exi_picture = QT_QPA_PLATFORM=offscreen EXI_LEFS="$(EXI_LEFS)" EXI_DEF=$(EXI_RESULTS)/$(1).def EXI_IMAGE=$(EXI_WORK)/$(1).png \
  $(EXI_OPENROAD) -exit -no_init $(EXI_FLOW_DIR)/picture.tcl > $(EXI_WORK)/$(1)_picture.log 2>&1

exi_check_file = EXI_LEFS="$(EXI_LEFS)" EXI_CONFIG="$(EXI_FLOW_DIR)/config.mk $(EXI_FLOW_DIR)/config_route.mk" EXI_STAGE=$(2) EXI_OPENROAD=$(EXI_OPENROAD) \
  tclsh $(EXI_ROOT)/scripts/check_floorplan.tcl $(1)
exi_check = $(call exi_check_file,$(EXI_RESULTS)/$(1).def,$(2))

# placed design for the checks
PLACED_DEF = $(EXI_RESULTS)/3_place.def
PLACED_NETLIST = $(EXI_RESULTS)/3_place.v
FLOORPLAN_CHECK = $(call exi_check_file,,placed)

.PHONY: floorplan place cts grt route final exi-core-size
floorplan: $(EXI_INPUTS) exi-stale
	$(EXI_ORFS) floorplan
	$(call exi_def,2_floorplan)
	$(call exi_picture,2_floorplan)

place: $(EXI_INPUTS) exi-stale
	$(EXI_ORFS) place
	$(call exi_def,3_place)
	$(call exi_picture,3_place)
	$(call exi_check,3_place,placed)

# later stages
cts: $(EXI_INPUTS) exi-stale
	$(EXI_ORFS) cts
	@cat $(EXI_REPORTS)/cts_clocks.txt

grt: $(EXI_INPUTS) exi-stale
	$(EXI_ORFS) $(EXI_RESULTS)/5_1_grt.odb
	$(call exi_crossings)

route: $(EXI_INPUTS) exi-stale
	$(EXI_ORFS) route

final: $(EXI_INPUTS) exi-stale
	$(EXI_ORFS) finish
	$(call exi_picture,6_final)

# hold ECO on sign-off's parasitics, which replaces the fill stage, so the report and GDS are made again
EXI_ECO_SPEF_DIR ?= $(EXI_ROOT)/build/signoff/exi/parasitics
EXI_ECO_SDC ?= $(EXI_ROOT)/constraints/shift.sdc
.PHONY: eco
eco:
	cp $(EXI_RESULTS)/6_final.odb $(EXI_RESULTS)/6_final_before_eco.odb
	$(EXI_ORFS) run RUN_SCRIPT=$(EXI_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  EXI_ECO_SPEF_DIR=$(EXI_ECO_SPEF_DIR) EXI_ECO_SDC=$(EXI_ECO_SDC)
	$(EXI_ORFS) do-6_report do-gds
	$(call exi_picture,6_final)

# global route crossings over the lanes
exi_crossings = EXI_GUIDES=$(EXI_RESULTS)/route.guide EXI_DEF=$(EXI_RESULTS)/3_place.def \
  python3 $(EXI_FLOW_DIR)/route_crossings.py | tee $(EXI_REPORTS)/5_crossings.txt

# bump feed points for sign-off
.PHONY: power-sources
power-sources:
	EXI_ODB=$(EXI_RESULTS)/2_floorplan.odb EXI_TOML=$(EXI_SOURCES_TOML) \
	  $(ROUTER_EXE) -exit -no_init $(EXI_FLOW_DIR)/power_sources.tcl > $(EXI_WORK)/power_sources.log 2>&1
	grep FLW-0952 $(EXI_WORK)/power_sources.log

# congestion after placement
.PHONY: congestion
congestion:
	EXI_ODB=$(EXI_RESULTS)/3_place.odb EXI_REPORT=$(EXI_REPORTS)/3_congestion.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  nice $(ROUTER_EXE) -exit -no_init -threads $(EXI_THREADS) $(EXI_FLOW_DIR)/congestion.tcl > $(EXI_WORK)/3_congestion.log 2>&1
	grep -A12 "Final congestion report" $(EXI_WORK)/3_congestion.log

# cell area for EXI_CELL_AREA
exi-core-size:
	EXI_LEFS="$(EXI_LEFS)" EXI_NETLIST=$(EXI_SYNTH_NETLIST) $(ROUTER_EXE) -exit -no_init $(EXI_FLOW_DIR)/scan_area.tcl

# floorplan check on bad inputs
.PHONY: floorplan-check-cases
floorplan-check-cases:
	@mkdir -p $(EXI_WORK)
	@for def in $(EXI_ROOT)/tests/cases/floorplan/*.def; do \
	  log=$(EXI_WORK)/$$(basename $$def .def).log; \
	  expected=$${def%.def}.expected; \
	  stage=$$(sed -n 's/^stage: //p' $$expected); \
	  if $(call exi_check_file,$$def,$${stage:-floorplan}) > $$log 2>&1; then echo "$$def: check passed a bad input"; exit 1; fi; \
	  grep -v "^stage: " $$expected | while read -r line; do \
	    grep -q "$$line" $$log || { echo "$$def: no '$$line' in $$log"; exit 1; }; \
	  done || exit 1; \
	  echo "$$def: fails as expected"; \
	done

include $(EXI_FLOW_DIR)/handoff.mk
