include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
include scripts/saturation.mk
include grade/grade.mk
include scripts/seeds.mk
include scripts/traces.mk
include tests/consume_probe/probe.mk

.DEFAULT_GOAL := synth

TOP := exi_top
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/exi.toml

# constraints: one file a mode for sign-off, and one for synthesis and layout that leaves the test controls free
SYNTHESIS_SDC := constraints/flow.sdc
FLOW_SDC := constraints/flow.sdc

# the flow's files; flow/flow.mk gives the real ones
PLACED_DEF ?= build/exi/flow/results/asap7/exi/base/3_place.def
PLACED_NETLIST ?= build/exi/flow/results/asap7/exi/base/3_place.v
FLOORPLAN_CHECK ?= scripts/check_floorplan

# checks of the function in CI: the bench, its coverage since RTL freeze, and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: synth model bench equivalence signoff pin-order ci ci-function ci-saturation ci-place ci-equivalence ci-early ci-floorplan ci-floorplan-cases

# synthesis
synth: $(SYNTHESIS_NETLIST)

$(SYNTHESIS_NETLIST): design.json $(DESIGN_FILES) $(wildcard constraints/*.sdc) $(SYNTHESIS_SCRIPT) tools/tools.mk
	@mkdir -p $(SYNTHESIS_DIR)
	$(SYNTHESIS_RUN) $(SYNTHESIS_DIR) $(TOP) $(SYNTHESIS_SDC) $(DESIGN_FILES) > $(SYNTHESIS_DIR)/synth.log 2>&1 || \
	  { tail -40 $(SYNTHESIS_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|slvt cells" $(SYNTHESIS_DIR)/synth.log

# protocol models, outside CI
model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/exi-bench

# the placed netlist against the RTL
equivalence: $(SYNTHESIS_NETLIST)
	$(EQUIV_RUN)

# $(call side_by_side,GOAL AND VARIABLES,GOAL AND VARIABLES): two makes at once, each with its own log; they
# share no job server, because the stock flow's makefile can't run its own stages in parallel
side_by_side = mkdir -p build/logs && \
  { $(MAKE) $(1) > build/logs/$(firstword $(1)).log 2>&1 & first=$$!; \
    $(MAKE) $(2) > build/logs/$(firstword $(2)).log 2>&1 & second=$$!; \
    wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
    cat build/logs/$(firstword $(1)).log build/logs/$(firstword $(2)).log; \
    echo "$(firstword $(1)): exit $$first_status, $(firstword $(2)): exit $$second_status"; \
    test $$first_status -eq 0 && test $$second_status -eq 0; }

# the whole build and sign-off run: layout, extraction for the hold ECO, then every check, IR at full
# MBIST activity, the project's own checks and the hand-off views; the 1.0 GHz grade's layout runs
# beside the 800 MHz one, and its sign-off follows
ECO_PARASITICS := build/signoff/eco-parasitics
# SIGNOFF_FLAGS=--record writes each configuration's figures into runs/signoff.csv, one run at a time
SIGNOFF_FLAGS ?=

signoff: synth grade-synth
	@$(call side_by_side,final,grade-layout)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(ECO_PARASITICS)
	$(MAKE) eco EXI_ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/parasitics
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/exi_mbist.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks CHECK_NETLIST=$(EXI_RESULTS)/6_final.v CHECK_DEF=$(EXI_RESULTS)/6_final.def \
	  CLOCK_DATABASE=$(EXI_RESULTS)/6_final.odb CLOCK_SPEF=$(EXI_RESULTS)/6_final.spef
	$(MAKE) worst-paths SIGNOFF_RUN=build/signoff/exi OUT=build/signoff/exi_worst_paths.rst
	$(MAKE) -j 3 handoff EXI_THREADS=4
	$(MAKE) grade-signoff

# CI, step by step; every step runs, and any failure fails the whole
CI_STEPS := function saturation grade-function random place equivalence early floorplan floorplan-cases grade-early grade-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci step: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    echo "=== $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/exi-function

ci-saturation:
	$(MAKE) saturation

# the 800 MHz placement and the grade's side by side
ci-place: synth grade-synth
	@$(call side_by_side,place EXI_THREADS=$(CI_PLACE_THREADS),grade-place GRADE_THREADS=$(CI_PLACE_THREADS))

CI_PLACE_THREADS ?= $(THREADS)

ci-equivalence:
	$(MAKE) equivalence

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci-floorplan:
	$(FLOORPLAN_CHECK) $(PLACED_DEF)

ci-floorplan-cases:
	$(MAKE) floorplan-check-cases

# the recorded pin order, from the routed design, held to the interface field layout
pin-order:
	python3 scripts/pin_order.py $(EXI_RESULTS)/6_final.def doc/pin_order.rst --interface doc/interface.rst
