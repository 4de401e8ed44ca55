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

[files]
synth = "build/quarter/synth/synth.v"
def   = "build/quarter/final.def"
gds   = "build/quarter/final.gds"

# Port budgets of the partition, one set for all four placements
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name     = "hit*"
input_ns = [0.0, 5.0]

[[timing.port]]
name     = "strip*"
input_ns = [0.0, 5.5]

[[timing.port]]
name     = "crossing_phase*"
input_ns = [0.0, 5.5]

[[timing.port]]
name     = "l1_write_address*"
input_ns = [0.0, 5.5]

[[timing.port]]
name     = "l1_read*"
input_ns = [0.0, 5.5]

[[timing.port]]
name     = "quarter_index*"
input_ns = [0.0, 5.5]

[[timing.port]]
name      = "stub*"
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "l1_data*"
output_ns = [0.0, 5.5]

[[timing.port]]
name      = "l1_valid"
output_ns = [0.0, 5.5]

[[timing.port]]
name     = "ring_in*"
input_ns = [0.0, 30.0]

[[timing.port]]
name      = "ring_out*"
output_ns = [0.0, 30.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports in functional mode keep the budgets of their chain's clock
[[timing.port]]
name     = "scan_in[8]"
modes    = ["func"]
input_ns = [0.0, 30.0]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 30.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 5.5]
