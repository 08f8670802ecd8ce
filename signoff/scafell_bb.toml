include = ["signoff/scafell_bb.limits.toml", "signoff/scafell_bb.common.toml"]
design = "design.json"

# netlist, layout and stream as the flow leaves them
[files]
synth = "build/scafell_bb/synth.v"
def = "build/scafell_bb/final.def"
gds = "build/scafell_bb/final.gds"

# area of release 1.3: release 1.2's 452,200 um2 and the spare clusters' 8,000 um2;
# full-load power of release 1.0
[[goal]]
figure = "cell_area_um2"
max = 460200

[[goal]]
figure = "power_mw"
max = 175.985
