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
name = "quarter"
lef  = "build/quarter/views/quarter.lef"
lib  = { slow = "build/quarter/views/quarter_slow.lib", typical = "build/quarter/views/quarter_typ.lib", fast = "build/quarter/views/quarter_fast.lib" }

# Scan flip-flops replace the plain ones after the floorplan, and the chains are
# stitched by location after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan is added and stitched by the layout flow"

[files]
synth = "build/correlator/synth/synth.v"
def   = "build/correlator/final.def"
gds   = "build/correlator/final.gds"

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
