# ----------------------------------------------------------------------
# functional.tcl    Functional ECO on a routed database
# ----------------------------------------------------------------------

set result_dir  $::env(ECO_DIR)
set report_file $::env(ECO_REPORT)
set level       $::env(LEVEL)
set prefix      $::env(ECO_PREFIX)
file mkdir $result_dir
set report [open $report_file w]

proc note {text} {
    upvar #0 report report
    puts $report $text
    puts "ECO $text"
}

foreach lib [concat $::env(SLOW_LIBS) [expr {[info exists ::env(BLOCK_SLOW_LIBS)] ? $::env(BLOCK_SLOW_LIBS) : ""}]] {
    read_liberty $lib
}
read_db $::env(ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
foreach inst [$block getInsts] {
    set start_location([$inst getName]) [$inst getLocation]
}

# Names as the netlist writes them, without the database's escapes
# Registers are also found by their RTL name, without the cell type that
# synthesis appends after the dollar sign
set by_name [dict create]
set by_register [dict create]
foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    dict set by_name $name $inst
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict set by_register $register $inst
    }
}

proc find_register {name} {
    upvar #0 by_name by_name by_register by_register
    if {[dict exists $by_name $name]} { return [dict get $by_name $name] }
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [dict exists $by_register $register]} {
        set inst [dict get $by_register $register]
        dict set by_name $name $inst
        return $inst
    }
    return NULL
}
set start_cells [llength [$block getInsts]]

# ----------------------------------------------------------------------
# Commands of the generated edit
# ----------------------------------------------------------------------
set registers {}
set new_registers {}
set first_stages {}
set new_insts {}
set new_nets [dict create]
set old_data_nets {}
set touched_nets {}

# Scan twins of the flip-flops that synthesis maps
set scan_master [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

proc eco_register {name master role} {
    upvar #0 by_name by_name registers registers new_registers new_registers block block db db \
        scan_master scan_master new_insts new_insts first_stages first_stages
    lappend registers $name
    if {[find_register $name] ne "NULL"} return
    if {$role eq "first_stage"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend first_stages $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] $name]
    }
    regsub {\$.*$} $name "" net_name
    [$inst findITerm Q] connect [odb::dbNet_create $block $net_name]
    dict set by_name $name $inst
    lappend new_registers $inst
    lappend new_insts $inst
}

proc eco_net {name} {
    upvar #0 block block new_nets new_nets
    dict set new_nets $name [odb::dbNet_create $block $name]
}

# A port is joined after its buffer, so that it keeps one load
proc port_net {name} {
    upvar #0 block block
    set net [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

proc resolve {kind name pin} {
    upvar #0 by_name by_name new_nets new_nets
    switch $kind {
        new  { return [dict get $new_nets $name] }
        port { return [port_net $name] }
        inst {
            set inst [find_register $name]
            if {$inst eq "NULL"} { error "cut instance $name is not in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "cut pin $name/$pin drives no net" }
            return $net
        }
    }
}

proc eco_cut {kind name pin} {
    upvar #0 touched_nets touched_nets
    lappend touched_nets [resolve $kind $name $pin]
}

proc eco_gate {name master origin connections} {
    upvar #0 block block db db new_insts new_insts
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach connection $connections {
        lassign $connection pin kind net_name net_pin
        [$inst findITerm $pin] connect [resolve $kind $net_name $net_pin]
    }
    lappend new_insts $inst
}

proc eco_data {register pin kind name net_pin} {
    upvar #0 by_name by_name old_data_nets old_data_nets
    set iterm [[dict get $by_name $register] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_data_nets $old
        $iterm disconnect
    }
    $iterm connect [resolve $kind $name $net_pin]
}

# A tied pin keeps its tie if the database ties it the same way
proc eco_tie {register pin master} {
    upvar #0 by_name by_name old_data_nets old_data_nets block block db db new_insts new_insts \
        new_nets new_nets prefix prefix
    set iterm [[dict get $by_name $register] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        foreach other [$old getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $master} return
        }
        lappend old_data_nets $old
        $iterm disconnect
    }
    set index [llength $new_insts]
    set tie [odb::dbInst_create $block [$db findMaster $master] "${prefix}tie_$index"]
    set net [odb::dbNet_create $block "${prefix}tie_net_$index"]
    foreach tie_pin [$tie getITerms] {
        if {[$tie_pin isOutputSignal]} { $tie_pin connect $net }
    }
    $iterm connect $net
    lappend new_insts $tie
    dict set new_nets [$net getName] $net
}

# ----------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$level/route_layers.tcl
source flow/$level/global_route.tcl

set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [lsearch -exact $fill_masters [$master getName]] < 0} {
        lappend fill_masters [$master getName]
    }
}
set fill_file [open $result_dir/fill_masters.txt w]
puts $fill_file $fill_masters
close $fill_file

