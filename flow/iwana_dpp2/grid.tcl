# Two-lane chip power grid

source [file join [file dirname [info script]] .. common setup.tcl]
set start [stage_timer]

load_stage 2_scan

# Join every supply pin, the memories' array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: a TopMetal ring fed from the core supply pads, rails, Metal5
# straps across, TopMetal1 up and TopMetal2 across
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths [dict get $ring widths] \
  -spacings [dict get $ring spacings] -core_offsets [dict get $ring core_offsets] -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5 {*}[strap_options $strap_m5] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 {*}[strap_options $strap_top1] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 {*}[strap_options $strap_top2] -extend_to_core_ring
# Keep the via stacks from the rails narrow: full-width stacks under every
# TopMetal1 strap took half the upright tracks of a 7.2 um routing cell,
# and global routing overflowed in the bank channels
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Memories turned R0 or MX: Metal5 straps across their upright Metal4 pins
define_pdn_grid -name memory_grid -macro -orient {R0 MX} -cells "$bank_master $coef_master" \
  -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 {*}[strap_options $strap_m5_bank]
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

# Memories turned R90 or R270 have their Metal4 pins along Metal5, so
# TopMetal1 straps cross them with via stacks down to Metal4
define_pdn_grid -name rotated_grid -macro -orient {R90 R270} -cells $bank_master \
  -grid_over_boundary
add_pdn_stripe -grid rotated_grid -layer TopMetal1 {*}[strap_options $strap_top1_bank]
add_pdn_connect -grid rotated_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid rotated_grid -layers {TopMetal1 TopMetal2}

# Shapers: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name shaper_grid -macro -cells $shaper_master -grid_over_boundary
add_pdn_connect -grid shaper_grid -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_grid
report_stage_time 3_grid $start
