# Two-lane chip settings at 133.3 MHz

source $flow_dir/iwana_dpp2/settings.tcl
set flow_top iwana_dpp2
set flow_sdc constraints/iwana_dpp2_133_func.sdc
set flow_modes {func constraints/iwana_dpp2_133_func.sdc shift constraints/iwana_dpp_shift.sdc}

# Views of the shaper laid out at 133.3 MHz
set shaper_dir $repo_dir/build/flow/dpp_shaper_133
foreach name {macro_lefs macro_lib_forms macro_libs} {
  set $name [string map [list $repo_dir/build/flow/dpp_shaper/ $shaper_dir/] [set $name]]
}
dict set scan_blocks $shaper_master chains $shaper_dir/scan_chains.txt
