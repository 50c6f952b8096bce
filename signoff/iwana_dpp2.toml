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

# The trig_out register takes the core clock from a branch of its own
[[timing.offset]]
name = ["u_hits.trig_out$_DFF_PN0_"]
reason = "the trig_out register is clocked about a nanosecond before the other core registers, from a branch that leaves the core clock pad's net ahead of the tree, so that its path through the 16 mA pad into the board's 10 pF meets the 1.0 ns output budget against the clock at its pin"
