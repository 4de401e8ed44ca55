# ----------------------------------------------------------------------
# macros.tcl    SRAMs at the middle of the south edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo

set site_width 0.48
set macros {}
foreach name [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]] {
    lappend macros [$block findInst $name]
}

# Side by side, one halo apart, flipped so that the pins on their lower edge face north
set row_width [expr {-$halo}]
foreach inst $macros {
    set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu + $halo}]
}
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x [expr {round(($centre - $row_width / 2) / $site_width) * $site_width}]
set y [expr {double([$core yMin]) / $dbu}]

foreach inst $macros {
    set master [$inst getMaster]
    set macro_width  [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX

    # Halo as a hard placement blockage, clipped to the core
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]

    puts [format "SRAM %s at (%.2f, %.2f) MX, %.2f x %.2f um, halo %.0f um" \
        [$inst getName] $x $y $macro_width $macro_height $halo]
    set x [expr {$x + $macro_width + $halo}]
}
