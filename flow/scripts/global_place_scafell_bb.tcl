set scripts [file dirname [info script]]
set spare_reach 300
set spare_area_limit 8000
source $scripts/spares.tcl
source $scripts/scan_stitch.tcl
source $scripts/revision_place_scafell_bb.tcl
source $scripts/report_placed.tcl
