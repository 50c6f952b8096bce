# Scan chain check

source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/nets.tcl

set def_file [stage_path 9_final def]
if {[info exists ::env(FLOW_CHECK_DEF)]} { set def_file $::env(FLOW_CHECK_DEF) }
set list_file $build_dir/scan_chains.txt
if {[info exists ::env(FLOW_CHECK_CHAINS)]} { set list_file $::env(FLOW_CHECK_CHAINS) }
puts "checking the scan chains of $level in $def_file against $list_file"
if {![file exists $def_file]} {
  puts "check scan_chains: FAIL, $def_file is missing"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

if {[check_scan_chains $scan_chains $list_file $scan_balance $sync_first_stages $scan_blocks]} {
  puts "check_scan: FAIL"
  exit 1
}
puts "check_scan: all checks passed"
