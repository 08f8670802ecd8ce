# design rule count of a spliced DEF, from the router's own checker
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set_thread_count 4
detailed_route -check_only -output_drc $::env(METAL_REPORTS)/metal_check_drc.rpt
set violations [detailed_route_num_drvs]
utl::info FLW 125 "metal_check: $violations violations in $::env(METAL_DEF)"
if {$violations} {
  error "metal_check: $violations violations"
}
