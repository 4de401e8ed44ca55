# ----------------------------------------------------------------------
# pins.tcl    Quarter pins on the north edge
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set north  [expr {double([$die yMax]) / $dbu}]
set pin_size {0.20 0.80}

# The instance sits 15 um right of its 3,000 um slot, so local column c is centred at 100 c + 35
set column_pitch  100.0
set column_offset 35.0
set hit_pitch     0.96
set other_pitch   2.88

proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

proc on_track {x} {
    expr {round($x / 0.48) * 0.48}
}

proc bit_index {name} {
    regexp {\[([0-9]+)\]$} $name -> index
    return $index
}

# ----------------------------------------------------------------------
# Hit groups under their columns
# ----------------------------------------------------------------------
foreach name [port_bits {hit\[*}] {
    set index  [bit_index $name]
    set column [expr {$index / 16}]
    set row    [expr {$index % 16}]
    set x [expr {$column_pitch * $column + $column_offset + ($row - 7.5) * $hit_pitch}]
    place_pin -pin_name $name -layer Metal4 -location [list [on_track $x] $north] -pin_size $pin_size -force_to_die_boundary
}

# Neighbour columns at the two ends, on Metal2 beside the end groups
foreach name [port_bits {hit_west\[*}] {
    set x [expr {2.4 + [bit_index $name] * $hit_pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list [on_track $x] $north] -pin_size $pin_size -force_to_die_boundary
}
foreach name [port_bits {hit_east\[*}] {
    set x [expr {$width - 2.4 - (31 - [bit_index $name]) * $hit_pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list [on_track $x] $north] -pin_size $pin_size -force_to_die_boundary
}

# ----------------------------------------------------------------------
# Other pins in the gaps between groups, closest to the middle
# ----------------------------------------------------------------------
set others {}
foreach pattern {
    ring_in* ring_out* quarter_index* rst_n ring_rst_n scan_en test_mode scan_in* scan_out*
    l1_read_address* l1_read l1_write_address* crossing_phase* strip*
    clk ring_clk
    stub* l1_valid l1_data*
} {
    foreach name [port_bits $pattern] {
        if {$name ni $others} {
            lappend others $name
        }
    }
}

set group_half [expr {8 * $hit_pitch + 2.0}]
set slots {}
for {set column 0} {$column < 29} {incr column} {
    set first [expr {$column_pitch * $column + $column_offset + $group_half}]
    set last  [expr {$column_pitch * ($column + 1) + $column_offset - $group_half}]
    for {set x $first} {$x <= $last} {set x [expr {$x + $other_pitch}]} {
        lappend slots [list [expr {abs($x - $width / 2)}] $x]
    }
}
set chosen [lsort -real [lmap slot [lrange [lsort -real -index 0 $slots] 0 [llength $others]-1] {lindex $slot 1}]]

foreach name $others x $chosen {
    place_pin -pin_name $name -layer Metal4 -location [list [on_track $x] $north] -pin_size $pin_size -force_to_die_boundary
}

puts "Quarter pins: [llength [port_bits *]] on the north edge, [llength $others] between hit groups from x = [format %.1f [lindex $chosen 0]] to [format %.1f [lindex $chosen end]] um"
