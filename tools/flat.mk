# ----------------------------------------------------------------------
# flat.mk    Flat timing, budget record and clock report
# ----------------------------------------------------------------------

FLAT             := build/flat
FLAT_QUARTER_DEF ?= build/quarter/eco.def
FLAT_QUARTER_ODB ?= $(QE)/6_final.odb
FLAT_TOP_DEF     ?= build/correlator/eco.def
FLAT_TOP_ODB     ?= $(CE)/6_final.odb
FLAT_QUARTER_LEF ?= build/quarter/views/quarter.lef
FLAT_QUARTER_V    = $(FLAT)/netlist/quarter.v
FLAT_TOP_V        = $(FLAT)/netlist/correlator.v
SIGNOFF_TOP_DIR  ?= build/signoff/correlator
RUN_NAME         ?= unnamed

# Resistance and capacitance of each corner against the nominal extraction:
# maximum RC for the slow corner and minimum RC for the fast one, and the
# capacitance alone as the top's sign-off scales it, for the correlation
FLAT_RC_SCALES = slow 1.12 1.12 fast 0.88 0.88 slow_cap 1 1.12 fast_cap 1 0.88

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

FLAT_INPUTS = $(FLAT_QUARTER_DEF) $(FLAT_QUARTER_ODB) $(FLAT_TOP_DEF) $(FLAT_TOP_ODB) $(FLAT_QUARTER_LEF)

FLAT_LEVELS = BLOCK=quarter TOP=correlator BLOCK_NETLIST=$(FLAT_QUARTER_V) TOP_NETLIST=$(FLAT_TOP_V)

CLOCK_REPORT_VARS = $(FLAT_LEVELS) BLOCK_SDC=constraints/quarter_func.sdc TOP_SDC=constraints/correlator_func.sdc \
                    SPEF_DIR=$(FLAT)/spef PORT_SKEW_SHARE=$(PORT_SKEW_SHARE) PORT_SKEW_FLOOR_NS=$(PORT_SKEW_FLOOR_NS) \
                    MACRO_PORT_SKEW_SHARE=$(MACRO_PORT_SKEW_SHARE) MACRO_PORT_SKEW_FLOOR_NS=$(MACRO_PORT_SKEW_FLOOR_NS) \
                    PLACEMENT_SPREAD_NS=$(PLACEMENT_SPREAD_NS)

.PHONY: flat-spef flat-timing clock-report clock-report-fault

# The flat runs take four threads
flat-spef flat-timing clock-report clock-report-fault: THREADS := 4

# ----------------------------------------------------------------------
# Netlists and extraction of each level from its database
# ----------------------------------------------------------------------
# The inputs are checked here, not named as prerequisites, so that a flat
# run never starts a rebuild of either level. The netlists keep every cell
# of the layout, the antenna diodes too, so that every pin the SPEF names
# has its load.
flat-spef:
	@for file in $(FLAT_INPUTS); do \
	  [ -f $$file ] || { echo "FLAT FAIL: $$file not found"; exit 1; }; \
	done
	@mkdir -p $(FLAT)/spef $(FLAT)/netlist
	$(call layout_script,flow/write_netlist.tcl,$(FLAT)/netlist/quarter.log,ODB=$(FLAT_QUARTER_ODB) NETLIST=$(FLAT_QUARTER_V))
	$(call layout_script,flow/write_netlist.tcl,$(FLAT)/netlist/correlator.log,ODB=$(FLAT_TOP_ODB) NETLIST=$(FLAT_TOP_V))
	$(call layout_script,flow/extract.tcl,$(FLAT)/spef/quarter.log, \
	  LEFS="$(QUARTER_LEFS)" DEF=$(FLAT_QUARTER_DEF) SPEF_BASE=$(FLAT)/spef/quarter \
	  CUT_OHMS="$(ECO_CUT_OHMS)" RC_SCALES="$(FLAT_RC_SCALES)")
	$(call layout_script,flow/extract.tcl,$(FLAT)/spef/correlator.log, \
	  LEFS="$(PLATFORM_LEFS) $(FLAT_QUARTER_LEF)" DEF=$(FLAT_TOP_DEF) SPEF_BASE=$(FLAT)/spef/correlator \
	  CUT_OHMS="$(ECO_CUT_OHMS)" RC_SCALES="$(FLAT_RC_SCALES)")
	@grep -h "^EXTRACTED" $(FLAT)/spef/quarter.log $(FLAT)/spef/correlator.log

