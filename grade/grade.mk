# the 1.0 GHz grade: a full layout of a copy of rtl/ and tb/ with a 1.0 ns core period, in the slot of
# the 800 MHz layout, whose files are only read here, never changed
GRADE := exi_1g
GRADE_DIR := build/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PATCHES := $(sort $(wildcard grade/patches/*.patch))
GRADE_PERIOD_NS := 1.0
GRADE_CONSTRAINTS := constraints/$(GRADE)
GRADE_SDC := $(GRADE_CONSTRAINTS)/flow.sdc
GRADE_SYNTHESIS_SDC := $(GRADE_CONSTRAINTS)/synthesis.sdc
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/exi_top.v
GRADE_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

.PHONY: grade-source grade-synth grade-bench

# a copy of the checkout's rtl/, tb/ and design.json, then the grade's own patches in name order
grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json $(wildcard rtl/* tb/*) $(GRADE_PATCHES) scripts/grade_design.py
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 scripts/grade_design.py $(GRADE_DESIGN) --target $(GRADE_SRC) \
	  --period-ns $(GRADE_PERIOD_NS) --flow-config flow/$(GRADE)/config.mk --flow-sdc $(GRADE_CONSTRAINTS)/func.sdc

grade-synth: $(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_NETLIST): SYNTHESIS_LOG_DIR = $(GRADE_SYNTH_DIR)
$(GRADE_SYNTH_NETLIST): $(GRADE_DESIGN) $(wildcard constraints/*.sdc $(GRADE_CONSTRAINTS)/*.sdc) $(SYNTHESIS_SCRIPT) tools/tools.mk
	@mkdir -p $(GRADE_SYNTH_DIR)
	$(SYNTHESIS_RUN) $(GRADE_SYNTH_DIR) $(TOP) $(GRADE_SYNTHESIS_SDC) $(GRADE_DESIGN_FILES) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -40 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|slvt cells" $(GRADE_SYNTH_DIR)/synth.log

grade-bench: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/$(GRADE)-bench

# layout: the stock flow with the grade's settings, in its own work folder
GRADE_FLOW_DIR := $(CURDIR)/flow/$(GRADE)
GRADE_WORK ?= $(CURDIR)/$(GRADE_DIR)/flow
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/exi/base
GRADE_REPORTS = $(GRADE_WORK)/reports/asap7/exi/base
GRADE_LOGS = $(GRADE_WORK)/logs/asap7/exi/base
GRADE_THREADS ?= $(EXI_THREADS)

GRADE_ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(GRADE_FLOW_DIR)/config.mk WORK_HOME=$(GRADE_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(GRADE_THREADS) \
  SYNTH_NETLIST_FILES=$(GRADE_RESULTS)/1_2_yosys.v SDC_FILE=$(GRADE_RESULTS)/1_2_yosys.sdc \
  -o $(GRADE_RESULTS)/1_2_yosys.v -o $(GRADE_RESULTS)/1_2_yosys.sdc

# the scripts that each stage reads, from the grade's folder; a changed one removes its stage and
# the later ones, a newer one of the same content leaves them
GRADE_STAGE_SCRIPTS = \
  2_1_floorplan:config.mk,../core_size.tcl,../geometry.tcl,../scan_swap.tcl,../pins.tcl \
  2_2_floorplan_macro:../geometry.tcl,../macro_place.tcl \
  2_4_floorplan_pdn:../pdn.tcl \
  3_1_place_gp_skip_io:../scan_stitch.tcl \
  3_3_place_gp:global_place_before.tcl,crossing_keepout.tcl,../port_buffers.tcl,../port_buffers_at_pins.tcl,global_place_after.tcl,compare_place.tcl \
  3_4_place_resized:place_repair.tcl,sram_lead_ideal.tcl \
  3_5_place_dp:../place_checks.tcl,place_checks.tcl \
  4_1_cts:config_route.mk,../clock_trunk.tcl,../clock_taps.tcl,../post_cts.tcl

.PHONY: grade-stale
grade-stale:
	@mkdir -p $(GRADE_RESULTS) $(GRADE_LOGS) && cd $(GRADE_FLOW_DIR) && for entry in $(GRADE_STAGE_SCRIPTS); do \
	  stage=$${entry%%:*}; \
	  scripts=$$(echo $${entry#*:} | tr , ' '); \
	  database=$(GRADE_RESULTS)/$$stage.odb; \
	  stamp=$(GRADE_RESULTS)/$$stage.sha256; \
	  sums=$$(sha256sum $$scripts) || exit 1; \
	  if [ -f $$database ] && [ -f $$stamp ] && [ "$$sums" != "$$(cat $$stamp)" ]; then \
	    echo "$$(echo "$$sums" | diff - $$stamp | sed -n 's/^< [0-9a-f]*  //p' | tr '\n' ' ')changed: $$stage is made again"; \
	    rm -f $$database; \
	  fi; \
	  if [ -f $$database ]; then \
	    for folder in $(GRADE_RESULTS) $(GRADE_LOGS); do \
	      ls $$folder | LC_ALL=C awk -v stage=$$stage -v folder=$$folder '/^[2-6]_/ && $$0 >= stage {print folder "/" $$0}'; \
	    done | xargs -r touch -r $$database; \
	  fi; \
	  echo "$$sums" > $$stamp; \
	done

$(GRADE_RESULTS)/1_2_yosys.v: $(GRADE_SYNTH_NETLIST)
	mkdir -p $(GRADE_RESULTS)
	rm -f $(GRADE_RESULTS)/[1-6]_*
	cp $< $@

$(GRADE_RESULTS)/1_2_yosys.sdc: $(wildcard $(GRADE_CONSTRAINTS)/*.sdc)
	mkdir -p $(GRADE_RESULTS)
	rm -f $(filter-out %/1_2_yosys.v,$(wildcard $(GRADE_RESULTS)/[1-6]_*))
	echo "source $(CURDIR)/$(GRADE_SDC)" > $@

GRADE_INPUTS = $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_2_yosys.sdc

grade_def = EXI_ODB=$(GRADE_RESULTS)/$(1).odb EXI_DEF=$(GRADE_RESULTS)/$(1).def \
  EXI_NETLIST=$(GRADE_RESULTS)/$(1).v $(ROUTER_EXE) -exit -no_init -threads $(GRADE_THREADS) $(EXI_FLOW_DIR)/write_def.tcl \
  > $(GRADE_WORK)/$(1)_def.log
grade_picture = QT_QPA_PLATFORM=offscreen EXI_LEFS="$(EXI_LEFS)" EXI_DEF=$(GRADE_RESULTS)/$(1).def EXI_IMAGE=$(GRADE_WORK)/$(1).png \
  $(EXI_OPENROAD) -exit -no_init $(EXI_FLOW_DIR)/picture.tcl > $(GRADE_WORK)/$(1)_picture.log 2>&1
grade_check = EXI_LEFS="$(EXI_LEFS)" EXI_CONFIG="$(GRADE_FLOW_DIR)/config.mk $(GRADE_FLOW_DIR)/config_route.mk" EXI_STAGE=$(2) \
  EXI_OPENROAD=$(EXI_OPENROAD) tclsh $(CURDIR)/scripts/check_floorplan.tcl $(1)

GRADE_PLACED_DEF = $(GRADE_RESULTS)/3_place.def
GRADE_PLACED_NETLIST = $(GRADE_RESULTS)/3_place.v

.PHONY: grade-floorplan grade-place grade-cts grade-grt grade-route grade-final
grade-floorplan: $(GRADE_INPUTS) grade-stale
	$(GRADE_ORFS) floorplan

grade-place: $(GRADE_INPUTS) grade-stale
	$(GRADE_ORFS) place
	$(call grade_def,3_place)
	$(call grade_picture,3_place)
	$(call grade_check,$(GRADE_PLACED_DEF),placed)

grade-cts: $(GRADE_INPUTS) grade-stale
	$(GRADE_ORFS) cts
	@cat $(GRADE_REPORTS)/cts_clocks.txt

grade-grt: $(GRADE_INPUTS) grade-stale
	$(GRADE_ORFS) $(GRADE_RESULTS)/5_1_grt.odb

grade-route: $(GRADE_INPUTS) grade-stale
	$(GRADE_ORFS) route

grade-final: $(GRADE_INPUTS) grade-stale
	$(GRADE_ORFS) finish
	$(call grade_picture,6_final)

# setup at the slow corner on a stage's database, while closing
GRADE_STAGE ?= 3_place
.PHONY: grade-timing
grade-timing:
	$(GRADE_ORFS) run RUN_SCRIPT=$(GRADE_FLOW_DIR)/timing_report.tcl RUN_LOG_NAME_STEM=timing_$(GRADE_STAGE) EXI_STAGE=$(GRADE_STAGE) > /dev/null
	@head -4 $(GRADE_REPORTS)/$(GRADE_STAGE)_timing.txt
	@awk '/VIOLATED/ {name = $$1; sub(/\$$.*/, "", name); gsub(/\[[0-9]+\]/, "", name); n = split(name, part, "."); \
	  unit = part[1] (n > 2 ? "." part[2] : ""); slack = $$(NF-1) + 0; count[unit]++; if (!(unit in worst) || slack < worst[unit]) worst[unit] = slack} \
	  END {for (unit in count) printf "%6d %9.1f  %s\n", count[unit], worst[unit], unit}' \
	  $(GRADE_REPORTS)/$(GRADE_STAGE)_violators.txt | sort -k2,2n | head -40

