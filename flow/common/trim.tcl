# ----------------------------------------------------------------------------
# trim.tcl : threshold-voltage swaps on the port paths of a routed level
# ----------------------------------------------------------------------------
# Run by OpenROAD on the routed DEF, with the slow, typical and fast corners
# loaded together and the wires extracted by OpenROAD with the platform's via
# resistances. The layout tool's own extraction gives the top's long clock
# wires less delay, so that hold on the ingress paths read 11 ps better there
# than in OpenROAD on run r23.
#
# Each input path that misses setup, or comes within the margin, has its
# low-threshold cells that drive one load swapped for their SLVT twins, one
# at a time along the path, for as long as the endpoint's hold stays above the
# margin at every corner. A twin has the same footprint and pins, so the wires
# stay as routed. The swaps are written as a list that the layout tool applies
# to its database.

source $::env(SETTINGS)
set flow_corners {slow typical fast}
set_thread_count $thread_count
source $root/flow/common/libraries.tcl
read_def $::env(TRIM_DEF)

set out_dir $::env(TRIM_DIR)
file mkdir $out_dir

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
write_spef $out_dir/$design.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$design.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------ helpers
set setup_goal [expr {[info exists trim_setup_margin] ? $trim_setup_margin : 2.0}]
set hold_goal  [expr {[info exists trim_hold_margin]  ? $trim_hold_margin  : 2.0}]
set path_limit [expr {[info exists trim_path_limit]   ? $trim_path_limit   : 3000}]

# Endpoint slack in ps, worst over the corners. The pin's slack property is
# used where it agrees with a path search on the first endpoint.
set ::slack_by_property 0
proc path_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc property_slack {pin side} {
  if {[catch {get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]} value]
      || ![string is double -strict $value]} {
    return ""
  }
  return $value
}
proc endpoint_slack {pin side} {
  if {$::slack_by_property} {
    return [property_slack $pin $side]
  }
  return [path_slack $pin $side]
}

proc write_swaps {file_name swaps} {
  set list_file [open $file_name w]
  puts $list_file "# instance\tfrom\tto (written by flow/common/trim.tcl)"
  foreach swap $swaps {
    puts $list_file [join $swap \t]
  }
  close $list_file
}

proc twin_of {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

proc load_count {inst} {
  set loads 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  return $loads
}

# ------------------------------------------------ input paths near the limit
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "trim: before, setup [format %.2f $before_setup] ps, hold [format %.2f $before_hold] ps"

set targets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_goal \
                    -from [all_inputs] -group_path_count $path_limit -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_top_level_port]} {
      continue
    }
    if {![$pin is_driver]} {
      continue
    }
    set name [get_full_name $inst]
    set master [get_name [$inst cell]]
    if {[twin_of $master] ne "" && [load_count $inst] == 1 && $name ni $cells} {
      lappend cells $name
    }
  }
  lappend targets [list $endpoint $cells]
}
puts "trim: [llength $targets] input endpoints within $setup_goal ps of setup"
if {[llength $targets]} {
  set probe [lindex $targets 0 0]
  set agree 1
  foreach side {max min} {
    set by_path [path_slack $probe $side]
    set by_property [property_slack $probe $side]
    puts "trim: $probe $side slack [format %.3f $by_path] ps by path, '$by_property' by property"
    if {$by_property eq "" || abs($by_property - $by_path) > 0.01} {
      set agree 0
    }
  }
  set ::slack_by_property $agree
}

