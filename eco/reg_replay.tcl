# ----------------------------------------------------------------------------
# reg_replay.tcl : served flag of the register file, on the routed top
# ----------------------------------------------------------------------------
# The gates of eco/reg_replay.patch, added to the routed top of the frozen
# design. The register file gains the flip-flop served, which has no core
# reset and is cleared when the synchronized request falls:
#
#   served  <= request_sync & (served | started & rst_n)
#   access   = started & !served
#   start    = request_sync & !started & !served
#   done    <= rst_n & (started | served)
#
# The flip-flop is a scan flip-flop, put into the clk chain of the done
# flip-flop just ahead of it, and the chain table gains its row. Every other
# cell keeps its place and its wires. Fill is taken out and put back, and
# only the nets on the new and rewired pins are routed again.

source $::env(SETTINGS)
set input_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $root/flow/common/open_stage.tcl
set block [ord::get_db_block]

proc must_find {kind name} {
  global block
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "reg_replay: no $kind $name in the start database"
  }
  return $object
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "reg_replay: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "reg_replay: the start database differs from the frozen design: $message"
  }
}

# ------------------------------------------------ find the handshake
# The start database is the frozen design's final layout. Each net is found
# from the registers and checked against the function it must carry.
set done_flop    [must_find inst {u_reg_file.done$_DFF_P_}]
set started_flop [must_find inst {u_reg_file.started$_DFF_P_}]
set request_flop [must_find inst {u_reg_file.u_request_sync.q$_DFF_P_}]
set copy_gate    [must_find inst {u_reg_file.u_copy_gate.u_cell}]

set done_bar    [pin_net $done_flop QN]
set started_bar [pin_net $started_flop QN]
set request_bar [pin_net $request_flop QN]
set clock_net   [pin_net $done_flop CLK]
expect {[pin_net $started_flop CLK] eq $clock_net} "started and done on different clock nets"

# done's scan input, driven by the flip-flop ahead of it in its chain
expect {[string match SDFH* [master_of $done_flop]]} "done is no scan flip-flop"
set chain_in     [pin_net $done_flop SI]
set scan_enable  [pin_net $done_flop SE]
set chain_driver [$chain_in getFirstOutput]
expect {$chain_driver ne "NULL" && [[$chain_driver getMTerm] getName] eq "QN"} \
  "done's scan input is not driven by a flip-flop"
set chain_driver [[$chain_driver getInst] getName]

# done <= started & rst_n, by an AND2 whose other input is the core reset
set done_and [[pin_net $done_flop D] getFirstOutput]
expect {[string match AND2* [master_of [$done_and getInst]]]} "the driver of done/D is no AND2"
set done_and [$done_and getInst]
set started_net [pin_net $done_and A]
set reset_net   [pin_net $done_and B]
set started_inv [[$started_net getFirstOutput] getInst]
expect {[string match INV* [master_of $started_inv]] && [pin_net $started_inv A] eq $started_bar} \
  "done/D does not come from started"

# access = started & !done, by an AND2 on done/QN
set access_and ""
foreach iterm [$done_bar getITerms] {
  set inst [$iterm getInst]
  if {[string match AND2* [master_of $inst]] && [pin_net $inst B] eq $started_net
      && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
    set access_and $inst
  }
}
expect {$access_and ne ""} "no AND2 of started and done/QN"

# start = !(request_bar | started), by the NOR2 on the copy gate's enable
set start_nor [[pin_net $copy_gate ENA] getFirstOutput]
expect {[string match NOR2* [master_of [$start_nor getInst]]]} "the copy gate's enable is no NOR2"
set start_nor [$start_nor getInst]
expect {[pin_net $start_nor A] eq $request_bar && [pin_net $start_nor B] eq $started_net} \
  "the copy gate's enable is not request_sync & !started"

puts "reg_replay: done [$done_flop getName], access [$access_and getName], start [$start_nor getName],\
  reset net [$reset_net getName]"

