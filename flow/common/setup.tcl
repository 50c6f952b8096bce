# Layout setup shared by all stages

set flow_dir [file normalize [file dirname [file dirname [info script]]]]
set repo_dir [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set build_dir $repo_dir/build/flow/$level
file mkdir $build_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# Corner: slow unless the environment names another, with each library's
# own name for it
set corner slow
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
set corner_names {
  slow {cell slow_1p08V_125C sram slow_1p08V_125C io slow_1p08V_3p0V_125C}
  typ  {cell typ_1p20V_25C sram typ_1p20V_25C io typ_1p2V_3p3V_25C}
  fast {cell fast_1p32V_m40C sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C}
}
set cell_corner [dict get $corner_names $corner cell]
set sram_corner [dict get $corner_names $corner sram]
set io_corner [dict get $corner_names $corner io]

set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# Kit views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
set cell_libs [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]

proc stage_path {stage suffix} {
  return $::build_dir/$stage.$suffix
}

proc read_views {{lefs 1}} {
  if {$lefs} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
  }
  foreach lib [concat $::cell_libs $::macro_libs] { read_liberty $lib }
}

proc read_netlist {} {
  foreach file [list $::netlist $::sdc_file] {
    if {![file exists $file]} { error "missing input $file" }
  }
  read_verilog $::netlist
  link_design $::flow_top
}

# The database holds the physical views, so only Liberty is read with it
proc load_stage {stage} {
  read_views 0
  read_db [stage_path $stage odb]
}

# Liberty of a corner, from the settings' forms and each library's own
# name for the corner
proc libs_at {corner} {
  set names [dict get $::corner_names $corner]
  set map [list @cell [dict get $names cell] @sram [dict get $names sram] @io [dict get $names io] \
    @corner $corner]
  set forms [concat [list $::platform_dir/lib/sg13g2_stdcell_@cell.lib] $::macro_lib_forms]
  return [lmap form $forms { string map $map $form }]
}

# A stage with several corners in one session, for the repairs: setup at the
# slow one and hold at the fast one
proc load_stage_corners {stage corners} {
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [libs_at $corner] { read_liberty -corner $corner $lib }
  }
  read_db [stage_path $stage odb]
}

proc save_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
  puts "saved [stage_path $stage odb] and .def"
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Instances whose master matches a pattern, sorted by name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap a length to a pitch, downwards, and round it to the nanometre
proc snap {value pitch} {
  return [nm [expr {floor($value / $pitch + 1e-9) * $pitch}]]
}

proc nm {value} {
  return [expr {round($value * 1000) / 1000.0}]
}

# Steps that the team's tools add, from the folder that the environment
# names; without one the flow runs on OpenROAD's commands alone
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "hook $name: $file"
    uplevel #0 [list source $file]
  }
}

proc stage_timer {} {
  return [clock milliseconds]
}

proc report_stage_time {stage start} {
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "stage %s took %.1f s" $stage $seconds]
  set out [open [stage_path $stage time] w]
  puts $out [format %.1f $seconds]
  close $out
}

# Strap options from a settings dict
proc strap_options {strap} {
  return [list -width [dict get $strap width] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]]
}

# A value from the kit's flow settings, read where it stands
proc platform_setting {name} {
  set channel [open $::platform_dir/config.mk]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*)$" $line -> value]} {
      return [string trim $value]
    }
  }
  error "$name is not set in $::platform_dir/config.mk"
}

# The module that the level lays out; a speed grade's settings name their
# base level's
set flow_top $level
source $flow_dir/$level/settings.tcl

# Inputs, which the environment may point elsewhere
set netlist $repo_dir/build/synth/$level.v
if {[info exists ::env(FLOW_NETLIST)]} { set netlist $::env(FLOW_NETLIST) }
set sdc_file $repo_dir/$flow_sdc
if {[info exists ::env(FLOW_SDC)]} { set sdc_file $::env(FLOW_SDC) }

# Constraints of every mode, or of those named; a level's SDC that serves
# several modes picks its own by SIGNOFF_MODE
proc read_modes {{modes {}}} {
  set first ""
  foreach {mode file} $::flow_modes {
    if {[llength $modes] && $mode ni $modes} continue
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::repo_dir/$file
    if {$first ne "" && ![llength [get_scenes -modes $mode]]} {
      foreach corner $::loaded_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [libs_at $corner]
      }
    }
    if {$first eq ""} { set first $mode }
    # Behind the tree every mode times propagated clocks, with the flow's
    # margins
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
      if {[info commands memory_hold_margin] ne ""} { memory_hold_margin }
    }
  }
  set_mode $first
  unset ::env(SIGNOFF_MODE)
}
