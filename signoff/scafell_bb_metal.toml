include = ["signoff/scafell_bb.limits.toml", "signoff/scafell_bb.common.toml"]
design = "build/eco/design.json"

# the patched top as synthesized, and the layout and stream that the
# metal-only stage leaves on release 1.3's routed top
[files]
synth = "build/eco/synth.v"
def = "build/eco/metal/final.def"
gds = "build/eco/metal/final.gds"

# release 1.3's routed top: every cell, its master and its place, fill and
# decap included, and the clock tree stay. The change may touch the wires
# and vias of Metal1 to Metal4 and Via1 to Via3 alone, so the layers above
# are frozen with the rest.
[frozen]
start = "build/scafell_bb/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only change of release 1.3, made from its spare cells and revision tie pairs on Metal1 to Metal4 and Via1 to Via3"

# no cell created, removed, moved or resized; release 1.3's area and the
# full-load power of release 1.0
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cell_area_um2"
max = 456449

[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "power_mw"
max = 175.985
