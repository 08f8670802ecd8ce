set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/report_placed.tcl
