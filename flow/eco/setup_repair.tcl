# ----------------------------------------------------------------------
# setup_repair.tcl    Setup repair of an ECO's new logic, then fill
# ----------------------------------------------------------------------

set result_dir  $::env(ECO_DIR)
set level       $::env(LEVEL)
set prefix      $::env(ECO_PREFIX)
set target_ns   $::env(ECO_SETUP_TARGET)
set cap_scale   $::env(ECO_CAP_SCALE)
set report_file $::env(ECO_REPORT)
set report [open $report_file w]

proc note {text} {
    upvar #0 report report
    puts $report $text
    puts "ECO $text"
}

foreach lib [concat $::env(SLOW_LIBS) [expr {[info exists ::env(BLOCK_SLOW_LIBS)] ? $::env(BLOCK_SLOW_LIBS) : ""}]] {
    read_liberty $lib
}
read_db $result_dir/eco_route.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Slow corner on extracted wires, as sign-off times it
# ----------------------------------------------------------------------
# The extraction rules are nominal. Sign-off extracts with the cut
# resistance of the technology LEF and scales the slow corner's capacitance
# by ECO_CAP_SCALE, so the same is done here to a nominal SPEF.
proc time_slow_corner {name} {
    upvar #0 result_dir result_dir cap_scale cap_scale
    set nominal $result_dir/$name.nominal.spef
    set scaled  $result_dir/$name.slow.spef
    foreach {layer ohms} $::env(ECO_CUT_OHMS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    set in  [open $nominal r]
    set out [open $scaled w]
    set header 1
    while {[gets $in line] >= 0} {
        if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $cap_scale}] $unit"
            set header 0
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $nominal
    read_spef $scaled
}

# Worst setup slack at the flip-flops that the edit feeds
proc new_logic_slack {} {
    upvar #0 block block prefix prefix
    set worst 1e30
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set driver NULL
        foreach iterm [[$data getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match ${prefix}* [$driver getName]]} continue
        set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

time_slow_corner before
set slack_before [new_logic_slack]
note [format "before: setup slack of the new logic %.3f ns, design WNS %.3f ns, target %.3f ns" \
    $slack_before [sta::time_sta_ui [sta::worst_slack_cmd max]] $target_ns]

# ----------------------------------------------------------------------
# Repair of the new logic alone
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$level/route_layers.tcl
source flow/$level/global_route.tcl

set start_cells [dict create]
set new_cells {}
set frozen_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${prefix}* $name]} {
        lappend new_cells $inst
    } else {
        lappend frozen_cells $name
        dict set start_cells $name [$inst getLocation]
    }
}

if {$slack_before < $target_ns} {
    global_route -start_incremental
    set new_nets [dict create]
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set new_nets [$iterm getNet] 1 }
        }
    }
    set frozen_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $new_nets $net]} {
            lappend frozen_nets [$net getName]
        }
    }
    set locked {}
    foreach name $frozen_cells {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::env(REPAIR_SETTINGS)
    set_dont_touch [get_cells $frozen_cells]
    set_dont_touch [get_nets $frozen_nets]
    repair_design
    repair_timing -setup -setup_margin $target_ns
    unset_dont_touch [get_cells $frozen_cells]
    unset_dont_touch [get_nets $frozen_nets]

    # Cells that the repair added take the ECO's prefix
    set index 0
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} continue
        if {![string match ${prefix}* $name]} {
            $inst rename "${prefix}setup_$index"
            incr index
        }
        lappend changed $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0
    dict for {name location} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne $location} { incr moved }
    }
    note "repair: $index cells added, start cells moved: $moved"

    set rerouted 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
    }
    note "repair: nets rerouted: $rerouted"
    global_route -end_incremental -congestion_report_file $result_dir/eco_setup_congestion.rpt
    detailed_route -output_drc $result_dir/eco_setup_drc.rpt -verbose 1
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route -output_drc $result_dir/eco_setup_drc.rpt -verbose 1
        incr antenna_rounds
    }
    time_slow_corner after
    note [format "after: setup slack of the new logic %.3f ns, design WNS %.3f ns" \
        [new_logic_slack] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
set fill_file [open $result_dir/fill_masters.txt r]
set fill_masters [string trim [read $fill_file]]
close $fill_file

# Fillers of the start database where no new cell stands, then new ones in the gaps
set db [ord::get_db]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set filler_file [open $result_dir/fillers.txt r]
set kept 0
set dropped 0
while {[gets $filler_file filler] >= 0} {
    lassign $filler name master orient x0 y0 x1 y1
    set free 1
    if {[dict exists $taken $y0]} {
        foreach span [dict get $taken $y0] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr kept
}
close $filler_file
note "fillers: $dropped removed for new cells, $kept kept"

filler_placement -prefix $::env(ECO_PREFIX)fill_ $fill_masters
global_connect
check_placement -verbose

write_db $result_dir/6_1_fill.odb
close $report
