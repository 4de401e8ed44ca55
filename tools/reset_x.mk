# ----------------------------------------------------------------------
# reset_x.mk    Four-state reset check in the simulator
# ----------------------------------------------------------------------

SIMULATOR       := poppy
RESET_X_DIR     := build/reset_x
RESET_X_LIMIT_S := 300
RESET_X_RTL     ?= rtl
RESET_X_OUT     ?= $(RESET_X_DIR)/good
# Netlists in place of the RTL, the top first, for a check of a layout
RESET_X_NETLISTS ?=
RESET_X_TB       ?= tests/reset_x_tb.sv
RESET_X_DEFINES  ?=

RESET_X_SRAM_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_X_MODELS   = $(RESET_X_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(RESET_X_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

.PHONY: reset-x-check reset-x-fault

# ----------------------------------------------------------------------
# Check of one RTL folder (RESET_X_RTL), results in RESET_X_OUT
# ----------------------------------------------------------------------
# A missing tool or file, a crash or a time-out ends without the PASS
# line, so each of them fails the check.
reset-x-check:
	@command -v $(SIMULATOR) > /dev/null || { echo "RESET X CHECK FAIL: $(SIMULATOR) not found"; exit 1; }
	@rm -rf $(RESET_X_OUT)/sources.f $(RESET_X_OUT)/sim.log && mkdir -p $(RESET_X_OUT)
ifeq ($(RESET_X_NETLISTS),)
	@sed 's|^rtl/|$(RESET_X_RTL)/|' rtl/correlator.f > $(RESET_X_OUT)/sources.f
else
	@printf "%s\n" $(RESET_X_NETLISTS) > $(RESET_X_OUT)/sources.f
endif
	@for file in $(RESET_X_MODELS) $(RESET_X_TB) $$(cat $(RESET_X_OUT)/sources.f); do \
	  [ -f $$file ] || { echo "RESET X CHECK FAIL: $$file not found"; exit 1; }; \
	done
	@status=0; \
	timeout $(RESET_X_LIMIT_S) $(SIMULATOR) sim --threads 4 --build-threads 4 -DFUNCTIONAL $(RESET_X_DEFINES) \
	  -f $(RESET_X_OUT)/sources.f $(RESET_X_MODELS) $(RESET_X_TB) --top reset_x_tb --seed 1 \
	  > $(RESET_X_OUT)/sim.log 2>&1 || status=$$?; \
	grep -E "^(GROUP|CLOCKS|RESET X CHECK)" $(RESET_X_OUT)/sim.log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "RESET X CHECK FAIL: time-out after $(RESET_X_LIMIT_S) s, see $(RESET_X_OUT)/sim.log"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "^RESET X CHECK PASS" $(RESET_X_OUT)/sim.log; then \
	  grep -m5 -E "ERROR|FATAL" $(RESET_X_OUT)/sim.log || true; \
	  echo "RESET X CHECK FAIL: exit $$status, see $(RESET_X_OUT)/sim.log"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Fault: the top's ring_out register without its reset
# ----------------------------------------------------------------------
# The register still loads u_quarter_0's reset value at every ring_clk
# edge, so ring_out is unknown only from the assertion to the next edge.
# The bench asserts the resets ahead of the first ring_clk edge and
# samples 1 ns later to see it.
RESET_X_FAULT = $(RESET_X_DIR)/fault

reset-x-fault:
	@rm -rf $(RESET_X_FAULT) && mkdir -p $(RESET_X_FAULT)
	@cp -r rtl $(RESET_X_FAULT)/rtl
	@sed -i '/always_ff @(posedge ring_clk or negedge ring_reset_n)/,/^  end$$/c\  always_ff @(posedge ring_clk) ring_out <= ring[0];' \
	  $(RESET_X_FAULT)/rtl/correlator.sv
	@grep -q "always_ff @(posedge ring_clk) ring_out <= ring\[0\];" $(RESET_X_FAULT)/rtl/correlator.sv \
	  && ! grep -q "ring_out <= 8'h00;" $(RESET_X_FAULT)/rtl/correlator.sv \
	  || { echo "RESET X FAULT FAIL: ring_out reset not found in correlator.sv"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-check \
	  RESET_X_RTL=$(RESET_X_FAULT)/rtl RESET_X_OUT=$(RESET_X_FAULT) > $(RESET_X_FAULT)/check.log 2>&1 || status=$$?; \
	cat $(RESET_X_FAULT)/check.log; \
	if [ $$status -ne 0 ] && grep -Eq "^GROUP ring_out .* x/z [1-9][0-9]* .*FAIL$$" $(RESET_X_FAULT)/check.log \
	    && grep -Eq "^RESET X CHECK FAIL:( [^ ]+)* ring_out( |$$)" $(RESET_X_FAULT)/check.log; then \
	  echo "RESET X FAULT PASS: the check fails on ring_out without its reset"; \
	else \
	  echo "RESET X FAULT FAIL: the check did not fail on ring_out (exit $$status)"; exit 1; \
	fi