# hold ECO on sign-off's parasitics, as the 800 MHz layout's, on the grade's final database
GRADE_PARASITICS := build/signoff/$(GRADE)-parasitics
GRADE_ECO_SPEF_DIR ?= $(CURDIR)/$(GRADE_PARASITICS)/parasitics
.PHONY: grade-eco
grade-eco:
	cp $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final_before_eco.odb
	$(GRADE_ORFS) run RUN_SCRIPT=$(EXI_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  EXI_ECO_SPEF_DIR=$(GRADE_ECO_SPEF_DIR) EXI_ECO_SDC=$(CURDIR)/constraints/shift.sdc
	$(GRADE_ORFS) do-6_report do-gds
	$(call grade_picture,6_final)

# every own check of the 800 MHz layout on the grade's routed design, against the grade's targets; the floorplan
# and scan check reads the placed design, in grade-place
GRADE_CHECK_TARGETS := EXI_SKEW_MAX_PS=50 EXI_INSERTION_PS=390 EXI_INSERTION_TOLERANCE_PS=60 \
  EXI_FLOW_HOLD_BUDGET=2500 EXI_ECO_HOLD_BUDGET=500
.PHONY: grade-checks
grade-checks:
	$(MAKE) checks CHECK_NETLIST=$(GRADE_RESULTS)/6_final.v CHECK_DEF=$(GRADE_RESULTS)/6_final.def \
	  CLOCK_DATABASE=$(GRADE_RESULTS)/6_final.odb CLOCK_SPEF=$(GRADE_RESULTS)/6_final.spef \
	  CLOCK_SDC=$(CURDIR)/$(GRADE_CONSTRAINTS)/func.sdc CHAIN_LIST=$(GRADE_REPORTS)/scan_chains.txt \
	  HOLD_FLOW_DATABASE=$(GRADE_RESULTS)/6_final_before_eco.odb HOLD_FINAL_DATABASE=$(GRADE_RESULTS)/6_final.odb \
	  CHECKS_WORK=$(CURDIR)/$(GRADE_DIR)/checks EXI_DESIGN=$(GRADE_DESIGN) $(GRADE_CHECK_TARGETS)

# the grade's layout, sign-off and own checks, and its hand-off views in a folder of their own
.PHONY: grade-layout grade-signoff grade-handoff
grade-layout: grade-synth
	$(MAKE) grade-place
	$(MAKE) grade-final

grade-signoff: grade-layout
	signoff run $(GRADE_CONFIG) --only parasitics -j $(THREADS) --out $(GRADE_PARASITICS)
	$(MAKE) grade-eco GRADE_ECO_SPEF_DIR=$(CURDIR)/$(GRADE_PARASITICS)/parasitics
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/$(GRADE)_mbist.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) grade-checks
	$(MAKE) worst-paths SIGNOFF_RUN=build/signoff/$(GRADE) OUT=build/signoff/$(GRADE)_worst_paths.rst
	$(MAKE) grade-handoff

