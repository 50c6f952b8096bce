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

# At 7.5 ns the placed estimate missed by up to 0.9 ns, on paths into the
# frame aligner that weak gates drive over long wires, so the placement
# gets a setup repair of its own ahead of the tree
proc level_place_repair {} {
  repair_timing -setup -setup_margin $::setup_margin -max_utilization $::repair_utilization
}

# Metal2 keeps 0.1 more of its capacity than in 2.0: the route after the
# repairs went one upright track over at the north edge of bank 5, where
# a data pin and two mask pins with their tie cells stand side by side
set global_route_adjustments {Metal2 0.1 Metal3 0.35 Metal4 0.0 Metal5 0.15}

# The grade's sign-off meets hold without 2.0's routed ECO
set routed_hold_pins {}

# Trial against the chosen tree: FLOW_GATE_PARTS splits the registers of the
# frame and queue gates, which cover most of the core, among that many
# copies of each gate
if {[info exists ::env(FLOW_GATE_PARTS)]} {
  source $flow_dir/common/clone_gates.tcl
  proc level_before_tree {} {
    clone_clock_gates {u_hits.u_frame_gate.u_cell u_ring.g_queue*.u_gate.u_cell} $::env(FLOW_GATE_PARTS)
  }
}

# Clock branches of the bank memories and their read-data registers
set bank_branch_buffer sg13g2_buf_8
set bank_leaf_buffer sg13g2_buf_4
set bank_leaf_size 8
# Fed from one level above the memory's leaf, the branch's registers end
# level with the rest of the tree: the core spread at the slow corner falls
# from 0.53 to 0.38 ns against the memory's leaf itself, which the trial
# bank_leaf keeps
set bank_branch_level 1
if {[info exists ::env(FLOW_BANK_BRANCH_LEVEL)]} { set bank_branch_level $::env(FLOW_BANK_BRANCH_LEVEL) }
source $flow_dir/iwana_dpp2_133/geometry.tcl
