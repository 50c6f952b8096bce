# Iwana-DPP chip, revision 1.1: the patched RTL laid out by the 1.0 flow
include = ["signoff/iwana_dpp.limits.toml", "signoff/parts/iwana_dpp.toml"]
name = "iwana_dpp-eco1"
design = "eco/iwana_dpp_eco1.json"

[vars]
shaper_views = "build/flow/dpp_shaper"

# The patched RTL's netlist, and its own layout
[files]
synth = "build/eco1/synth/iwana_dpp.v"
def = "build/flow/iwana_dpp_1_1/9_final.def"
gds = "build/flow/iwana_dpp_1_1/final.gds"
