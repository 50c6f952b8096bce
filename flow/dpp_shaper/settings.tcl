# Shaper block settings

set flow_sdc constraints/dpp_shaper.sdc
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$sram_master.lef]
set macro_libs [list $sram_dir/lib/${sram_master}_$sram_corner.lib]

# Floorplan: margins are whole sites and rows. The delay buffer lies along
# the south edge with its pins up, the logic rows above it.
set site_width 0.48
set row_height 3.78
set core_sites 1000
set core_rows 138
set core_space {7.68 7.56}
set sram_halo 6.0
set sram_orient MX
set core_area [expr {$core_sites * $site_width * $core_rows * $row_height}]
set min_row_width 20.0

# Ports on the north edge, which faces the lane fronts
set pin_edge top
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal2 Metal4}

# Routing
set signal_layers Metal2-Metal5
set supply_pin_layer TopMetal1

# Grid
set rail_width 0.44
set strap_top1 {width 2.2 pitch 37.8 offset 9.0}
set strap_m5_sram {width 1.8 pitch 22.68 offset 6.0}

# Placement
set place_density 0.62
set repair_utilization 85
set max_row_utilization 70
set max_utilization 72
set float_pins 1
set keep_out {}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
