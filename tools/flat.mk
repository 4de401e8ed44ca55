# ----------------------------------------------------------------------
# flat.mk    Flat timing, budget record and clock report
# ----------------------------------------------------------------------

FLAT             := build/flat
FLAT_QUARTER_DEF ?= build/quarter/eco.def
FLAT_QUARTER_V   ?= build/quarter/eco.v
FLAT_TOP_DEF     ?= build/correlator/eco.def
FLAT_TOP_V       ?= build/correlator/eco.v
FLAT_QUARTER_LEF ?= build/quarter/views/quarter.lef
RUN_NAME         ?= unnamed

# Wire capacitance of each corner against the nominal extraction, the slow
# one as the quarter's ECO takes it
FLAT_CAP_SCALES = slow $(ECO_CAP_SCALE) fast 0.88

# Port register limits as sign-off sets them, and the spread of the placements
PORT_SKEW_SHARE          ?= 0.02
PORT_SKEW_FLOOR_NS       ?= 0.3
MACRO_PORT_SKEW_SHARE    ?= 0.03
MACRO_PORT_SKEW_FLOOR_NS ?= 0.5
PLACEMENT_SPREAD_NS      ?= 0.15

# The fault: three delay cells ahead of the clock pin of the register that
# u_quarter_2's strip[0] feeds, inserted in the session only
FAULT_PLACEMENT ?= u_quarter_2
FAULT_PORT      ?= strip[0]
FAULT_CELL      ?= sg13g2_dlygate4sd3_1
FAULT_STAGES    ?= 3

FLAT_INPUTS = $(FLAT_QUARTER_DEF) $(FLAT_QUARTER_V) $(FLAT_TOP_DEF) $(FLAT_TOP_V) $(FLAT_QUARTER_LEF)

FLAT_LEVELS = BLOCK=quarter TOP=correlator BLOCK_NETLIST=$(FLAT_QUARTER_V) TOP_NETLIST=$(FLAT_TOP_V)

CLOCK_REPORT_VARS = $(FLAT_LEVELS) BLOCK_SDC=constraints/quarter_func.sdc TOP_SDC=constraints/correlator_func.sdc \
                    SPEF_DIR=$(FLAT)/spef PORT_SKEW_SHARE=$(PORT_SKEW_SHARE) PORT_SKEW_FLOOR_NS=$(PORT_SKEW_FLOOR_NS) \
                    MACRO_PORT_SKEW_SHARE=$(MACRO_PORT_SKEW_SHARE) MACRO_PORT_SKEW_FLOOR_NS=$(MACRO_PORT_SKEW_FLOOR_NS) \
                    PLACEMENT_SPREAD_NS=$(PLACEMENT_SPREAD_NS)

.PHONY: flat-spef flat-timing clock-report clock-report-fault

# The flat runs take four threads
flat-spef flat-timing clock-report clock-report-fault: THREADS := 4

