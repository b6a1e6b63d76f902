# Sign-off of both revisions, from the checkout to GDS

SIGNOFF ?= signoff
# Extra options of the command, such as --record to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/$(RUN)
LEVELS := pex_base pex_final

.PHONY: signoff signoff-level signoff-command signoff-scripts

# Every level is built and judged even when an earlier one fails, and the target fails at the end if any did
signoff:
	status=0; \
	for level in $(LEVELS); do $(MAKE) RUN=$$level signoff-level || status=1; done; \
	exit $$status

# Route even where global routing misses the setup gate, so that every run reaches GDS and sign-off. Then run
# the command and every own script, even when one of them fails, and fail at the end if any did.
signoff-level:
	$(MAKE) ROUTE_DESPITE_GLOBAL=1 gds
	$(MAKE) -k ROUTE_DESPITE_GLOBAL=1 signoff-command signoff-scripts

# The views are built first, because sign-off compares the committed ones with them
signoff-command: $(OUT)/10_final.gds views
	$(SIGNOFF) run signoff/$(RUN).toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(OUT)/logs/signoff.log

# The floorplan check runs on the placed database for the start of placement, then on the final one
signoff-scripts: $(OUT)/10_final.odb
	status=0; \
	$(MAKE) -k check-floorplan check-floorplan-selftest check-clocks check-clocks-selftest check-scan-shift \
	  check-scan-shift-selftest check-reset-x check-reset-x-selftest || status=1; \
	$(MAKE) -k FLOORPLAN_DB=$(OUT)/10_final.odb check-floorplan check-floorplan-selftest || status=1; \
	exit $$status
