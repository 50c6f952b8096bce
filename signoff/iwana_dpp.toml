# Iwana-DPP chip: the implementation's part of the sign-off configuration
include = ["signoff/iwana_dpp.limits.toml", "signoff/parts/iwana_dpp.toml"]
design = "design.json"

# Where the hardened shaper's views are; -D shaper_views=FOLDER points at another build
[vars]
shaper_views = "build/flow/dpp_shaper"

[files]
synth = "build/synth/iwana_dpp.v"
def = "build/flow/iwana_dpp/9_final.def"
gds = "build/flow/iwana_dpp/final.gds"
