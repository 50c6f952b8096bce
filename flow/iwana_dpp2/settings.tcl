# Two-lane chip settings

set flow_sdc constraints/iwana_dpp_func.sdc
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist
set coef_master RM_IHPSG13_1P_256x32_c2_bm_bist
set shaper_master dpp_shaper
set shaper_dir $repo_dir/build/flow/dpp_shaper
set macro_lefs [list \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$bank_master.lef \
  $sram_dir/lef/$coef_master.lef \
  $shaper_dir/$shaper_master.lef]
set macro_lib_forms [list \
  $platform_dir/lib/sg13g2_io_@io.lib \
  $sram_dir/lib/${bank_master}_@sram.lib \
  $sram_dir/lib/${coef_master}_@sram.lib \
  $shaper_dir/${shaper_master}_@corner.lib]
set macro_libs [list \
  $platform_dir/lib/sg13g2_io_$io_corner.lib \
  $sram_dir/lib/${bank_master}_$sram_corner.lib \
  $sram_dir/lib/${coef_master}_$sram_corner.lib \
  $shaper_dir/${shaper_master}_$corner.lib]

# Die: the core with 120 um to the pad ring on each side, or the 25 pads
# of the north edge and 10 um for the fillers beside its supply pads,
# whichever is larger
set north_pads 25
set filler_room 10.0
set core_to_pads 120.0

# Core: a square of side S less the north-east notch of S/3 by S/3. S was
# fixed at the RTL freeze from 52% utilization of the frozen netlist
# (2,168.5 um), rounded up to 4,536 sites by 576 rows, the first side above
# it that is whole in both. FLOW_CORE_SIDE sets another for a trial, which
# the floorplan check reports as a miss.
set site_width 0.48
set row_height 3.78
set frozen_core_side 2177.28
set core_side $frozen_core_side
if {[info exists ::env(FLOW_CORE_SIDE)]} { set core_side $::env(FLOW_CORE_SIDE) }
set target_utilization 52.0

# Pads, in the pad rows' own order: west and east from south to north,
# south and north from west to east
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set pad_sides [dict create \
  west  [concat IOVDD rst_n IOVSS scan_en test_mode VDD ro_clk VSS core_clk \
          [bus adc0_d 0 6] adc0_clk [bus adc0_d 7 13]] \
  south [concat VDD ts_sync VSS IOVDD trig_in IOVSS VDD trig_out VSS \
          [bus adc1_d 0 6] adc1_clk [bus adc1_d 7 13]] \
  east  [concat [bus adc2_d 0 6] adc2_clk [bus adc2_d 7 13] \
          VDD spi_sclk VSS spi_cs_n IOVDD spi_mosi IOVSS spi_miso] \
  north [concat [bus adc3_d 0 6] adc3_clk [bus adc3_d 7 13] \
          VDD ro_data\[0\] VSS ro_data\[1\] ro_data\[2\] IOVDD ro_data\[3\] ro_valid IOVSS ro_ready]]
set supply_masters [dict create VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss \
  IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]
set corner_master sg13g2_Corner
set supply_gap 1.0
set port_layer_name Metal5
set port_pin_size 10.0

# Banks: the north arm's pairs face each other across north-south channels,
# the east arm's across east-west ones, each opening into the body. Offsets
# count from the arm's south-west corner. Both arms hold their pairs toward
# the inner corner, where the lane fronts take the read data, so the far
# pairs' mouths stand about 750 um from it instead of 1.2 mm. The free ends
# of the arms, by the west and south pad rows, hold the ADC captures. The
# north banks stand 20 um into their arm, because every route between the
# body and the north arm crosses the arm's edge.
set bank_channel 70.0
set bank_halo 8.0
set north_pairs {
  {banks {0 1} x 450.0 y 20.0}
  {banks {6 7} x 970.0 y 20.0}
}
set east_pairs {
  {banks {3 2} x 0.0 y 480.0}
  {banks {5 4} x 0.0 y 990.0}
}

