# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the slice or the top
# ----------------------------------------------------------------------------

# ------------------------------------------------ arguments
# Words: the level, the output folder, then sources. Words that end in .lib
# and .lef are views of hardened blocks, and one that ends in .def is a
# floorplan of the level.
lassign $argv level out_dir
set sources    {}
set block_libs {}
set block_lefs {}
set floorplan  ""
foreach word [lrange $argv 2 end] {
  switch -glob -- $word {
    *.lib   { lappend block_libs $word }
    *.lef   { lappend block_lefs $word }
    *.def   { set floorplan $word }
    default { lappend sources $word }
  }
}
file mkdir $out_dir $out_dir/reports

set_thread_count 4

# ------------------------------------------------ libraries
# Standard cells come first, since the first library sets the time unit (ps)
# and the memories' views are in ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

set memories {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# ------------------------------------------------ floorplan
# With a floorplan, wires are estimated from the die, its pins and its
# placed macros, so that paths between the partitions and the spine count
# their length.
if {$floorplan ne ""} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $lef_dir/$memory.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $floorplan
}

# ------------------------------------------------ cell bars
# The layout swaps DFFHQN for the scan flip-flop SDFH, so no other flip-flop
# may appear but the reset synchronizers' DFFASRHQN. The x1p and xp cells
# crowd the pins, as in the platform's own bars.
set_dont_use {DFFHQx4* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------ design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay apart only in name, so that cells are counted by unit.
set_keep_hierarchy -all -across

# ------------------------------------------------ sources
# Without its timing view the slice stands as a black box in the top.
if {$level eq "amf_top" && ![llength $block_libs]} {
  read_rtl -top amf_top -blackbox amf_slice {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
link_design

# A clock gate whose enable the text holds on would go without this.
set gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {[llength $master] && [string match ICG* [get_name $master]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

# ------------------------------------------------ constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the registers' mean clock arrival, so the estimate
# of the tree must not move them.
set_clock_latency 0 [all_clocks]

# ------------------------------------------------ synthesis
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------ results
write_netlist -flat -paths $out_dir/$level.v

report_results                   > $out_dir/reports/results.txt
report_cell_usage                > $out_dir/reports/cells_by_unit.txt
report_cell_usage -flat          > $out_dir/reports/cells.txt
report_estimate -path_count 4    > $out_dir/reports/estimate.txt
report_checks -path_count 10     > $out_dir/reports/paths.txt
report_checks -path_count 10 -format end > $out_dir/reports/endpoints.txt

# ------------------------------------------------ cells by unit
# Each module's own cells, times the places where it stands. Variants of
# one module ($1, $v1, and __hash for a set of parameters) count as one unit.
set own      [dict create]
set children [dict create]
set module   ""
set channel  [open $out_dir/reports/cells_by_unit.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    if {$module ne "design hierarchy"} {
      dict set children $module {}
    }
  } elseif {$module eq "design hierarchy"} {
    continue
  } elseif {[regexp {^\s+(\d+)\s+[\d.]+ cells$} $line -> count]} {
    dict set own $module $count
  } elseif {[regexp {^\s+(\d+)\s+-\s{3,}(\S+)$} $line -> count child]} {
    dict lappend children $module $child $count
  }
}
close $channel

proc count_places {children module places result} {
  upvar $result total
  dict incr total $module $places
  foreach {child count} [dict get $children $module] {
    count_places $children $child [expr {$places * $count}] total
  }
}
set places [dict create]
count_places $children $level 1 places

set units       [dict create]
set unit_places [dict create]
dict for {module count} $places {
  regsub {(\$|__).*$} $module {} unit
  dict incr units       $unit [expr {$count * [dict get $own $module]}]
  dict incr unit_places $unit $count
}

set total   0
set channel [open $out_dir/reports/units.txt w]
puts $channel [format "%-24s %8s %10s" unit places cells]
foreach unit [lsort [dict keys $units]] {
  puts $channel [format "%-24s %8d %10d" $unit [dict get $unit_places $unit] [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $channel [format "%-24s %8s %10d" total "" $total]
close $channel

# ------------------------------------------------ threshold share
set counts [dict create lvt 0 slvt 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts lvt
  } else {
    dict incr counts other
  }
}

set logic   [expr {[dict get $counts lvt] + [dict get $counts slvt]}]
set channel [open $out_dir/reports/threshold.txt w]
dict for {kind count} $counts {
  puts $channel [format "%-6s %8d" $kind $count]
}
puts $channel [format "%-6s %8.1f %%" share [expr {100.0 * [dict get $counts slvt] / max($logic, 1)}]]
close $channel
