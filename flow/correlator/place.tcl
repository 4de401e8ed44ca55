# ----------------------------------------------------------------------
# place.tcl    Top-level placement settings
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# The strip of quarters, channels and end gaps included, takes no top-level cells
set quarter_top [$die yMin]
foreach inst [$block getInsts] {
    if {[string match u_quarter_* [$inst getName]]} {
        set quarter_top [expr {max($quarter_top, [[$inst getBBox] yMax])}]
    }
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $quarter_top

# A band over the quarters' north edges is kept half empty for their 3,400 pins. At 20 um,
# run 016's global route still overflowed up to 45 um above the pin cluster in the middle of
# u_quarter_2, where the shared logic begins.
set band [expr {round(40.0 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$die xMin] $quarter_top [$die xMax] [expr {$quarter_top + $band}]]
$blockage setMaxDensity 50.0

# The quarter's 264 pins other than hits sit in the middle of its north edge (x = 1,011 to
# 1,959 um in the quarter). Over u_quarter_2's, where the shared logic begins, runs 016 and
# 026 overflowed by a track 40 to 150 um above the edge, so the half-empty band reaches
# 160 um over each quarter's cluster.
set cluster_band [expr {round(160.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match u_quarter_* [$inst getName]]} {
        continue
    }
    set x [[$inst getBBox] xMin]
    set blockage [odb::dbBlockage_create $block \
        [expr {$x + round(990.0 * $dbu)}] [expr {$quarter_top + $band}] \
        [expr {$x + round(1980.0 * $dbu)}] [expr {$quarter_top + $cluster_band}]]
    $blockage setMaxDensity 50.0
}
