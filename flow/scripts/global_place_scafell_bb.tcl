set scripts [file dirname [info script]]
set spare_reach 300
set spare_area_limit 8000
# the top's spare flops take clk_smp: on clk_core they broke the balance
# against the partitions, and on hclk its wider tree cost 589 hold buffers
set spare_clock_ports {clk_smp}
source $scripts/spares.tcl
source $scripts/scan_stitch.tcl
source $scripts/revision_place_scafell_bb.tcl
source $scripts/report_placed.tcl