# ----------------------------------------------------------------------
# Flat timing, each mode and corner in a session of its own, then the record
# ----------------------------------------------------------------------
# $(call flat_session,NAME,CORNER,LIBS,MODE,CHECKS[,VARIABLES])
define flat_session
	$(call layout_script,flow/flat_timing.tcl,$(FLAT)/$(1).log,CORNER=$(2) LIBS="$(3)" MODE=$(4) CHECKS="$(5)" \
	  $(FLAT_LEVELS) TOP_SPEF=$(FLAT)/spef/correlator_$(2).spef BLOCK_SPEF=$(FLAT)/spef/quarter_$(2).spef \
	  SDC=constraints/correlator_$(4).sdc REPORT=$(FLAT)/$(1).txt $(6))
	@! grep -q "STA-1647" $(FLAT)/$(1).log || { grep -m5 "STA-1647" $(FLAT)/$(1).log; echo "FLAT FAIL: SPEF pins missing from the netlists"; exit 1; }
endef

FLAT_SIGNOFF_SLOW = $(SIGNOFF_TOP_DIR)/timing/func/slow_1p08V_125C/sta.tsv
FLAT_SIGNOFF_FAST = $(SIGNOFF_TOP_DIR)/timing/func/fast_1p32V_m40C/sta.tsv

flat-timing: flat-spef
	python3 flow/budget_record.py endpoints --signoff $(FLAT_SIGNOFF_SLOW) --check setup --count 20 --output $(FLAT)/endpoints_slow.txt
	python3 flow/budget_record.py endpoints --signoff $(FLAT_SIGNOFF_FAST) --check hold --count 20 --output $(FLAT)/endpoints_fast.txt
	$(call flat_session,func_slow,slow,$(SLOW_LIBS),func,setup hold,ENDPOINTS=$(FLAT)/endpoints_slow.txt)
	$(call flat_session,func_fast,fast,$(FAST_LIBS),func,hold,ENDPOINTS=$(FLAT)/endpoints_fast.txt)
	$(call flat_session,shift_slow,slow,$(SLOW_LIBS),shift,setup hold)
	$(call flat_session,shift_fast,fast,$(FAST_LIBS),shift,hold)
	$(call flat_session,correlation_slow,slow_cap,$(SLOW_LIBS),func,setup,ENDPOINTS=$(FLAT)/endpoints_slow.txt)
	$(call flat_session,correlation_fast,fast_cap,$(FAST_LIBS),func,hold,ENDPOINTS=$(FLAT)/endpoints_fast.txt)
	@grep -h -E "^FLAT (path_group|design)" $(FLAT)/func_*.log $(FLAT)/shift_*.log
	python3 flow/budget_record.py record --flat $(FLAT) \
	  --signoff-slow $(FLAT_SIGNOFF_SLOW) --signoff-fast $(FLAT_SIGNOFF_FAST) \
	  --signoff-spef-slow $(SIGNOFF_TOP_DIR)/parasitics/slow_1p08V_125C.spef \
	  --signoff-spef-fast $(SIGNOFF_TOP_DIR)/parasitics/fast_1p32V_m40C.spef \
	  --sdc constraints/quarter_func.sdc --shift-sdc constraints/quarter_shift.sdc \
	  --rebudget runs/rebudget.csv $(REBUDGET_OPTION) --run-name "$(RUN_NAME)" --target flat-timing \
	  --source quarter_layout=$(FLAT_QUARTER_DEF) --source quarter_netlist=$(FLAT_QUARTER_V) \
	  --source top_layout=$(FLAT_TOP_DEF) --source top_netlist=$(FLAT_TOP_V) \
	  --source quarter_lef=$(FLAT_QUARTER_LEF) --source top_signoff_setup=$(FLAT_SIGNOFF_SLOW) \
	  --source top_signoff_hold=$(FLAT_SIGNOFF_FAST) --output runs/budget_record.rst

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