# Shapers side by side along the body's south edge, by lane from the west,
# pins north toward their lane fronts and the event builder, the second
# mirrored. They must keep their pins on a north or south edge: the blocks'
# TopMetal1 supply pins run north-south, and the TopMetal2 straps that feed
# them run east-west. The 60 um gap between them lies under the trig_out
# pad, for its register and the early clock branch that reaches it, and
# the second shaper ends 285 um short of the east arm, so that the arm's
# south end stays open to the body. The coefficient memory stands on the
# body's west edge, pins north, clear of both shapers' pins. Offsets count
# from the core's south-west corner.
set shaper_row {x 115.0 y 12.0 gap 60.0 orients {R0 MY}}
set coef_place {x 12.0 gap 300.0 orient MX}
set coef_corridor 0
set macro_halo 8.0

# Global routing overflowed where the bank channels open into the body: the
# cells there are held to a lower density over this depth. At 40% it still
# overflowed by a few tracks at the mouth between banks 4 and 5, where their
# read data and the hit filter's wires cross into the body.
set mouth_depth 40.0
set relief_density 20

# Both lanes' transport registers and their clock gates in one region at
# the inner corner, where the near pairs' mouths open, so that each
# read-data wire runs once from its mouth and branches only at its end.
# The box counts from the core's south-west corner.
set transport_box {1180.0 1180.0 1440.0 1440.0}
set transport_patterns {g_lane*.u_lane.transport_q* g_lane*.u_lane.u_gate_transport.*}

# The trig_out register stands within this distance of its pad's middle,
# in the gap between the shapers, and takes the core clock from a branch
# of its own that leaves the pad's net before the tree: its path to the
# board then starts about a nanosecond before the other registers' clock.
set trig_out_register {u_hits.trig_out$*}
set trig_out_reach 30.0
set early_branch_buffer sg13g2_buf_8
set early_branch_step 400.0

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set notch_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set notch_clearance 1.0

# Grid
set rail_width 0.44
# Keep the ring's two 10 um lines 5 um apart: the kit's rule TM2.bR asks for
# 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um
set ring {widths 10.0 spacings 5.0 core_offsets 12.0}
set strap_m5 {width 0.8 pitch 37.8 offset 10.0}
set strap_top1 {width 4.0 pitch 37.8 offset 20.0}
set rail_via_columns 2
set strap_top2 {width 4.0 pitch 75.6 offset 30.0}
set strap_top1_bank {width 4.0 pitch 30.0 offset 8.0}
set strap_m5_bank {width 1.8 pitch 22.68 offset 6.0}

