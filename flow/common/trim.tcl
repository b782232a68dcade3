# ----------------------------------------------------------------------------
# trim.tcl : threshold-voltage swaps on the port paths of a routed level
# ----------------------------------------------------------------------------
# Run by OpenROAD on the routed DEF, with the slow, typical and fast corners
# loaded together and the wires extracted by OpenROAD with the platform's via
# resistances. The layout tool's own extraction gives the top's long clock
# wires less delay, so that hold on the ingress paths read 11 ps better there
# than in OpenROAD on run r23.
#
# Each input path (with trim_all_endpoints, each path) that misses setup,
# or comes within the margin, has its low-threshold cells that drive one
# load swapped for their SLVT twins, one
# at a time along the path, for as long as the endpoint's hold stays above the
# margin at every corner. A twin has the same footprint and pins, so the wires
# stay as routed. Port registers clocked beyond their window around the mean
# arrival then have the clock cells below their clock gate swapped in the same
# way. The swaps are written as a list that the layout tool applies to its
# database.

source $::env(SETTINGS)
set flow_corners {slow typical fast}
set session_def $::env(TRIM_DEF)
set session_dir $::env(TRIM_DIR)
set out_dir     $session_dir
source $root/flow/common/session.tcl

# ------------------------------------------------ helpers
set setup_goal [expr {[info exists trim_setup_margin] ? $trim_setup_margin : 2.0}]
set hold_goal  [expr {[info exists trim_hold_margin]  ? $trim_hold_margin  : 2.0}]
set path_limit [expr {[info exists trim_path_limit]   ? $trim_path_limit   : 3000}]

