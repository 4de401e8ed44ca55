# Stub correlator top level: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Planned size of the top's own logic 13,000 cells; the bar is twice that
cells = 26000

[limits]
# 3% per rail in all, shared out: 1% in the top grid, 2% inside each partition
ir_drop_pct = 1.0

[timing]
max_delay_ns = 8.333

# Core clock, 120 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# Register ring clock, 10 MHz, asynchronous to clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, 25 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# Matrix hits, north edge
[[timing.port]]
name     = "hit*"
modes    = ["func"]
input_ns = [0.0, 4.5]

# Strip lanes, trigger and crossing sync, east edge
[[timing.port]]
name     = "strip_lane*"
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "trigger"
modes    = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "crossing_sync"
modes    = ["func"]
input_ns = [0.0, 3.3]

# Stub and L1 lanes, east edge
[[timing.port]]
name      = "stub_lane*"
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "l1_lane*"
modes     = ["func"]
output_ns = [0.0, 3.3]

# Register ring, east edge, on ring_clk
[[timing.port]]
name     = "ring_in*"
modes    = ["func"]
input_ns = [0.0, 30.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 30.0]

# Scan chains in shift mode
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# L1 trigger rate sustained by the workload run (FIGURE l1_rate_khz)
[[goal]]
figure = "bench_l1_rate_khz"
min    = 750

# Hit sample to stub word at the east edge, in core cycles (FIGURE stub_latency_cycles)
[[goal]]
figure = "bench_stub_latency_cycles"
max    = 24

# Outline from 46% utilization at RTL freeze, the quarter outlines counted as
# macros: 12,000.00 x 1,103.76 um (13,245,120 um2), to within about 150 um2
[[goal]]
figure = "die_area_um2"
min    = 13245000
max    = 13245300
