# ----------------------------------------------------------------------
# clock_balance.tcl    Even ring_clk arrival at the four quarters
# ----------------------------------------------------------------------

# The tree builder balances every ring_clk sink against the whole tree's skew
# limit, and the top's own 51 registers span more than the quarters do. The
# branches to u_quarter_2 and u_quarter_3 come back east from the branch point
# with the same depth as the western ones and 0.9 to 1.7 mm less wire, so they
# arrive up to 0.16 ns early. The ring and scan hops between quarters need them
# together, so delay cells go in front of each early pin.
set balance_clock     ring_clk
set balance_tolerance 0.015
set balance_cells     {sg13g2_buf_8 sg13g2_buf_16}
set balance_offsets   {0 50 100 150}
set balance_steps     2

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Arrival at a quarter clock pin, midway between early and late
# ----------------------------------------------------------------------
proc balance_arrival {pin_name clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin_name ($corner)"
    }
    expr {($early + $late) / 2}
}

proc balance_arrivals {pins clock corner} {
    estimate_parasitics -placement
    lmap pin $pins { balance_arrival $pin $clock $corner }
}

proc balance_report {label pins clock} {
    foreach corner {slow fast} {
        set times [balance_arrivals $pins $clock $corner]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        puts [format "Clock balance %-6s %s %s: %s, spread %.3f ns" $label $clock $corner \
            [join [lmap time $times { format %.3f $time }] " "] $spread]
    }
}

# ----------------------------------------------------------------------
# One cell between the pin and its driver, placed at the pin
# ----------------------------------------------------------------------
proc balance_insert {block iterm master name offset} {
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
    set dbu [$block getDefUnits]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - round($offset * $dbu)}] [expr {[$box yMax] + 4 * $dbu}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc balance_remove {block iterm inst} {
    set inner [$iterm getNet]
    set net [[$inst findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
    $iterm connect $net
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
    error "Clock balance: [llength $quarter_pins] quarter $balance_clock pins, not 4"
}
balance_report before $quarter_pins $balance_clock

# ----------------------------------------------------------------------
# Cells on the early branches, judged at both corners
# ----------------------------------------------------------------------
# The gap is mostly wire, whose delay the fast corner keeps while a cell loses
# about 40% of its own, so a cell can also sit up to 150 um west of the pin to
# put back some wire. Each step keeps the cell and place that leave the
# smallest gap to the latest pin at either corner, and stops before it
# overshoots.
proc balance_gap {pins pin targets clock} {
    set gap 0.0
    foreach corner {slow fast} {
        set time [lindex [balance_arrivals $pins $clock $corner] [lsearch $pins $pin]]
        set gap [expr {max($gap, abs([dict get $targets $corner] - $time))}]
    }
    return $gap
}

set targets [dict create]
foreach corner {slow fast} {
    dict set targets $corner [tcl::mathfunc::max {*}[balance_arrivals $quarter_pins $balance_clock $corner]]
}

set added 0
foreach pin $quarter_pins {
    set iterm [$block findITerm $pin]
    for {set step 0} {$step < $balance_steps} {incr step} {
        set gap [balance_gap $quarter_pins $pin $targets $balance_clock]
        if {$gap <= $balance_tolerance} break

        set best_cell ""
        set best_gap $gap
        foreach cell $balance_cells {
            foreach offset $balance_offsets {
                set inst [balance_insert $block $iterm [[ord::get_db] findMaster $cell] clock_balance_trial $offset]
                set trial_gap [balance_gap $quarter_pins $pin $targets $balance_clock]
                balance_remove $block $iterm $inst
                if {$trial_gap < $best_gap} {
                    set best_cell $cell
                    set best_offset $offset
                    set best_gap $trial_gap
                }
            }
        }
        if {$best_cell eq ""} break

        set inst [balance_insert $block $iterm [[ord::get_db] findMaster $best_cell] clock_balance_$added $best_offset]
        set_dont_touch [get_cells [$inst getName]]
        incr added
        puts [format "Clock balance: %s %d um west of %s, gap %.3f -> %.3f ns" $best_cell $best_offset $pin $gap $best_gap]
    }
}

detailed_placement
balance_report after $quarter_pins $balance_clock
puts "Clock balance cells: $added"
