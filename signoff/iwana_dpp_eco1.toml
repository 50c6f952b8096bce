# Iwana-DPP chip, revision 1.1: the metal-only change on the released 1.0 layout
include = ["signoff/iwana_dpp.limits.toml", "signoff/parts/iwana_dpp.toml"]
name = "iwana_dpp-eco1"
design = "eco/iwana_dpp_eco1.json"

[vars]
shaper_views = "build/flow/dpp_shaper"

# The patched RTL's netlist, and the layout that the change script wrote
[files]
synth = "build/eco1/synth/iwana_dpp.v"
def = "build/eco1/flow/iwana_dpp/10_eco.def"
gds = "build/eco1/flow/iwana_dpp/final.gds"

# Against the released 1.0 layout: a metal-only change on spare cells adds,
# removes and moves no cell, and keeps the upper metals and their vias
[frozen]
start = "build/flow/iwana_dpp/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 1.1 is wired on the spare cells of 1.0, with new masks only for the metals and vias that its wires need"
