# ======================================================================
# quarter_reply_window.toml : sign-off of the quarter after the ECO reply_window
# ======================================================================

include = "signoff/quarter.limits.toml"
design  = "designs/quarter_reply_window.json"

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

# The layout ECO of the patched RTL on the routed quarter of release 1.1
[files]
synth = "build/reply_window/quarter/synth/synth.v"
def   = "build/reply_window/quarter/layout.def"
gds   = "build/reply_window/quarter/layout.gds"

# The start is release 1.1's routed quarter. The edit adds the register
# replied, a sink on its clock leaf, and removes the gates of the old fan-in
# cones that it leaves without loads; the added gates, ties, repair buffers
# and fillers are named eco_rw_*. The removed cells are those that the
# edit's sweep lists in removed_cells.txt of the ECO run.
[frozen]
start  = "build/quarter/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO reply_window adds the flip-flops u_config.u_port.replied and u_config.u_port.u_request_level_sync on existing clock leaves, and removes the gates of the old fan-in cones of status_code, read_data and the request synchronizer that the new cones leave without a load (specification section 6.2)"
except = ["u_config.u_port.replied$_DFFE_PP_", "u_config.u_port.u_request_level_sync.*",
          "_19418_", "_19419_", "_19421_", "_19422_", "_19423_", "_19429_", "_19431_", "_19445_",
          "_19447_", "_19448_", "_19451_", "_19453_", "_19456_", "_19457_", "_19459_", "_19460_",
          "_19461_", "_19462_", "_19463_", "_19464_", "_19469_", "_19475_", "_19516_", "_19517_",
          "_19518_", "_19521_", "_19524_", "_19525_", "_19529_", "_19530_", "_19532_", "_19533_",
          "_19534_", "_19535_", "_19536_", "_19537_", "_19538_", "_19539_", "_19540_", "_19541_",
          "_19543_", "_19545_", "_19546_", "_19547_", "_19550_", "_19552_", "_19553_", "_19554_",
          "_19555_", "_19557_", "_19558_", "_19559_", "_19560_", "_19561_", "_19562_", "_19563_",
          "_19564_", "_19565_", "_19566_", "_19567_", "_19568_", "_19569_", "_19570_", "_19571_",
          "_19583_", "_19584_", "_19585_", "_19586_", "_19587_", "_19588_", "_19589_", "_19590_",
          "_19591_", "_19592_", "_19593_", "_19594_", "_19595_", "_19596_", "_19597_", "_19598_",
          "_19599_", "_19606_", "_19607_", "_19608_", "_19609_", "_19610_", "_19611_", "_19612_",
          "_19613_", "_19614_", "_19615_", "_19616_", "_19617_", "_19618_", "_19619_", "_19620_",
          "_19621_", "_19622_", "_19623_", "_19624_", "_19625_", "_19626_", "_19627_", "_19628_",
          "_19629_", "_19630_", "_19631_", "_19632_", "_19633_", "_19634_", "_19635_", "_19636_",
          "_19637_", "_19638_", "_19639_", "_19640_", "_19641_", "_19642_", "_19643_", "_19644_",
          "_19645_", "_19646_", "_19647_", "_19648_", "_19649_", "_19650_", "_19651_", "_19652_",
          "_19653_", "_19654_", "_19655_", "_19656_", "_19657_", "_19658_", "_19659_", "_19660_",
          "_19661_", "_19662_", "_19663_", "_19664_", "_19665_", "_19666_", "_19667_", "_19668_",
          "_19669_", "_19670_", "_19671_", "_19672_", "_19673_", "_19674_", "_19675_", "_19676_",
          "_19677_", "_19678_", "_19679_", "_19680_", "_19681_", "_19683_", "_19684_", "_19685_",
          "_19686_", "_19687_", "_19688_", "_19690_", "_19691_", "_19693_", "_19694_", "_19695_",
          "_19696_", "_19697_", "_19698_", "_19699_", "_19700_", "_19705_", "_19706_", "_19708_",
          "_19709_", "_19711_", "_19713_", "_19714_", "_19715_", "_19718_", "_19719_", "_19720_",
          "_19721_", "_19722_", "_19723_", "_19724_", "_19725_", "_19726_", "_20170_", "_20171_",
          "_20173_", "_20174_", "_20178_", "_20179_", "_20180_", "_20181_", "_20182_", "_20183_",
          "_20184_", "_20185_", "_20186_", "_20187_", "_20188_", "_20189_", "_20190_", "_20191_",
          "_20192_", "_20193_", "_20196_", "_20197_", "_20198_", "_20199_", "_20200_", "_20201_",
          "_20202_", "_20203_", "_20204_", "_20205_", "_20206_", "_20207_", "_20208_", "_20209_",
          "_20210_", "_20211_", "_35594_", "_35595_", "_35596_", "_35597_", "_35598_", "_35599_",
          "_37885_", "_37886_", "_37887_", "_37888_", "_37889_", "fanout6499", "fanout6590",
          "load_slew6354", "load_slew6355", "load_slew6356", "load_slew6357", "load_slew6358",
          "load_slew6581", "load_slew6585", "load_slew6586", "load_slew7088", "rebuffer3259",
          "rebuffer3296", "rebuffer3384", "rebuffer3388", "rebuffer3389", "rebuffer4198", "rebuffer4200",
          "rebuffer4641", "rebuffer4828", "rebuffer4829", "rebuffer4832", "rebuffer5712", "rebuffer5990",
          "rebuffer6007", "rebuffer6332", "rebuffer7913", "rebuffer7916", "rebuffer7917", "rebuffer7918",
          "rebuffer7933", "rebuffer7934", "rebuffer8126", "rebuffer8278", "rebuffer8703", "rebuffer8704",
          "rebuffer8707", "rebuffer8844", "rebuffer887", "rebuffer8879", "rebuffer8880", "rebuffer9071",
          "rebuffer9855", "remap8169", "remap8170", "remap8171", "remap8956", "remap8957", "remap8986",
          "remap8987", "remap8994",
         ]

# ECO targets, from the patch's cones (flow/eco/cones.py on both netlists):
# 322 new gates, three new registers and at most one tie a register (37),
# with as many again for sizing buffers; 316 gates in the old cones of
# release 1.1's synthesis, and half as many again for the flow's buffers;
# twice the nets that the edit touches (322 new, 217 cut, 316 old) for the
# router's rip-up around them
[[goal]]
figure = "cells_added"
max    = 724

[[goal]]
figure = "cells_removed"
max    = 480

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1710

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
built     = "build/reply_window/quarter/views_plain/quarter.lef"
committed = "handoff/reply_window/quarter.lef"

[[rebuilt]]
built     = "build/reply_window/quarter/views_plain/quarter_slow.lib"
committed = "handoff/reply_window/quarter_slow.lib"

[[rebuilt]]
built     = "build/reply_window/quarter/views_plain/quarter_typ.lib"
committed = "handoff/reply_window/quarter_typ.lib"

[[rebuilt]]
built     = "build/reply_window/quarter/views_plain/quarter_fast.lib"
committed = "handoff/reply_window/quarter_fast.lib"

[[rebuilt]]
built     = "build/reply_window/quarter/views_plain/quarter.sdc"
committed = "handoff/reply_window/quarter.sdc"