grade-handoff:
	$(MAKE) -j 3 handoff EXI_THREADS=4 EXI_WORK=$(GRADE_WORK) EXI_HANDOFF=$(CURDIR)/$(GRADE_DIR)/handoff \
	  EXI_SIGNOFF_CONFIG=$(CURDIR)/$(GRADE_CONFIG) EXI_SIGNOFF_RUN=$(CURDIR)/build/signoff/$(GRADE)

# CI: the grade's lock, design and bench checks, early sign-off and the floorplan and scan check on its placed design
.PHONY: ci-grade-function ci-grade-early ci-grade-floorplan
ci-grade-function: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/$(GRADE)-function
	$(MAKE) grade-saturation

ci-grade-early:
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED_DEF)

ci-grade-floorplan:
	$(call grade_check,$(GRADE_PLACED_DEF),placed)

# demand of the horizontal layers from the route guides, with the overflowed gcells ringed
.PHONY: grade-congestion-map
grade-congestion-map:
	python3 scripts/congestion_map.py $(GRADE_RESULTS)/route.guide $(GRADE_RESULTS)/6_final.def \
	  $(GRADE_REPORTS)/congestion_post_recover_power.rpt "$(filter-out %tech_1x_201209.lef,$(EXI_LEFS))" \
	  $(GRADE_WORK)/congestion_map.png

