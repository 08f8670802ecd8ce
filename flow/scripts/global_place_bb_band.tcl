set scripts [file dirname [info script]]
set spare_reach 250
set spare_area_limit 6000
set spare_port_strip 40
source $scripts/spares.tcl
source $scripts/scan_stitch.tcl

# regional clock gate beside the clk_core pin, so that the gated tree starts at the port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst u_region_gate.u_cell]
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x [expr {[$pin xMin] - 20 * $dbu - [[$gate getMaster] getWidth]}]
set y [expr {[$pin yMin] - 2 * $dbu}]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
utl::info FLW 58 "u_region_gate placed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"

source $scripts/report_placed.tcl
