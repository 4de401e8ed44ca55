# ----------------------------------------------------------------------
# signoff.mk    Both levels to GDS, sign-off and own checks
# ----------------------------------------------------------------------

SIGNOFF_CORES   ?= 12
SIGNOFF_SUMMARY := build/signoff_summary.txt

.PHONY: signoff signoff-layouts signoff-quarter signoff-correlator signoff-own min-area min-area-fault

# Every step runs even when one before it fails, so that one call gives every
# verdict; the target fails at the end if any step did. The two whole sign-off
# runs go one after the other.
SIGNOFF_STEPS = signoff-quarter signoff-correlator \
                floorplan-check-quarter floorplan-check-correlator floorplan-check-fault \
                reply-window-case reply-window-case-1.1 l1-cases-1.3 l1-cases-1.4 reset-offset-cases \
                release-1.5-cases \
                spare-distance spare-distance-fault spare-lists \
                spare-scan-shift spare-scan-shift-fault spare-flat-timing \
                spare-clock-report spare-clock-report-fault \
                reset-x-check spare-reset-x-layout spare-reset-x-layout-fault reset-x-fault \
                spare-min-area spare-min-area-fault spare-pictures

signoff: signoff-layouts
	@rm -f $(SIGNOFF_SUMMARY)
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-30s %s\n" $$step $$verdict >> $(SIGNOFF_SUMMARY); \
	done
	@cat $(SIGNOFF_SUMMARY)
	@! grep -q " FAIL$$" $(SIGNOFF_SUMMARY)

# Each level to its layout and GDS, the quarter's views between them, then
# the spare groups in both routed levels
signoff-layouts: $(Q)/eco.def $(QUARTER_VIEWS) $(QV)/quarter.v views-plain $(C)/eco.def \
                 spare-quarter spare-views-quarter spare-views-plain spare-correlator

# An open item on the pending list still leaves the exit status at 0, and the
# verdict line says so
signoff-quarter:
	signoff run signoff/quarter.toml -j $(SIGNOFF_CORES) --record

signoff-correlator:
	signoff run signoff/correlator.toml -j $(SIGNOFF_CORES) --record

# ----------------------------------------------------------------------
# Minimum metal area of the top with the quarter's own GDS in place
# ----------------------------------------------------------------------
# The rules M3.d and M4.d, which the top's sign-off leaves out with the
# extra rule decks, over every merged polygon of the top with the quarters'
# GDS in place. Run 037's markers stood on pieces of the quarters' edges; its
# layout is gone, and so are the probes that printed those places.
MIN_AREA_DIR    = build/min_area
MIN_AREA_PYTHON ?= $(or $(PYTHON_EXE),python3)
MIN_AREA_ARGS   = --gds $(C)/eco.gds --top correlator --macro quarter=$(Q)/eco.gds \
                  --rule M3.d:30/0:0.144 --rule M4.d:50/0:0.144

min-area: $(C)/eco.gds $(Q)/eco.gds
	@mkdir -p $(MIN_AREA_DIR)
	$(MIN_AREA_PYTHON) flow/min_area.py $(MIN_AREA_ARGS) \
	  > $(MIN_AREA_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	grep "^MIN AREA" $(MIN_AREA_DIR)/check.log; \
	test $$status -eq 0 && grep -q "^MIN AREA CHECK PASS" $(MIN_AREA_DIR)/check.log

# The same on a copy with an isolated 0.2 x 0.52 um Metal4 rectangle, the
# size of the marked shapes, in the top's west margin: it passes only if the
# check fails on that rectangle and nothing else
min-area-fault: $(C)/eco.gds $(Q)/eco.gds
	@mkdir -p $(MIN_AREA_DIR)
	$(MIN_AREA_PYTHON) flow/min_area.py $(MIN_AREA_ARGS) --inject 50/0:5.0,1000.0,5.2,1000.52 \
	  > $(MIN_AREA_DIR)/fault.log 2>&1 && status=0 || status=$$?; \
	grep "^MIN AREA" $(MIN_AREA_DIR)/fault.log; \
	test $$status -eq 1 \
	  && grep -q "^MIN AREA M4.d .* 1 under 0.144 um2 FAIL" $(MIN_AREA_DIR)/fault.log \
	  && grep -q "^MIN AREA   M4.d 0.1040 um2 at (5.000,1000.000;5.200,1000.520)" $(MIN_AREA_DIR)/fault.log \
	  && grep -q "^MIN AREA CHECK FAIL: M4.d$$" $(MIN_AREA_DIR)/fault.log \
	  && echo "Min-area check failed on the copy with the isolated rectangle, as it must"
