foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# the DEF carries no dont_touch, so release 1.3's marks are set again by name
set handle [open $::env(METAL_DONT_TOUCH)]
set count 0
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    utl::error FLW 811 "no $kind $name to mark dont_touch"
  }
  $object setDoNotTouch 1
  incr count
}
close $handle
puts "dont_touch set again on $count cells and nets"

write_db $::env(METAL_DB)
