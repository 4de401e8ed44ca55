# ----------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a saved database
# ----------------------------------------------------------------------

read_db $::env(ODB)

# Ports left out for the equivalence check, whose reference lacks them
if {[info exists ::env(DROP_PORTS)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[regexp {^([^\[]+)} [$bterm getName] -> port] && $port in $::env(DROP_PORTS)} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog $::env(NETLIST)
