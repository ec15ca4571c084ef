# consumption timing probe, outside CI: the bench top patched with the probe and the hold-back tests, built in
# Verilator, its runs and the report
CONSUME_PROBE_SOURCE := tests/consume_probe
CONSUME_PROBE_DIR := build/consume-probe
CONSUME_PROBE_TOP := $(CONSUME_PROBE_DIR)/exi_tb.sv
CONSUME_PROBE_BINARY := $(CONSUME_PROBE_DIR)/obj/Vexi_tb
CONSUME_PROBE_RUNS := $(CONSUME_PROBE_DIR)/runs
CONSUME_PROBE_REPORT := $(CONSUME_PROBE_DIR)/report.txt

JOBS ?= 4
CONSUME_PROBE_SEEDS := 40
CONSUME_PROBE_DIRECTED := hold_lower hold_lower_busy hold_commands hold_commands_spread hold_expiries hold_stalls \
  hold_lower_stalled

CONSUME_PROBE_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSUME_PROBE_BENCH_TOP := tb/exi_tb.sv
CONSUME_PROBE_BENCH := $(filter-out $(CONSUME_PROBE_BENCH_TOP), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
CONSUME_PROBE_MODELS := models/exi_fault_pkg.sv models/fakeregfile_32x46.sv models/fakeram_256x128.sv \
  models/fakeram7_256x256.sv models/fakeram7_256x32.sv
# the RTL's clock gate is the kit's ICG cell, whose model is read where the platform keeps it
CONSUME_PROBE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: consume-probe consume-probe-runs consume-probe-report

consume-probe: consume-probe-runs
	$(MAKE) --no-print-directory consume-probe-report

$(CONSUME_PROBE_TOP): $(CONSUME_PROBE_BENCH_TOP) $(CONSUME_PROBE_SOURCE)/exi_tb_hold.svh $(CONSUME_PROBE_SOURCE)/patch_bench.py
	@mkdir -p $(CONSUME_PROBE_DIR)
	python3 $(CONSUME_PROBE_SOURCE)/patch_bench.py $(CONSUME_PROBE_BENCH_TOP) $(CONSUME_PROBE_SOURCE)/exi_tb_hold.svh $@

$(CONSUME_PROBE_BINARY): $(CONSUME_PROBE_TOP) $(CONSUME_PROBE_DESIGN) $(CONSUME_PROBE_BENCH) $(wildcard tb/*.svh) \
  $(CONSUME_PROBE_MODELS) $(wildcard $(CONSUME_PROBE_SOURCE)/*.sv $(CONSUME_PROBE_SOURCE)/*.svh) design.json
	@test -f $(CONSUME_PROBE_CELLS) || { echo "consume probe: no cell model $(CONSUME_PROBE_CELLS)"; exit 1; }
	@echo "consume probe: building the probed bench, log in $(CONSUME_PROBE_DIR)/build.log"
	@rm -rf $(CONSUME_PROBE_DIR)/obj
	@verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --top exi_tb \
	  -Itb -I$(CONSUME_PROBE_SOURCE) -Mdir $(CONSUME_PROBE_DIR)/obj $(CONSUME_PROBE_MODELS) $(CONSUME_PROBE_DESIGN) \
	  $(CONSUME_PROBE_BENCH) $(CONSUME_PROBE_TOP) $(CONSUME_PROBE_SOURCE)/exi_consume_probe.sv $(CONSUME_PROBE_CELLS) \
	  > $(CONSUME_PROBE_DIR)/build.log 2>&1 || { tail -30 $(CONSUME_PROBE_DIR)/build.log; exit 1; }

consume-probe-runs: $(CONSUME_PROBE_BINARY)
	python3 $(CONSUME_PROBE_SOURCE)/run_probe.py $(CONSUME_PROBE_BINARY) $(CONSUME_PROBE_RUNS) --jobs $(JOBS) \
	  --seeds $(CONSUME_PROBE_SEEDS) --directed $(CONSUME_PROBE_DIRECTED) --plusargs +period_ns=1.25

consume-probe-report:
	PYTHONDONTWRITEBYTECODE=1 python3 $(CONSUME_PROBE_SOURCE)/report.py $(CONSUME_PROBE_RUNS) $(CONSUME_PROBE_REPORT) --jobs $(JOBS)
