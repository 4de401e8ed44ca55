# ----------------------------------------------------------------------
# extract.tcl    Extraction of one level, scaled for each corner
# ----------------------------------------------------------------------

set_thread_count 4

# The extraction rules are nominal. Each corner's copy gets its resistance
# and capacitance units scaled in the header, which scales every resistor,
# and ground and coupling capacitance alike.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cut resistances of the technology LEF, in place of the 2 ohm estimates in the database
foreach {layer ohms} $::env(CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(SPEF_BASE)_nominal.spef
write_spef $nominal

foreach {corner resistance capacitance} $::env(RC_SCALES) {
    set in  [open $nominal r]
    set out [open $::env(SPEF_BASE)_$corner.spef w]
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
        error "no *R_UNIT and *C_UNIT lines in $nominal"
    }
    puts "EXTRACTED $::env(SPEF_BASE)_$corner.spef, resistance x $resistance, capacitance x $capacitance"
}
file delete $nominal
