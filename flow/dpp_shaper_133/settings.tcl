# Shaper block settings at 133.3 MHz

source $flow_dir/dpp_shaper/settings.tcl
set flow_top dpp_shaper
set flow_sdc constraints/dpp_shaper_133.sdc
set flow_modes {func constraints/dpp_shaper_133.sdc shift constraints/dpp_shaper_133.sdc}
