# Netlist simulations

# The run's own netlist and chains: each revision is simulated from its own layout
NETLIST ?= $(OUT)/10_final.v
SCAN_CHAIN_REPORT ?= $(OUT)/reports/scan_chains.txt
NETLIST_SIM := build/netlist_sim/$(RUN)
NETLIST_SIM_TIMEOUT ?= 600
NETLIST_SIM_SEED ?= 1
IVERILOG ?= iverilog
VVP ?= vvp
NETLIST_TIME := /usr/bin/time -f "%e s, %M kB"

# PDK models
PDK_MODELS ?= /opt/pdk/ihp-sg13g2/libs.ref
CELL_MODEL := $(PDK_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES := $(PDK_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(addprefix $(PDK_MODELS)/sg13g2_sram/verilog/, \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v)
DELAYED_CELL_MODEL := $(NETLIST_SIM)/models/sg13g2_stdcell.v

.PHONY: check-scan-shift check-scan-shift-selftest check-reset-x check-reset-x-selftest

# The cell models have no delays, so a flop behind more clock buffers than the flop before it in a chain
# captures that flop's new value. The copy gives every flop 0.1 ns from clock to output to avoid the race.
$(DELAYED_CELL_MODEL): $(CELL_MODEL)
	@mkdir -p $(@D)
	sed -E 's/^(\s*ihp_dff_\w+) \(/\1 #0.1 (/' $< > $@.tmp
	@if grep -qE '^\s*ihp_dff_\w+ \(' $@.tmp || ! grep -qE '^\s*ihp_dff_\w+ #0\.1 \(' $@.tmp; then \
	  echo "netlist models: flop delay not applied to $<, FAIL"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@
	@echo "netlist models: $$(grep -cE '^\s*ihp_dff_\w+ #0\.1 \(' $@) flop primitives delayed in $@"

# Compile and run one bench on one netlist: bench, netlist, folder, plusargs. The exit status is kept in
# the folder, so a self-test can expect a failure.
define netlist_sim
	@test -f $(2) || { echo "$(1): netlist $(2) not found, FAIL"; exit 1; }
	@mkdir -p $(3)
	@rm -f $(3)/status $(3)/$(1).log
	@echo "$(1): compiling $(2)"
	$(NETLIST_TIME) $(IVERILOG) -g2012 -DFUNCTIONAL -s $(1)_tb -o $(3)/$(1).vvp tb/netlist/$(1)_tb.sv $(2) \
	  $(DELAYED_CELL_MODEL) $(CELL_PRIMITIVES) $(SRAM_MODELS) 2>&1 \
	  | sed '/sorry: ifnone with an edge-sensitive path is not supported/d' | tee $(3)/compile.log
	@echo "$(1): simulating"
	$(NETLIST_TIME) timeout $(NETLIST_SIM_TIMEOUT) $(VVP) -n $(3)/$(1).vvp $(4) 2>&1 | tee $(3)/$(1).log; \
	  echo $$? > $(3)/status
endef

# Scan shift through every chain
check-scan-shift: $(DELAYED_CELL_MODEL)
	@test -f $(SCAN_CHAIN_REPORT) || { echo "scan shift: chain report $(SCAN_CHAIN_REPORT) not found, FAIL"; exit 1; }
	$(call netlist_sim,scan_shift,$(NETLIST),$(NETLIST_SIM)/scan_shift,+report=$(SCAN_CHAIN_REPORT) +seed=$(NETLIST_SIM_SEED))
	@if [ "$$(cat $(NETLIST_SIM)/scan_shift/status)" = 0 ] && grep -q '^scan shift: PASS' $(NETLIST_SIM)/scan_shift/scan_shift.log; \
	then echo "check-scan-shift: PASS"; else echo "check-scan-shift: FAIL"; exit 1; fi

# Skip a register in chain 1, invert a link in chain 3, move a clk_host register from chain 7 into chain 5
# and cut chain 6
check-scan-shift-selftest: $(DELAYED_CELL_MODEL)
	@test -f $(SCAN_CHAIN_REPORT) || { echo "scan shift: chain report $(SCAN_CHAIN_REPORT) not found, FAIL"; exit 1; }
	@test -f $(NETLIST) || { echo "scan shift: netlist $(NETLIST) not found, FAIL"; exit 1; }
	@mkdir -p $(NETLIST_SIM)/scan_shift_selftest
	python3 scripts/netlist_damage.py scan $(NETLIST) --models $(CELL_MODEL) $(SRAM_MODELS) \
	  --output $(NETLIST_SIM)/scan_shift_selftest/damaged.v --expect $(NETLIST_SIM)/scan_shift_selftest/expect.txt
	$(call netlist_sim,scan_shift,$(NETLIST_SIM)/scan_shift_selftest/damaged.v,$(NETLIST_SIM)/scan_shift_selftest,+report=$(SCAN_CHAIN_REPORT) +seed=$(NETLIST_SIM_SEED))
	python3 scripts/netlist_damage.py verify check-scan-shift-selftest $(NETLIST_SIM)/scan_shift_selftest/expect.txt \
	  $(NETLIST_SIM)/scan_shift_selftest/scan_shift.log $$(cat $(NETLIST_SIM)/scan_shift_selftest/status)

# Unknown outputs after reset
check-reset-x: $(DELAYED_CELL_MODEL)
	$(call netlist_sim,reset_x,$(NETLIST),$(NETLIST_SIM)/reset_x)
	@if [ "$$(cat $(NETLIST_SIM)/reset_x/status)" = 0 ] && grep -q '^reset x: PASS' $(NETLIST_SIM)/reset_x/reset_x.log; \
	then echo "check-reset-x: PASS"; else echo "check-reset-x: FAIL"; exit 1; fi

# Take the reset away from the rec_valid register
check-reset-x-selftest: $(DELAYED_CELL_MODEL)
	@test -f $(NETLIST) || { echo "reset x: netlist $(NETLIST) not found, FAIL"; exit 1; }
	@mkdir -p $(NETLIST_SIM)/reset_x_selftest
	python3 scripts/netlist_damage.py reset $(NETLIST) --models $(CELL_MODEL) $(SRAM_MODELS) \
	  --output $(NETLIST_SIM)/reset_x_selftest/damaged.v --expect $(NETLIST_SIM)/reset_x_selftest/expect.txt
	$(call netlist_sim,reset_x,$(NETLIST_SIM)/reset_x_selftest/damaged.v,$(NETLIST_SIM)/reset_x_selftest)
	python3 scripts/netlist_damage.py verify check-reset-x-selftest $(NETLIST_SIM)/reset_x_selftest/expect.txt \
	  $(NETLIST_SIM)/reset_x_selftest/reset_x.log $$(cat $(NETLIST_SIM)/reset_x_selftest/status)
