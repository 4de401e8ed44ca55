# ----------------------------------------------------------------------
# route.tcl    Detailed route and antennas after an ECO
# ----------------------------------------------------------------------

set result_dir $::env(ECO_DIR)
set level      $::env(LEVEL)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $result_dir/eco_grt.odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$level/route_layers.tcl
source flow/$level/global_route.tcl

detailed_route -output_drc $result_dir/eco_route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $result_dir/eco_route_drc.rpt -verbose 1
    incr antenna_rounds
}
puts "ECO antenna repair rounds: $antenna_rounds"

write_db $result_dir/eco_route.odb
