# ----------------------------------------------------------------------
# reply_window_case.mk    Reply window case in the simulator
# ----------------------------------------------------------------------

RW_CASE_SIMULATOR := poppy
RW_CASE_LIMIT_S   := 120
RW_TREE_1_1       := build/reply_window/tree_1_1
RW_CASE_MESSAGE   := reply registers moved inside the reply window

RW_CASE_SRAM_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RW_CASE_MODELS   = $(RW_CASE_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(RW_CASE_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

.PHONY: reply-window-case reply-window-case-1.1

# ----------------------------------------------------------------------
# Release 1.1 with the test patch alone
# ----------------------------------------------------------------------
$(RW)/stamps/tree_1_1: $(RW_SOURCES) $(RW_ECO)/test.patch FORCE
	$(stamp)

$(RW_TREE_1_1)/applied: $(RW)/stamps/tree_1_1
	rm -rf $(RW_TREE_1_1) && mkdir -p $(RW_TREE_1_1)
	cp --parents $(RW_SOURCES) $(RW_TREE_1_1)/
	cd $(RW_TREE_1_1) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(RW_ECO)/test.patch
	touch $@

# ----------------------------------------------------------------------
# One run of the case on a tree: $(call rw_case_run,TREE)
# ----------------------------------------------------------------------
# The run compiles the check into the bench and reads the tree's cases.
# Its exit code is kept in TREE/case.status, since a failing run is the
# expected outcome on release 1.1.
define rw_case_run
	@command -v $(RW_CASE_SIMULATOR) > /dev/null || { echo "REPLY WINDOW CASE FAIL: $(RW_CASE_SIMULATOR) not found"; exit 1; }
	@sed 's|^rtl/|$(1)/rtl/|' $(1)/rtl/correlator.f > $(1)/sources.f
	@status=0; \
	timeout $(RW_CASE_LIMIT_S) $(RW_CASE_SIMULATOR) sim --threads 4 --build-threads 4 \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DREPLY_WINDOW_CHECK \
	  $(RW_CASE_MODELS) -f $(1)/sources.f $(1)/tb/correlator_tb.sv --top correlator_tb --seed 1 \
	  +case=reply_window +cases=$(1)/tests/cases +period_ns=8.333 \
	  > $(1)/case.log 2>&1 || status=$$?; \
	echo $$status > $(1)/case.status; \
	grep -E "^(CASE|REPLY WINDOW|RESULT|BENCH)" $(1)/case.log || true
endef

# ----------------------------------------------------------------------
# Release 1.1 must fail, through the window check and the status
# ----------------------------------------------------------------------
reply-window-case-1.1: $(RW_TREE_1_1)/applied
	$(call rw_case_run,$(RW_TREE_1_1))
	@log=$(RW_TREE_1_1)/case.log; status=$$(cat $(RW_TREE_1_1)/case.status); \
	grep -m3 -E "^MISMATCH .*$(RW_CASE_MESSAGE)" $$log || true; \
	grep -m3 -E "^MISMATCH .*status expected 0x01, seen 0x02" $$log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "REPLY WINDOW CASE 1.1 FAIL: time-out after $(RW_CASE_LIMIT_S) s, see $$log"; exit 1; \
	elif grep -q "^BENCH FAIL" $$log && grep -q "^MISMATCH .*$(RW_CASE_MESSAGE)" $$log \
	    && grep -Eq "^REPLY WINDOW [1-9][0-9]* windows checked" $$log; then \
	  echo "REPLY WINDOW CASE 1.1 PASS: release 1.1 fails the case as expected"; \
	else \
	  echo "REPLY WINDOW CASE 1.1 FAIL: release 1.1 did not fail the window check (exit $$status), see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Patched tree must pass
# ----------------------------------------------------------------------
reply-window-case: $(RW_TREE)/applied
	$(call rw_case_run,$(RW_TREE))
	@log=$(RW_TREE)/case.log; status=$$(cat $(RW_TREE)/case.status); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -Eq "^(MISMATCH|ERROR)" $$log && grep -Eq "^REPLY WINDOW [1-9][0-9]* windows checked" $$log; then \
	  echo "REPLY WINDOW CASE PASS"; \
	else \
	  grep -m5 -E "^(MISMATCH|ERROR)" $$log || true; \
	  echo "REPLY WINDOW CASE FAIL: exit $$status, see $$log"; exit 1; \
	fi
