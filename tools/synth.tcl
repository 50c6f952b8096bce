# Synthesis of one level

# Usage: gatesyn tools/synth.tcl LEVEL OUTDIR [LANES]
# SYNTH_SOURCES, if set, lists the RTL files in place of rtl/*.sv (the derivative's file list).
# SYNTH_SDC, if set, names the level's constraints in place of its base design's (the speed grade's).
lassign $argv level out lanes
set tops {iwana_dpp iwana_dpp iwana_dpp2 iwana_dpp2 iwana_dpp2_133 iwana_dpp2 dpp_shaper dpp_shaper dpp_shaper_133 dpp_shaper}
if {![dict exists $tops $level]} {
    error "synth.tcl: level must be one of [dict keys $tops], not '$level'"
}
set top [dict get $tops $level]
if {$out eq ""} { set out build/synth }
if {$lanes eq ""} { set lanes 2 }
file mkdir $out
puts "synth: $level into $out (LANES = $lanes)"

# Read the slow corner; the standard cells come first and set the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Estimate wires from the metal stack; the library's wire load model more than doubles IHP blocks
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Bar cells that only the RTL or the layout may place
# Pads would otherwise serve as buffers. Scan flops come from the scan swap after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Keep every register of the RTL, in its polarity
# Sign-off compares the final netlist with the RTL register by register, so constant, equal and
# complementary registers must stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Read the RTL
if {[info exists env(SYNTH_SOURCES)] && [string trim $env(SYNTH_SOURCES)] ne ""} {
    set sources $env(SYNTH_SOURCES)
} else {
    set sources [lsort [glob rtl/*.sv]]
}
foreach source $sources {
    if {![file readable $source]} { error "synth.tcl: source $source is missing" }
}
if {$top in {iwana_dpp iwana_dpp2}} {
    read_rtl -top $top -parameter LANES=$lanes -blackbox dpp_shaper $sources
    set sdc constraints/iwana_dpp_func.sdc
} else {
    read_rtl -top dpp_shaper $sources
    set sdc constraints/dpp_shaper.sdc
}
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc $env(SYNTH_SDC)
}

# Constrain the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Map
synthesize -stages $out/$level.stages

# Report
report_results > $out/$level.results
report_cell_usage > $out/$level.cells
report_estimate -path_count 4 > $out/$level.estimate
report_checks -path_count 4 > $out/$level.paths
report_check_types -violators > $out/$level.drv
report_self_check > $out/$level.proof

# Count cells: all standard cells, and logic cells without buffers and ties
set total 0
set logic 0
set buffers 0
set ties 0
set registers 0
set other {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match RM_IHPSG13_* $master] || $master eq "dpp_shaper"} {
        dict incr other $master
        continue
    }
    incr total
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } else {
        incr logic
    }
    if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
        incr registers
    }
}
set counts [open $out/$level.counts w]
puts $counts "level $level"
puts $counts "lanes $lanes"
puts $counts "cells $total"
puts $counts "logic_cells $logic"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "registers $registers"
dict for {master count} $other {
    puts $counts "instances_of_$master $count"
}
puts $counts "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $counts "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $counts
puts "synth: $level has $total cells, $logic of them logic ($buffers buffers, $ties ties, $registers registers)"

# Write the netlist
write_netlist $out/$level.v
