# ----------------------------------------------------------------------
# place.tcl    Quarter placement settings
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# A band under the north edge is kept half empty, so that about 860 pins find their way in
set band [expr {round(12.0 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
$blockage setMaxDensity 50.0
