# ----------------------------------------------------------------------------
# sizing.tcl : larger drivers on the paths near the setup limit
# ----------------------------------------------------------------------------
# Run by OpenROAD at the final stage on the routed DEF, after the layout
# tool's repair and ahead of fill, with the slow and the fast corner loaded
# together and the wires extracted as for the threshold swaps
# (flow/common/session.tcl). On run r27 the layout tool read the input path
# hm0_rsp_valid to u_hm0_response.write_point[0] 22.7 ps inside setup,
# where OpenROAD read -4.1 ps and sign-off -2.8 ps: the path crosses 130 um
# of the spine twice, and the stages of its two long wires, each driven by a
# BUFx4, took 31 ps more in sign-off than in the layout tool. Every cell on
# it was SLVT already, so the threshold swaps had nothing to give.
#
# Each endpoint within sizing_setup_margin of setup has the buffers and
# inverters of its data path, outside the clock network, tried one at a
# time at each of the next larger sizes of the same threshold flavour; a
# size is kept where the endpoint gains over 0.2 ps and the hold of every
# path through the cell stays at sizing_hold_margin or more at both corners.
# The wires stay as extracted, so the figures are estimates. The list is
# kept only where the design's worst and total setup slack gain and hold
# stays above the margin; the layout tool applies it, legalises the resized
# cells alone and routes their nets again.

source $::env(SETTINGS)
set flow_corners {slow fast}
set session_def $::env(SIZING_DEF)
set session_dir $::env(SIZING_DIR)
source $root/flow/common/session.tcl

set setup_goal [expr {[info exists sizing_setup_margin] ? $sizing_setup_margin : 3.0}]
set hold_goal  [expr {[info exists sizing_hold_margin]  ? $sizing_hold_margin  : 5.0}]
set path_limit [expr {[info exists sizing_path_limit]   ? $sizing_path_limit   : 500}]
set size_steps [expr {[info exists sizing_steps]        ? $sizing_steps        : 3}]

# The next larger sizes of a buffer or inverter in its own flavour, smallest
# first, without the cells that the flow does not use.
proc larger_sizes {master} {
  global dont_use size_steps
  if {![regexp {^(BUF|INV)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master -> kind flavour]} {
    return {}
  }
  set own [get_property [lindex [get_lib_cells */$master] 0] area]
  set sizes {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set area [get_property $cell area]
    if {!$barred && $area > $own} {
      lappend sizes [list $area $name]
    }
  }
  set names {}
  foreach entry [lrange [lsort -real -index 0 [lsort -unique $sizes]] 0 [expr {$size_steps - 1}]] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Worst hold slack in ps of the paths through a cell's outputs.
proc cell_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [property_slack [get_full_name $pin] min]
    if {$value ne "" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set before_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "sizing: before, setup [format %.2f $before_setup] ps (total [format %.1f $before_tns]), hold [format %.2f $before_hold] ps"

set targets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_goal \
                    -group_path_count $path_limit -endpoint_path_count 1] {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_top_level_port] || ![$pin is_driver] || [sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $inst]
    if {[llength [larger_sizes [get_name [$inst cell]]]] && $name ni $drivers} {
      lappend drivers $name
    }
  }
  lappend targets [list [get_full_name [$path_end pin]] $drivers]
}
puts "sizing: [llength $targets] endpoints within $setup_goal ps of setup"

set changes {}
set changed [dict create]
set met 0
foreach target $targets {
  lassign $target endpoint drivers
  set setup [path_slack $endpoint max]
  foreach name $drivers {
    if {$setup >= $setup_goal} {
      break
    }
    if {[dict exists $changed $name]} {
      continue
    }
    set inst [get_cells $name]
    set master [get_name [$inst cell]]
    set best ""
    set best_setup $setup
    foreach size [larger_sizes $master] {
      replace_cell $inst $size
      set new_setup [path_slack $endpoint max]
      if {$new_setup > $best_setup + 0.2 && [cell_hold $inst] >= $hold_goal} {
        set best $size
        set best_setup $new_setup
      }
    }
    replace_cell $inst [expr {$best eq "" ? $master : $best}]
    if {$best ne ""} {
      dict set changed $name 1
      lappend changes [list $name $master $best]
      puts "sizing: $name $master to $best, $endpoint [format %.2f $setup] to [format %.2f $best_setup] ps"
      set setup $best_setup
    }
  }
  if {$setup >= 0} {
    incr met
  }
}

# A larger cell loads its own driver more, which slows the other paths
# through that driver: the list is kept only where the design as a whole
# gains, and the design is timed in full to judge it.
sta::find_timing_cmd 1
set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set after_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "sizing: [llength $changes] cells resized, $met of [llength $targets] endpoints meet setup"
puts "sizing: after, setup [format %.2f $after_setup] ps (total [format %.1f $after_tns]), hold [format %.2f $after_hold] ps"
if {[llength $changes] && ($after_setup < $before_setup || $after_tns < $before_tns
                           || $after_hold < min($before_hold, $hold_goal))} {
  puts "sizing: the design as a whole does not gain, so no cell is resized"
  set changes {}
}
write_swaps $session_dir/sizes.tsv $changes
