# the long-walk count's saturation, on RTL only: the sign-off bench can't set a register inside the design, so a top
# of its own sets the count before the test drives it past all ones
SATURATION_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SATURATION_MODELS := models/exi_fault_pkg.sv models/fakeregfile_32x46.sv models/fakeram_256x128.sv \
  models/fakeram7_256x256.sv models/fakeram7_256x32.sv
# $(call saturation_run,SOURCE,DESIGN_FILES,PERIOD_NS,FOLDER)
saturation_run = mkdir -p $(4) && \
  { echo "+incdir+$(1)/tb"; for file in $(SATURATION_CELL_MODELS) $(2) $(1)/tb/exi_tb_pkg.sv $(1)/tb/exi_ref_pkg.sv \
      $(SATURATION_MODELS) $(1)/tb/exi_tb.sv $(1)/tb/exi_saturation_tb.sv; do echo $$file; done; } > $(4)/files.f && \
  { $(SIMULATE) -f $(4)/files.f --top exi_saturation_tb +test=long_walks_saturation +period_ns=$(3) > $(4)/run.log 2>&1; \
    grep "^BENCH PASS" $(4)/run.log || { tail -20 $(4)/run.log; echo "saturation run failed, log in $(4)/run.log"; exit 1; }; }

SATURATION_PERIOD_NS := 1.25
SATURATION_DIR := build/exi/saturation

.PHONY: saturation
saturation:
	@$(call saturation_run,$(CURDIR),$(DESIGN_FILES),$(SATURATION_PERIOD_NS),$(SATURATION_DIR))
