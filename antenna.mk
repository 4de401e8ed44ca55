# ----------------------------------------------------------------------
# antenna.mk    Stricter antenna check of the top's merged GDS
# ----------------------------------------------------------------------

.PHONY: antenna-strict antenna-strict-fault

ANTENNA_GDS     ?= $(C)/eco.gds
ANTENNA_TOP     ?= correlator
ANTENNA_DIR      = build/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ANTENNA_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
ANTENNA_DECK     = $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_KLAYOUT  = klayout -b -rd threads=$(ANTENNA_THREADS) -rd run_mode=deep

# The kit's deck looks for its rule values beside itself, which the
# generated deck in the build folder is not
ANTENNA_VALUES = -rd drc_json_default=$(ANTENNA_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
                 -rd drc_json=$(ANTENNA_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# ----------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------
# A diode counts for a layer only where that layer or one below joins it to
# the gate. The merged GDS holds the quarters' gates, which the top's
# sign-off does not see through the quarters' abstract.
# Paths go to KLayout whole, because it takes a relative report path from
# the deck's folder and still exits 0 when it cannot write there.
antenna-strict: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/antenna_strict.lyrdb $(ANTENNA_DIR)/summary.txt
	$(ANTENNA_PYTHON) flow/antenna_strict.py deck --out $(ANTENNA_DECK)
	$(ANTENNA_KLAYOUT) -r $(ANTENNA_DECK) $(ANTENNA_VALUES) \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR)/antenna_strict.lyrdb) \
	  > $(ANTENNA_DIR)/antenna_strict.log 2>&1 || { tail -20 $(ANTENNA_DIR)/antenna_strict.log; exit 1; }
	$(ANTENNA_PYTHON) flow/antenna_strict.py summary \
	  --report $(ANTENNA_DIR)/antenna_strict.lyrdb --summary $(ANTENNA_DIR)/summary.txt

# ----------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------
# A gate whose only diode joins through Metal4. The target passes only if
# the stricter deck marks it at Metal2 and Metal3 with the ratios that the
# generator gives, and the kit's deck passes the same GDS.
ANTENNA_FAULT = $(ANTENNA_DIR)/fault

antenna-strict-fault:
	@mkdir -p $(ANTENNA_FAULT)
	@rm -f $(ANTENNA_FAULT)/*.lyrdb
	$(ANTENNA_PYTHON) tests/cases/antenna_fault.py $(ANTENNA_FAULT)/antenna_fault.gds
	$(ANTENNA_PYTHON) flow/antenna_strict.py deck --out $(ANTENNA_FAULT)/antenna_strict.drc

	$(ANTENNA_KLAYOUT) -r $(ANTENNA_FAULT)/antenna_strict.drc $(ANTENNA_VALUES) \
	  -rd input=$(abspath $(ANTENNA_FAULT)/antenna_fault.gds) -rd report=$(abspath $(ANTENNA_FAULT)/strict.lyrdb) \
	  > $(ANTENNA_FAULT)/strict.log 2>&1 || { tail -20 $(ANTENNA_FAULT)/strict.log; exit 1; }
	$(ANTENNA_PYTHON) flow/antenna_strict.py summary --report $(ANTENNA_FAULT)/strict.lyrdb \
	  > $(ANTENNA_FAULT)/strict.txt && status=0 || status=$$?; \
	grep -v " 0 markers$$" $(ANTENNA_FAULT)/strict.txt; \
	test $$status -eq 1 \
	  && grep -q "^ANTENNA STRICT 2 markers$$" $(ANTENNA_FAULT)/strict.txt \
	  && grep -q "^ANTENNA STRICT   Ant.b_Metal2 .* ratio  *240.0  diode joins at Metal4 " $(ANTENNA_FAULT)/strict.txt \
	  && grep -q "^ANTENNA STRICT   Ant.b_Metal3 .* ratio  *360.0  diode joins at Metal4 " $(ANTENNA_FAULT)/strict.txt \
	  && grep -q "^ANTENNA STRICT CHECK FAIL: Ant.b_Metal2 Ant.b_Metal3$$" $(ANTENNA_FAULT)/strict.txt

	$(ANTENNA_KLAYOUT) -r $(ANTENNA_KIT)/tech/drc/rule_decks/antenna.drc \
	  -rd input=$(abspath $(ANTENNA_FAULT)/antenna_fault.gds) -rd report=$(abspath $(ANTENNA_FAULT)/kit.lyrdb) \
	  > $(ANTENNA_FAULT)/kit.log 2>&1 || { tail -20 $(ANTENNA_FAULT)/kit.log; exit 1; }
	$(ANTENNA_PYTHON) flow/antenna_strict.py summary --report $(ANTENNA_FAULT)/kit.lyrdb \
	  > $(ANTENNA_FAULT)/kit.txt || { cat $(ANTENNA_FAULT)/kit.txt; exit 1; }
	@grep "CHECK" $(ANTENNA_FAULT)/kit.txt
	@echo "Stricter deck marked the gate whose diode joins at Metal4, and the kit's deck passed it, as they must"