# ------------------------------------------------ swaps
# A swap of a BUFx2 on these paths gave about 3.3 ps at SS and 1.3 ps of
# hold at FF. Each endpoint first takes as many swaps as that estimate asks,
# then gives back swaps while its hold is short of the margin, and takes more
# while setup is short and hold has room.
set step_estimate 3.3
set swaps {}
set met 0
set started [clock seconds]
proc swap_cell {name} {
  set inst [get_cells $name]
  set master [get_name [$inst cell]]
  set twin [twin_of $master]
  if {$twin eq ""} {
    return {}
  }
  replace_cell $inst $twin
  return [list $name $master $twin]
}
proc unswap_cell {swap} {
  lassign $swap name master twin
  replace_cell [get_cells $name] $master
}
# Hold of an endpoint and of every path through the swapped cells, since a
# chain of hold buffers behind one port can feed more than one register.
proc swapped_hold {endpoint done} {
  set worst [endpoint_slack $endpoint min]
  foreach swap $done {
    foreach pin [get_pins -of_objects [get_cells [lindex $swap 0]] -filter "direction == output"] {
      set value [property_slack [get_full_name $pin] min]
      if {$value ne "" && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
foreach target $targets {
  lassign $target endpoint cells
  set setup [endpoint_slack $endpoint max]
  if {$setup >= $setup_goal || ![llength $cells]} {
    if {$setup >= 0} {
      incr met
    }
    continue
  }
  set hold [endpoint_slack $endpoint min]
  set count [expr {int(ceil(($setup_goal - $setup) / $step_estimate))}]
  set count [expr {min($count, [llength $cells])}]
  set done {}
  foreach name [lrange $cells 0 [expr {$count - 1}]] {
    set swap [swap_cell $name]
    if {[llength $swap]} {
      lappend done $swap
    }
  }
  set hold [swapped_hold $endpoint $done]
  while {$hold < $hold_goal && [llength $done]} {
    unswap_cell [lindex $done end]
    set done [lrange $done 0 end-1]
    set hold [swapped_hold $endpoint $done]
  }
  set setup [endpoint_slack $endpoint max]
  set next [llength $done]
  while {$setup < $setup_goal && $next < [llength $cells] && $hold >= $hold_goal} {
    set swap [swap_cell [lindex $cells $next]]
    incr next
    if {![llength $swap]} {
      continue
    }
    set new_hold [swapped_hold $endpoint [concat $done [list $swap]]]
    if {$new_hold < $hold_goal} {
      unswap_cell $swap
      break
    }
    lappend done $swap
    set hold $new_hold
    set setup [endpoint_slack $endpoint max]
  }
  lappend swaps {*}$done
  if {$setup >= 0} {
    incr met
  }
}
# A cell can lie on the paths of more than one endpoint, so swaps that sit on
# a path now short of the hold margin are given back until none is left.
for {set round 0} {$round < 5} {incr round} {
  set swapped [dict create]
  foreach swap $swaps {
    dict set swapped [lindex $swap 0] $swap
  }
  set undone 0
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_goal -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[catch {$pin instance} inst] || $inst eq "NULL"} {
        continue
      }
      lappend names [get_full_name $inst]
    }
  }
  foreach name [lsort -unique $names] {
    if {[dict exists $swapped $name]} {
      unswap_cell [dict get $swapped $name]
      dict unset swapped $name
      incr undone
    }
  }
  set swaps [dict values $swapped]
  puts "trim: round $round gave back $undone swaps on paths short of the hold margin"
  if {!$undone} {
    break
  }
}
set met 0
foreach target $targets {
  if {[endpoint_slack [lindex $target 0] max] >= 0} {
    incr met
  }
}
puts "trim: input paths done in [expr {[clock seconds] - $started}] s, [llength $swaps] swaps, $met endpoints meet setup"
puts "trim: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_swaps $out_dir/swaps_inputs.tsv $swaps

# ------------------------------------------------ port registers clocked late
# Registers on port paths must lie within the window around the mean clock
# arrival at every corner. For each one beyond the window less the margin,
# the low-threshold cells of its clock path are swapped for their SLVT twins,
# from the register up, while every port register stays inside the window
# and the design's worst setup and hold slack do not fall below their goals.
set window [expr {[info exists trim_port_window] ? $trim_port_window : 41.65}]
set window_margin [expr {[info exists trim_window_margin] ? $trim_window_margin : 4.0}]

set port_registers {}
proc register_of {pin} {
  if {[catch {$pin instance} inst] || $inst eq "NULL"} {
    return ""
  }
  if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
    return ""
  }
  return [get_full_name $inst]
}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set register [register_of [$path_end pin]]
  if {$register ne ""} {
    dict set port_registers $register 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 64 -unique_paths_to_endpoint] {
  # A path's pins run from its end back to its start.
  foreach pin [lreverse [[$path_end path] pins]] {
    set register [register_of $pin]
    if {$register ne ""} {
      dict set port_registers $register 1
      break
    }
  }
}
puts "trim: [dict size $port_registers] port registers"

