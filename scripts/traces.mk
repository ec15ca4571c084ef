# the stimulus of every bench run in the simulator and in Verilator, on the checkout's RTL at 1.25 ns and the
# grade's copy at its own period; outside CI
TRACES_OUT ?= build/bench-traces
TRACES_JOBS ?= 4

.PHONY: bench-traces
bench-traces: $(GRADE_DESIGN)
	python3 scripts/bench_traces.py --out $(TRACES_OUT) --jobs $(TRACES_JOBS) \
	  --rtl rtl=design.json --rtl grade=$(GRADE_DESIGN) \
	  --cell-models "$(SATURATION_CELL_MODELS)" --macro-models "$(SATURATION_MODELS)" --simulate "$(SIMULATE_SERIAL)"