# Fillers are taken out for the legalizer and put back after it wherever no
# new cell took their place
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set box [$inst getBBox]
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
remove_fillers
global_route -start_incremental

source $::env(ECO_EDIT)
note "edit: [llength $registers] registers, [llength $new_insts] new cells, [dict size $new_nets] new nets"

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------
# A gate whose outputs reach no load is removed, then the drivers of its
# inputs are looked at in turn. Antenna diodes do not count as loads.
proc is_diode {iterm} {
    string equal [[[$iterm getInst] getMaster] getType] CORE_ANTENNACELL
}

proc dead {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} { return 0 }
    }
    return 1
}

set removed {}
set gone [dict create]
set pending $old_data_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $gone $net] || ![dead $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {clkbuf|clkinv|lgcp|dll|dlh|tie} [$master getName]]} continue
    set outputs_dead 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dead [$iterm getNet]]} {
            set outputs_dead 0
        }
    }
    if {!$outputs_dead} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial]} continue
        if {[$iterm isInputSignal]} { lappend inputs $input }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
            foreach load [$output getITerms] {
                if {[is_diode $load]} {
                    lappend removed [[$load getInst] getName]
                    odb::dbInst_destroy [$load getInst]
                }
            }
            dict set gone $output 1
            odb::dbNet_destroy $output
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        lappend pending $input
        lappend touched_nets $input
    }
}
note "swept: [llength $removed] dead cells"
set removed_file [open $result_dir/removed_cells.txt w]
puts $removed_file [join $removed \n]
close $removed_file

# ----------------------------------------------------------------------
# New flip-flops: clock leaf, tie and scan chain
# ----------------------------------------------------------------------
proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Clock leaves of the changed registers that have room under the fanout limit of 8
set max_fanout 8
foreach inst $new_registers {
    set leaf NULL
    set best_sinks $max_fanout
    foreach name $registers {
        set register [dict get $by_name $name]
        if {[lsearch -exact $new_registers $register] >= 0} continue
        set clock [net_of $register CLK]
        if {[sinks $clock] < $best_sinks} {
            set leaf $clock
            set best_sinks [sinks $clock]
        }
    }
    if {$leaf eq "NULL"} { error "no clock leaf of the changed registers has room for [$inst getName]" }
    [$inst findITerm CLK] connect $leaf
    lappend touched_nets $leaf
    note "clock: [$inst getName] on [$leaf getName], [sinks $leaf] sinks"
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell starts at the mean place of the pins on its nets, placed
# cells fixed, over a few rounds; then the new cells alone are legalized.
proc pin_point {iterm} {
    upvar #0 spot spot
    set inst [$iterm getInst]
    if {[info exists spot($inst)]} { return $spot($inst) }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set fresh {}
foreach inst $new_insts { lappend fresh $inst }
set known_x 0
set known_y 0
set known 0
foreach inst $fresh {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[lsearch -exact $fresh [$other getInst]] >= 0} continue
            lassign [pin_point $other] x y
            set known_x [expr {$known_x + $x}]
            set known_y [expr {$known_y + $y}]
            incr known
        }
    }
}
if {$known == 0} { error "the new cells join no placed cell" }
foreach inst $fresh {
    set spot($inst) [list [expr {$known_x / $known}] [expr {$known_y / $known}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $fresh {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_point $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set spot($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $fresh {
    lassign $spot($inst) x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The scan chain takes each new flip-flop behind the nearest register of the
# same clock leaf whose output feeds the next scan input directly
foreach inst $new_registers {
    if {[lsearch -exact $first_stages $inst] >= 0} {
        note "scan: [$inst getName] kept off the chains, as a synchronizer's first stage"
        continue
    }
    set clock [net_of $inst CLK]
    lassign $spot($inst) x y
    set best NULL
    set best_distance 1e30
    foreach iterm [$clock getITerms] {
        set register [$iterm getInst]
        if {$register eq $inst || [$register findITerm SCD] eq "NULL"} continue
        set output [net_of $register Q]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] ne "SCD"} continue
            lassign [pin_point [$register findITerm Q]] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $register $load]
            }
        }
    }
    if {$best eq "NULL"} {
        note "scan: [$inst getName] not stitched, no register of its clock leaf feeds a scan input directly"
        [$inst findITerm SCE] connect [net_of [[lindex [$clock getITerms] 0] getInst] SCE]
        continue
    }
    lassign $best register next_scan
    set previous [net_of $register Q]
    $next_scan disconnect
    $next_scan connect [net_of $inst Q]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect [net_of $register SCE]
    lappend touched_nets $previous [net_of $register SCE]
    note "scan: [$inst getName] stitched between [$register getName] and [[$next_scan getInst] getName]"
}

# Every cell of the start database stays where it is, through the repair too
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fresh $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# ----------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------
# The copied gates come at the smallest size. Only they and the nets that
# they load may be resized or buffered, so that the rest of the layout
# stays as released.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
estimate_parasitics -placement
note [format "placement estimate: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

set frozen_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fresh $inst] < 0} { lappend frozen_cells [$inst getName] }
}
source $::env(REPAIR_SETTINGS)
set fresh_nets [dict create]
foreach inst $fresh {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set fresh_nets [$iterm getNet] 1 }
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $fresh_nets $net]} {
        lappend frozen_nets [$net getName]
    }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]
