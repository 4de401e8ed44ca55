# ======================================================================
# quarter.toml : sign-off configuration of the quarter partition
# ======================================================================

include = "signoff/quarter.limits.toml"
design  = "designs/quarter.json"

[[mode]]
name = "func"
sdc  = ["constraints/quarter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quarter_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flip-flops replace the plain ones after the floorplan, and the chains are
# stitched by location after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is added and stitched by the layout flow"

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

# In test_mode the reset pins drive every register directly, so that scan
# controls them
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers (specification section 2.3)"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_config.u_port.acknowledge"]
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
from   = ["u_config.u_port.read_data", "u_config.u_port.status_code"]
reason = "read data and status are loaded before acknowledge rises and held while it is high, and the ring side takes them only behind the synchronized acknowledge (specification section 6.2)"

# The routed quarter with the spare groups in its free sites; the
# synthesized netlist holds no spares
[files]
synth = "build/quarter/synth/synth.v"
def   = "build/spare_cells/quarter/layout.def"
gds   = "build/spare_cells/quarter/layout.gds"

[frozen]
start  = "build/quarter/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
reason = "the spare groups are added to the routed layout, each cell and tie net named spare_*; their inputs are tied in their group but for the spare flip-flops' clock pins, which join clock leaves with room as added sinks, and their outputs are open; no other cell or connection of the routed layout changes (integration notes, section 13)"
except = ["spare_*"]

# Goals from the plan (25 groups of 16 cells, 4 tie nets and 2 spare
# flip-flops a group), set from the plan before the sign-off run: every
# spare and tie added and nothing else; for the router's rip-up, the tie
# nets, one clock leaf for each spare flip-flop and two neighbour nets for
# each spare cell, where a cell takes the sites of fillers that wires
# crossed
[[goal]]
figure = "cells_added"
min    = 400
max    = 400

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
max    = 950

# Port budgets of the partition, one set for all four placements, from the one
# rebudget against flat timing (budget record, section 8): the worst
# placement's top share and a guard band of 0.20 ns for setup and 0.08 ns for
# hold
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name     = "hit[*]"
input_ns = [-0.15, 5.75]

[[timing.port]]
name     = "hit_*"
input_ns = [-0.05, 5.70]

[[timing.port]]
name     = "strip*"
input_ns = [0.0, 7.15]

[[timing.port]]
name     = "crossing_phase*"
input_ns = [0.05, 6.15]

[[timing.port]]
name     = "l1_write_address*"
input_ns = [0.0, 6.15]

[[timing.port]]
name     = "l1_read*"
input_ns = [0.0, 6.85]

# Tied to constants at the top, so no path to rebudget
[[timing.port]]
name     = "quarter_index*"
input_ns = [0.0, 5.5]

[[timing.port]]
name      = "stub*"
output_ns = [0.05, 6.00]

[[timing.port]]
name      = "l1_data*"
output_ns = [0.0, 6.70]

[[timing.port]]
name      = "l1_valid"
output_ns = [0.0, 6.70]

[[timing.port]]
name     = "ring_in*"
input_ns = [0.30, 4.95]

[[timing.port]]
name      = "ring_out*"
output_ns = [0.80, 10.65]

# The scan inputs come through the top's lockup latches, open in the low half
# of the period; the outputs end at them, so their maximum is the first budget
[[timing.port]]
name     = "scan_in[8]"
modes    = ["shift"]
input_ns = [0.30, 21.40]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.05, 22.05]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "scan_in[8]"
modes    = ["func"]
input_ns = [0.30, 51.40]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 30.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.05, 6.25]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 5.5]

# Hand-off views kept in the repository, held to the views just built
[[rebuilt]]
built     = "build/spare_cells/quarter/views_plain/quarter.lef"
committed = "handoff/quarter.lef"

[[rebuilt]]
built     = "build/spare_cells/quarter/views_plain/quarter_slow.lib"
committed = "handoff/quarter_slow.lib"

[[rebuilt]]
built     = "build/spare_cells/quarter/views_plain/quarter_typ.lib"
committed = "handoff/quarter_typ.lib"

[[rebuilt]]
built     = "build/spare_cells/quarter/views_plain/quarter_fast.lib"
committed = "handoff/quarter_fast.lib"

[[rebuilt]]
built     = "build/spare_cells/quarter/views_plain/quarter.sdc"
committed = "handoff/quarter.sdc"
