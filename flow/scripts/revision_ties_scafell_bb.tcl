set block [ord::get_db_block]

# revision ties and bit nets
# this runs before the floorplan's tie repair, which would otherwise give
# each bit a new tie beside its load and delete the open cells
set outputs {tiehi L_HI tielo L_LO}
set bits 0
for {set bit 0} {$bit < 4} {incr bit} {
  set driven {}
  dict for {kind pin} $outputs {
    set name "u_regs.u_revision.u_${kind}_$bit"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 100 "revision tie $name is missing"
    }
    $inst setDoNotTouch 1
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driven $net
    }
  }
  if {[llength $driven] != 1} {
    utl::error FLW 101 "revision bit $bit is on [llength $driven] of its two ties"
  }
  [lindex $driven 0] setDoNotTouch 1
  incr bits
}

utl::info FLW 102 "revision ties: $bits pairs and their bit nets under dont_touch"
