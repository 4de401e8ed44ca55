# ----------------------------------------------------------------------
# release_cases.mk    Cases in the simulator, here and on older RTL
# ----------------------------------------------------------------------

CASE_SIMULATOR := poppy
CASE_LIMIT_S   := 300
CASE_DIR       := build/cases
CASE_SOURCES    = $(sort $(wildcard rtl/*.sv rtl/*.f tb/*.sv tests/cases/*))

CASE_SRAM_DIR = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASE_MODELS   = $(CASE_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(CASE_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v

.PHONY: reply-window-case reply-window-case-1.1 l1-cases-1.3 release-1.4-rtl-patch \
        hit-capture-mutant-case l1-cases-1.4 release-1.5-rtl-patch

# ----------------------------------------------------------------------
# Copy of the tree with changes taken out: $(call case_tree,DIR,PATCHES)
# ----------------------------------------------------------------------
# The patches come out in the order given, newest first, and each must come
# out whole, without fuzz
define case_tree
	rm -rf $(1) && mkdir -p $(1)
	cp --parents $(CASE_SOURCES) $(1)/
	cd $(1) && for patch in $(2); do \
	  patch -p1 -R --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch; \
	done
endef

# ----------------------------------------------------------------------
# One run of a case: $(call case_run,TREE,CASE,OUT,DEFINES,PLUSARGS)
# ----------------------------------------------------------------------
# The exit code is kept in OUT/CASE.status, since a failing run is the
# expected outcome on an older release.
define case_run
	@command -v $(CASE_SIMULATOR) > /dev/null || { echo "CASE FAIL: $(CASE_SIMULATOR) not found"; exit 1; }
	@mkdir -p $(3)
	@sed 's|^rtl/|$(1)/rtl/|' $(1)/rtl/correlator.f > $(3)/$(2).f
	@status=0; \
	timeout $(CASE_LIMIT_S) $(CASE_SIMULATOR) sim --threads 4 --build-threads 4 \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(4) \
	  $(CASE_MODELS) -f $(3)/$(2).f $(1)/tb/correlator_tb.sv --top correlator_tb --seed 1 \
	  +case=$(2) +cases=$(1)/tests/cases +period_ns=8.333 $(5) \
	  > $(3)/$(2).log 2>&1 || status=$$?; \
	echo $$status > $(3)/$(2).status; \
	grep -E "^(CASE|REPLY WINDOW|RESULT|BENCH)" $(3)/$(2).log || true
endef

# ----------------------------------------------------------------------
# Reply window: the tree must pass, release 1.1's register port must fail
# ----------------------------------------------------------------------
RW_CASE_MESSAGE := reply registers moved inside the reply window
RW_TREE_1_1     := $(CASE_DIR)/release_1_1

reply-window-case:
	$(call case_run,.,reply_window,$(CASE_DIR)/tree,-DREPLY_WINDOW_CHECK)
	@log=$(CASE_DIR)/tree/reply_window.log; status=$$(cat $(CASE_DIR)/tree/reply_window.status); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -Eq "^(MISMATCH|ERROR)" $$log && grep -Eq "^REPLY WINDOW [1-9][0-9]* windows checked" $$log; then \
	  echo "REPLY WINDOW CASE PASS"; \
	else \
	  grep -m5 -E "^(MISMATCH|ERROR)" $$log || true; \
	  echo "REPLY WINDOW CASE FAIL: exit $$status, see $$log"; exit 1; \
	fi

# Release 1.1's register port is the tree's with the patch of eco/reply_window/
# taken out
reply-window-case-1.1:
	$(call case_tree,$(RW_TREE_1_1),eco/reply_window/rtl.patch)
	$(call case_run,$(RW_TREE_1_1),reply_window,$(RW_TREE_1_1)/out,-DREPLY_WINDOW_CHECK)
	@log=$(RW_TREE_1_1)/out/reply_window.log; status=$$(cat $(RW_TREE_1_1)/out/reply_window.status); \
	grep -m3 -E "^MISMATCH .*$(RW_CASE_MESSAGE)" $$log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "REPLY WINDOW CASE 1.1 FAIL: time-out after $(CASE_LIMIT_S) s, see $$log"; exit 1; \
	elif grep -q "^BENCH FAIL" $$log && grep -q "^MISMATCH .*$(RW_CASE_MESSAGE)" $$log \
	    && grep -Eq "^REPLY WINDOW [1-9][0-9]* windows checked" $$log; then \
	  echo "REPLY WINDOW CASE 1.1 PASS: release 1.1 fails the case as expected"; \
	else \
	  echo "REPLY WINDOW CASE 1.1 FAIL: release 1.1 did not fail the window check (exit $$status), see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------
# L1 sequencing and first crossing: release 1.3's RTL must fail each case
# ----------------------------------------------------------------------
# Each entry is CASE:PATTERN, a line of the simulator's output that the case
# must give on release 1.3's RTL, with ~ for a space, besides a failed run: a
# failing exit or the bench's verdict BENCH FAIL. A case with several
# entries, one for each of its scenarios, is run once per entry.
L1_CASE_FAULTS = sync_l1:frame~4~from~crossing~264 sync_l1:read_in_phase1 \
                 sync_l1:a_read_spacing sync_random:read_in_phase1 \
                 core_reset:16~frames~seen,~18~expected reset_quarter_early:2~frames~seen,~3~expected \
                 reset_quarter_late:2~frames~seen,~3~expected
L1_TREE_1_3    := $(CASE_DIR)/release_1_3

# The cases that release the quarters' core reset a cycle before or after the
# top's force the quarters' synchronizer outputs, which the bench of the
# sign-off, built without QUARTER_RESET_OFFSET, cannot
RESET_OFFSET_CASES  = reset_quarter_early reset_quarter_late
RESET_OFFSET_DEFINE = -DQUARTER_RESET_OFFSET

l1-cases-1.3:
	@test -n "$(L1_CASE_FAULTS)" || { echo "L1 CASES 1.3 FAIL: no case listed"; exit 1; }
	$(call case_tree,$(L1_TREE_1_3),tests/cases/release_1_5_rtl.patch tests/cases/release_1_4_rtl.patch)
	@failed=0; for entry in $(L1_CASE_FAULTS); do \
	  name=$${entry%%:*}; pattern=$$(echo "$${entry#*:}" | tr '~' ' '); \
	  $(MAKE) --no-print-directory l1-case-run L1_CASE=$$name || true; \
	  log=$(L1_TREE_1_3)/out/$$name.log; status=$$(cat $(L1_TREE_1_3)/out/$$name.status); \
	  if [ $$status -eq 124 ]; then \
	    echo "L1 CASE 1.3 $$name FAIL: time-out after $(CASE_LIMIT_S) s"; failed=1; \
	  elif { [ $$status -ne 0 ] || grep -q "^BENCH FAIL" $$log; } && grep -q -- "$$pattern" $$log; then \
	    echo "L1 CASE 1.3 $$name PASS: release 1.3 fails ($$(grep -m1 -- "$$pattern" $$log | cut -c1-120))"; \
	  else \
	    echo "L1 CASE 1.3 $$name FAIL: exit $$status, no line with '$$pattern' in $$log"; failed=1; \
	  fi; \
	done; exit $$failed

.PHONY: l1-case-run reset-offset-cases
l1-case-run:
	$(call case_run,$(L1_TREE_1_3),$(L1_CASE),$(L1_TREE_1_3)/out,$(RESET_OFFSET_DEFINE))

# The cases of release 1.5's two faults, which the sign-off's bench leaves to
# core_reset and sync_l1 since it runs at most twelve cases; the tree must
# pass both
RELEASE_1_5_CASES = reset_hits sync_train

.PHONY: release-1.5-cases
release-1.5-cases:
	@failed=0; for name in $(RELEASE_1_5_CASES); do \
	  $(MAKE) --no-print-directory reset-offset-case-run OFFSET_CASE=$$name || true; \
	  log=$(CASE_DIR)/tree/$$name.log; status=$$(cat $(CASE_DIR)/tree/$$name.status); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -Eq "^(MISMATCH|ERROR)" $$log; then \
	    echo "RELEASE 1.5 CASE $$name PASS"; \
	  else \
	    grep -m5 -E "^(MISMATCH|ERROR)" $$log || true; \
	    echo "RELEASE 1.5 CASE $$name FAIL: exit $$status, see $$log"; failed=1; \
	  fi; \
	done; exit $$failed

# The tree must pass both
reset-offset-cases:
	@failed=0; for name in $(RESET_OFFSET_CASES); do \
	  $(MAKE) --no-print-directory reset-offset-case-run OFFSET_CASE=$$name || true; \
	  log=$(CASE_DIR)/tree/$$name.log; status=$$(cat $(CASE_DIR)/tree/$$name.status); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -Eq "^(MISMATCH|ERROR)" $$log; then \
	    echo "RESET OFFSET CASE $$name PASS"; \
	  else \
	    grep -m5 -E "^(MISMATCH|ERROR)" $$log || true; \
	    echo "RESET OFFSET CASE $$name FAIL: exit $$status, see $$log"; failed=1; \
	  fi; \
	done; exit $$failed

.PHONY: reset-offset-case-run
reset-offset-case-run:
	$(call case_run,.,$(OFFSET_CASE),$(CASE_DIR)/tree,$(RESET_OFFSET_DEFINE))

# ----------------------------------------------------------------------
# The hit capture without its reset: on release 1.4's tree (commit 7ce0f2b),
# with the quarters released a cycle after the top, it keeps hits from the
# quarters' reset and puts their stubs on the lanes of crossing 67, the last
# before the first crossing after the reset in reset_quarter_late, where the
# stub lanes must be empty. From release 1.5 the merged flags load no sample
# taken before the top's first crossing after a reset, so the mutant gives
# the tree's results and the target stays out of make signoff and CI.
# ----------------------------------------------------------------------
HC_TREE    := $(CASE_DIR)/hit_capture_no_reset
HC_PATTERN := stub_lane (stubs of crossing 67,

hit-capture-mutant-case:
	rm -rf $(HC_TREE) && mkdir -p $(HC_TREE)
	cp --parents $(CASE_SOURCES) $(HC_TREE)/
	cd $(HC_TREE) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/tests/cases/hit_capture_no_reset.patch
	$(call case_run,$(HC_TREE),reset_quarter_late,$(HC_TREE)/out,$(RESET_OFFSET_DEFINE))
	@log=$(HC_TREE)/out/reset_quarter_late.log; status=$$(cat $(HC_TREE)/out/reset_quarter_late.status); \
	if [ $$status -eq 124 ]; then \
	  echo "HIT CAPTURE MUTANT CASE FAIL: time-out after $(CASE_LIMIT_S) s"; exit 1; \
	elif { [ $$status -ne 0 ] || grep -q "^BENCH FAIL" $$log; } && grep -q "^MISMATCH .*$(HC_PATTERN)" $$log; then \
	  echo "HIT CAPTURE MUTANT CASE PASS: the mutant fails ($$(grep -m1 "^MISMATCH .*$(HC_PATTERN)" $$log | cut -c1-140))"; \
	else \
	  echo "HIT CAPTURE MUTANT CASE FAIL: exit $$status, no stub lane mismatch of crossing 67 in $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------
# The RTL change of release 1.4 as a patch on release 1.3's RTL
# ----------------------------------------------------------------------
# Release 1.3's RTL is commit 6847001's rtl/ with the patch of
# eco/reply_window/ applied. The patch is written from the repository's
# history, and l1-cases-1.3 takes it out of a copy of the tree.
RELEASE_1_3_COMMIT = 6847001

release-1.4-rtl-patch:
	rm -rf $(CASE_DIR)/patch && mkdir -p $(CASE_DIR)/patch/a $(CASE_DIR)/patch/b
	git archive $(RELEASE_1_3_COMMIT) rtl | tar -x -C $(CASE_DIR)/patch/a
	cd $(CASE_DIR)/patch/a && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/reply_window/rtl.patch
	cp -r rtl $(CASE_DIR)/patch/b/rtl
	echo "Generated by make release-1.4-rtl-patch from commit $(RELEASE_1_3_COMMIT) and the tree; do not edit" \
	  > tests/cases/release_1_4_rtl.patch
	cd $(CASE_DIR)/patch && { diff -ru a/rtl b/rtl > diff.txt || test $$? -eq 1; }
	sed -E 's/^(\+\+\+|---) ([^\t]+)\t.*/\1 \2/' $(CASE_DIR)/patch/diff.txt >> tests/cases/release_1_4_rtl.patch
	grep -c "^+++ " tests/cases/release_1_4_rtl.patch

# ----------------------------------------------------------------------
# Hit sampling after a core reset and frames behind a held read: release
# 1.4's RTL must fail each case
# ----------------------------------------------------------------------
# Each entry is CASE:SETTING:PATTERN, with SETTING plain or broadcast (the
# broadcast reserve register) and PATTERN as for release 1.3
L1_CASE_FAULTS_1_4 = reset_hits:plain:stubs~of~crossing~57, reset_quarter_early:plain:stubs~of~crossing~67, \
                     core_reset:plain:stubs~of~crossing~1916, \
                     sync_train:plain:crossing~182:~l1_lane~carries sync_train:plain:crossing~443:~l1_lane~carries \
                     sync_train:broadcast:crossing~443:~l1_lane~carries sync_l1:plain:crossing~1163:~l1_lane~carries \
                     sync_reads:broadcast:crossing~683:~l1_lane~carries
L1_TREE_1_4        := $(CASE_DIR)/release_1_4
L1_TREE_1_4_EXTRA  := $(CASE_DIR)/release_1_4_broadcast

l1-cases-1.4:
	@test -n "$(L1_CASE_FAULTS_1_4)" || { echo "L1 CASES 1.4 FAIL: no case listed"; exit 1; }
	$(call case_tree,$(L1_TREE_1_4),tests/cases/release_1_5_rtl.patch)
	rm -rf $(L1_TREE_1_4_EXTRA) && cp -r $(L1_TREE_1_4) $(L1_TREE_1_4_EXTRA)
	sed -i -E 's/(localparam int BROADCAST_EXTRA *= *)0;/\11;/' $(L1_TREE_1_4_EXTRA)/rtl/correlator_pkg.sv
	grep -Eq "BROADCAST_EXTRA *= *1;" $(L1_TREE_1_4_EXTRA)/rtl/correlator_pkg.sv
	@failed=0; for entry in $(L1_CASE_FAULTS_1_4); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; pattern=$$(echo "$${rest#*:}" | tr '~' ' '); \
	  case $$setting in \
	    plain) tree=$(L1_TREE_1_4); plusargs= ;; \
	    broadcast) tree=$(L1_TREE_1_4_EXTRA); plusargs=+broadcast_extra=1 ;; \
	    *) echo "L1 CASE 1.4 $$name FAIL: setting '$$setting' unknown"; failed=1; continue ;; \
	  esac; \
	  $(MAKE) --no-print-directory l1-case-run-1.4 L1_CASE=$$name L1_TREE=$$tree L1_PLUSARGS=$$plusargs || true; \
	  log=$$tree/out/$$name.log; status=$$(cat $$tree/out/$$name.status); \
	  if [ $$status -eq 124 ]; then \
	    echo "L1 CASE 1.4 $$name $$setting FAIL: time-out after $(CASE_LIMIT_S) s"; failed=1; \
	  elif { [ $$status -ne 0 ] || grep -q "^BENCH FAIL" $$log; } && grep -q -- "$$pattern" $$log; then \
	    echo "L1 CASE 1.4 $$name $$setting PASS: release 1.4 fails ($$(grep -m1 -- "$$pattern" $$log | cut -c1-120))"; \
	  else \
	    echo "L1 CASE 1.4 $$name $$setting FAIL: exit $$status, no line with '$$pattern' in $$log"; failed=1; \
	  fi; \
	done; exit $$failed