estimate_parasitics -placement
note [format "repaired on placement estimates: setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Cells that the repair added take the ECO's prefix
set index 0
set fresh {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)]} continue
    lappend fresh $inst
    if {![string match ${prefix}* $name] && ![string match *\$_* $name]} {
        $inst rename "${prefix}repair_$index"
        incr index
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fillers go back in the route step, where no new cell took their place
set filler_file [open $result_dir/fillers.txt w]
foreach filler $fillers {
    puts $filler_file $filler
}
close $filler_file
check_placement -verbose

set displacement 0
foreach inst $fresh {
    if {![info exists spot($inst)]} continue
    lassign $spot($inst) x y
    set location [$inst getLocation]
    set move [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$move > $displacement} { set displacement $move }
}
note [format "placed: %d new cells, largest legalization move %.1f um" [llength $fresh] [expr {$displacement / $units}]]

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)] && [$inst getLocation] ne $start_location($name)} {
        incr moved
        note "moved: $name"
    }
}
note "start cells moved: $moved"

# ----------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------
foreach inst $fresh {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets $net }
    }
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
    if {[dict exists $gone $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
note "nets rerouted: $rerouted"

global_route -end_incremental -congestion_report_file $result_dir/eco_congestion.rpt

# ----------------------------------------------------------------------
# Second repair on the global route
# ----------------------------------------------------------------------
# Placement estimates read the new paths about 0.3 ns better than the
# extracted route, so the new logic is repaired once more on the global
# route's wires, again without touching the start cells.
estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
note [format "global route: setup WNS %.3f ns" $wns]
if {$wns < $::env(ECO_GRT_MARGIN)} {
    global_route -start_incremental
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    set_dont_touch [get_cells $frozen_cells]
    set_dont_touch [get_nets $frozen_nets]
    repair_timing -setup -setup_margin $::env(ECO_GRT_MARGIN)
    unset_dont_touch [get_cells $frozen_cells]
    unset_dont_touch [get_nets $frozen_nets]
    set before_repair [llength $fresh]
    set fresh {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists start_location($name)]} continue
        lappend fresh $inst
        if {![string match ${prefix}* $name] && ![string match *\$_* $name]} {
            $inst rename "${prefix}repair_$index"
            incr index
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $fresh {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental -congestion_report_file $result_dir/eco_congestion.rpt
    estimate_parasitics -global_routing
    note [format "repaired on the global route: setup WNS %.3f ns, %d new cells" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $fresh]]
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)] && [$inst getLocation] ne $start_location($name)} {
        incr moved
        note "moved: $name"
    }
}
note "start cells moved after the second repair: $moved"
write_db $result_dir/eco_grt.odb
