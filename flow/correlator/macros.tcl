# ----------------------------------------------------------------------
# macros.tcl    Quarters along the south edge, SRAM at the east end
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
lassign $::env(MACRO_PLACE_HALO) halo

proc halo_blockage {inst halo} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set box   [$inst getBBox]
    set grow  [expr {round($halo * [$block getDefUnits])}]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - $grow)}] [expr {max([$die yMin], [$box yMin] - $grow)}] \
        [expr {min([$die xMax], [$box xMax] + $grow)}] [expr {min([$die yMax], [$box yMax] + $grow)}]
}

# ----------------------------------------------------------------------
# Quarters: R0, each under its 30 columns
# ----------------------------------------------------------------------
# One Metal3 track up from the south edge keeps the quarters' rows on the top's track grid.
# The x positions are set directly, because place_macro would move them onto the site grid.
set quarter_y 0.42
foreach inst [$block getInsts] {
    if {![regexp {^u_quarter_([0-9])$} [$inst getName] -> index]} {
        continue
    }
    set x [expr {3000.0 * $index + 15.0}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($quarter_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Quarter %s at (%.2f, %.2f) R0" [$inst getName] $x $quarter_y]
}

# ----------------------------------------------------------------------
# SRAM: in the band over u_quarter_3, pins facing south into the shared logic
# ----------------------------------------------------------------------
set east_gap 400.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match u_quarter_* [$inst getName]]} {
        continue
    }
    set macro_width  [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {round(([$die xMax] / double($dbu) - $east_gap - $macro_width) / 0.48) * 0.48}]
    set y [expr {floor(([$die yMax] / double($dbu) - $halo - $macro_height) / 3.78) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    halo_blockage $inst $halo
    puts [format "SRAM %s at (%.2f, %.2f) R0, halo %.0f um" [$inst getName] $x $y $halo]
}
