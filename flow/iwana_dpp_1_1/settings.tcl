# Chip settings of revision 1.1

source $flow_dir/iwana_dpp/settings.tcl
set flow_top iwana_dpp
