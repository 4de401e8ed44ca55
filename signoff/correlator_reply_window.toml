# ======================================================================
# correlator_reply_window.toml : sign-off of the correlator after the ECO reply_window
# ======================================================================

include = "signoff/correlator.limits.toml"
design  = "designs/correlator_reply_window.json"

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
lef    = "build/reply_window/quarter/views/quarter.lef"
gds    = "build/reply_window/quarter/layout.gds"
lib    = { slow = "build/reply_window/quarter/views/quarter_slow.lib", typical = "build/reply_window/quarter/views/quarter_typ.lib", fast = "build/reply_window/quarter/views/quarter_fast.lib" }
report = "build/signoff/quarter_reply_window/report.json"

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

# The layout ECO of the patched RTL on the routed top of release 1.1, with the
# ECO quarter in place
[files]
synth = "build/reply_window/correlator/synth/synth.v"
def   = "build/reply_window/correlator/layout.def"
gds   = "build/reply_window/correlator/layout.gds"

# The start is release 1.1's routed top. The edit adds the register replied,
# a sink on its clock leaf, and removes the gates of the old fan-in cones that
# it leaves without loads; the added gates, ties, repair buffers and fillers
# are named eco_rw_*. The removed cells are those that the edit's sweep lists
# in removed_cells.txt of the ECO run.
[frozen]
start  = "build/correlator/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO reply_window adds the flip-flops u_top_config.u_register_port.replied and u_top_config.u_register_port.u_request_level_sync on existing clock leaves, and removes the gates of the old fan-in cones of status_code, read_data and the request synchronizer that the new cones leave without a load (specification section 6.2)"
except = ["u_top_config.u_register_port.replied$_DFFE_PP_", "u_top_config.u_register_port.u_request_level_sync.*",
          "_11156_", "_11758_", "_11759_", "_11760_", "_11761_", "_11762_", "_11766_", "_11767_",
          "_11771_", "_11772_", "_11773_", "_11774_", "_11775_", "_11776_", "_11777_", "_11778_",
          "_11779_", "_11780_", "_11781_", "_11782_", "_11956_", "_12026_", "_12027_", "_12028_",
          "_12029_", "_12030_", "_12031_", "_12033_", "_12034_", "_12035_", "_12036_", "_12037_",
          "_12038_", "_12039_", "_12040_", "_12041_", "_12042_", "_12043_", "_12044_", "_12045_",
          "_12046_", "_12047_", "_12048_", "_12049_", "_12050_", "_12051_", "_12052_", "_12053_",
          "_12055_", "_12057_", "_12058_", "_12059_", "_12060_", "_12061_", "_12062_", "_12063_",
          "_12064_", "_12065_", "_12066_", "_12067_", "_12068_", "_12069_", "_12070_", "_12071_",
          "_12072_", "_12073_", "_12074_", "_12075_", "_12076_", "_12077_", "_12078_", "_12079_",
          "_12080_", "_12081_", "_12082_", "_12083_", "_12084_", "_12085_", "_12086_", "_12087_",
          "_12088_", "_12089_", "_12090_", "_12091_", "_12092_", "_12093_", "_12094_", "_12095_",
          "_12096_", "_12097_", "_12099_", "_12100_", "_12101_", "_12102_", "_12103_", "_12104_",
          "_12105_", "_12106_", "_12107_", "_12108_", "_12109_", "_12110_", "_12111_", "_12112_",
          "_12113_", "_12114_", "_12115_", "_12116_", "_12117_", "_12118_", "_12119_", "_12120_",
          "_12121_", "_12122_", "_12123_", "_12124_", "_12125_", "_12126_", "_12127_", "_12128_",
          "_12129_", "_12130_", "_12131_", "_12132_", "_12133_", "_12134_", "_12135_", "_12136_",
          "_12137_", "_12138_", "_12139_", "_12140_", "_12141_", "_12142_", "_12143_", "_12144_",
          "_12145_", "_12146_", "_12147_", "_12148_", "_12149_", "_12150_", "_12151_", "_12152_",
          "_12153_", "_12154_", "_12155_", "_12156_", "_12157_", "_12158_", "_12159_", "_12160_",
          "_12161_", "_12162_", "_16694_", "_16695_", "_16696_", "_16697_", "_16698_", "_16699_",
          "_16700_", "_16753_", "_16754_", "_16755_", "_16756_", "fanout11141", "fanout9147",
          "rebuffer3488", "rebuffer367", "rebuffer4872", "rebuffer7096", "rebuffer7097", "rebuffer7098",
          "rebuffer7099", "rebuffer9042",
         ]

# ECO targets, from the patch's cones (flow/eco/cones.py on both netlists):
# 234 new gates, three new registers and at most one tie a register (37),
# with as many again for sizing buffers; 228 gates in the old cones of
# release 1.1's synthesis, and half as many again for the flow's buffers;
# twice the nets that the edit touches (234 new, 142 cut, 228 old) for the
# router's rip-up around them
[[goal]]
figure = "cells_added"
max    = 548

[[goal]]
figure = "cells_removed"
max    = 345

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1208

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
