# ----------------------------------------------------------------------
# checks.tcl    Constraint, macro and supply checks of a placed level
# ----------------------------------------------------------------------

set failures 0
proc verdict {name problems} {
    upvar failures failures
    if {[llength $problems] == 0} {
        puts "CHECK $name: pass"
        return
    }
    incr failures
    puts "CHECK $name: FAIL ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
}

foreach lib [concat $::env(SLOW_LIBS) [expr {[info exists ::env(BLOCK_SLOW_LIBS)] ? $::env(BLOCK_SLOW_LIBS) : ""}]] {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Constraints: every name matches, every endpoint is timed
# ----------------------------------------------------------------------
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_text [sta::redirect_string_end]
puts $sdc_text
set unmatched {}
foreach line [split $sdc_text "\n"] {
    if {[regexp -nocase {not found|matches nothing|no objects|unknown} $line]} {
        lappend unmatched [string trim $line]
    }
}
verdict sdc_names $unmatched

source $::env(RC_SCRIPT)
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text
set unconstrained {}
foreach line [split $setup_text "\n"] {
    if {[string trim $line] ne "" && ![regexp {^(Warning|  )?\s*$} $line]} {
        lappend unconstrained [string trim $line]
    }
}
verdict constrained_endpoints $unconstrained

# ----------------------------------------------------------------------
# Macros: fixed, inside the core, apart, in the planned orientation
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    if {[info exists ::env(MACRO_ORIENT)] && [$inst getOrient] ne $::env(MACRO_ORIENT)} {
        lappend illegal "$name is [$inst getOrient], not $::env(MACRO_ORIENT)"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != $::env(MACRO_COUNT)} {
    lappend illegal "[llength $macros] macros, $::env(MACRO_COUNT) planned"
}
verdict macros $illegal

# ----------------------------------------------------------------------
# Supplies: every supply pin on a net, each grid whole
# ----------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# After global placement the cells are not on their rows yet, so the grid is then judged without them
set grid_options {}
if {[info exists ::env(GLOBAL_PLACEMENT)]} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend open_pins "$net grid: $message"
    }
}
verdict supplies $open_pins

if {$failures == 0} {
    puts "CHECKS PASS"
} else {
    puts "CHECKS FAIL: $failures"
}
