# ----------------------------------------------------------------------
# ci.mk    Continuous integration targets
# ----------------------------------------------------------------------

CI_CORES ?= 12
CI_OUT   := build/ci

.PHONY: ci ci-model ci-function ci-cases ci-early ci-reset

ci: ci-model ci-function ci-cases ci-flow ci-early ci-reset

# ----------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------
ci-model:
	python3 -m model.selfcheck

# ----------------------------------------------------------------------
# Sign-off function checks at both levels, coverage included
# ----------------------------------------------------------------------
ci-function:
	signoff run signoff/quarter.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/quarter_function
	signoff run signoff/correlator.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/correlator_function

# ----------------------------------------------------------------------
# Cases that the sign-off's bench cannot build or does not run: the
# quarters' core reset a cycle apart from the top's, the two cases of
# release 1.5's faults, and release 1.4's RTL, which must fail them
# ----------------------------------------------------------------------
ci-cases: reset-offset-cases release-1.5-cases l1-cases-1.4

# ----------------------------------------------------------------------
# Constraints and taps before routing, every level
# ----------------------------------------------------------------------
# The top is synthesized against the views of the placed quarter here, so that CI stops at placement
ci-early:
	$(MAKE) --no-print-directory QUARTER_VIEW_STAGE=place ci-early-levels

.PHONY: ci-early-levels
ci-early-levels: $(Q)/gp.def $(C)/synth/synth.v
	signoff run signoff/quarter.toml --early $(Q)/gp.def -j $(CI_CORES) --out $(CI_OUT)/quarter_early
	signoff run signoff/correlator.toml --early $(C)/synth/synth.v -j $(CI_CORES) --out $(CI_OUT)/correlator_early

# ----------------------------------------------------------------------
# Four-state reset check, and its run on a copy with a lost reset
# ----------------------------------------------------------------------
ci-reset:
	$(MAKE) --no-print-directory reset-x-check
	$(MAKE) --no-print-directory reset-x-fault
