# ----------------------------------------------------------------------
# outline.tcl    Outline sized from the netlist area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# Flip-flops are counted at the area of their scan twins, which replace them before placement
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_[0-9])$} [$master getName] {sg13g2_s\1}]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The target holds for the placed level, so the cells are counted with the port buffers and
# repairs that placement adds, as a share measured on the last placement
set placed_area [expr {$cell_area * (1.0 + $::env(PLACEMENT_GROWTH))}]

set site       [[lindex [$db getLibs] 0] findSite CoreSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width      $::env(CORE_WIDTH)
set rows       [expr {int(ceil(($placed_area + $macro_area) / $::env(TARGET_UTILIZATION) / $width / $row_height))}]
set height     [format %.2f [expr {$rows * $row_height}]]

puts [format "Outline: %.2f x %.2f um (%d rows)" $width $height $rows]
puts [format "  cell area  %10.0f um2 (flip-flops as scan twins)" $cell_area]
puts [format "  placed     %10.0f um2 (growth %.2f)" $placed_area $::env(PLACEMENT_GROWTH)]
puts [format "  macro area %10.0f um2" $macro_area]
puts [format "  utilization %.3f placed" [expr {($placed_area + $macro_area) / ($width * $height)}]]

set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
