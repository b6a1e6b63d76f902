# Continuous integration

SIGNOFF ?= signoff
CI_OUT := build/ci

# Threads of each revision's function checks
CI_FUNCTION_JOBS ?= 3

.PHONY: ci ci-parallel ci-signoff ci-early ci-floorplan ci-signoff-final ci-synth-final ci-early-final ci-steer-pins

# Run both revisions' function checks and the final revision's synthesis and early run beside the base's flow,
# and the base's early run beside the floorplan check once placement is done. Threads at once stay near 15:
# three for each revision's function checks beside eight for placement, one and then two for the final's
# synthesis and early run, then two for the base's early run beside legalization and four damaged copies of the
# floorplan self-test.
# Global placement is not timing-driven here: CI's checks read the floorplan, the chains and the constraints of
# the placed database, not its timing, and the timing-driven passes took 14 of the 32 minutes that global placement
# took in a rehearsal on a loaded machine (1,919 s against 1,075 s)
ci:
	$(MAKE) -j 6 ci-parallel PLACE_TIMING_DRIVEN=0

ci-parallel: model-check ci-signoff ci-early ci-floorplan ci-signoff-final ci-early-final ci-steer-pins

# Function checks on the RTL: lock, design, bench, coverage and mutants
ci-signoff:
	$(SIGNOFF) run signoff/pex_base.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/signoff

# Constraints against the limits, on the globally placed database
ci-early: ci-flow
	$(SIGNOFF) run signoff/pex_base.toml --early $(OUT)/5_global_place.odb -j 2 --out $(CI_OUT)/early

# Floorplan and scan targets, and the check's own failure on damaged copies.
# The check reads the legalized placement, because global placement leaves a few cells over the keep-out's
# edge. Timing repair is left out there: it takes about ten minutes and moves none of the checked targets.
ci-floorplan: ci-flow
	$(MAKE) check-floorplan check-floorplan-selftest PLACE_REPAIR_TIMING=0 SELFTEST_JOBS=4

# Final revision's function checks
ci-signoff-final:
	$(SIGNOFF) run signoff/pex_final.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/signoff_final

# Synthesize the final revision.
# Unlike the final's floorplan, which reads the base's pins, its synthesis needs nothing of the base and writes
# only build/flow/pex_final. It can therefore run beside the base's flow.
ci-synth-final:
	$(MAKE) RUN=pex_final synth

# Constraints against the limits, on the final's synthesized netlist.
# CI does not place the final revision. The netlist already has every port that the constraints name, because
# the scan ports stand in the RTL and only the chains are stitched after placement.
ci-early-final: ci-synth-final
	$(SIGNOFF) run signoff/pex_final.toml --early build/flow/pex_final/1_synth.v -j 2 --out $(CI_OUT)/early_final

# Steering SRAM inputs on the RTL of both revisions, and the check's own failure on a damaged copy
ci-steer-pins:
	$(MAKE) check-steer-pins check-steer-pins-selftest
	$(MAKE) RUN=pex_final check-steer-pins
