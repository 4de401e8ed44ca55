# ----------------------------------------------------------------------
# Makefile    Stub correlator implementation flow
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-correlator
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/routing.mk

export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM         = RM_IHPSG13_1P_512x64_c2_bm_bist

export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

QUARTER_LIST    ?= rtl/quarter.f
CORRELATOR_LIST ?= rtl/correlator.f
QUARTER_RTL      = $(shell cat $(QUARTER_LIST) 2>/dev/null)
CORRELATOR_RTL   = $(shell cat $(CORRELATOR_LIST) 2>/dev/null)

Q  = build/quarter
QR = $(Q)/results/ihp-sg13g2/quarter/base
C  = build/correlator
CR = $(C)/results/ihp-sg13g2/correlator/base

# Scripts and settings of the stages from the clock tree on, kept out of the lists of the
# earlier stages, so that a change there restarts the flow only from the stage it touches
LATE_FLOW       = tools/routing.mk tools/parasitics.tcl flow/post_cts.tcl flow/port_buffers.tcl flow/stage_report.tcl
LATE_RC         = tools/parasitics.tcl
QUARTER_FLOW    = flow/quarter/config.mk $(filter-out flow/quarter/abstract.tcl flow/quarter/handoff.tcl flow/quarter/global_route.tcl flow/quarter/post_global_route.tcl flow/quarter/eco.tcl,$(wildcard flow/quarter/*.tcl)) \
                  constraints/quarter_func.sdc constraints/quarter_flow.sdc
CORRELATOR_LATE_TCL = flow/correlator/global_route.tcl flow/correlator/pre_global_route.tcl flow/correlator/boundary_diodes.tcl \
                      flow/correlator/post_global_route.tcl \
                      flow/correlator/parasitics.tcl flow/correlator/net_names.tcl
CORRELATOR_FLOW = flow/correlator/config.mk $(filter-out $(CORRELATOR_LATE_TCL) flow/correlator/eco.tcl flow/correlator/clock_plan.tcl,$(wildcard flow/correlator/*.tcl)) \
                  constraints/correlator_func.sdc \
                  constraints/correlator_flow.sdc
# Scripts that only read finished layouts restart no stage
CHECK_SCRIPTS   = flow/picture.tcl flow/flat_timing.tcl flow/clock_report.tcl flow/extract.tcl
# The scan end fix runs in the top's ECO alone
SHARED_FLOW     = tools/tools.mk $(filter-out $(CHECK_SCRIPTS) $(LATE_FLOW) flow/scan_end.tcl,$(wildcard flow/*.tcl))

.PHONY: all synth-quarter floorplan-quarter place-quarter cts-quarter grt-quarter route-quarter final-quarter \
        gds-quarter views-quarter eco-quarter equivalence-quarter cts-correlator grt-correlator route-correlator \
        final-correlator gds-correlator eco-correlator \
        synth-correlator floorplan-correlator place-correlator floorplan-check-quarter \
        floorplan-check-correlator floorplan-check-fault pictures ci-flow clean FORCE

all: gds-quarter views-quarter place-correlator

# ----------------------------------------------------------------------
# Hash stamps: a stamp is rewritten only when its inputs' content changes
# ----------------------------------------------------------------------
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ renewed"; fi
endef

# DEF of a saved database: $(call to_def,ODB,DEF)
define to_def
	$(call layout_script,flow/write_def.tcl,$(2).log,ODB=$(1) DEF=$(2))
endef

# Netlist for the equivalence check, without the scan outputs that the
# layout stitches: $(call to_netlist,ODB,NETLIST)
define to_netlist
	$(call layout_script,flow/write_netlist.tcl,$(2).log,ODB=$(1) NETLIST=$(2) DROP_PORTS=scan_out)
endef

# Slow and fast reports of a stage behind the clock tree:
# $(call stage_reports,LEVEL_DIR,ODB,STAGE,PARASITICS,VARIABLES)
define stage_reports
	$(call layout_script,flow/stage_report.tcl,$(1)/reports/$(3)_slow.log,CORNER=slow ODB=$(2) STAGE=$(3) PARASITICS=$(4) $(5))
	$(call layout_script,flow/stage_report.tcl,$(1)/reports/$(3)_fast.log,CORNER=fast ODB=$(2) STAGE=$(3) PARASITICS=$(4) $(5))
	@grep -h "^FIGURE" $(1)/reports/$(3)_slow.log $(1)/reports/$(3)_fast.log
endef

# ----------------------------------------------------------------------
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------
# $(call floorplan_check,LEVEL,LEFS,DEF,LOG[,OPTIONS]); a check that cannot
# read its input fails as a miss does.
PLATFORM_LEFS   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
QUARTER_LEFS    = $(PLATFORM_LEFS)
CORRELATOR_LEFS = $(PLATFORM_LEFS) build/quarter/views/quarter.lef

define floorplan_check
	@mkdir -p $(dir $(4))
	python3 flow/floorplan_check.py --level $(1) --def $(3) $(foreach lef,$(2),--lef $(lef)) \
	  --config flow/$(1)/config.mk --route-layers flow/$(1)/route_layers.tcl $(5) > $(4) 2>&1 \
	  && status=0 || status=$$?; grep -E "^(CHECK|FLOORPLAN|  )" $(4); exit $$status
endef

# ----------------------------------------------------------------------
# Quarter
# ----------------------------------------------------------------------
$(Q)/stamps/synth: $(QUARTER_LIST) $(QUARTER_RTL) tools/synth.tcl tools/tools.mk constraints/quarter_func.sdc FORCE
	$(stamp)

$(Q)/synth/synth.v: $(Q)/stamps/synth
	$(call synthesize,quarter,$(QUARTER_LIST),constraints/quarter_func.sdc,$(Q)/synth)

synth-quarter: $(Q)/synth/synth.v

$(Q)/stamps/floorplan: $(Q)/synth/synth.v $(QUARTER_FLOW) $(SHARED_FLOW) FORCE
	$(stamp)

$(Q)/floorplan.def: $(Q)/stamps/floorplan
	rm -rf $(QR) $(Q)/logs $(Q)/reports
	rm -f $(Q)/stamps/cts $(Q)/stamps/grt $(Q)/stamps/route $(Q)/stamps/views
	$(call flow_steps,flow/quarter/config.mk,do-yosys do-1_synth do-floorplan)
	$(call to_def,$(QR)/2_floorplan.odb,$@)

floorplan-quarter: $(Q)/floorplan.def

$(Q)/stamps/place: $(Q)/floorplan.def $(QUARTER_FLOW) $(SHARED_FLOW) FORCE
	$(stamp)

$(Q)/place.def: $(Q)/stamps/place
	$(call flow_steps,flow/quarter/config.mk,do-place do-3_6_place_repair_timing)
	$(call to_def,$(QR)/3_6_place_repair_timing.odb,$@)
	$(call layout_script,flow/report.tcl,$(Q)/reports/place_dp_slow.log,CORNER=slow $(QUARTER_REPORT_VARS) ODB=$(QR)/3_5_place_dp.odb STAGE=place_dp)
	$(call layout_script,flow/report.tcl,$(Q)/reports/place_slow.log,CORNER=slow ROUTE_SETTINGS="flow/quarter/route_layers.tcl flow/quarter/global_route.tcl" $(QUARTER_REPORT_VARS))
	grep -A9 "Final congestion report" $(Q)/reports/place_slow.log >> $(Q)/reports/place_slow.txt
	grep -E "GRT-9010|GRT-9011" $(Q)/reports/place_slow.log >> $(Q)/reports/place_slow.txt || true
	$(call layout_script,flow/report.tcl,$(Q)/reports/place_fast.log,CORNER=fast $(QUARTER_REPORT_VARS))
	@grep -h "^FIGURE" $(Q)/reports/place_slow.log $(Q)/reports/place_fast.log
	@grep -h -E "^Total|Tightest" $(Q)/reports/place_slow.log
	$(call layout_script,flow/checks.tcl,$(Q)/reports/place_checks.log,ODB=$(QR)/3_6_place_repair_timing.odb SDC=constraints/quarter_func.sdc MACRO_COUNT=2 MACRO_ORIENT=MX)
	@grep -E "^(CHECK|CHECKS)" $(Q)/reports/place_checks.log

place-quarter: $(Q)/place.def

floorplan-check-quarter: $(Q)/place.def
	$(call floorplan_check,quarter,$(QUARTER_LEFS),$<,$(Q)/reports/place_floorplan.log,--chains)

QUARTER_ROUTE       = flow/quarter/route_layers.tcl flow/quarter/global_route.tcl flow/quarter/post_global_route.tcl
QUARTER_REPORT_VARS = ODB=$(QR)/3_6_place_repair_timing.odb SDC=constraints/quarter_func.sdc LEVEL=quarter \
                      PLACE_LOG=$(Q)/logs/ihp-sg13g2/quarter/base/3_3_place_gp.log \
                      STAGE=place REPORT_DIR=$(Q)/reports
QUARTER_CHECK_VARS  = ODB=$(QR)/3_3_place_gp.odb SDC=constraints/quarter_func.sdc LEVEL=quarter \
                      MACRO_COUNT=2 MACRO_ORIENT=MX GLOBAL_PLACEMENT=1

# ----------------------------------------------------------------------
# Quarter from the clock tree to the GDS, a saved database at each stage
# ----------------------------------------------------------------------
QUARTER_LATE         = flow/quarter/route.mk $(LATE_FLOW) tools/quarter_repair.tcl constraints/quarter_func.sdc constraints/quarter_flow.sdc \
                       constraints/quarter_shift.sdc
QUARTER_STAGE_VARS   = SDC=constraints/quarter_func.sdc LEVEL=quarter REPORT_DIR=$(Q)/reports RC_SCRIPT=$(LATE_RC)
QUARTER_ROUTE_LOGS   = $(Q)/logs/ihp-sg13g2/quarter/base
QUARTER_ROUTE_REPORTS = $(Q)/reports/ihp-sg13g2/quarter/base

$(Q)/stamps/cts: $(Q)/place.def $(QUARTER_LATE) FORCE
	$(stamp)

# The stock tree step starts from 3_place.odb, which is the placement before repair
$(Q)/cts.def: $(Q)/stamps/cts
	cp $(QR)/3_6_place_repair_timing.odb $(QR)/3_place.odb
	$(call flow_steps,flow/quarter/route.mk,do-cts $(QUARTER_REPAIR) $(QUARTER_TREE))
	$(call to_def,$(QR)/4_cts.odb,$@)
	$(call stage_reports,$(Q),$(QR)/4_cts.odb,cts,placement,$(QUARTER_STAGE_VARS))

cts-quarter: $(Q)/cts.def

$(Q)/stamps/grt: $(Q)/cts.def $(QUARTER_ROUTE) $(QUARTER_LATE) FORCE
	$(stamp)

$(Q)/grt.def: $(Q)/stamps/grt
	$(call flow_steps,flow/quarter/route.mk,do-5_1_grt $(QUARTER_REPAIR))
	$(call to_def,$(QR)/5_1_grt.odb,$@)
	$(call stage_reports,$(Q),$(QR)/5_1_grt.odb,grt,global_routing,$(QUARTER_STAGE_VARS))
	$(call route_summary,$(QUARTER_ROUTE_LOGS)/5_1_grt.log,$(Q)/reports/grt_slow.txt)

grt-quarter: $(Q)/grt.def

# Detailed routing starts only from a global route without overflow and within 0.1 ns of setup
ROUTE_OVERFLOW_LIMIT ?= 0
ROUTE_WNS_LIMIT      ?= -0.1

$(Q)/stamps/route: $(Q)/grt.def $(QUARTER_LATE) FORCE
	$(stamp)

$(Q)/route.def: $(Q)/stamps/route
	$(call route_gate,$(Q)/reports/grt_slow.txt,$(ROUTE_OVERFLOW_LIMIT),$(ROUTE_WNS_LIMIT))
	$(call flow_steps,flow/quarter/route.mk,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call to_def,$(QR)/5_route.odb,$@)
	$(call route_figures,$(QUARTER_ROUTE_REPORTS)/5_route_drc.rpt,$(QUARTER_ROUTE_LOGS)/5_2_route.log)

route-quarter: $(Q)/route.def

# Final database, DEF and netlist, timed on extracted wires
$(Q)/final.def: $(Q)/route.def
	$(call flow_steps,flow/quarter/route.mk,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(QR)/6_final.def $@
	cp $(QR)/6_final.v $(Q)/final.v
	$(call stage_reports,$(Q),$(QR)/6_final.odb,final,extracted,$(QUARTER_STAGE_VARS))
	$(call layout_script,flow/stage_report.tcl,$(Q)/reports/final_shift_slow.log,CORNER=slow ODB=$(QR)/6_final.odb STAGE=final_shift PARASITICS=extracted $(QUARTER_STAGE_VARS) SDC=constraints/quarter_shift.sdc)
	@grep -h "^FIGURE setup" $(Q)/reports/final_shift_slow.log

final-quarter: $(Q)/final.def

$(Q)/final.gds: $(Q)/final.def
	$(call flow_steps,flow/quarter/route.mk,do-gds)
	cp $(QR)/6_final.gds $@
	@ls -l $@

gds-quarter: $(Q)/final.gds

# ----------------------------------------------------------------------
# Setup ECO on the routed quarter, timed as sign-off times the slow corner
# ----------------------------------------------------------------------
include flow/quarter/eco.mk

QE = $(Q)/results/ihp-sg13g2/quarter/eco

$(Q)/stamps/eco: $(Q)/final.def flow/quarter/eco.tcl flow/quarter/eco.mk $(QUARTER_ROUTE) FORCE
	$(stamp)

# The final report and GDS run as the stock flow's steps on an own variant
$(Q)/eco.def: $(Q)/stamps/eco
	rm -rf $(QE) && mkdir -p $(QE)
	$(call layout_script,flow/quarter/eco.tcl,$(Q)/reports/eco.log,ODB=$(QR)/6_final.odb SDC=constraints/quarter_func.sdc ECO_DIR=$(QE) ECO_REPORT=$(Q)/reports/eco.txt)
	@grep "^ECO" $(Q)/reports/eco.log
	cp $(QR)/6_final.sdc $(QE)/6_1_fill.sdc
	cp $(QR)/6_final.sdc $(QE)/6_final.sdc
	$(call flow_steps,flow/quarter/route.mk,FLOW_VARIANT=eco do-6_report do-gds)
	cp $(QE)/6_final.def $@
	cp $(QE)/6_final.v $(Q)/eco.v
	cp $(QE)/6_final.gds $(Q)/eco.gds
	$(call stage_reports,$(Q),$(QE)/6_final.odb,eco,extracted,$(QUARTER_STAGE_VARS))

$(Q)/eco.gds $(Q)/eco.v: $(Q)/eco.def

eco-quarter: $(Q)/eco.def

# Views of the routed quarter, each corner in a session of its own, from constraints without drivers
QV = $(Q)/views
QUARTER_VIEWS = $(QV)/quarter.lef $(QV)/quarter_slow.lib $(QV)/quarter_fast.lib $(QV)/quarter_typ.lib

# Views come from the quarter after its ECO, the layout that is signed off and goes into the
# top's GDS; CI takes them from the placed quarter (QUARTER_VIEW_STAGE = place)
QUARTER_VIEW_STAGE ?= final
ifeq ($(QUARTER_VIEW_STAGE),place)
QUARTER_VIEW_SOURCE = $(Q)/place.def
QUARTER_VIEW_ODB    = $(QR)/3_6_place_repair_timing.odb
QUARTER_VIEW_RC     = placement
else
QUARTER_VIEW_SOURCE = $(Q)/eco.def
QUARTER_VIEW_ODB    = $(QE)/6_final.odb
QUARTER_VIEW_RC     = extracted
endif

# Each corner's view and SPEF come from that corner's extraction: maximum RC
# at slow, minimum at fast, nominal at typical, as flat timing takes them
QUARTER_RC_SCALES = slow 1.12 1.12 fast 0.88 0.88 typ 1 1

$(Q)/stamps/views: $(QUARTER_VIEW_SOURCE) flow/quarter/abstract.tcl flow/extract.tcl constraints/quarter_func.sdc FORCE
	$(stamp)

$(QUARTER_VIEWS) &: $(Q)/stamps/views
	@mkdir -p $(QV)
	grep -v "set_driving_cell" constraints/quarter_func.sdc > $(QV)/quarter_views.sdc
ifneq ($(QUARTER_VIEW_STAGE),place)
	$(call layout_script,flow/extract.tcl,$(QV)/extract.log,LEFS="$(QUARTER_LEFS)" DEF=$(QUARTER_VIEW_SOURCE) \
	  SPEF_BASE=$(QV)/quarter CUT_OHMS="$(ECO_CUT_OHMS)" RC_SCALES="$(QUARTER_RC_SCALES)")
	@grep -h "^EXTRACTED" $(QV)/extract.log
endif
	$(call layout_script,flow/quarter/abstract.tcl,$(QV)/slow.log,CORNER=slow $(QUARTER_VIEW_VARS))
	$(call layout_script,flow/quarter/abstract.tcl,$(QV)/fast.log,CORNER=fast $(QUARTER_VIEW_VARS))
	$(call layout_script,flow/quarter/abstract.tcl,$(QV)/typ.log,CORNER=typ $(QUARTER_VIEW_VARS))
	@grep -h "^FIGURE" $(QV)/slow.log $(QV)/fast.log $(QV)/typ.log
	@ls -l $(QV)/quarter.lef $(QV)/quarter_*.lib

QUARTER_VIEW_VARS = ODB=$(QUARTER_VIEW_ODB) PARASITICS=$(QUARTER_VIEW_RC) VIEW_SDC=$(QV)/quarter_views.sdc VIEW_DIR=$(QV)

views-quarter: $(QUARTER_VIEWS) $(QV)/quarter.v

# The same views held to the quarter's port budgets, for the top's own flow
# (flow/budget_view.py); the top's sign-off and flat timing keep the real ones.
# The ring outputs feed the next quarter's ring inputs through the top alone, and
# the scan outputs end at the top's lockup latches.
QB = $(Q)/views_budget
BUDGET_VIEWS = $(QB)/quarter_slow.lib $(QB)/quarter_fast.lib $(QB)/quarter_typ.lib
# The setup margin covers what the flow's timing leaves out against flat timing
# at maximum RC: the wire resistance scaled by 1.12 (run 073: 0.041 ns past the
# budget where the ECO at the sign-off's capacitance saw none).
BUDGET_VIEW_OPTIONS = --skip rst_n --skip ring_rst_n --hop ring_out=ring_in --real-late scan_out --setup-margin 0.15

# The options are kept in a file of their own, rewritten only when they change,
# so that a changed option rebuilds the views (runs 074 and 075 ran on views
# written before the setup margin was added here)
$(QB)/options: FORCE
	@mkdir -p $(QB)
	@echo "$(BUDGET_VIEW_OPTIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "budget view options renewed"; fi

$(QB)/quarter_%.lib: $(QV)/quarter_%.lib $(QV)/quarter.lef flow/budget_view.py flow/budget_record.py \
                     constraints/quarter_func.sdc constraints/correlator_func.sdc $(QB)/options
	@mkdir -p $(QB)
	python3 flow/budget_view.py --lib $(QV)/quarter_$*.lib --corner $* --view-log $(QV)/$*.log \
	  --sdc constraints/quarter_func.sdc --top-sdc constraints/correlator_func.sdc $(BUDGET_VIEW_OPTIONS) \
	  --output $@ > $(QB)/$*.log 2>&1 || { cat $(QB)/$*.log; exit 1; }
	@grep "^BUDGET VIEW" $(QB)/$*.log

budget-views: $(BUDGET_VIEWS)

# Hand-off netlist and constraints of the ECO layout; its SPEF of each corner
# is the one its view was written from
$(QV)/quarter.v: $(Q)/eco.def flow/quarter/handoff.tcl constraints/quarter_func.sdc | $(QUARTER_VIEWS)
	$(call layout_script,flow/quarter/handoff.tcl,$(QV)/handoff.log,ODB=$(QE)/6_final.odb VIEW_SDC=$(QV)/quarter_views.sdc VIEW_DIR=$(QV))
	@ls -l $(QV)/quarter.v $(QV)/quarter_*.spef $(QV)/quarter.sdc

# Equivalence of the placed netlist with the RTL
$(Q)/placed.v: $(Q)/place.def
	$(call to_netlist,$(QR)/3_6_place_repair_timing.odb,$@)

equivalence-quarter: $(Q)/placed.v
	$(call prove,quarter,$(Q)/synth,$(Q)/placed.v,$(Q)/equivalence,$(SLOW_LIBS))

# Global placement alone, with the checks that CI holds it to
$(Q)/stamps/gp: $(Q)/floorplan.def $(QUARTER_FLOW) $(SHARED_FLOW) FORCE
	$(stamp)

$(Q)/gp.def: $(Q)/stamps/gp
	$(call flow_steps,flow/quarter/config.mk,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call to_def,$(QR)/3_3_place_gp.odb,$@)

$(Q)/gp.v: $(Q)/gp.def
	$(call to_netlist,$(QR)/3_3_place_gp.odb,$@)

ci-flow: $(Q)/gp.v
	@! grep -E "^Warning: \[SDC-[0-9]+\] constraints/" $(Q)/synth/synth.log
	$(call layout_script,flow/checks.tcl,$(Q)/reports/ci_checks.log,$(QUARTER_CHECK_VARS))
	@grep -E "^(CHECK|CHECKS)" $(Q)/reports/ci_checks.log
	@grep -q "^CHECKS PASS" $(Q)/reports/ci_checks.log
	$(call floorplan_check,quarter,$(QUARTER_LEFS),$(Q)/gp.def,$(Q)/reports/ci_floorplan.log,--global-placement --chains)
	$(MAKE) --no-print-directory floorplan-check-fault
	$(call prove,quarter,$(Q)/synth,$(Q)/gp.v,$(Q)/equivalence_gp,$(SLOW_LIBS))

# The floorplan check on a copy of the quarter with one SRAM turned R0, the
# l1_valid pin moved to the south edge and the rows of its north half removed:
# it passes only if the check fails on all three
FAULT = build/floorplan_fault

floorplan-check-fault: $(Q)/gp.def
	@mkdir -p $(FAULT)
	sed -E -e '0,/ $(SRAM) \+ FIXED \( ([0-9]+) ([0-9]+) \) FS ;/s// $(SRAM) + FIXED ( \1 \2 ) N ;/' \
	  -e '/^ *- l1_valid /,/;/s/\+ FIXED \( ([0-9]+) [0-9]+ \) [NSEWF]+ ;/+ FIXED ( \1 400 ) N ;/' $< \
	  | awk '/^ROW / && $$5 > 230000 { next } { print }' > $(FAULT)/quarter.def
	! cmp -s $< $(FAULT)/quarter.def
	python3 flow/floorplan_check.py --level quarter --def $(FAULT)/quarter.def $(foreach lef,$(QUARTER_LEFS),--lef $(lef)) \
	  --config flow/quarter/config.mk --route-layers flow/quarter/route_layers.tcl --global-placement --chains \
	  > $(FAULT)/check.log 2>&1 && status=0 || status=$$?; \
	grep -E "^(CHECK|FLOORPLAN)" $(FAULT)/check.log; \
	test $$status -eq 1 \
	  && grep -q "^CHECK macros: FAIL .* is N, not FS (MX)" $(FAULT)/check.log \
	  && grep -q "^CHECK pin_sides: FAIL .*l1_valid on the south edge" $(FAULT)/check.log \
	  && grep -q "^CHECK utilization: FAIL .*utilization 1\.[0-9]" $(FAULT)/check.log \
	  && echo "Floorplan check failed on the broken copy, as it must"

# ----------------------------------------------------------------------
# Correlator, placed with the views of the placed quarter
# ----------------------------------------------------------------------

$(C)/stamps/synth: $(CORRELATOR_LIST) $(CORRELATOR_RTL) tools/synth.tcl tools/tools.mk constraints/correlator_func.sdc $(QV)/quarter_slow.lib FORCE
	$(stamp)

$(C)/synth/synth.v: $(C)/stamps/synth
	$(call synthesize,correlator,$(CORRELATOR_LIST),constraints/correlator_func.sdc,$(C)/synth,$(QV)/quarter_slow.lib)

synth-correlator: $(C)/synth/synth.v

$(C)/stamps/floorplan: $(C)/synth/synth.v $(QUARTER_VIEWS) $(BUDGET_VIEWS) $(CORRELATOR_FLOW) $(SHARED_FLOW) FORCE
	$(stamp)

$(C)/floorplan.def: $(C)/stamps/floorplan
	rm -rf $(CR) $(C)/logs $(C)/reports
	rm -f $(C)/stamps/cts $(C)/stamps/grt $(C)/stamps/route
	$(call flow_steps,flow/correlator/config.mk,do-yosys do-1_synth do-floorplan)
	$(call to_def,$(CR)/2_floorplan.odb,$@)

floorplan-correlator: $(C)/floorplan.def

$(C)/stamps/place: $(C)/floorplan.def $(CORRELATOR_FLOW) $(SHARED_FLOW) FORCE
	$(stamp)

$(C)/place.def: $(C)/stamps/place
	$(call flow_steps,flow/correlator/config.mk,do-place do-3_6_place_repair_timing)
	$(call to_def,$(CR)/3_6_place_repair_timing.odb,$@)
	$(call layout_script,flow/report.tcl,$(C)/reports/place_dp_slow.log,CORNER=slow $(CORRELATOR_REPORT_VARS) ODB=$(CR)/3_5_place_dp.odb STAGE=place_dp)
	$(call layout_script,flow/report.tcl,$(C)/reports/place_slow.log,CORNER=slow ROUTE_SETTINGS="flow/correlator/route_layers.tcl flow/correlator/global_route.tcl" $(CORRELATOR_REPORT_VARS))
	grep -A10 "Final congestion report" $(C)/reports/place_slow.log >> $(C)/reports/place_slow.txt
	$(call layout_script,flow/report.tcl,$(C)/reports/place_fast.log,CORNER=fast $(CORRELATOR_REPORT_VARS))
	$(call layout_script,flow/checks.tcl,$(C)/reports/place_checks.log,$(CORRELATOR_CHECK_VARS))
	@grep -h "^FIGURE" $(C)/reports/place_slow.log $(C)/reports/place_fast.log
	@grep -h -E "^Total|Tightest" $(C)/reports/place_slow.log
	@grep -E "^(CHECK|CHECKS)" $(C)/reports/place_checks.log

CORRELATOR_ROUTE       = flow/correlator/route_layers.tcl $(CORRELATOR_LATE_TCL)
CORRELATOR_REPORT_VARS = ODB=$(CR)/3_6_place_repair_timing.odb SDC=constraints/correlator_func.sdc LEVEL=correlator \
                         PLACE_LOG=$(C)/logs/ihp-sg13g2/correlator/base/3_3_place_gp.log \
                         STAGE=place REPORT_DIR=$(C)/reports \
                         BLOCK_SLOW_LIBS=$(QB)/quarter_slow.lib BLOCK_FAST_LIBS=$(QB)/quarter_fast.lib
CORRELATOR_CHECK_VARS  = ODB=$(CR)/3_6_place_repair_timing.odb SDC=constraints/correlator_func.sdc LEVEL=correlator \
                         MACRO_COUNT=5 BLOCK_SLOW_LIBS=$(QB)/quarter_slow.lib

place-correlator: $(C)/place.def

# ----------------------------------------------------------------------
# Correlator from the clock tree to the GDS
# ----------------------------------------------------------------------
CORRELATOR_LATE        = flow/correlator/route.mk $(LATE_FLOW) flow/correlator/parasitics.tcl \
                         constraints/correlator_func.sdc constraints/correlator_flow.sdc $(QUARTER_VIEWS) $(BUDGET_VIEWS)
CORRELATOR_STAGE_VARS  = SDC=constraints/correlator_func.sdc LEVEL=correlator REPORT_DIR=$(C)/reports RC_SCRIPT=flow/correlator/parasitics.tcl \
                         BLOCK_SLOW_LIBS=$(QB)/quarter_slow.lib BLOCK_FAST_LIBS=$(QB)/quarter_fast.lib
CORRELATOR_ROUTE_LOGS    = $(C)/logs/ihp-sg13g2/correlator/base
CORRELATOR_ROUTE_REPORTS = $(C)/reports/ihp-sg13g2/correlator/base

$(C)/stamps/cts: $(C)/place.def $(CORRELATOR_LATE) FORCE
	$(stamp)

$(C)/cts.def: $(C)/stamps/cts
	cp $(CR)/3_6_place_repair_timing.odb $(CR)/3_place.odb
	$(call flow_steps,flow/correlator/route.mk,do-cts $(TOP_TREE))
	$(call to_def,$(CR)/4_cts.odb,$@)
	$(call stage_reports,$(C),$(CR)/4_cts.odb,cts,placement,$(CORRELATOR_STAGE_VARS))

cts-correlator: $(C)/cts.def

$(C)/stamps/grt: $(C)/cts.def $(CORRELATOR_ROUTE) $(CORRELATOR_LATE) FORCE
	$(stamp)

$(C)/grt.def: $(C)/stamps/grt
	$(call flow_steps,flow/correlator/route.mk,do-5_1_grt)
	$(call to_def,$(CR)/5_1_grt.odb,$@)
	$(call stage_reports,$(C),$(CR)/5_1_grt.odb,grt,global_routing,$(CORRELATOR_STAGE_VARS))
	$(call route_summary,$(CORRELATOR_ROUTE_LOGS)/5_1_grt.log,$(C)/reports/grt_slow.txt)

grt-correlator: $(C)/grt.def

$(C)/stamps/route: $(C)/grt.def $(CORRELATOR_LATE) FORCE
	$(stamp)

$(C)/route.def: $(C)/stamps/route
	$(call route_gate,$(C)/reports/grt_slow.txt,$(ROUTE_OVERFLOW_LIMIT),$(ROUTE_WNS_LIMIT))
	$(call flow_steps,flow/correlator/route.mk,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call to_def,$(CR)/5_route.odb,$@)
	$(call route_figures,$(CORRELATOR_ROUTE_REPORTS)/5_route_drc.rpt,$(CORRELATOR_ROUTE_LOGS)/5_2_route.log)

route-correlator: $(C)/route.def

$(C)/final.def: $(C)/route.def
	$(call flow_steps,flow/correlator/route.mk,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(CR)/6_final.def $@
	cp $(CR)/6_final.v $(C)/final.v
	$(call stage_reports,$(C),$(CR)/6_final.odb,final,extracted,$(CORRELATOR_STAGE_VARS))

final-correlator: $(C)/final.def

$(C)/final.gds: $(C)/final.def $(Q)/eco.gds
	$(call flow_steps,flow/correlator/route.mk,do-gds)
	cp $(CR)/6_final.gds $@
	@ls -l $@

gds-correlator: $(C)/final.gds

# ----------------------------------------------------------------------
# Capacitance and setup ECO on the routed top, timed as sign-off times the
# slow corner, with the delay cells that even out clk at the quarter pins
# ----------------------------------------------------------------------
CE = $(C)/results/ihp-sg13g2/correlator/eco

$(C)/stamps/eco: $(C)/final.gds flow/correlator/eco.tcl flow/correlator/clock_plan.tcl flow/scan_end.tcl flow/quarter/eco.mk $(CORRELATOR_ROUTE) constraints/correlator_flow.sdc \
                  constraints/correlator_eco.sdc FORCE
	$(stamp)

# The final report and GDS run as the stock flow's steps on an own variant
$(C)/eco.def: $(C)/stamps/eco
	rm -rf $(CE) && mkdir -p $(CE)
	$(call layout_script,flow/correlator/clock_plan.tcl,$(C)/reports/clock_plan.log,ODB=$(CR)/6_final.odb \
	  SDC=constraints/correlator_flow.sdc RC_SCRIPT=flow/correlator/parasitics.tcl CUT_OHMS="$(ECO_CUT_OHMS)" \
	  BLOCK_SLOW_LIBS=$(QB)/quarter_slow.lib BLOCK_FAST_LIBS=$(QB)/quarter_fast.lib PLAN=$(CE)/clock_plan.txt)
	@grep "^CLOCK PLAN" $(C)/reports/clock_plan.log
	$(call layout_script,flow/correlator/eco.tcl,$(C)/reports/eco.log,ODB=$(CR)/6_final.odb SDC=constraints/correlator_flow.sdc \
	  ECO_DIR=$(CE) ECO_REPORT=$(C)/reports/eco.txt ECO_CAP_SCALE=$(ECO_CAP_SCALE) RC_SCRIPT=flow/correlator/parasitics.tcl \
	  BLOCK_SLOW_LIBS=$(QB)/quarter_slow.lib CLOCK_PLAN=$(CE)/clock_plan.txt)
	@grep "^ECO" $(C)/reports/eco.log
	cp $(CR)/6_final.sdc $(CE)/6_1_fill.sdc
	cp $(CR)/6_final.sdc $(CE)/6_final.sdc
	$(call flow_steps,flow/correlator/route.mk,FLOW_VARIANT=eco do-6_report do-gds)
	cp $(CE)/6_final.def $@
	cp $(CE)/6_final.v $(C)/eco.v
	cp $(CE)/6_final.gds $(C)/eco.gds
	$(call stage_reports,$(C),$(CE)/6_final.odb,eco,extracted,$(CORRELATOR_STAGE_VARS))

$(C)/eco.gds $(C)/eco.v: $(C)/eco.def

eco-correlator: $(C)/eco.def

floorplan-check-correlator: $(C)/place.def
	$(call floorplan_check,correlator,$(CORRELATOR_LEFS),$<,$(C)/reports/place_floorplan.log,--chains)

# ----------------------------------------------------------------------
# Pictures of the latest layouts, small enough for a README
# ----------------------------------------------------------------------
OPENROAD      = openroad
PICTURE_WIDTH = 1200

build/pictures/%_placed.png: build/%/place.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(if $(filter correlator,$*),$(CORRELATOR_LEFS),$(QUARTER_LEFS))" \
	  DEF=$< WIDTH=$(PICTURE_WIDTH) PICTURE=$@ $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@test -s $@ && ls -l $@

# Routed layouts, each after its ECO
define routed_picture
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(1)" DEF=$(2) ROUTED=1 WIDTH=$(PICTURE_WIDTH) PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@test -s $@ && ls -l $@
endef

build/pictures/quarter_routed.png: $(Q)/eco.def flow/picture.tcl
	$(call routed_picture,$(QUARTER_LEFS),$<)

build/pictures/correlator_routed.png: $(C)/eco.def flow/picture.tcl
	$(call routed_picture,$(CORRELATOR_LEFS),$<)

pictures: build/pictures/quarter_placed.png build/pictures/correlator_placed.png \
          build/pictures/quarter_routed.png build/pictures/correlator_routed.png

clean:
	rm -rf build/quarter build/correlator

# Continuous integration, sign-off and the project's own checks
include ci.mk
include signoff.mk
include tools/reset_x.mk
include tools/scan_shift.mk
include tools/flat.mk
include handoff.mk
include antenna.mk
include tools/release_cases.mk
include spare_cells.mk
