EXI_HANDOFF ?= $(EXI_ROOT)/build/exi/handoff
EXI_HANDOFF_WORK = $(EXI_WORK)/handoff
EXI_SIGNOFF_CONFIG ?= $(EXI_ROOT)/signoff/exi.toml
EXI_SIGNOFF_RUN ?= $(EXI_ROOT)/build/signoff/exi
EXI_INTERFACE_DOC = $(EXI_ROOT)/doc/interface.rst

exi_signoff_file = $(EXI_ROOT)/$(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(EXI_SIGNOFF_CONFIG) $(1))
EXI_SIGNOFF_GDS := $(call exi_signoff_file,gds)
EXI_SIGNOFF_DEF := $(call exi_signoff_file,def)
# database, netlist and parasitics from sign-off's full run, so that their names are the ones it timed
EXI_SIGNOFF_DB = $(EXI_SIGNOFF_RUN)/layout/final.odb
EXI_SIGNOFF_NETLIST = $(EXI_SIGNOFF_RUN)/layout/final.v
# ASAP7 has one set of extraction rules, so both corners' parasitics come from one extraction, each
# still taken under its own corner's name
EXI_SPEF_CORNER_slow = SS
EXI_SPEF_CORNER_fast = FF
exi_signoff_spef = $(EXI_SIGNOFF_RUN)/parasitics/$(EXI_SPEF_CORNER_$(1)).spef
# sign-off's timing script of each corner, which names the libraries that it timed with
exi_signoff_sta = $(EXI_SIGNOFF_RUN)/timing/func/$(EXI_SPEF_CORNER_$(1))/sta.tcl
EXI_SIGNOFF_INPUTS = $(EXI_SIGNOFF_DB) $(EXI_SIGNOFF_NETLIST) $(call exi_signoff_spef,slow) $(call exi_signoff_spef,fast) \
  $(call exi_signoff_sta,slow) $(call exi_signoff_sta,fast)