# the long-walk count's saturation on the grade's RTL, at its core period
.PHONY: grade-saturation
grade-saturation: $(GRADE_DESIGN)
	@$(call saturation_run,$(GRADE_SRC),$(GRADE_DESIGN_FILES),$(GRADE_PERIOD_NS),$(GRADE_DIR)/saturation)

# the hand-off views of the grade come from the 800 MHz layout's hand-off rules, with the grade's mode constraints:
# these explicit rules stand before the pattern rules that read constraints/MODE.sdc
GRADE_HANDOFF_WORK = $(GRADE_WORK)/handoff
GRADE_MODE_SDC_func := $(CURDIR)/$(GRADE_CONSTRAINTS)/func.sdc
GRADE_MODE_SDC_mbist := $(CURDIR)/$(GRADE_CONSTRAINTS)/mbist.sdc
GRADE_MODE_SDC_shift := $(CURDIR)/constraints/shift.sdc

define grade_handoff_mode
$(GRADE_HANDOFF_WORK)/budgets_$(1).tcl: $$(EXI_HANDOFF_WORK)/signoff_run $(GRADE_MODE_SDC_$(1)) \
  $(wildcard $(CURDIR)/$(GRADE_CONSTRAINTS)/*.sdc) $$(EXI_FLOW_DIR)/handoff.tcl $$(EXI_HANDOFF_LIBRARIES)
	rm -f $$@
	$$(EXI_HANDOFF_SESSION) RUN_LOG_NAME_STEM=8_handoff_budgets_$(1) EXI_VIEW=budgets EXI_SDC=$(GRADE_MODE_SDC_$(1)) \
	  EXI_LIBS_SLOW="$$(call exi_lib_files,slow)" EXI_LIBS_FAST="$$(call exi_lib_files,fast)" \
	  EXI_SPEF_SLOW=$$(call exi_signoff_spef,slow) EXI_SPEF_FAST=$$(call exi_signoff_spef,fast) EXI_OUT=$$@ > /dev/null || \
	  { tail -5 $$(call exi_handoff_log,budgets_$(1)); exit 1; }

$(CURDIR)/$(GRADE_DIR)/handoff/exi_top_$(1).sdc: $(GRADE_HANDOFF_WORK)/budgets_$(1).tcl $(CURDIR)/scripts/handoff_sdc.tcl
	mkdir -p $$(@D)
	tclsh $(CURDIR)/scripts/handoff_sdc.tcl $(GRADE_MODE_SDC_$(1)) $$< $$@
endef
$(foreach mode,func mbist shift,$(eval $(call grade_handoff_mode,$(mode))))
