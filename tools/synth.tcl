proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# libraries, macros last
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} [env_list SYNTH_STD_LIB]
foreach lib [env_list SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
set_thread_count 4

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
foreach box [env_list SYNTH_BLACKBOX] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[env_list SYNTH_RTL]

# revision ties of the top
# dont_touch on the flattened instance keeps all eight ties, the open ones
# included, and stops the constants from folding into the read mux; the bit
# nets are constant, so they keep their names only under dont_touch
set revision [get_cells -quiet u_regs.u_revision]
if {[llength $revision] > 0} {
  set_dont_touch $revision
  set_dont_touch [get_nets u_regs.u_revision.revision*]
}

# the SDC sources a helper from outside the project
if {[env_list SYNTH_SDC_DIR] ne {}} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

# the only inferred gates allowed are scan-enabled latch gates
if {[env_list SYNTH_CLOCK_GATING] ne {}} {
  set_clock_gating -cells sg13g2_slgcp_1 -auto
}

# both levels meet the clock with over 1 ns to spare, so the longer search
# and the area goal go for cells: about 0.5% of the partition's logic area
synthesize -effort high -goal area -stages $out_dir/stages
write_hints $out_dir/hints
report_results
write_netlist $out_dir/$top.v

# cell counts
report_cell_usage -flat > $out_dir/cells.rpt
set total 0
set buffers 0
set ties 0
set registers 0
set gates 0
set macros 0
set fh [open $out_dir/cells.rpt]
foreach line [split [read $fh] \n] {
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+((sg13g2_|RM_IHPSG13_|bb_)\S*)\s*$} $line -> count cell]} { continue }
  incr total $count
  switch -glob $cell {
    sg13g2_buf_* - sg13g2_dlygate* { incr buffers $count }
    sg13g2_tie* { incr ties $count }
    sg13g2_*gcp_* { incr gates $count }
    sg13g2_sdf* - sg13g2_df* { incr registers $count }
    RM_IHPSG13_* - bb_* { incr macros $count }
  }
}
close $fh
set logic [expr {$total - $buffers - $ties - $macros}]
set summary [format "%s: %d cells, %d logic cells without %d buffers and %d ties, %d registers, %d clock gates, %d macros" \
  $top $total $logic $buffers $ties $registers $gates $macros]
puts $summary
set fh [open $out_dir/cell_count.txt w]
puts $fh $summary
close $fh
