# Pimento-PEX

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

-include model/model.mk

# Design and run
RUN ?= pex_base
DESIGN ?= designs/$(RUN).json
OUT := build/flow/$(RUN)
OUTLINE ?= flow/outline.tcl
# Taken from the design description, never from the environment: the final revision's make exports them, and the
# base's floorplan that it builds for the pins would otherwise be synthesized from the final's RTL and defines
RTL_FILES := $(shell python3 flow/design_files.py files $(DESIGN))
RTL_DEFINES := $(shell python3 flow/design_files.py defines $(DESIGN))
export FLOW_RUN := $(RUN)

# The final revision takes its pins from the base's floorplan
ifeq ($(RUN),pex_base)
PIN_SOURCE :=
else
PIN_SOURCE ?= build/flow/pex_base/2_floorplan.odb
endif
export PIN_SOURCE
export FLOW_RUN_DIR := $(OUT)
export OUTLINE
export RTL_FILES
export RTL_DEFINES

# Timing repair at placement; CI may leave it out to save about ten minutes
PLACE_REPAIR_TIMING ?= 1
export PLACE_REPAIR_TIMING
# Timing-driven global placement; CI leaves it out to save about a quarter of an hour
PLACE_TIMING_DRIVEN ?= 1
export PLACE_TIMING_DRIVEN
# Leaf balancing of the clock tree after clock tree synthesis (flow/clock_balance.tcl); off in the release flow
CTS_BALANCE ?= 0
export CTS_BALANCE

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 8 -exit
TIME := /usr/bin/time -f "%e s, %M kB"

.PHONY: synth outline floorplan scan pdn place-global place check-floorplan check-floorplan-selftest check-clocks check-clocks-selftest ci-flow clean-flow FORCE

synth: $(OUT)/1_synth.v
outline: $(OUT)/1_synth.v
	@mkdir -p $(OUT)/logs
	$(TIME) $(OPENROAD) flow/size_outline.tcl 2>&1 | tee $(OUT)/logs/outline.log
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
place-global: $(OUT)/5_global_place.odb
place: $(OUT)/6_detail_place.odb

# Stamps hold a hash of a stage's inputs and of the previous stamp, so a stage reruns when content changes
define stamp
	@mkdir -p $(OUT)/logs
	@(sha256sum $(2); echo "$(3)"; cat $(4) /dev/null) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc constraints/pex.sdc

$(OUT)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/unit_stat.py,$(RTL_DEFINES))
$(OUT)/floorplan.stamp: $(OUT)/synth.stamp $(PIN_SOURCE) FORCE
	$(call stamp,$@,$(COMMON) flow/floorplan.tcl $(OUTLINE) $(PIN_SOURCE),,$<)
$(OUT)/scan.stamp: $(OUT)/floorplan.stamp FORCE
	$(call stamp,$@,$(COMMON) flow/scan.tcl,,$<)
$(OUT)/pdn.stamp: $(OUT)/scan.stamp FORCE
	$(call stamp,$@,$(COMMON) flow/pdn.tcl,,$<)
$(OUT)/global_place.stamp: $(OUT)/pdn.stamp FORCE
	$(call stamp,$@,$(COMMON) flow/global_place.tcl flow/scan_chains.tcl flow/backend_common.tcl,$(PLACE_TIMING_DRIVEN),$<)
$(OUT)/detail_place.stamp: $(OUT)/global_place.stamp FORCE
	$(call stamp,$@,$(COMMON) flow/detail_place.tcl flow/layout_image.py,$(PLACE_REPAIR_TIMING),$<)

# Synthesis
$(OUT)/1_synth.v: $(OUT)/synth.stamp
	$(TIME) $(YOSYS) -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	python3 flow/unit_stat.py $(OUT)/reports/synth_stat.json $(OUT)/reports/synth_stat.txt

# The outline is committed; it is written here only when missing
$(OUTLINE):
	$(MAKE) outline

# Layout stages
ifneq ($(PIN_SOURCE),)
$(PIN_SOURCE): FORCE
	$(MAKE) RUN=pex_base floorplan
endif
# The outline file is order-only: the floorplan stamp hashes its content, and its date in a fresh checkout must
# not redo the floorplan and every stage after it
$(OUT)/2_floorplan.odb: $(OUT)/floorplan.stamp $(OUT)/1_synth.v | $(OUTLINE)
	$(TIME) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/logs/2_floorplan.log
$(OUT)/3_scan.odb: $(OUT)/scan.stamp $(OUT)/2_floorplan.odb
	$(TIME) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(OUT)/logs/3_scan.log
$(OUT)/4_pdn.odb: $(OUT)/pdn.stamp $(OUT)/3_scan.odb
	$(TIME) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(OUT)/logs/4_pdn.log
$(OUT)/5_global_place.odb: $(OUT)/global_place.stamp $(OUT)/4_pdn.odb
	$(TIME) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(OUT)/logs/5_global_place.log
$(OUT)/6_detail_place.odb: $(OUT)/detail_place.stamp $(OUT)/5_global_place.odb
	$(TIME) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(OUT)/logs/6_detail_place.log

# Floorplan and scan targets on the placed database; CI may name the globally placed one
FLOORPLAN_DB ?= $(OUT)/6_detail_place.odb
check-floorplan: $(FLOORPLAN_DB)
	CHECK_DATABASE=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/logs/check_floorplan.log

# Damaged copies that the self-test checks at once
SELFTEST_JOBS ?= 1
check-floorplan-selftest: $(FLOORPLAN_DB)
	CHECK_DATABASE=$(FLOORPLAN_DB) SELFTEST_JOBS=$(SELFTEST_JOBS) tclsh scripts/check_floorplan_selftest.tcl 2>&1 | tee $(OUT)/logs/check_floorplan_selftest.log

# Clock tree targets on the final database: fanout, SRAM clock lead, insertion and skew per clock
CLOCK_DB ?= $(OUT)/10_final.odb
CLOCK_SPEF ?= slow=$(OUT)/9_eco_slow.spef fast=$(OUT)/9_eco_fast.spef
check-clocks: $(CLOCK_DB)
	CHECK_DATABASE=$(CLOCK_DB) CHECK_SPEF="$(CLOCK_SPEF)" $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(OUT)/logs/check_clocks.log

check-clocks-selftest: $(CLOCK_DB)
	CHECK_DATABASE=$(CLOCK_DB) SELFTEST_DIR=$(OUT)/selftest_clocks tclsh scripts/check_clocks_selftest.tcl 2>&1 | tee $(OUT)/logs/check_clocks_selftest.log

# Continuous integration: synthesis through global placement
ci-flow: $(OUT)/5_global_place.odb

clean-flow:
	rm -rf $(OUT)

FORCE:
-include flow/backend.mk
-include flow/views.mk
-include scripts/netlist_sim.mk
-include tb/rtl/steer_pins.mk
-include ci.mk
-include signoff.mk
