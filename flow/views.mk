# Hand-off views of a revision

VIEWS := build/views/$(RUN)
VIEW_THREADS ?= 4
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_OPENROAD = VIEWS_DIR=$(VIEWS) VIEWS_THREADS=$(VIEW_THREADS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_COMMON := $(VIEWS)/inputs.stamp
VIEW_INPUTS := flow/settings.tcl flow/views_settings.tcl flow/views_abstract.tcl flow/views_parasitics.tcl \
  flow/views_timing.tcl flow/views_sdc.tcl constraints/views.sdc constraints/func.sdc constraints/shift.sdc \
  constraints/pex.sdc
ROUTED := $(OUT)/10_final.odb $(OUT)/10_final.gds $(OUT)/10_final.v

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(corner).spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pimento_pex_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/pimento_pex_$(mode).sdc)

.PHONY: views

views: $(VIEWS)/pimento_pex.gds $(VIEWS)/pimento_pex.lef $(VIEWS)/pimento_pex.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
	@ls -l $^

# The routed run's files are taken as they are. Only a missing one runs the flow, because naming them as
# prerequisites would let the flow's stamps rebuild everything from synthesis.
$(VIEWS)/routed.stamp: FORCE
	@mkdir -p $(VIEWS)
	@for file in $(ROUTED); do test -f $$file || { $(MAKE) gds && break; } || exit 1; done
	$(call stamp,$@,$(ROUTED),,)

# Every view is made again when the routed files or the scripts and constraints that make views change in content
# (not in date: a fresh checkout beside a kept build folder makes nothing again)
$(VIEWS)/inputs.stamp: $(VIEWS)/routed.stamp FORCE
	$(call stamp,$@,$(VIEW_INPUTS),,$<)

# GDS and netlist as the flow wrote them
$(VIEWS)/pimento_pex.gds: $(VIEWS)/routed.stamp
	cp $(OUT)/10_final.gds $@
$(VIEWS)/pimento_pex.v: $(VIEWS)/routed.stamp
	cp $(OUT)/10_final.v $@

# LEF abstract
$(VIEWS)/pimento_pex.lef: $(VIEW_COMMON)
	$(VIEW_OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(VIEWS)/abstract.log

# Parasitics of every corner from one extraction
$(VIEW_SPEFS) &: $(VIEW_COMMON)
	$(VIEW_OPENROAD) flow/views_parasitics.tcl 2>&1 | tee $(VIEWS)/parasitics.log

# Liberty, one session for each mode and corner
define view_lib
$(VIEWS)/pimento_pex_$(1)_$(2).lib: $(VIEW_COMMON) $(VIEWS)/$(2).spef
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $$(VIEW_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS)/timing_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(mode),$(corner)))))

# Constraints of each mode
$(VIEWS)/pimento_pex_%.sdc: $(VIEW_COMMON) $(VIEW_SPEFS)
	VIEWS_MODE=$* $(VIEW_OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEWS)/sdc_$*.log

# Copy the abstracts into the repository, where sign-off compares them with rebuilt ones
.PHONY: views-update
views-update: $(VIEWS)/pimento_pex.lef $(VIEW_LIBS)
	mkdir -p views/$(RUN)
	cp $^ views/$(RUN)/

# IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
POWER_SOURCES := signoff/$(RUN).power.toml
.PHONY: power-sources
power-sources: $(VIEWS)/routed.stamp
	POWER_SOURCES=$(POWER_SOURCES) openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl
