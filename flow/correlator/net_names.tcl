# ----------------------------------------------------------------------
# net_names.tcl    Internal nets kept apart from port names
# ----------------------------------------------------------------------

# Stitching moves a scan output port onto the chain's last net, and the net that
# fed the port keeps the port's name. A netlist would then read that net as the
# port bit itself, with two drivers, so it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    $net rename "[regsub -all {[][]} [$net getName] _]inner"
    incr renamed
}
puts "Nets renamed apart from ports: $renamed"
