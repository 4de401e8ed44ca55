# Column-quarter partition of the stub correlator: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 18,500 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 37000

[limits]
# 3% per rail in all, shared out: 2% inside the partition, 1% in the top grid above it
ir_drop_pct = 2.0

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

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Outline from 52% utilization at RTL freeze: 2,970.00 x 468.72 um
# (1,392,098 um2), to within about 100 um2
[[goal]]
figure = "die_area_um2"
min    = 1392000
max    = 1392200
