# Iwana-DPP chip at 117.5 MHz: its modes and the shaper it places
include = "signoff/parts/chip.toml"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iwana_dpp_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/iwana_dpp_shift.sdc"]

# The hardened shaper
[[macro]]
name = "dpp_shaper"
lef = "$shaper_views/dpp_shaper.lef"
gds = "$shaper_views/final.gds"
lib = { slow = "$shaper_views/dpp_shaper_slow.lib", typical = "$shaper_views/dpp_shaper_typ.lib", fast = "$shaper_views/dpp_shaper_fast.lib" }
