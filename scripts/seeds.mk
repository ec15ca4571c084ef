# the random test at many seeds, at both clock rates, in the simulator and in Verilator, on the checkout's RTL
# and the grade's copy; outside CI, which runs a few seeds of it
SEEDS ?= 1-40
RTLS ?= rtl grade
SEED_PERIODS ?= 1.25 $(GRADE_PERIOD_NS)
SEED_TIMEOUT ?= 300
JOBS ?= 6
SEEDS_OUT ?= build/random-seeds

.PHONY: random-seeds
random-seeds: $(GRADE_DESIGN)
	python3 scripts/random_seeds.py --out $(SEEDS_OUT) --jobs $(JOBS) --seeds "$(SEEDS)" --rtls "$(RTLS)" \
	  --periods "$(SEED_PERIODS)" --timeout $(SEED_TIMEOUT) \
	  --rtl rtl=design.json --rtl grade=$(GRADE_DESIGN) \
	  --cell-models "$(SATURATION_CELL_MODELS)" --macro-models "$(SATURATION_MODELS)" \
	  --simulate "$(SIMULATE_SERIAL)" --simulator-own-lines '$(SIMULATE_OWN_LINES)' \
	  --simulator-error-lines '$(SIMULATE_ERROR_LINES)'

# CI: four seeds beyond sign-off's, on the two copies that CI simulates
CI_SEEDS := 101-104

.PHONY: ci-random
ci-random:
	$(MAKE) random-seeds SEEDS="$(CI_SEEDS)" SEEDS_OUT=build/random-seeds/ci JOBS=$(THREADS)
