# spare flip-flops under dont_touch once the clock tree is built
# the tree builder stops on a dont_touch register, so the flops stay free of
# it until here; the repairs after the tree can pass over a cell only by
# dont_touch, and without it they upsized spare flops that drive a long scan
# hop to the next register of their clock
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 126 "spare flops: $spare_flops under dont_touch after the clock tree"
