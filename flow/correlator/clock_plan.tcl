# ----------------------------------------------------------------------
# clock_plan.tcl    Delay cells that even out clk at the four quarter pins
# ----------------------------------------------------------------------

# The tree builder bounds the skew over all sinks of clk, the top's own
# registers and the four quarter pins alike, so nothing holds the quarter pins
# together: on the routed top of run 143 u_quarter_1's pin came 0.157 ns
# before the latest at the slow corner, and the clock report's spread of the
# four placements, limited to 0.150 ns, read 0.177 ns. Cells put in front of
# the pins before placement repair moved the strip SRAM's read paths (runs
# 153 and 154), so the cells go in on the routed top, in the top's ECO, and
# nothing else moves. This session only chooses them; the ECO inserts them
# at the pin and routes the two nets.
#
# The arrivals come from the routed wires, extracted and scaled for each
# corner as the clock report scales them. A trial cell has no wire yet, so
# its effect is read with every net estimated from the placement, with and
# without the cell, each trial cell legalized where the ECO will put it, and
# added to the extracted arrival. Each step keeps the cell and pin that leave
# the smallest spread of the four pins at the worse corner, and the plan stops
# within the tolerance or when no cell gains 5 ps.

set balance_clock     clk
set balance_tolerance 0.015
set balance_cells     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_steps     3
set balance_step_gain 0.005
# Clock slew at a quarter pin, slow corner: the sign-off bounds clock slew at
# 0.150 ns at the typical corner, which is faster
set balance_slew_limit 0.150
set corners {slow fast}
set rc_scales {slow 1.12 1.12 fast 0.88 0.88}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(BLOCK_[string toupper $corner]_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

set block [ord::get_db_block]
set plan_file $::env(PLAN)
set work_dir [file dirname $plan_file]
file mkdir $work_dir

# ----------------------------------------------------------------------
# Extracted wires, each corner scaled
# ----------------------------------------------------------------------
foreach {layer ohms} $::env(CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $work_dir/clock_plan_nominal.spef
write_spef $nominal
foreach {corner resistance capacitance} $rc_scales {
    set in  [open $nominal r]
    set out [open $work_dir/clock_plan_$corner.spef w]
    set scaled {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\*R_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*R_UNIT [expr {$value * $resistance}] $unit"
            lappend scaled R
        } elseif {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $capacitance}] $unit"
            lappend scaled C
        }
        puts $out $line
        if {[llength $scaled] == 2} break
    }
    fcopy $in $out
    close $in
    close $out
    if {[lsort $scaled] ne {C R}} {
        error "Clock plan: no *R_UNIT and *C_UNIT lines in $nominal"
    }
    read_spef -corner $corner $work_dir/clock_plan_$corner.spef
}
file delete $nominal

# ----------------------------------------------------------------------
# Arrival at a quarter clock pin, midway between early and late
# ----------------------------------------------------------------------
proc plan_arrival {pin_name clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "Clock plan: no rising $clock arrival at $pin_name ($corner)"
    }
    expr {($early + $late) / 2}
}

proc plan_arrivals {pins clock} {
    set times [dict create]
    foreach corner $::corners {
        dict set times $corner [lmap pin $pins { plan_arrival $pin $clock $corner }]
    }
    return $times
}

proc plan_line {label times} {
    foreach corner $::corners {
        set values [dict get $times $corner]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        puts [format "CLOCK PLAN %-9s %s %-4s %s, spread %.3f ns" $label $::balance_clock $corner \
            [join [lmap value $values { format %.3f $value }] " "] $spread]
    }
}

# ----------------------------------------------------------------------
# Quarter pins of the clock
# ----------------------------------------------------------------------
set quarter_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "quarter"} continue
    lappend quarter_pins [$inst getName]/$balance_clock
}
set quarter_pins [lsort $quarter_pins]
if {[llength $quarter_pins] != 4} {
    error "Clock plan: [llength $quarter_pins] quarter $balance_clock pins, not 4"
}

set extracted [plan_arrivals $quarter_pins $balance_clock]
plan_line extracted $extracted

estimate_parasitics -placement
set estimated [plan_arrivals $quarter_pins $balance_clock]
plan_line estimated $estimated
if {$estimated eq $extracted} {
    error "Clock plan: the placement estimate left every arrival as extracted"
}

