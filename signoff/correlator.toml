# ======================================================================
# correlator.toml : sign-off configuration of the top level
# ======================================================================

include = "signoff/correlator.limits.toml"
design  = "designs/correlator.json"

[[mode]]
name = "func"
sdc  = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/correlator_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "quarter"
lef    = "build/spare_cells/quarter/views/quarter.lef"
gds    = "build/spare_cells/quarter/layout.gds"
lib    = { slow = "build/spare_cells/quarter/views/quarter_slow.lib", typical = "build/spare_cells/quarter/views/quarter_typ.lib", fast = "build/spare_cells/quarter/views/quarter_fast.lib" }
report = "build/signoff/quarter/report.json"

# Scan flip-flops replace the plain ones after the floorplan, and the chains are
# stitched by location after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is added and stitched by the layout flow"

# Lockup latches of the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "g_scan_lockup*"]
reason = "each scan chain passes a lockup latch, open while its clock is low, between each pair of quarters (in the RTL) and ahead of its scan output (added by the layout flow), so that it holds for half a cycle where the clock trees differ (specification section 7)"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes  = ["func"]
reason = "rst_n is asynchronous and released after two clk edges (specification section 2.3)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous and released after two ring_clk edges (specification section 2.3)"

# The quarters' synchronizers lie inside the blocks, where this check does not
# look, and the quarter's own sign-off verifies them
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_quarter_*.rst_n", "u_quarter_*.ring_rst_n"]
modes  = ["func"]
reason = "each quarter synchronizes both raw resets itself (specification section 2.3)"

# In test_mode the reset pins drive every register directly, so that scan
# controls them
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer (specification section 2.3)"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_top_config.u_register_port.acknowledge"]
reason = "four-phase handshake, request into clk through two synchronizers of two flip-flops, one of them without reset, and acknowledge into ring_clk through two flip-flops (specification section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.second_stage"]
to     = ["u_ring_node.u_core_ready_sync.first_stage"]
reason = "the ring side synchronizes the core reset and ends a request that meets it with status 0x02 (specification section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.address", "u_ring_node.write", "u_ring_node.data_word"]
reason = "address, write and write data are held from before request rises until acknowledge is seen, and the core side uses them only behind the synchronized request (specification section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_top_config.u_register_port.read_data", "u_top_config.u_register_port.status_code"]
reason = "read data and status are loaded before acknowledge rises and held while it is high, and the ring side takes them only behind the synchronized acknowledge (specification section 6.2)"

# The extra rule decks are left out, as a release of over 10,000 cells leaves
# them out. On this 13.2 mm2 die two of them (0 and 4) had not ended after
# 144 minutes on one thread each, and a fifth marked pieces of the quarters'
# edges that the merged GDS does not hold (make min-area). The quarter's own
# sign-off runs them all.
[decks]
extra_rules = false

# The routed top with the spare groups in its free sites and the spare
# quarter in place; the synthesized netlist holds no spares
[files]
synth = "build/correlator/synth/synth.v"
def   = "build/spare_cells/correlator/layout.def"
gds   = "build/spare_cells/correlator/layout.gds"

[frozen]
start  = "build/correlator/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
reason = "the spare groups are added to the routed layout, each cell and tie net named spare_*; their inputs are tied in their group but for the spare flip-flops' clock pins, which join clock nets with room as added sinks (leaves, and nets that drive clock buffers where their sinks' slew allows), and their outputs are open; no other cell or connection of the routed layout changes (integration notes, section 13)"
except = ["spare_*"]

# Goals from the plan (31 groups of 16 cells, 4 tie nets and 2 spare
# flip-flops a group), set from the plan before the sign-off run: every
# spare and tie added and nothing else; for the router's rip-up, the tie
# nets, one clock leaf for each spare flip-flop and two neighbour nets for
# each spare cell, where a cell takes the sites of fillers that wires
# crossed
[[goal]]
figure = "cells_added"
min    = 496
max    = 496

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1178

# Budgets in the modes that the specification's limits leave open: the functional
# ports keep their functional budgets in shift, and the scan ports get the east-edge
# budget in func, so that every port stays constrained in both modes
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name     = "hit*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = "strip_lane*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "trigger"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "crossing_sync"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "ring_in*"
modes    = ["shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name      = "stub_lane*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "l1_lane*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 30.0]
