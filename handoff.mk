# ----------------------------------------------------------------------
# handoff.mk    Hand-off package of both levels
# ----------------------------------------------------------------------

HANDOFF_DIR    ?= build/handoff
HANDOFF_RUN    ?= unnamed
QUARTER_RUN    ?= unnamed
CORRELATOR_RUN ?= unnamed

.PHONY: handoff handoff-views

# ----------------------------------------------------------------------
# Package contents, each as PACKAGE_PATH=SOURCE
# ----------------------------------------------------------------------
HANDOFF_QUARTER = \
  quarter/quarter.def=$(Q)/eco.def \
  quarter/quarter.odb=$(QE)/6_final.odb \
  quarter/quarter.lef=$(QV)/quarter.lef \
  quarter/quarter_slow.lib=$(QV)/quarter_slow.lib \
  quarter/quarter_typ.lib=$(QV)/quarter_typ.lib \
  quarter/quarter_fast.lib=$(QV)/quarter_fast.lib \
  quarter/quarter.v=$(QV)/quarter.v \
  quarter/quarter_slow.spef=$(QV)/quarter_slow.spef \
  quarter/quarter_typ.spef=$(QV)/quarter_typ.spef \
  quarter/quarter_fast.spef=$(QV)/quarter_fast.spef \
  quarter/quarter_func.sdc=constraints/quarter_func.sdc \
  quarter/quarter_shift.sdc=constraints/quarter_shift.sdc \
  quarter/quarter.sdc=$(QV)/quarter.sdc

HANDOFF_CORRELATOR = \
  correlator/correlator.gds=$(C)/eco.gds \
  correlator/correlator.v=$(C)/eco.v \
  correlator/correlator_func.sdc=constraints/correlator_func.sdc \
  correlator/correlator_shift.sdc=constraints/correlator_shift.sdc

HANDOFF_FILES = $(HANDOFF_QUARTER) $(HANDOFF_CORRELATOR) budget_record.rst=runs/budget_record.rst

# $(call require,PACKAGE_PATH=SOURCE ...): every source present and not empty
define require
	@status=0; for entry in $(1); do \
	  source=$${entry#*=}; \
	  if [ ! -e "$$source" ]; then echo "HANDOFF FAIL: $$source not found"; status=1; \
	  elif [ ! -s "$$source" ]; then echo "HANDOFF FAIL: $$source is empty"; status=1; fi; \
	done; exit $$status
endef

# ----------------------------------------------------------------------
# Package of the signed-off layouts
# ----------------------------------------------------------------------
# The inputs are checked here, not named as prerequisites, so that the
# package never starts a rebuild of either level. Run it after make signoff.
handoff:
	$(call require,$(HANDOFF_FILES))
	@mkdir -p $(HANDOFF_DIR)/quarter $(HANDOFF_DIR)/correlator
	rm -f $(HANDOFF_DIR)/manifest.txt
	@for entry in $(HANDOFF_FILES); do \
	  cp "$${entry#*=}" "$(HANDOFF_DIR)/$${entry%%=*}" || exit 1; \
	  echo "copied $${entry#*=} -> $(HANDOFF_DIR)/$${entry%%=*}"; \
	done
	python3 flow/manifest.py --package $(HANDOFF_DIR) --output $(HANDOFF_DIR)/manifest.txt \
	  --run "$(HANDOFF_RUN)" --quarter-run "$(QUARTER_RUN)" --correlator-run "$(CORRELATOR_RUN)" \
	  $(foreach entry,$(HANDOFF_FILES),--file $(entry))

# ----------------------------------------------------------------------
# Text views of the quarter for the repository
# ----------------------------------------------------------------------
# Copied byte for byte, so that a rebuild can be compared with them. The
# constraints are the written-out set, which sources no other file.
HANDOFF_VIEWS = \
  handoff/quarter.lef=$(QV)/quarter.lef \
  handoff/quarter_slow.lib=$(QV)/quarter_slow.lib \
  handoff/quarter_typ.lib=$(QV)/quarter_typ.lib \
  handoff/quarter_fast.lib=$(QV)/quarter_fast.lib \
  handoff/quarter_func.sdc=$(QV)/quarter.sdc

handoff-views:
	$(call require,$(HANDOFF_VIEWS))
	@mkdir -p handoff
	@for entry in $(HANDOFF_VIEWS); do \
	  cp "$${entry#*=}" "$${entry%%=*}" || exit 1; \
	  echo "copied $${entry#*=} -> $${entry%%=*}"; \
	done
