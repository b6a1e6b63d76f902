# Steering SRAM input timing on the RTL

STEER_PINS := build/steer_pins/$(RUN)
STEER_PINS_RTL ?= $(RTL_FILES)
STEER_PINS_SRAM := $(addprefix /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
STEER_PINS_THREADS ?= 2
VERILATOR ?= verilator

.PHONY: check-steer-pins check-steer-pins-selftest check-steer-pins-damaged

# Build the bench on RTL files and run the table load with resets: folder, RTL files
define steer_pins_run
	@mkdir -p $(1)
	@rm -f $(1)/run.log
	@echo "steer pins: building in $(1)"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) \
	  -j $(STEER_PINS_THREADS) --Mdir $(1)/obj --top-module steer_pins_tb -o steer_pins \
	  $(STEER_PINS_SRAM) tb/rtl/sg13g2_slgcp_1.sv $(2) tb/pex_tb.sv tb/rtl/steer_pins_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "steer pins: build failed, FAIL"; exit 1; }
	@echo "steer pins: running +test=steer_reset"
	timeout 300 $(1)/obj/steer_pins +test=steer_reset +period_ns=8.0128 2>&1 | tee $(1)/run.log
endef

# The bench's own records check and the pin check must both pass
check-steer-pins:
	$(call steer_pins_run,$(STEER_PINS),$(STEER_PINS_RTL))
	@if grep -q '^BENCH PASS' $(STEER_PINS)/run.log && grep -q '^steer pins: PASS' $(STEER_PINS)/run.log; \
	then echo "check-steer-pins: PASS"; else echo "check-steer-pins: FAIL"; exit 1; fi

# Damage a copy of the RTL in each way below and expect the pin check to fail on it: the asynchronous core
# reset put back on the steering write and fetch registers, and pop_config, which the reset clears, as the
# load enable of the write address and data registers
STEER_PINS_DAMAGES := async_reset load_enable

check-steer-pins-selftest:
	@status=0; for damage in $(STEER_PINS_DAMAGES); do \
	  $(MAKE) --no-print-directory STEER_PINS_DAMAGE=$$damage check-steer-pins-damaged || status=1; \
	done; exit $$status

check-steer-pins-damaged:
	@rm -rf $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE) && mkdir -p $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE)/rtl
	cp $(STEER_PINS_RTL) $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE)/rtl/
	patch -s -d $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE) -p1 < tests/cases/steer_pins_$(STEER_PINS_DAMAGE).patch
	$(call steer_pins_run,$(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE),$(addprefix $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE)/,$(STEER_PINS_RTL)))
	@if grep -q '^steer pins: FAIL' $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE)/run.log && grep -q '^STEER PINS FAIL' $(STEER_PINS)/selftest-$(STEER_PINS_DAMAGE)/run.log; \
	then echo "check-steer-pins-selftest: PASS (the check fails on the copy with $(STEER_PINS_DAMAGE))"; \
	else echo "check-steer-pins-selftest: FAIL (the check passed the copy with $(STEER_PINS_DAMAGE))"; exit 1; fi
