# ----------------------------------------------------------------------
# signoff.mk    Both levels to GDS, sign-off and own checks
# ----------------------------------------------------------------------

SIGNOFF_CORES   ?= 12
SIGNOFF_SUMMARY := build/signoff_summary.txt

.PHONY: signoff signoff-layouts signoff-quarter signoff-correlator signoff-own

# Every step runs even when one before it fails, so that one call gives every
# verdict; the target fails at the end if any step did. The two whole sign-off
# runs go one after the other.
SIGNOFF_STEPS = signoff-quarter signoff-correlator \
                floorplan-check-quarter floorplan-check-correlator floorplan-check-fault \
                scan-shift-check scan-shift-fault flat-timing clock-report clock-report-fault \
                reset-x-check reset-x-fault pictures

signoff: signoff-layouts
	@rm -f $(SIGNOFF_SUMMARY)
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-28s %s\n" $$step $$verdict >> $(SIGNOFF_SUMMARY); \
	done
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q " FAIL$$" $(SIGNOFF_SUMMARY)

# Each level to its ECO layout and GDS, the quarter's views between them
signoff-layouts: $(Q)/eco.def $(QUARTER_VIEWS) $(QV)/quarter.spef $(C)/eco.def

# An open item on the pending list still leaves the exit status at 0, and the
# verdict line says so
signoff-quarter:
	signoff run signoff/quarter.toml -j $(SIGNOFF_CORES) --record

signoff-correlator:
	signoff run signoff/correlator.toml -j $(SIGNOFF_CORES) --record
