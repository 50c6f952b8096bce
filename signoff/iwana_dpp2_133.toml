# Iwana-DPP2 speed grade at 133.3 MHz: the implementation's part of the sign-off configuration
include = ["signoff/iwana_dpp2_133.limits.toml", "signoff/parts/chip.toml"]
design = "designs/iwana_dpp2_133.json"

# The speed grade's shaper, placed twice
[vars]
shaper_views = "build/flow/dpp_shaper_133"

[files]
synth = "build/dpp2_133/synth/iwana_dpp2_133.v"
def = "build/flow/iwana_dpp2_133/9_final.def"
gds = "build/flow/iwana_dpp2_133/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iwana_dpp2_133_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/iwana_dpp_shift.sdc"]

# The hardened shaper, signed off at its own level
[[macro]]
name = "dpp_shaper"
lef = "$shaper_views/dpp_shaper.lef"
gds = "$shaper_views/final.gds"
lib = { slow = "$shaper_views/dpp_shaper_slow.lib", typical = "$shaper_views/dpp_shaper_typ.lib", fast = "$shaper_views/dpp_shaper_fast.lib" }
report = "build/signoff/dpp_shaper_133/report.json"

# The trig_out register takes the core clock from a branch of its own
[[timing.offset]]
name = ["u_hits.trig_out$_DFF_PN0_"]
reason = "the trig_out register is clocked about a nanosecond before the other core registers, from a branch that leaves the core clock pad's net ahead of the tree, so that its path through the 16 mA pad into the board's 10 pF meets the 1.0 ns output budget against the clock at its pin"
