# ----------------------------------------------------------------------
# scan_shift.mk    Scan shift check of the routed netlists
# ----------------------------------------------------------------------

SIMULATOR                := poppy
SCAN_SHIFT_DIR           := build/scan_shift
SCAN_SHIFT_LIMIT_S       := 120
SCAN_SHIFT_QUARTER       ?= build/quarter/eco.v
SCAN_SHIFT_CORRELATOR    ?= build/correlator/eco.v
SCAN_SHIFT_TRACE_QUARTER ?= $(SCAN_SHIFT_QUARTER)
SCAN_SHIFT_LEVELS        ?= quarter correlator
SCAN_SHIFT_OUT           ?= $(SCAN_SHIFT_DIR)/good

SCAN_SHIFT_SRAM_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SHIFT_MODELS   = $(SCAN_SHIFT_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                      $(SCAN_SHIFT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

# Netlists by level, the top first
SCAN_SHIFT_NETLISTS_quarter    = $(SCAN_SHIFT_QUARTER)
SCAN_SHIFT_NETLISTS_correlator = $(SCAN_SHIFT_CORRELATOR) $(SCAN_SHIFT_QUARTER)
SCAN_SHIFT_TRACED_quarter      = $(SCAN_SHIFT_TRACE_QUARTER)
SCAN_SHIFT_TRACED_correlator   = $(SCAN_SHIFT_CORRELATOR) $(SCAN_SHIFT_TRACE_QUARTER)
SCAN_SHIFT_DEFINES_correlator  = -DSCAN_SHIFT_CORRELATOR

.PHONY: scan-shift-check scan-shift-level scan-shift-fault

# ----------------------------------------------------------------------
# Check of every level in SCAN_SHIFT_LEVELS, results in SCAN_SHIFT_OUT
# ----------------------------------------------------------------------
# A missing tool or file, a crash or a time-out leaves a level without
# its PASS line, so each of them fails the check.
scan-shift-check:
	@command -v $(SIMULATOR) > /dev/null || { echo "SCAN SHIFT CHECK FAIL: $(SIMULATOR) not found"; exit 1; }
	@rm -rf $(SCAN_SHIFT_OUT) && mkdir -p $(SCAN_SHIFT_OUT)
	@for file in $(SCAN_SHIFT_MODELS) tests/scan_shift_tb.sv flow/scan_chains.py \
	    $(foreach level,$(SCAN_SHIFT_LEVELS),$(SCAN_SHIFT_NETLISTS_$(level)) $(SCAN_SHIFT_TRACED_$(level))); do \
	  [ -f $$file ] || { echo "SCAN SHIFT CHECK FAIL: $$file not found"; exit 1; }; \
	done
	@failed=""; \
	for level in $(SCAN_SHIFT_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-level SCAN_SHIFT_LEVEL=$$level \
	    2> $(SCAN_SHIFT_OUT)/$$level.make.log || failed="$$failed; $$(cat $(SCAN_SHIFT_OUT)/$$level/result 2> /dev/null || echo "$$level did not run")"; \
	done; \
	if [ -n "$$failed" ]; then echo "SCAN SHIFT CHECK FAIL: $${failed#; }"; exit 1; fi; \
	echo "SCAN SHIFT CHECK PASS: $(SCAN_SHIFT_LEVELS)"

# ----------------------------------------------------------------------
# One level: chains traced, then shifted in the simulator
# ----------------------------------------------------------------------
# The cell models run with zero delay and no clock-to-Q delay is added,
# because the simulator does not let a flip-flop take data launched at the
# same edge through a shorter clock path. A simulator that lost such bits
# would show a chain shorter than traced, which fails the check.
SCAN_SHIFT_LEVEL_OUT = $(SCAN_SHIFT_OUT)/$(SCAN_SHIFT_LEVEL)

scan-shift-level:
	@mkdir -p $(SCAN_SHIFT_LEVEL_OUT)
	@echo "$(SCAN_SHIFT_LEVEL) did not finish" > $(SCAN_SHIFT_LEVEL_OUT)/result
	@python3 flow/scan_chains.py --top $(SCAN_SHIFT_LEVEL) $(foreach netlist,$(SCAN_SHIFT_TRACED_$(SCAN_SHIFT_LEVEL)),--netlist $(netlist)) \
	  --include $(SCAN_SHIFT_LEVEL_OUT)/scan_chains.svh --members $(SCAN_SHIFT_LEVEL_OUT)/members.txt \
	  > $(SCAN_SHIFT_LEVEL_OUT)/trace.log 2>&1 \
	  || { tail -5 $(SCAN_SHIFT_LEVEL_OUT)/trace.log; echo "$(SCAN_SHIFT_LEVEL) chains not traced" > $(SCAN_SHIFT_LEVEL_OUT)/result; exit 1; }
	@status=0; \
	timeout $(SCAN_SHIFT_LIMIT_S) $(SIMULATOR) sim --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL \
	  $(SCAN_SHIFT_DEFINES_$(SCAN_SHIFT_LEVEL)) -I $(SCAN_SHIFT_LEVEL_OUT) \
	  $(SCAN_SHIFT_MODELS) $(SCAN_SHIFT_NETLISTS_$(SCAN_SHIFT_LEVEL)) tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 \
	  > $(SCAN_SHIFT_LEVEL_OUT)/sim.log 2>&1 || status=$$?; \
	grep -E "^CHAIN " $(SCAN_SHIFT_LEVEL_OUT)/sim.log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "$(SCAN_SHIFT_LEVEL) time-out after $(SCAN_SHIFT_LIMIT_S) s" > $(SCAN_SHIFT_LEVEL_OUT)/result; exit 1; \
	elif grep -q "^LEVEL FAIL: " $(SCAN_SHIFT_LEVEL_OUT)/sim.log; then \
	  sed -n 's/^LEVEL FAIL: //p' $(SCAN_SHIFT_LEVEL_OUT)/sim.log > $(SCAN_SHIFT_LEVEL_OUT)/result; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "^LEVEL PASS: " $(SCAN_SHIFT_LEVEL_OUT)/sim.log; then \
	  grep -m5 -E "ERROR|FATAL|error" $(SCAN_SHIFT_LEVEL_OUT)/sim.log || true; \
	  echo "$(SCAN_SHIFT_LEVEL) simulation exit $$status, see $(SCAN_SHIFT_LEVEL_OUT)/sim.log" > $(SCAN_SHIFT_LEVEL_OUT)/result; exit 1; \
	fi; \
	echo "$(SCAN_SHIFT_LEVEL) pass" > $(SCAN_SHIFT_LEVEL_OUT)/result

# ----------------------------------------------------------------------
# Fault: a quarter chain cut at its middle flip-flop
# ----------------------------------------------------------------------
# The copy's scan input of that flip-flop is tied low. The first run traces
# the copy, where the chain ends at the cut. The second takes the lengths
# from the uncut netlist, so that the shift itself has to show the cut.
SCAN_SHIFT_FAULT     = $(SCAN_SHIFT_DIR)/fault
SCAN_SHIFT_CUT_CHAIN = 3

scan-shift-fault:
	@rm -rf $(SCAN_SHIFT_FAULT) && mkdir -p $(SCAN_SHIFT_FAULT)
	@[ -f $(SCAN_SHIFT_QUARTER) ] || { echo "SCAN SHIFT FAULT FAIL: $(SCAN_SHIFT_QUARTER) not found"; exit 1; }
	@python3 flow/scan_chains.py --top quarter --netlist $(SCAN_SHIFT_QUARTER) \
	  --cut-chain $(SCAN_SHIFT_CUT_CHAIN) --cut-out $(SCAN_SHIFT_FAULT)/quarter_cut.v > $(SCAN_SHIFT_FAULT)/cut.log 2>&1 \
	  && grep "^cut: " $(SCAN_SHIFT_FAULT)/cut.log \
	  || { tail -5 $(SCAN_SHIFT_FAULT)/cut.log; echo "SCAN SHIFT FAULT FAIL: chain $(SCAN_SHIFT_CUT_CHAIN) not cut"; exit 1; }
	@verdict=0; \
	for run in traced simulated; do \
	  status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-check SCAN_SHIFT_LEVELS=quarter \
	    SCAN_SHIFT_QUARTER=$(SCAN_SHIFT_FAULT)/quarter_cut.v SCAN_SHIFT_OUT=$(SCAN_SHIFT_FAULT)/$$run \
	    $$([ $$run = simulated ] && echo SCAN_SHIFT_TRACE_QUARTER=$(SCAN_SHIFT_QUARTER)) \
	    > $(SCAN_SHIFT_FAULT)/$$run.log 2>&1 || status=$$?; \
	  echo "Run on the cut copy, lengths $$([ $$run = simulated ] && echo from the uncut netlist || echo traced from the copy):"; \
	  grep -v "^make" $(SCAN_SHIFT_FAULT)/$$run.log; \
	  others=$$(grep -E "^CHAIN " $(SCAN_SHIFT_FAULT)/$$run.log | grep -v -E "^CHAIN quarter +$(SCAN_SHIFT_CUT_CHAIN) " | grep -c -v " PASS$$" || true); \
	  if [ $$status -eq 0 ] || [ $$others -ne 0 ] \
	      || ! grep -Eq "^CHAIN quarter +$(SCAN_SHIFT_CUT_CHAIN) .* FAIL$$" $(SCAN_SHIFT_FAULT)/$$run.log \
	      || ! grep -Eq "^SCAN SHIFT CHECK FAIL: quarter chains $(SCAN_SHIFT_CUT_CHAIN)$$" $(SCAN_SHIFT_FAULT)/$$run.log; then \
	    verdict=1; \
	  fi; \
	done; \
	if [ $$verdict -eq 0 ]; then \
	  echo "SCAN SHIFT FAULT PASS: both runs fail on chain $(SCAN_SHIFT_CUT_CHAIN) alone"; \
	else \
	  echo "SCAN SHIFT FAULT FAIL: a run did not fail on chain $(SCAN_SHIFT_CUT_CHAIN) alone"; exit 1; \
	fi