EXI_HANDOFF_CORNERS = slow fast
EXI_HANDOFF_MODES = func mbist shift
EXI_HANDOFF_VIEWS = $(addprefix $(EXI_HANDOFF)/exi_top,.gds .def .v .lef \
  $(foreach corner,$(EXI_HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(EXI_HANDOFF_MODES),_$(mode).sdc)) \
  $(EXI_HANDOFF)/pin_order.rst $(EXI_HANDOFF)/bump_map.rst
EXI_HANDOFF_LIBRARIES = $(foreach corner,$(EXI_HANDOFF_CORNERS),$(EXI_HANDOFF_WORK)/libraries_$(corner).txt)
EXI_HANDOFF_KEPT = $(foreach mode,$(EXI_HANDOFF_MODES),$(EXI_HANDOFF_WORK)/budgets_$(mode).tcl) $(EXI_HANDOFF_WORK)/func_undriven.sdc \
  $(EXI_HANDOFF_LIBRARIES)
.SECONDARY: $(EXI_HANDOFF_KEPT)
EXI_HANDOFF_CHECKS = $(foreach mode,$(EXI_HANDOFF_MODES),$(EXI_HANDOFF_WORK)/read_$(mode).ok) \
  $(EXI_HANDOFF_WORK)/corner_views.txt

# timing sessions run in the stock OpenROAD, the timer that sign-off runs, since the router's
# build can't read sign-off's database
EXI_HANDOFF_SESSION = $(EXI_ORFS) run RUN_SCRIPT=$(EXI_FLOW_DIR)/handoff.tcl \
  OPENROAD_EXE=$(shell command -v $(EXI_OPENROAD)) EXI_ODB=$(EXI_SIGNOFF_DB)
exi_handoff_log = $(EXI_WORK)/logs/asap7/exi/base/8_handoff_$(1).log
exi_lib_files = $$(cat $(EXI_HANDOFF_WORK)/libraries_$(1).txt)

.PHONY: handoff handoff-docs pin-order-cases
handoff: $(EXI_HANDOFF_VIEWS) $(EXI_HANDOFF_CHECKS) pin-order-cases
	@for view in $(EXI_HANDOFF_VIEWS); do test -s $$view || { echo "$$view: missing or empty"; exit 1; }; done
	@ls -l $(EXI_HANDOFF_VIEWS)
	@cat $(EXI_HANDOFF_WORK)/corner_views.txt

# sign-off run of the layout as it stands
$(EXI_SIGNOFF_RUN)/%:
	@echo "$@ is missing: the hand-off takes it from the full sign-off run (signoff run $(EXI_SIGNOFF_CONFIG))"; exit 1

$(EXI_HANDOFF_WORK)/signoff_run: $(EXI_SIGNOFF_DEF) $(EXI_SIGNOFF_GDS) $(EXI_SIGNOFF_INPUTS)
	@for file in $(EXI_SIGNOFF_INPUTS); do \
	  test $$file -nt $(EXI_SIGNOFF_DEF) || { echo "$$file is older than $(EXI_SIGNOFF_DEF): sign-off has not read this layout"; exit 1; }; \
	done
	mkdir -p $(@D)
	touch $@

# Every session reads the libraries that sign-off timed the corner with: the kit's files, and the
# copies in its run folder where it mends a kit file. Its sequential libraries' clock gates would
# otherwise pass no rising edge where their enable is held at 1.
$(EXI_HANDOFF_WORK)/libraries_%.txt: $(EXI_HANDOFF_WORK)/signoff_run
	sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(call exi_signoff_sta,$*) | tr -d '"' > $@.new
	@test -s $@.new || { echo "$(call exi_signoff_sta,$*) names no library"; exit 1; }
	@for lib in $$(cat $@.new); do test -s $$lib || { echo "$$lib, which sign-off timed with, is missing"; exit 1; }; done
	mv $@.new $@

# GDS and DEF as sign-off read them
$(EXI_HANDOFF)/exi_top.gds: $(EXI_HANDOFF_WORK)/signoff_run
	mkdir -p $(@D)
	cp $(EXI_SIGNOFF_GDS) $@

$(EXI_HANDOFF)/exi_top.def: $(EXI_HANDOFF_WORK)/signoff_run
	mkdir -p $(@D)
	cp $(EXI_SIGNOFF_DEF) $@

# sign-off's netlist leaves out every cell without a signal pin: fill, taps and decaps
$(EXI_HANDOFF)/exi_top.v: $(EXI_HANDOFF_WORK)/signoff_run
	mkdir -p $(@D)
	cp $(EXI_SIGNOFF_NETLIST) $@
	! grep -n -m 3 -E "^ *(FILLER|TAPCELL|DECAP)" $@

$(EXI_HANDOFF)/exi_top_%.spef: $(EXI_HANDOFF_WORK)/signoff_run
	mkdir -p $(@D)
	cp $(call exi_signoff_spef,$*) $@

$(EXI_HANDOFF)/exi_top.lef: $(EXI_HANDOFF_WORK)/signoff_run $(EXI_FLOW_DIR)/handoff.tcl
	mkdir -p $(@D)
	rm -f $@
	$(EXI_HANDOFF_SESSION) RUN_LOG_NAME_STEM=8_handoff_lef EXI_VIEW=lef EXI_OUT=$@ > /dev/null || \
	  { tail -5 $(call exi_handoff_log,lef); exit 1; }

# pin order and bump map against the committed documents
$(EXI_HANDOFF)/pin_order.rst: $(EXI_HANDOFF_WORK)/signoff_run $(EXI_HANDOFF)/exi_top.lef \
  $(EXI_INTERFACE_DOC) $(EXI_ROOT)/scripts/pin_order.py
	python3 $(EXI_ROOT)/scripts/pin_order.py $(EXI_SIGNOFF_DEF) $@ --interface $(EXI_INTERFACE_DOC) --lef $(EXI_HANDOFF)/exi_top.lef
	@cmp -s $@ $(EXI_ROOT)/doc/pin_order.rst || { rm -f $@; echo "doc/pin_order.rst differs from the routed design's pin order: make handoff-docs"; exit 1; }

$(EXI_HANDOFF)/bump_map.rst: $(EXI_HANDOFF_WORK)/signoff_run $(EXI_SOURCES_TOML) $(EXI_ROOT)/scripts/bump_map.py
	python3 $(EXI_ROOT)/scripts/bump_map.py $(EXI_SOURCES_TOML) $(EXI_SIGNOFF_DEF) $@
	@cmp -s $@ $(EXI_ROOT)/doc/bump_map.rst || { rm -f $@; echo "doc/bump_map.rst differs from sign-off's power sources: make handoff-docs"; exit 1; }

handoff-docs: $(EXI_HANDOFF_WORK)/signoff_run $(EXI_HANDOFF)/exi_top.lef
	python3 $(EXI_ROOT)/scripts/pin_order.py $(EXI_SIGNOFF_DEF) $(EXI_ROOT)/doc/pin_order.rst \
	  --interface $(EXI_INTERFACE_DOC) --lef $(EXI_HANDOFF)/exi_top.lef
	python3 $(EXI_ROOT)/scripts/bump_map.py $(EXI_SOURCES_TOML) $(EXI_SIGNOFF_DEF) $(EXI_ROOT)/doc/bump_map.rst

# pin order on bad inputs
pin-order-cases:
	@mkdir -p $(EXI_HANDOFF_WORK)
	@for def in $(EXI_ROOT)/tests/cases/pin_order/*.def; do \
	  log=$(EXI_HANDOFF_WORK)/$$(basename $$def .def).log; \
	  if python3 $(EXI_ROOT)/scripts/pin_order.py $$def $(EXI_HANDOFF_WORK)/case.rst --interface $(EXI_INTERFACE_DOC) > $$log 2>&1; then \
	    echo "$$def: the pin order passed a bad input"; exit 1; \
	  fi; \
	  while read -r line; do \
	    grep -q -F -x "$$line" $$log || { echo "$$def: no '$$line' in $$log"; exit 1; }; \
	  done < $${def%.def}.expected || exit 1; \
	  echo "$$def: refused as expected"; \
	done

# port budgets and constraints of each mode
$(EXI_HANDOFF_WORK)/budgets_%.tcl: $(EXI_HANDOFF_WORK)/signoff_run $(EXI_ROOT)/constraints/%.sdc \
  $(wildcard $(EXI_ROOT)/constraints/*.sdc) $(EXI_FLOW_DIR)/handoff.tcl $(EXI_HANDOFF_LIBRARIES)
	rm -f $@
	$(EXI_HANDOFF_SESSION) RUN_LOG_NAME_STEM=8_handoff_budgets_$* EXI_VIEW=budgets EXI_SDC=$(EXI_ROOT)/constraints/$*.sdc \
	  EXI_LIBS_SLOW="$(call exi_lib_files,slow)" EXI_LIBS_FAST="$(call exi_lib_files,fast)" \
	  EXI_SPEF_SLOW=$(call exi_signoff_spef,slow) EXI_SPEF_FAST=$(call exi_signoff_spef,fast) EXI_OUT=$@ > /dev/null || \
	  { tail -5 $(call exi_handoff_log,budgets_$*); exit 1; }

$(EXI_HANDOFF)/exi_top_%.sdc: $(EXI_HANDOFF_WORK)/budgets_%.tcl $(EXI_ROOT)/scripts/handoff_sdc.tcl
	mkdir -p $(@D)
	tclsh $(EXI_ROOT)/scripts/handoff_sdc.tcl $(EXI_ROOT)/constraints/$*.sdc $< $@

# each constraint file read alone
$(EXI_HANDOFF_WORK)/read_%.ok: $(EXI_HANDOFF)/exi_top_%.sdc $(EXI_HANDOFF)/exi_top.v $(EXI_FLOW_DIR)/handoff_read.tcl \
  $(EXI_HANDOFF_WORK)/libraries_slow.txt
	rm -rf $(EXI_HANDOFF_WORK)/read_$* $@
	mkdir -p $(EXI_HANDOFF_WORK)/read_$*
	cd $(EXI_HANDOFF_WORK)/read_$* && EXI_LIBS="$(call exi_lib_files,slow)" EXI_NETLIST=$(EXI_HANDOFF)/exi_top.v \
	  EXI_SDC=$(EXI_HANDOFF)/exi_top_$*.sdc sta -no_splash -exit $(EXI_FLOW_DIR)/handoff_read.tcl > read.log 2>&1 || \
	  { tail -5 read.log; exit 1; }
	@sed -n '/^reading /,/^read /p' $(EXI_HANDOFF_WORK)/read_$*/read.log | grep -i -E "warning|error" && \
	  { echo "$(EXI_HANDOFF)/exi_top_$*.sdc does not read cleanly alone ($(EXI_HANDOFF_WORK)/read_$*/read.log)"; exit 1; } || true
	grep -q "^read $(EXI_HANDOFF)/exi_top_$*.sdc" $(EXI_HANDOFF_WORK)/read_$*/read.log
	touch $@

# the timing views take func without driving cells, which write_timing_model counts into every arc
$(EXI_HANDOFF_WORK)/func_undriven.sdc: $(EXI_HANDOFF)/exi_top_func.sdc
	grep -v "^ *set_driving_cell" $< > $@
	! grep -n set_driving_cell $@

# one session a corner, so that the fast view keeps the fast clock-to-output
$(EXI_HANDOFF)/exi_top_%.lib: $(EXI_HANDOFF_WORK)/func_undriven.sdc $(EXI_HANDOFF)/exi_top_%.spef $(EXI_FLOW_DIR)/handoff.tcl \
  $(EXI_HANDOFF_WORK)/libraries_%.txt
	rm -f $@
	$(EXI_HANDOFF_SESSION) RUN_LOG_NAME_STEM=8_handoff_$* EXI_VIEW=$* EXI_SDC=$< EXI_LIBS="$(call exi_lib_files,$*)" \
	  EXI_SPEF=$(EXI_HANDOFF)/exi_top_$*.spef EXI_OUT=$@ > /dev/null || \
	  { tail -5 $(call exi_handoff_log,$*); exit 1; }

$(EXI_HANDOFF_WORK)/corner_views.txt: $(EXI_HANDOFF)/exi_top_slow.lib $(EXI_HANDOFF)/exi_top_fast.lib $(EXI_ROOT)/scripts/corner_views.py
	python3 $(EXI_ROOT)/scripts/corner_views.py $(EXI_HANDOFF)/exi_top_slow.lib $(EXI_HANDOFF)/exi_top_fast.lib $@.new
	mv $@.new $@