# ----------------------------------------------------------------------
# Trial cells, in series in front of each early pin
# ----------------------------------------------------------------------
proc plan_insert {block pin_name master name} {
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $inner setSigType CLOCK
    $iterm disconnect
    foreach cell_pin [$inst getITerms] {
        set mterm [$cell_pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $cell_pin connect $net
        } else {
            $cell_pin connect $inner
        }
    }
    $iterm connect $inner
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    # Legalized as the ECO legalizes it, the rest held, so that the trial
    # drives the wire that it will drive
    detailed_placement
    $inst setPlacementStatus LOCKED
    return $inst
}

proc plan_remove {block pin_name inst} {
    set iterm [$block findITerm $pin_name]
    set inner [$iterm getNet]
    set net [[$inst findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
    $iterm connect $net
}

# Arrivals at both corners with the cells so far: extracted plus what the
# estimate adds over its own figure without them
proc plan_predict {pin index} {
    set predicted [dict create]
    estimate_parasitics -placement
    foreach corner $::corners {
        set now [plan_arrival $pin $::balance_clock $corner]
        set base [lindex [dict get $::estimated $corner] $index]
        dict set predicted $corner [expr {[lindex [dict get $::extracted $corner] $index] + $now - $base}]
    }
    return $predicted
}

# Spread of the four pins, the larger of the two corners, with one pin's
# arrivals replaced
proc plan_spread {times index predicted} {
    set spread 0.0
    foreach corner $::corners {
        set values [lreplace [dict get $times $corner] $index $index [dict get $predicted $corner]]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    return $spread
}

# The ECO places its cells with the fill taken out and every other cell held
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Each step tries every cell at every pin and keeps the one that leaves the
# smallest spread, if it gains more than the step gain
set plan {}
set added 0
set current $extracted
set spread [plan_spread $current 0 [dict create slow [lindex [dict get $current slow] 0] \
    fast [lindex [dict get $current fast] 0]]]
for {set step 0} {$step < $balance_steps} {incr step} {
    if {$spread <= $balance_tolerance} break
    set best_cell ""
    set best_spread [expr {$spread - $balance_step_gain}]
    foreach pin $quarter_pins {
        set index [lsearch $quarter_pins $pin]
        foreach cell $balance_cells {
            set inst [plan_insert $block $pin [[ord::get_db] findMaster $cell] clock_plan_trial]
            set predicted [plan_predict $pin $index]
            set slew [get_property [get_pins $pin] slew_max]
            plan_remove $block $pin $inst
            if {$slew > $balance_slew_limit} continue
            set trial_spread [plan_spread $current $index $predicted]
            if {$trial_spread < $best_spread} {
                set best_pin $pin
                set best_cell $cell
                set best_spread $trial_spread
                set best_predicted $predicted
            }
        }
    }
    if {$best_cell eq ""} break
    set index [lsearch $quarter_pins $best_pin]
    set inst [plan_insert $block $best_pin [[ord::get_db] findMaster $best_cell] clock_plan_$added]
    foreach corner $corners {
        dict set current $corner [lreplace [dict get $current $corner] $index $index [dict get $best_predicted $corner]]
    }
    lappend plan [list $best_pin $best_cell]
    incr added
    set dbu [$block getDefUnits]
    puts [format "CLOCK PLAN %s in front of %s at (%.2f, %.2f) um, spread %.3f -> %.3f ns (slow %.3f, fast %.3f)" \
        $best_cell $best_pin [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
        [expr {double([lindex [$inst getLocation] 1]) / $dbu}] \
        $spread $best_spread [dict get $best_predicted slow] [dict get $best_predicted fast]]
    set spread $best_spread
}
plan_line predicted $current

# ----------------------------------------------------------------------
# The plan: one line a cell, nearest the driver first
# ----------------------------------------------------------------------
set stream [open $plan_file w]
puts $stream "# Delay cells in front of quarter $balance_clock pins, written by flow/correlator/clock_plan.tcl"
foreach entry $plan {
    puts $stream [join $entry " "]
}
close $stream
puts "CLOCK PLAN cells: $added"
