# Shaper block settings

set flow_sdc constraints/dpp_shaper.sdc
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$sram_master.lef]
set macro_lib_forms [list $sram_dir/lib/${sram_master}_@sram.lib]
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
set clock_layers Metal3-Metal5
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

# Spare cells: one group at the centre of each square of a grid whose half
# diagonal is within the reach, so that every logic cell has a group within
# it. Each input is tied low, eight pins to a tie cell at most, and the flop
# takes the core clock (see the floorplan guide).
set spare_group {sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 200.0
set spare_search 150.0
set spare_extra_groups 12
set spare_channel_reach 200.0
set spare_prefix spare_
set spare_clock_port core_clk
set spare_macro_halo $sram_halo

# Scan: one chain from scan_in to scan_out on the core clock
set scan_domains {core core_clk}
set scan_chains {{in scan_in out scan_out domains core}}
set scan_blocks {}
set scan_test_port ""
set scan_balance 0.10
set buffer_outputs 1
set scan_cells {lockup sg13g2_dllrq_1 tie_high sg13g2_tiehi tie_high_pin L_HI mux sg13g2_mux2_1 buffer sg13g2_buf_1}
set sync_first_stages {*.stage1_q*}

# Modes and corners of the repairs after placement
set flow_modes {func constraints/dpp_shaper.sdc shift constraints/dpp_shaper.sdc}
set repair_corners {slow fast}

# Clock tree: leaves within the cells' fanout limit of 8
set cts_cluster_size 8
set cts_max_skew 0.15

# Repairs: the SDC's hold uncertainty, and more at the memories' clock pins
set setup_margin 0.0
set hold_margin 0.02
set clock_hold_uncertainty 0.05
set memory_pattern RM_IHPSG13_*
set memory_hold_margin 0.1

# Global routing: capacity cut on each layer, Metal2 most, where the pins
# crowd
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Antennas: diodes, with a margin below the ratios, and beside the pins of
# the hardened blocks listed
set diode_cell sg13g2_antennanp
set antenna_margin 10
set guarded_blocks {}

# Detailed routing and fill
set detail_bottom_layer Metal1
set detail_top_layer Metal5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
