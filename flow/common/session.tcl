# ----------------------------------------------------------------------------
# session.tcl : an OpenROAD timing session on a level's routed DEF
# ----------------------------------------------------------------------------
# Sourced by trim.tcl and sizing.tcl, after the level's settings, with
# flow_corners, session_def and session_dir set. The wires are extracted by
# OpenROAD with the platform's rules and via resistances, which read within
# about 1.3 ps of sign-off on the top's worst paths of run r27, where the
# layout tool read the same input path 25 ps better.

set_thread_count $thread_count
source $root/flow/common/libraries.tcl
read_def $session_def
file mkdir $session_dir

# ------------------------------------------------ parasitics
# The technology LEF gives the cuts no resistance; the platform's wire
# settings give one value a cut layer, which is set on the layers here.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $session_dir/$design.spef
foreach corner $flow_corners {
  read_spef -corner $corner $session_dir/$design.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------ slack
# Endpoint slack in ps, worst over the corners, by a path search.
proc path_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
# The same from the pin's slack property, or "" where it has none.
proc property_slack {pin side} {
  if {[catch {get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]} value]
      || ![string is double -strict $value]} {
    return ""
  }
  return $value
}

# A list of {instance from to} rows, as the layout tool reads them back.
proc write_swaps {file_name swaps} {
  set list_file [open $file_name w]
  puts $list_file "# instance\tfrom\tto (written by flow/common/[file tail [info script]])"
  foreach swap $swaps {
    puts $list_file [join $swap \t]
  }
  close $list_file
}
