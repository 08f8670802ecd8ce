set db [ord::get_db]
set block [ord::get_db_block]

# scan twins
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 1 "scan_en has no net"
}

# swap
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set q_term [$inst findITerm Q]
  if {[$q_term getNet] eq "NULL"} {
    $q_term connect [odb::dbNet_create $block "${name}_scan_q"]
  }

  # the twin has more pins, so the instance is made anew under the same name
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en

  # the chains are stitched after a first global placement, so until then
  # each scan input holds the flop's own output
  [$twin findITerm SCD] connect [dict get $pins Q]
  incr swapped
}

# latch gates on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $scan_en} {
    $sce disconnect
    $sce connect $scan_en
  }
  incr gates
}

utl::info FLW 3 "scan flops $swapped, latch gates on scan_en $gates"
