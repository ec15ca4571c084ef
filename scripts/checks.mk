CHECKS_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
checks_comma := ,

# inputs, the placed design by default
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DEF ?= $(PLACED_DEF)
CHAIN_LIST ?= $(EXI_REPORTS)/scan_chains.txt
CLOCK_DATABASE ?= $(EXI_RESULTS)/4_cts.odb
CLOCK_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc
CLOCK_SPEF ?=
HOLD_FLOW_DATABASE ?= $(EXI_RESULTS)/6_final_before_eco.odb
HOLD_FINAL_DATABASE ?= $(EXI_RESULTS)/6_final.odb

CHECKS_SIM_ENV = EXI_SIMULATE="$(SIMULATE)" EXI_SIMULATE_GATES="$(SIMULATE_GATES)" \
  EXI_CELL_MODEL_DIR=$(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_SHARE_ENV = EXI_LEFS="$(EXI_LEFS)" EXI_OPENROAD=$(EXI_OPENROAD) EXI_SLVT_MAX_PCT=$(or $(SLVT_MAX_PCT),28)
CHECKS_CLOCK_ENV = EXI_ROUTER=$(ROUTER_EXE) EXI_LEFS="$(EXI_LEFS)" EXI_LIB_DIR=$(CHECKS_PLATFORM)/lib/NLDM \
  EXI_MACRO_LIBS="$(foreach macro,fakeregfile_32x46 fakeram_256x128 fakeram7_256x256 fakeram7_256x32,$(CHECKS_PLATFORM)/lib/NLDM/$(macro).lib)" \
  EXI_RC_TCL=$(CHECKS_PLATFORM)/setRC.tcl

.PHONY: checks checks-cases scan-shift scan-shift-cases xcheck xcheck-rtl xcheck-netlist xcheck-cases \
  cell-share cell-share-cases clock-tree clock-tree-cases hold-buffers hold-buffers-cases worst-paths worst-paths-cases

checks: scan-shift xcheck cell-share clock-tree hold-buffers

checks-cases: scan-shift-cases xcheck-cases cell-share-cases clock-tree-cases hold-buffers-cases worst-paths-cases

# scan shift through every chain
scan-shift:
	$(CHECKS_SIM_ENV) tclsh $(CHECKS_ROOT)/scripts/scan_shift.tcl $(CHECK_NETLIST) $(CHAIN_LIST) $(CHECKS_WORK)/scan_shift

# four-state run after reset
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(CHECKS_SIM_ENV) tclsh $(CHECKS_ROOT)/scripts/xcheck.tcl rtl $(CHECKS_WORK)/xcheck

xcheck-netlist:
	$(CHECKS_SIM_ENV) tclsh $(CHECKS_ROOT)/scripts/xcheck.tcl $(CHECK_NETLIST) $(CHECKS_WORK)/xcheck

# slvt share and utilization
cell-share:
	$(CHECKS_SHARE_ENV) tclsh $(CHECKS_ROOT)/scripts/cell_share.tcl $(CHECK_DEF)

# clock insertion delay and skew
clock-tree:
	$(CHECKS_CLOCK_ENV) EXI_SDC=$(CLOCK_SDC) EXI_SPEF=$(CLOCK_SPEF) tclsh $(CHECKS_ROOT)/scripts/clock_tree.tcl $(CLOCK_DATABASE)

# hold buffers by class
hold-buffers:
	EXI_ROUTER=$(ROUTER_EXE) tclsh $(CHECKS_ROOT)/scripts/hold_classes.tcl $(HOLD_FLOW_DATABASE) $(HOLD_FINAL_DATABASE)

# $(call checks_expect_failure,NAME,COMMAND,LINE) fails unless COMMAND fails and prints LINE
checks_expect_failure = mkdir -p $(CHECKS_WORK)/cases; log=$(CHECKS_WORK)/cases/$(1).log; \
  if ( $(2) ) > $$log 2>&1; then echo "$(1): the check passed a bad input, log in $$log"; exit 1; fi; \
  grep -q "$(3)" $$log || { echo "$(1): no '$(3)' in $$log"; exit 1; }; \
  echo "$(1): fails as expected, $$(grep -m1 '^FAIL' $$log)"

scan-shift-cases:
	@$(call checks_expect_failure,scan_shift_long_chain_list,\
	  $(CHECKS_SIM_ENV) tclsh $(CHECKS_ROOT)/scripts/scan_shift.tcl $(CHECK_NETLIST) $(CHECKS_CASES)/scan_shift/chain_list_long.txt \
	    $(CHECKS_WORK)/cases/scan_shift_long,chain  5: FAIL$(checks_comma) 992 flops$(checks_comma) the chain list gives 993)
	@mkdir -p $(CHECKS_WORK)/cases
	@tclsh $(CHECKS_CASES)/scan_shift/scan_enable_stuck.tcl $(CHECK_NETLIST) $(CHECKS_WORK)/cases/scan_enable_stuck.v
	@$(call checks_expect_failure,scan_shift_enable_stuck,\
	  $(CHECKS_SIM_ENV) tclsh $(CHECKS_ROOT)/scripts/scan_shift.tcl $(CHECKS_WORK)/cases/scan_enable_stuck.v $(CHAIN_LIST) \
	    $(CHECKS_WORK)/cases/scan_shift_stuck,FAIL$(checks_comma) the pattern never reaches)

xcheck-cases:
	@rm -rf $(CHECKS_WORK)/cases/xcheck_source && mkdir -p $(CHECKS_WORK)/cases/xcheck_source
	@cp -r $(CHECKS_ROOT)/rtl $(CHECKS_ROOT)/design.json $(CHECKS_WORK)/cases/xcheck_source/
	@cd $(CHECKS_WORK)/cases/xcheck_source && patch -s -p1 < $(CHECKS_CASES)/xcheck/done_without_reset.patch
	@$(call checks_expect_failure,xcheck_done_without_reset,\
	  $(CHECKS_SIM_ENV) EXI_SOURCE_ROOT=$(CHECKS_WORK)/cases/xcheck_source tclsh $(CHECKS_ROOT)/scripts/xcheck.tcl rtl \
	    $(CHECKS_WORK)/cases/xcheck,bist_done x)

cell-share-cases:
	@$(call checks_expect_failure,cell_share_slvt_heavy,\
	  $(CHECKS_SHARE_ENV) tclsh $(CHECKS_ROOT)/scripts/cell_share.tcl $(CHECKS_CASES)/cell_share/slvt_heavy.def,FAIL slvt share: 6 of 10 cells)
	@grep -q "FAIL utilization" $(CHECKS_WORK)/cases/cell_share_slvt_heavy.log || \
	  { echo "cell_share_slvt_heavy: utilization not failed"; exit 1; }

clock-tree-cases:
	@$(call checks_expect_failure,clock_tree_unbalanced,\
	  $(CHECKS_CLOCK_ENV) EXI_SDC=$(CHECKS_CASES)/clock_tree/unbalanced_tree.sdc \
	    tclsh $(CHECKS_ROOT)/scripts/clock_tree.tcl $(CHECKS_CASES)/clock_tree/unbalanced_tree.def,core_clk register skew)

# bad inputs, the placed design and the two databases swapped
hold-buffers-cases:
	@$(call checks_expect_failure,hold_buffers_placed,\
	  EXI_ROUTER=$(ROUTER_EXE) tclsh $(CHECKS_ROOT)/scripts/hold_classes.tcl $(EXI_RESULTS)/3_place.odb $(HOLD_FINAL_DATABASE),not a routed design)
	@$(call checks_expect_failure,hold_buffers_swapped,\
	  EXI_ROUTER=$(ROUTER_EXE) tclsh $(CHECKS_ROOT)/scripts/hold_classes.tcl $(HOLD_FINAL_DATABASE) $(HOLD_FLOW_DATABASE),fewer than the flow's)

# worst setup and hold path of each mode and corner of a sign-off run, as an excerpt for its run record
SIGNOFF_RUN ?= $(CHECKS_ROOT)/build/signoff/exi
OUT ?= $(CHECKS_WORK)/worst_paths.rst
worst_paths = python3 $(CHECKS_ROOT)/scripts/worst_paths.py $(1) $(2) --modes func,mbist,shift --corners slow=SS,fast=FF

worst-paths:
	$(call worst_paths,$(SIGNOFF_RUN),$(OUT))

# one small path report in every mode and corner passes; without the shift mode, or with a report cut
# off inside a line, the excerpt fails
WORST_PATHS_CASES = $(CHECKS_WORK)/cases/worst_paths
worst-paths-cases:
	@rm -rf $(WORST_PATHS_CASES)
	@for run in complete no_shift cut_line; do \
	  for mode in func mbist shift; do \
	    for corner in SS FF; do \
	      mkdir -p $(WORST_PATHS_CASES)/$$run/timing/$$mode/$$corner; \
	      cp $(CHECKS_CASES)/worst_paths/setup.rpt $(CHECKS_CASES)/worst_paths/hold.rpt $(WORST_PATHS_CASES)/$$run/timing/$$mode/$$corner/; \
	    done; \
	  done; \
	  cp $(CHECKS_CASES)/worst_paths/report.json $(WORST_PATHS_CASES)/$$run/; \
	done
	@rm -r $(WORST_PATHS_CASES)/no_shift/timing/shift
	@cp $(CHECKS_CASES)/worst_paths/hold_cut.rpt $(WORST_PATHS_CASES)/cut_line/timing/mbist/FF/hold.rpt
	@$(call worst_paths,$(WORST_PATHS_CASES)/complete,$(WORST_PATHS_CASES)/complete.rst) > $(WORST_PATHS_CASES)/complete.log || \
	  { cat $(WORST_PATHS_CASES)/complete.log; echo "worst_paths_complete: a complete run folder failed"; exit 1; }
	@echo "worst_paths_complete: $$(cat $(WORST_PATHS_CASES)/complete.log)"
	@$(call checks_expect_failure,worst_paths_no_shift,\
	  $(call worst_paths,$(WORST_PATHS_CASES)/no_shift,$(WORST_PATHS_CASES)/no_shift.rst),timing/shift/SS/setup.rpt: missing)
	@$(call checks_expect_failure,worst_paths_cut_line,\
	  $(call worst_paths,$(WORST_PATHS_CASES)/cut_line,$(WORST_PATHS_CASES)/cut_line.rst),mbist/FF/hold.rpt:16: cannot parse)
