# ----------------------------------------------------------------------
# config.mk    Top-level implementation settings
# ----------------------------------------------------------------------

export DESIGN_NAME     = correlator
export DESIGN_NICKNAME = correlator
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = build/correlator
export NUM_CORES       = 8

HOOKS = flow/correlator
VIEWS = build/quarter/views
# The flow times the quarters with their views held to the port budgets, so
# that placement and repair keep the top's share of each quarter port path
# within the quarter's budget; the top's sign-off reads the real views
BUDGET_VIEWS = build/quarter/views_budget

# ----------------------------------------------------------------------
# Netlist, constraints and corners
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES = build/correlator/synth/synth.v
export SDC_FILE            = constraints/correlator_flow.sdc

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef $(VIEWS)/quarter.lef
export ADDITIONAL_GDS       = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_slow_1p08V_125C.lib $(BUDGET_VIEWS)/quarter_slow.lib
export ADDITIONAL_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_fast_1p32V_m55C.lib $(BUDGET_VIEWS)/quarter_fast.lib
export ADDITIONAL_TYP_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_typ_1p20V_25C.lib $(BUDGET_VIEWS)/quarter_typ.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
export CORE_WIDTH          = 12000
# Cell area that placement adds in port buffers and repairs, as measured (+18%)
export PLACEMENT_GROWTH    = 0.18
export TARGET_UTILIZATION  = 0.46
export PRE_FLOORPLAN_TCL   = flow/outline.tcl
export MAKE_TRACKS         = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL       = $(HOOKS)/route_layers.tcl
export POST_FLOORPLAN_TCL  = $(HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export REMOVE_ABC_BUFFERS  = 0
export PRE_PDN_TCL         = flow/scan.tcl
export PDN_TCL             = $(HOOKS)/pdn.tcl
export POST_PDN_TCL        = flow/supply_check.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL   = $(HOOKS)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/post_global_place.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/pre_global_route.tcl