# ----------------------------------------------------------------------
# Extraction of each level from its DEF
# ----------------------------------------------------------------------
# The inputs are checked here, not named as prerequisites, so that a
# flat run never starts a rebuild of either level.
flat-spef:
	@for file in $(FLAT_INPUTS); do \
	  [ -f $$file ] || { echo "FLAT FAIL: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(FLAT)/spef
	$(call layout_script,flow/flat_timing.tcl,$(FLAT)/spef/quarter.log,STEP=extract \
	  LEFS="$(QUARTER_LEFS)" DEF=$(FLAT_QUARTER_DEF) SPEF_BASE=$(FLAT)/spef/quarter \
	  CUT_OHMS="$(ECO_CUT_OHMS)" CAP_SCALES="$(FLAT_CAP_SCALES)")
	$(call layout_script,flow/flat_timing.tcl,$(FLAT)/spef/correlator.log,STEP=extract \
	  LEFS="$(PLATFORM_LEFS) $(FLAT_QUARTER_LEF)" DEF=$(FLAT_TOP_DEF) SPEF_BASE=$(FLAT)/spef/correlator \
	  CUT_OHMS="$(ECO_CUT_OHMS)" CAP_SCALES="$(FLAT_CAP_SCALES)")
	@grep -h "^FLAT" $(FLAT)/spef/quarter.log $(FLAT)/spef/correlator.log

# ----------------------------------------------------------------------
# Flat timing at each corner in a session of its own, then the record
# ----------------------------------------------------------------------
flat-timing: flat-spef
	$(call layout_script,flow/flat_timing.tcl,$(FLAT)/flat_slow.log,STEP=time CORNER=slow LIBS="$(SLOW_LIBS)" \
	  $(FLAT_LEVELS) TOP_SPEF=$(FLAT)/spef/correlator_slow.spef BLOCK_SPEF=$(FLAT)/spef/quarter_slow.spef \
	  SDC=constraints/correlator_func.sdc REPORT=$(FLAT)/flat_slow.txt)
	$(call layout_script,flow/flat_timing.tcl,$(FLAT)/flat_fast.log,STEP=time CORNER=fast LIBS="$(FAST_LIBS)" \
	  $(FLAT_LEVELS) TOP_SPEF=$(FLAT)/spef/correlator_fast.spef BLOCK_SPEF=$(FLAT)/spef/quarter_fast.spef \
	  SDC=constraints/correlator_func.sdc REPORT=$(FLAT)/flat_fast.txt)
	@grep -h -E "^FLAT (path_group|design)" $(FLAT)/flat_slow.log $(FLAT)/flat_fast.log
	@echo "FLAT SPEF pins that the netlists lack: $$(grep -c 'STA-1647' $(FLAT)/flat_slow.log || true)"
	python3 flow/budget_record.py --setup $(FLAT)/flat_slow.txt --hold $(FLAT)/flat_fast.txt \
	  --spef-pins-missing $$(grep -c 'STA-1647' $(FLAT)/flat_slow.log || true) \
	  --sdc constraints/quarter_func.sdc --run-name "$(RUN_NAME)" --target flat-timing \
	  --source quarter_layout=$(FLAT_QUARTER_DEF) --source quarter_netlist=$(FLAT_QUARTER_V) \
	  --source top_layout=$(FLAT_TOP_DEF) --source top_netlist=$(FLAT_TOP_V) \
	  --source quarter_lef=$(FLAT_QUARTER_LEF) --output runs/budget_record.rst

# ----------------------------------------------------------------------
# Clock insertion and port register skew, both levels and corners
# ----------------------------------------------------------------------
clock-report: flat-spef
	@rm -f $(FLAT)/clock_report.log
	@status=0; $(CLOCK_REPORT_VARS) $(LAYOUT) -no_init -threads $(THREADS) -exit flow/clock_report.tcl \
	  > $(FLAT)/clock_report.log 2>&1 || status=$$?; \
	grep -E "^CLOCK" $(FLAT)/clock_report.log; \
	grep -q "^CLOCK REPORT PASS" $(FLAT)/clock_report.log && [ $$status -eq 0 ] && exit 0; \
	grep -q "^CLOCK REPORT FAIL" $(FLAT)/clock_report.log \
	  || { tail -20 $(FLAT)/clock_report.log; echo "CLOCK REPORT FAIL: exit $$status, no verdict"; }; \
	exit 1

# The report passes here only if it fails on the moved register, for its
# port skew in that placement
clock-report-fault: flat-spef
	@rm -f $(FLAT)/clock_report_fault.log
	@status=0; $(CLOCK_REPORT_VARS) FAULT_PLACEMENT=$(FAULT_PLACEMENT) FAULT_PORT="$(FAULT_PORT)" FAULT_CELL=$(FAULT_CELL) \
	  FAULT_STAGES=$(FAULT_STAGES) $(LAYOUT) -no_init -threads $(THREADS) -exit flow/clock_report.tcl \
	  > $(FLAT)/clock_report_fault.log 2>&1 || status=$$?; \
	grep -E "^CLOCK" $(FLAT)/clock_report_fault.log; \
	pin=$$(sed -n 's/^CLOCK FAULT inserted .* ahead of //p' $(FLAT)/clock_report_fault.log); \
	[ $$status -ne 0 ] && [ -n "$$pin" ] \
	  && grep "^CLOCK REPORT FAIL: " $(FLAT)/clock_report_fault.log | grep -qF "port skew $(FAULT_PLACEMENT) clk slow" \
	  && grep "^CLOCK REPORT FAIL: " $(FLAT)/clock_report_fault.log | grep -qF "at $$pin" \
	  && echo "Clock report failed on the moved register, as it must"
