# Iwana-DPP2, the two-lane derivative: the implementation's part of the sign-off configuration
include = ["signoff/iwana_dpp2.limits.toml", "signoff/parts/iwana_dpp.toml"]
design = "designs/iwana_dpp2.json"

# The released shaper's views, placed twice
[vars]
shaper_views = "build/flow/dpp_shaper"

[files]
synth = "build/dpp2/synth/iwana_dpp2.v"
def = "build/flow/iwana_dpp2/9_final.def"
gds = "build/flow/iwana_dpp2/final.gds"
