# wire values for the estimates at placement and global routing, fitted to
# sign-off's extraction of the run 009 layouts
#
# sign-off scales its capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one. Both corners take the typical values here, because the
# router's estimate at global routing keeps its own route shapes only while
# every corner has the same values; any difference turns every net to wires
# between gcell centres, which doubles the capacitance of short nets. The
# margins cover the corners' 12%. Estimates at placement keep their model,
# so the clock tap is sized there on scaled values.
proc wire_values {corner {scale 1.0}} {
  # Metal1 as the platform has it, since the fit takes the pin access wires into the layers above
  set_layer_rc -corner $corner -layer Metal1 -capacitance [expr {1e-10 * $scale}] -resistance 8.54576e-3

  # capacitance: typical fit over the platform's values
  # resistance: the extraction rules' 0.44 ohm/um, and 0.011 on TopMetal1
  # Metal2: 0.82 of 1.6912e-4 pF/um
  set_layer_rc -corner $corner -layer Metal2 -capacitance [expr {1.3868e-4 * $scale}] -resistance 4.4e-4
  # Metal3: 0.875 of 1.8283e-4
  set_layer_rc -corner $corner -layer Metal3 -capacitance [expr {1.5998e-4 * $scale}] -resistance 4.4e-4
  # Metal4: 0.87 of 1.6645e-4
  set_layer_rc -corner $corner -layer Metal4 -capacitance [expr {1.4482e-4 * $scale}] -resistance 4.4e-4
  # Metal5: 1.64 of 8.5743e-5
  set_layer_rc -corner $corner -layer Metal5 -capacitance [expr {1.4062e-4 * $scale}] -resistance 4.4e-4
  # TopMetal1: 1.32 of the router's own 1.1085e-4, as the platform sets none
  set_layer_rc -corner $corner -layer TopMetal1 -capacitance [expr {1.4632e-4 * $scale}] -resistance 1.09756e-5

  # vias: sign-off's cut resistance
  set_layer_rc -corner $corner -via Via1 -resistance 2.0e-2
  set_layer_rc -corner $corner -via Via2 -resistance 2.0e-2
  set_layer_rc -corner $corner -via Via3 -resistance 2.0e-2
  set_layer_rc -corner $corner -via Via4 -resistance 2.0e-2
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3

  # placement: sign-off's net totals over the estimated length, mean of both levels
  set_wire_rc -corner $corner -signal -capacitance [expr {1.429e-4 * $scale}] -resistance 1.53e-3
  set_wire_rc -corner $corner -clock -capacitance [expr {1.25e-4 * $scale}] -resistance 3.91e-3
}
wire_values slow
wire_values fast

# set_layer_rc -via without a corner writes the cut resistance into the
# technology, where extraction reads it, and the platform's 2 ohm a cut stay
# in every database from detailed placement on; the cuts are set back to the
# LEF's values, which sign-off's extraction uses too
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