# ------------------------------------------------ chain table
# The served row goes in ahead of done's, and the rows behind it move on
# by one. The row ahead must be the flip-flop that drives done's scan input.
set table_in  [open $::env(ECO_START_CHAINS)]
set rows      [split [string trimright [read $table_in] "\n"] "\n"]
close $table_in
set done_row  [lsearch -regexp $rows "^\\d+\t\\d+\tflop\t[string map {$ \\$ . \\.} [$done_flop getName]]\t"]
expect {$done_row > 1} "done is not on a chain of the chain table"
lassign [split [lindex $rows $done_row] "\t"] done_chain done_position
lassign [split [lindex $rows [expr {$done_row - 1}]] "\t"] ahead_chain ahead_position ahead_kind ahead_name
expect {$ahead_chain eq $done_chain && [string map {\\ {}} $ahead_name] eq $chain_driver} \
  "the chain table does not put $chain_driver ahead of done"

# ------------------------------------------------ room for the new cells
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# ------------------------------------------------ new cells
# Placed at the done flip-flop and legalised into the nearest free sites
set origin [$done_flop getLocation]
set added {}
proc add_cell {master_name name} {
  global block origin added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "reg_replay: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}
proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set served_bar     [add_net u_reg_file.served_bar]
set served_next    [add_net u_reg_file.served_next]
set started_served [add_net u_reg_file.started_or_served]
set started_reset  [add_net u_reg_file.started_reset_bar]
set served_hold    [add_net u_reg_file.served_hold_bar]

# The flip-flop takes the place of done/QN at the head of the region
# table's write enables, so it is the scan twin of done's size and flavour.
set served_flop [add_cell SDFHx2_ASAP7_75t_SL {u_reg_file.served$_DFF_P_}]
join_pin $served_flop CLK $clock_net
join_pin $served_flop D   $served_next
join_pin $served_flop QN  $served_bar
join_pin $served_flop SE  $scan_enable
join_pin $served_flop SI  $chain_in

# started | served
set cell [add_cell NAND2xp5_ASAP7_75t_L u_reg_file.eco_started_or_served]
join_pin $cell A $started_bar
join_pin $cell B $served_bar
join_pin $cell Y $started_served

# !(started & rst_n)
set cell [add_cell NAND2xp5_ASAP7_75t_L u_reg_file.eco_started_reset]
join_pin $cell A $started_net
join_pin $cell B $reset_net
join_pin $cell Y $started_reset

# !(served | started & rst_n)
set cell [add_cell AND2x2_ASAP7_75t_L u_reg_file.eco_served_hold]
join_pin $cell A $served_bar
join_pin $cell B $started_reset
join_pin $cell Y $served_hold

# request_sync & (served | started & rst_n)
set cell [add_cell NOR2xp33_ASAP7_75t_L u_reg_file.eco_served_next]
join_pin $cell A $request_bar
join_pin $cell B $served_hold
join_pin $cell Y $served_next

# ------------------------------------------------ rewired pins
join_pin $access_and A $served_bar
join_pin $start_nor  B $started_served
join_pin $done_and   A $started_served
join_pin $done_flop  SI $served_bar

# ------------------------------------------------ place and route
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched {}
foreach inst [concat $added [list $access_and $start_nor $done_and]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/reg_replay_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose
set faults [finish_route]
puts "reg_replay: $faults routing markers left"
set opens [check_wiring]
puts "reg_replay: $opens wiring faults"
puts "reg_replay: [llength $added] cells added, [llength [lsort -unique $touched]] nets routed again"
foreach inst $added {
  puts "reg_replay: [$inst getName] [master_of $inst] at [$inst getLocation]"
}

# ------------------------------------------------ chain table with the served row
set table_out [open $build_dir/reports/scan_chains.tsv w]
foreach row [lrange $rows 0 [expr {$done_row - 1}]] {
  puts $table_out $row
}
puts $table_out [join [list $done_chain $done_position flop [$served_flop getName] {}] "\t"]
foreach row [lrange $rows $done_row end] {
  lassign [split $row "\t"] chain position kind name pin
  if {$chain eq $done_chain} {
    set row [join [list $chain [expr {$position + 1}] $kind $name $pin] "\t"]
  }
  puts $table_out $row
}
close $table_out
puts "reg_replay: [$served_flop getName] on chain $done_chain at position $done_position, behind $chain_driver"

# ------------------------------------------------ report
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_stage_report final

# ------------------------------------------------ hand-off files
set final_dir $build_dir/final
file mkdir $final_dir
save_stage final
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v
set gds_cells {}
foreach vt $lef_flavors {
  lappend gds_cells $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend gds_cells {*}$block_gds
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $gds_cells -allow_empty $gds_allow_empty \
  $final_dir/$design.gds
