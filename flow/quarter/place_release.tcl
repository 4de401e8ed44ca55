# ----------------------------------------------------------------------
# place_release.tcl    Quarter steps after global placement
# ----------------------------------------------------------------------

unset_dont_touch [get_nets $::reset_nets]
puts "Reset nets released: [llength $::reset_nets]"

source flow/scan_stitch.tcl