# Placement
set float_pins 0
set place_density 0.6
set repair_utilization 85
set max_row_utilization 70
set max_utilization 75
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Spare cells: one group at the centre of each square of a grid whose half
# diagonal is within the reach, so that every logic cell has a group within
# it. Each input is tied low, eight pins to a tie cell at most, and the flop
# takes the core clock (see the floorplan guide). No spare stands in a bank
# channel, so groups at both its ends reach its registers, within half a
# bank's 416.64 um and the 40 um of thinned cells at its mouth.
set spare_group {sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 200.0
set spare_search 150.0
set spare_extra_groups 12
set spare_channel_step 10.0
set spare_channel_reach 250.0
set spare_prefix spare_
set spare_clock_port core_clk
set spare_macro_halo $macro_halo

# Scan: four chains, chain k from adc{k}_d[0] to ro_data[k], each through its
# ADC tree, a share of the core tree and of the readout tree, and one
# through the SPI tree. The shaper's own chain joins the core share that
# lies around it.
set scan_domains {core core_clk adc0 adc0_clk adc1 adc1_clk adc2 adc2_clk adc3 adc3_clk
  ro ro_clk spi spi_sclk}
set scan_chains {
  {in adc0_d[0] out ro_data[0] domains {adc0 core ro}}
  {in adc1_d[0] out ro_data[1] domains {adc1 core ro}}
  {in adc2_d[0] out ro_data[2] domains {adc2 core spi ro}}
  {in adc3_d[0] out ro_data[3] domains {adc3 core ro}}
}
set scan_blocks [dict create $shaper_master [dict create clock core_clk in scan_in out scan_out \
  chains $shaper_dir/scan_chains.txt]]
set scan_test_port test_mode
set scan_balance 0.10
set buffer_outputs 0
set scan_cells {lockup sg13g2_dllrq_1 tie_high sg13g2_tiehi tie_high_pin L_HI mux sg13g2_mux2_1 buffer sg13g2_buf_1}
set sync_first_stages {*.stage1_q*}

source $flow_dir/iwana_dpp2/geometry.tcl

# Modes and corners of the repairs after placement
set flow_modes {func constraints/iwana_dpp_func.sdc shift constraints/iwana_dpp_shift.sdc}
set repair_corners {slow fast}

# Clock tree: leaves within the cells' fanout limit of 8
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_skew_only 1
# Every buffer size, and twice the width and spacing on the clock nets above
# the leaves. Against the largest buffer alone, this tree spreads the core
# registers wider (0.26 against 0.19 ns at the slow corner) but takes half
# the clock power, and every mode meets setup and hold with more margin on
# setup; the floorplan guide gives the trials.
set clock_rule {name clock_double layers Metal2:Metal5 width *2 spacing *2}

# Trees tried against it, which FLOW_TREE_TRIAL selects for the run record
if {[info exists ::env(FLOW_TREE_TRIAL)]} {
  switch $::env(FLOW_TREE_TRIAL) {
    mixed { unset clock_rule }
    largest {
      unset clock_rule
      set cts_buffers sg13g2_buf_16
    }
    large_rule { set cts_buffers {sg13g2_buf_8 sg13g2_buf_16} }
    largest_high {
      set cts_buffers sg13g2_buf_16
      set clock_rule {name clock_double layers Metal4:Metal5 width *2 spacing *2}
      set clock_layers Metal4-Metal5
    }
    default { error "unknown tree trial $::env(FLOW_TREE_TRIAL)" }
  }
}

# Repairs: the SDC's hold uncertainty, and more at the memories' clock pins
set setup_margin 0.0
set hold_margin 0.02
set clock_hold_uncertainty 0.05
set memory_pattern RM_IHPSG13_*
set memory_hold_margin 0.1

# The test ports are held constant in both modes, so the repairs see no slew
# on the nets behind them, while sign-off judges it. After the timing
# repairs, repair those nets with the case analysis lifted. The routed wires
# add about a fifth to the slew estimated here (2.11 against 2.52 ns at a
# clock multiplexer's select), hence the margin.
set test_ports {test_mode scan_en}
set test_port_values {func 0 shift 1}
set test_slew_margin 25
proc level_route_repair {} {
  dict for {mode value} $::test_port_values {
    set_mode $mode
    unset_case_analysis [get_ports $::test_ports]
  }
  set_mode func
  repair_design -slew_margin $::test_slew_margin -max_utilization $::repair_utilization
  dict for {mode value} $::test_port_values {
    set_mode $mode
    set_case_analysis $value [get_ports $::test_ports]
  }
  set_mode func
}

# Global routing: capacity cut on each layer, where the pins crowd. Metal3
# keeps more than 1.0's 0.45: at 0.45 and at 0.40 the route after the
# repairs went one track over across, in one place each.
set global_route_adjustments {Metal2 0.2 Metal3 0.35 Metal4 0.0 Metal5 0.15}

# Hold ECO at detailed routing: sign-off found 0.018 ns of hold missing at
# this scan input at the fast corner, where the router's extraction gave
# +0.102 ns, so its capture pin asks for 0.15 ns more
set routed_hold_pins {u_ring.g_queue[0].data_q[87]$_DFF_PN0_/CLK}
set routed_hold_margin 0.15

# Antennas: diodes, with a margin below the ratios, and beside the pins of
# the hardened blocks listed
set diode_cell sg13g2_antennanp
set antenna_margin 10
set guarded_blocks [list $shaper_master]

# Detailed routing and fill
set detail_bottom_layer Metal1
set detail_top_layer Metal5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
