# Shaper power grid

source [file join [file dirname [info script]] .. common setup.tcl]
set start [stage_timer]

load_stage 2_scan

# Join every supply pin, the buffer's array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 {*}[strap_options $strap_top1]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Metal5 straps across the buffer's upright Metal4 supply pins
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 {*}[strap_options $strap_m5_sram]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Fail here on a grid that does not hold together
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_grid
report_stage_time 3_grid $start
