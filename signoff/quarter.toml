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

[files]
synth = "build/quarter/synth/synth.v"
def   = "build/quarter/place.def"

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