# {register {corner offset_ps}} of the port registers of one clock. The mean
# is taken once over all registers: a few swapped branches move it by far
# less than a picosecond.
proc port_offsets {clock means} {
  global port_registers
  set found {}
  foreach register [dict keys $port_registers] {
    set pin [get_pins -quiet $register/CLK]
    if {![llength $pin]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times $clock]} {
      continue
    }
    dict for {corner time} [dict get $times $clock] {
      dict set found $register $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  return $found
}

proc register_worst {offsets register} {
  set worst 0.0
  dict for {corner offset} [dict get $offsets $register] {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

proc worst_offset {offsets} {
  set worst 0.0
  set which ""
  dict for {register corners} $offsets {
    dict for {corner offset} $corners {
      if {abs($offset) > $worst} {
        set worst [expr {abs($offset)}]
        set which $register
      }
    }
  }
  return [list $worst $which]
}

# Clock cells between a register's clock pin and the root, leaf first
proc clock_cells_above {register} {
  set cells {}
  set pin [get_pins $register/CLK]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set inst [[lindex $driver 0] instance]
    lappend cells [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[sta::is_clock $input]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $cells
}

foreach clock_name {clk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set offsets [port_offsets $clock_name $means]
  lassign [worst_offset $offsets] worst register
  puts "trim: port registers of $clock_name within [format %.2f $worst] ps of the mean ($register), window $window ps"
  set tried {}
  while {$worst > $window - $window_margin} {
    set late 0
    dict for {corner offset} [dict get $offsets $register] {
      if {$offset > 0 && abs($offset) >= $worst - 0.01} {
        set late 1
      }
    }
    if {!$late} {
      puts "trim: $register is early; no swap makes its clock later"
      break
    }
    set done 0
    foreach name [clock_cells_above $register] {
      if {$name in $tried} {
        continue
      }
      lappend tried $name
      set inst [get_cells $name]
      set master [get_name [$inst cell]]
      set twin [twin_of $master]
      if {$twin eq ""} {
        continue
      }
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $inst $twin
      set new_offsets [port_offsets $clock_name $means]
      lassign [worst_offset $new_offsets] new_worst new_register
      set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set own_before [register_worst $offsets $register]
      set own_after  [register_worst $new_offsets $register]
      if {$own_after >= $own_before - 0.1 || $new_worst > $worst + 0.001
          || $setup < min($setup_before, $setup_goal) || $hold < min($hold_before, $hold_goal)} {
        replace_cell $inst $master
        continue
      }
      lappend swaps [list $name $master $twin]
      puts "trim: clock cell $name to $twin, $register [format %.2f $own_after] ps, port registers within [format %.2f $new_worst] ps"
      set offsets $new_offsets
      set worst $new_worst
      set register $new_register
      set done 1
      break
    }
    if {!$done} {
      puts "trim: no further swap on the clock path of $register"
      break
    }
  }
}

set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "trim: [llength $swaps] cells swapped, $met of [llength $targets] endpoints meet setup"
puts "trim: after, setup [format %.2f $after_setup] ps, hold [format %.2f $after_hold] ps"

write_swaps $out_dir/swaps.tsv $swaps
report_checks -path_delay max -group_path_count 5 -format end -digits 2
report_checks -path_delay min -group_path_count 5 -format end -digits 2