.PHONY: l1-case-run-1.4
l1-case-run-1.4:
	$(call case_run,$(L1_TREE),$(L1_CASE),$(L1_TREE)/out,$(RESET_OFFSET_DEFINE),$(L1_PLUSARGS))

# ----------------------------------------------------------------------
# The RTL change of release 1.5 as a patch on release 1.4's RTL
# ----------------------------------------------------------------------
# Release 1.4's RTL is commit 7ce0f2b's rtl/. The patch is written from the
# repository's history, and l1-cases-1.4 and l1-cases-1.3 take it out of a
# copy of the tree.
RELEASE_1_4_COMMIT = 7ce0f2b

release-1.5-rtl-patch:
	rm -rf $(CASE_DIR)/patch_1_5 && mkdir -p $(CASE_DIR)/patch_1_5/a $(CASE_DIR)/patch_1_5/b
	git archive $(RELEASE_1_4_COMMIT) rtl | tar -x -C $(CASE_DIR)/patch_1_5/a
	cp -r rtl $(CASE_DIR)/patch_1_5/b/rtl
	echo "Generated by make release-1.5-rtl-patch from commit $(RELEASE_1_4_COMMIT) and the tree; do not edit" \
	  > tests/cases/release_1_5_rtl.patch
	cd $(CASE_DIR)/patch_1_5 && { diff -ru a/rtl b/rtl > diff.txt || test $$? -eq 1; }
	sed -E 's/^(\+\+\+|---) ([^\t]+)\t.*/\1 \2/' $(CASE_DIR)/patch_1_5/diff.txt >> tests/cases/release_1_5_rtl.patch
	grep -c "^+++ " tests/cases/release_1_5_rtl.patch
