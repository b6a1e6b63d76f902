# Sign-off of the base revision, from the checkout to GDS

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff/$(RUN)

.PHONY: signoff signoff-command signoff-scripts

# Run the command and every own script, even when one of them fails, and fail at the end if any did
signoff: gds
	$(MAKE) -k signoff-command signoff-scripts

signoff-command: $(OUT)/10_final.gds
	$(SIGNOFF) run signoff/$(RUN).toml -j 8 --out $(SIGNOFF_OUT) 2>&1 | tee $(OUT)/logs/signoff.log

signoff-scripts: $(OUT)/10_final.odb
	$(MAKE) -k FLOORPLAN_DB=$(OUT)/10_final.odb check-floorplan check-floorplan-selftest check-clocks \
	  check-clocks-selftest check-scan-shift check-scan-shift-selftest check-reset-x check-reset-x-selftest