# Endpoint slack in ps, worst over the corners. The pin's slack property is
# used where it agrees with a path search on the first endpoint.
set ::slack_by_property 0
proc endpoint_slack {pin side} {
  if {$::slack_by_property} {
    return [property_slack $pin $side]
  }
  return [path_slack $pin $side]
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

# With trim_all_endpoints set, every path within the margin is a target,
# not only those from the inputs: run r26 left one path between two
# registers of the top 18.1 ps short, which no input swap reached.
# The swaps of one endpoint, and the capture registers that the pass swaps,
# change the clock leaves and the loads that other paths see: on run r27's
# layout, after one pass, 73 endpoints lay within the margin again, and a
# second pass took 56 more swaps. Each pass therefore takes the targets again
# from the design as swapped so far, until a pass adds no swap (trim_passes
# at most).
set swaps {}
set ::flop_done {}
set started [clock seconds]
set passes [expr {[info exists trim_passes] ? $trim_passes : 3}]
set all_targets {}
for {set pass 0} {$pass < $passes} {incr pass} {
set swaps_before [llength $swaps]
sta::find_timing_cmd 1
set target_from [expr {[info exists trim_all_endpoints] && $trim_all_endpoints ? {} : [list -from [all_inputs]]}]
set targets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_goal \
                    {*}$target_from -group_path_count $path_limit -endpoint_path_count 1] {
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
puts "trim: [llength $targets] endpoints within $setup_goal ps of setup"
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
set met 0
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
# ------------------------------------------------ capture registers
# Registers that capture input paths still short of the setup goal take their
# SLVT twin, whose setup time is shorter (3.2 ps at SS on the worst ingress
# register of run r24, for 0.2 ps of hold), where hold at the register and on
# the paths that it launches stays above the margin.
set flop_swaps 0
foreach target $targets {
  set endpoint [lindex $target 0]
  if {[endpoint_slack $endpoint max] >= $setup_goal} {
    continue
  }
  set inst [lindex [get_cells -of_objects [get_pins $endpoint]] 0]
  set name [get_full_name $inst]
  if {[dict exists $::flop_done $name]} {
    continue
  }
  dict set ::flop_done $name 1
  set swap [swap_cell $name]
  if {![llength $swap]} {
    continue
  }
  if {[swapped_hold $endpoint [list $swap]] < $hold_goal} {
    unswap_cell $swap
    continue
  }
  lappend swaps $swap
  incr flop_swaps
}
puts "trim: $flop_swaps capture registers swapped"
# A swapped register loads its clock leaf differently, which moves the other
# registers on that leaf, so the graph is timed again in full (the worst slack
# read incrementally after these swaps was found wrong) and swapped registers
# on the clock net of any endpoint short of the hold margin are given back.
proc clock_net_of {register} {
  set pin [get_pins -quiet $register/CLK]
  if {![llength $pin]} {
    return ""
  }
  return [get_full_name [get_nets -of_objects $pin]]
}
set hold_floor [expr {min($hold_goal, $before_hold)}]
for {set round 0} {$round < 5} {incr round} {
  sta::find_timing_cmd 1
  set short_nets {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 2000 -endpoint_path_count 1] {
    set net [clock_net_of [get_full_name [[$path_end pin] instance]]]
    if {$net ne ""} {
      dict set short_nets $net 1
    }
  }
  set kept {}
  set undone 0
  foreach swap $swaps {
    if {[dict exists $::flop_done [lindex $swap 0]] && [dict exists $short_nets [clock_net_of [lindex $swap 0]]]} {
      unswap_cell $swap
      incr undone
    } else {
      lappend kept $swap
    }
  }
  set swaps $kept
  puts "trim: round $round gave back $undone capture registers on clock nets of endpoints short of [format %.2f $hold_floor] ps of hold"
  if {!$undone} {
    break
  }
}

  lappend all_targets {*}$targets
  puts "trim: pass $pass, [llength $targets] endpoints within $setup_goal ps, [expr {[llength $swaps] - $swaps_before}] swaps added"
  if {![llength $targets] || [llength $swaps] == $swaps_before} {
    break
  }
}

set met 0
set counted [dict create]
foreach target $all_targets {
  set endpoint [lindex $target 0]
  if {[dict exists $counted $endpoint]} {
    continue
  }
  dict set counted $endpoint 1
  if {[endpoint_slack $endpoint max] >= 0} {
    incr met
  }
}
puts "trim: input paths done in [expr {[clock seconds] - $started}] s, [llength $swaps] swaps, $met of [dict size $counted] endpoints meet setup"
puts "trim: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_swaps $out_dir/swaps_inputs.tsv $swaps

# ------------------------------------------------ port registers clocked late
# Registers on port paths must lie within the window around the mean clock
# arrival at every corner. The clock cells below the nearest clock gate of
# each port register beyond the window less the margin are candidates for
# their SLVT twins. Each round tries every candidate, keeps the one that most
# reduces the port registers' excess over the window less the margin, and
# keeps it only while the design's worst setup and hold slack stay at or
# above their goals (or their values before, where those are lower) and the
# total negative setup slack grows by no more than 0.5 ps.
set window [expr {[info exists trim_port_window] ? $trim_port_window : 41.65}]
set window_margin [expr {[info exists trim_window_margin] ? $trim_window_margin : 4.0}]
set limit [expr {$window - $window_margin}]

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

# {register {corner offset_ps}} of the port registers of one clock, against
# means taken over all of the clock's registers.
proc port_offsets {clock means} {
  global port_registers
  # Arrivals are read from the graph, so they are brought up to date first.
  sta::find_timing_cmd 0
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

# {worst register excess}: the largest offset, its register, and the sum over
# registers and corners of what lies beyond the limit.
proc offset_summary {offsets limit} {
  set worst 0.0
  set which ""
  set excess 0.0
  dict for {register corners} $offsets {
    dict for {corner offset} $corners {
      set size [expr {abs($offset)}]
      if {$size > $worst} {
        set worst $size
        set which $register
      }
      if {$size > $limit} {
        set excess [expr {$excess + $size - $limit}]
      }
    }
  }
  return [list $worst $which $excess]
}

# Clock cells between a register's clock pin and its nearest clock gate, the
# gate included, leaf first. Cells above the gate drive large parts of the
# tree, whose swap would move the mean.
proc gated_clock_cells {register} {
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
    if {[regexp {^ICG} [get_property $inst ref_name]]} {
      return $cells
    }
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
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
  # No gate above this register: none of its clock cells is a candidate.
  return {}
}

set clock_started [clock seconds]
foreach clock_name {clk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set offsets [port_offsets $clock_name $means]
  lassign [offset_summary $offsets $limit] worst register excess
  puts "trim: port registers of $clock_name within [format %.2f $worst] ps of the mean ($register), window $window ps, [format %.1f $excess] ps beyond [format %.2f $limit] ps"
  set candidates {}
  dict for {reg corners} $offsets {
    if {[register_worst $offsets $reg] > $limit} {
      foreach name [gated_clock_cells $reg] {
        if {[twin_of [get_name [[get_cells $name] cell]]] ne "" && $name ni $candidates} {
          lappend candidates $name
        }
      }
    }
  }
  puts "trim: [llength $candidates] clock cells below the gates of the registers beyond the limit"
  set rejected {}
  while {$excess > 0.0} {
    set best ""
    set best_excess $excess
    foreach name $candidates {
      if {$name in $rejected} {
        continue
      }
      set inst [get_cells $name]
      set master [get_name [$inst cell]]
      replace_cell $inst [twin_of $master]
      lassign [offset_summary [port_offsets $clock_name $means] $limit] new_worst new_register new_excess
      replace_cell $inst $master
      if {$new_excess < $best_excess - 0.1 && $new_worst <= $worst + 0.05} {
        set best $name
        set best_excess $new_excess
      }
    }
    if {$best eq ""} {
      puts "trim: no further clock swap reduces the excess"
      break
    }
    # The design is timed in full around each kept swap, not incrementally.
    sta::find_timing_cmd 1
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns_before   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set inst [get_cells $best]
    set master [get_name [$inst cell]]
    set twin [twin_of $master]
    replace_cell $inst $twin
    sta::find_timing_cmd 1
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    if {$setup < min($setup_before, $setup_goal) || $hold < min($hold_before, $hold_goal)
        || $tns < $tns_before - 0.5} {
      replace_cell $inst $master
      lappend rejected $best
      puts "trim: clock cell $best kept as $master: setup [format %.2f $setup], hold [format %.2f $hold], total [format %.1f $tns] ps"
      continue
    }
    lappend swaps [list $best $master $twin]
    lappend rejected $best
    set offsets [port_offsets $clock_name $means]
    lassign [offset_summary $offsets $limit] worst register excess
    puts "trim: clock cell $best to $twin, port registers within [format %.2f $worst] ps ($register), [format %.1f $excess] ps beyond the limit"
  }
  lassign [::clock_arrival::measure $clock_name] name pins means
  lassign [offset_summary [port_offsets $clock_name $means] $limit] worst register excess
  puts "trim: clock step done in [expr {[clock seconds] - $clock_started}] s; against the new means, port registers within [format %.2f $worst] ps ($register)"
}

sta::find_timing_cmd 1
set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "trim: [llength $swaps] cells swapped, $met of [dict size $counted] endpoints meet setup"
puts "trim: after, setup [format %.2f $after_setup] ps, hold [format %.2f $after_hold] ps"

write_swaps $out_dir/swaps.tsv $swaps
report_checks -path_delay max -group_path_count 5 -format end -digits 2
report_checks -path_delay min -group_path_count 5 -format end -digits 2
