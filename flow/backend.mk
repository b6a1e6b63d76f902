# Back end: clock tree to GDS
#
# The stages start from this run's placed database. To take a copy of it through them in a folder of its own:
#   make route OUT=build/backend/pex_base PLACED=build/backend/pex_base/input/6_detail_place.odb
# PLACED must then lie outside OUT, or make would rebuild it with the placement flow.

PLACED ?= $(OUT)/6_detail_place.odb
PYTHON_EXE ?= python3
BACKEND_COMMON := $(COMMON) flow/backend_settings.tcl flow/backend_common.tcl

.PHONY: cts route-global route eco finish gds figure unit-figure

cts: $(OUT)/7_cts.odb
route-global: $(OUT)/8_route_global.odb
route: $(OUT)/9_route.odb
eco: $(OUT)/9_eco.odb
finish: $(OUT)/10_final.odb
gds: $(OUT)/10_final.gds

# The tree's stamp hashes the placed database itself, so a new placement or a new copy reruns it
$(OUT)/cts.stamp: $(PLACED) FORCE
	$(call stamp,$@,$(BACKEND_COMMON) flow/scan_chains.tcl flow/cts.tcl flow/clock_balance.tcl $(PLACED),$(CTS_BALANCE),)
$(OUT)/route_global.stamp: $(OUT)/cts.stamp FORCE
	$(call stamp,$@,$(BACKEND_COMMON) flow/route_global.tcl,,$<)
$(OUT)/route.stamp: $(OUT)/route_global.stamp FORCE
	$(call stamp,$@,$(BACKEND_COMMON) flow/route_detail.tcl,$(ROUTE_DESPITE_GLOBAL),$<)
$(OUT)/eco.stamp: $(OUT)/route.stamp FORCE
	$(call stamp,$@,$(BACKEND_COMMON) flow/eco.tcl flow/eco_round.tcl flow/extract.tcl flow/electrical.tcl,$(ECO_ROUNDS),$<)
$(OUT)/finish.stamp: $(OUT)/eco.stamp FORCE
	$(call stamp,$@,$(BACKEND_COMMON) flow/finish.tcl,,$<)
$(OUT)/gds.stamp: $(OUT)/finish.stamp FORCE
	$(call stamp,$@,flow/gds.py,,$<)

$(OUT)/7_cts.odb: $(OUT)/cts.stamp $(PLACED)
	PLACED_DATABASE=$(PLACED) $(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(OUT)/logs/7_cts.log
$(OUT)/8_route_global.odb: $(OUT)/route_global.stamp $(OUT)/7_cts.odb
	$(TIME) $(OPENROAD) flow/route_global.tcl 2>&1 | tee $(OUT)/logs/8_route_global.log
$(OUT)/9_route.odb: $(OUT)/route.stamp $(OUT)/8_route_global.odb
	ROUTE_DESPITE_GLOBAL=$(ROUTE_DESPITE_GLOBAL) $(TIME) $(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(OUT)/logs/9_route.log
$(OUT)/9_eco.odb: $(OUT)/eco.stamp $(OUT)/9_route.odb
	ECO_ROUNDS=$(ECO_ROUNDS) $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(OUT)/logs/9_eco.log
$(OUT)/10_final.odb: $(OUT)/finish.stamp $(OUT)/9_eco.odb
	$(TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(OUT)/logs/10_finish.log
$(OUT)/10_final.gds: $(OUT)/gds.stamp $(OUT)/10_final.odb
	$(TIME) $(PYTHON_EXE) flow/gds.py $(OUT)/10_final.def $@ 2>&1 | tee $(OUT)/logs/10_gds.log

# Layout picture for the README, from the final GDS
figure: $(OUT)/10_final.gds
	$(PYTHON_EXE) flow/routed_image.py $< doc/figures/routed.png 900

# Placement picture with cells coloured by unit, from the placed database
unit-figure: $(OUT)/6_detail_place.odb
	UNIT_DATABASE=$< UNIT_SHAPES=$(OUT)/reports/units.shapes $(OPENROAD) flow/unit_shapes.tcl
	$(PYTHON_EXE) flow/layout_image.py $(OUT)/reports/units.shapes doc/figures/units.png 900
