# the stimulus of every bench run in the simulator and in Verilator, on release 2.0's RTL and release 2.1's
# patched copy; outside CI
TRACES_OUT ?= build/bench-traces
TRACES_JOBS ?= 4
TRACES_PERIOD ?= 1.25

.PHONY: bench-traces
bench-traces: $(ECO_DESIGN)
	python3 scripts/bench_traces.py --out $(TRACES_OUT) --jobs $(TRACES_JOBS) --period $(TRACES_PERIOD) \
	  --rtl release-2.0=design.json --rtl release-2.1=$(ECO_DESIGN) \
	  --cell-models "$(SATURATION_CELL_MODELS)" --macro-models "$(SATURATION_MODELS)" --simulate "$(SIMULATE_SERIAL)"
