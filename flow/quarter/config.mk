# ----------------------------------------------------------------------
# config.mk    Quarter implementation settings
# ----------------------------------------------------------------------

export DESIGN_NAME     = quarter
export DESIGN_NICKNAME = quarter
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = build/quarter
export NUM_CORES       = 8

HOOKS = flow/quarter

# ----------------------------------------------------------------------
# Netlist, constraints and corners
# ----------------------------------------------------------------------
export SYNTH_NETLIST_FILES = build/quarter/synth/synth.v
export SDC_FILE            = constraints/quarter_flow.sdc

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
export CORE_WIDTH          = 2970
# Cell area that placement adds in port buffers and repairs, as measured (+6 to 8%)
export PLACEMENT_GROWTH    = 0.07
export TARGET_UTILIZATION  = 0.52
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
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL   = $(HOOKS)/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(HOOKS)/place_release.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 0
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
