set scripts [file dirname [info script]]
set spare_reach 300
set spare_area_limit 8000
# clk_core at the top is balanced against the partitions within 50 ps and
# to 0.25 ns of skew, which spare flops in clusters far from its registers
# broke (0.300 ns), so the top's spares take hclk, which has no such bound
set spare_clock_ports {hclk}
source $scripts/spares.tcl
source $scripts/scan_stitch.tcl
source $scripts/revision_place_scafell_bb.tcl
source $scripts/report_placed.tcl
