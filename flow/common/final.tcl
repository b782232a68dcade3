# ----------------------------------------------------------------------------
# final.tcl : repair on extracted wires, fill and hand-off files
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/eco.odb
set ::clock_tree_built 1
source $root/flow/common/open_stage.tcl
free_test_enables

# ------------------------------------------------ repair on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin

# ------------------------------------------------ larger drivers by the timing tool
# The layout tool reads the top's long wires faster than sign-off does, so
# its repair leaves paths short: on run r27 it read an input path 22.7 ps
# inside setup that sign-off read 2.8 ps short. The timing tool of the
# threshold swaps reads the routed layout and lists larger buffers and
# inverters for the paths within sizing_setup_margin of setup
# (flow/common/sizing.tcl); only those cells are legalised, and their nets
# are routed again ahead of fill.
source $root/flow/common/swap_list.tcl
if {[info exists sizing_setup_margin]} {
  set sizing_dir $build_dir/sizing
  file delete -force $sizing_dir
  file mkdir $sizing_dir
  write_def $sizing_dir/$design.def
  exec env SIZING_DEF=$sizing_dir/$design.def SIZING_DIR=$sizing_dir \
    {*}$::env(TIMING_TOOL) $root/flow/common/sizing.tcl >& $build_dir/logs/sizing.log
  set resized [resize_cells $sizing_dir/sizes.tsv final $build_dir/reports/sizing_drc.rpt]
  puts "final: $resized cells resized for the timing tool's setup reading"
}

# ------------------------------------------------ fill
filler_placement $filler_cells
global_connect
check_placement -verbose
set faults [finish_route]
puts "final: $faults routing markers left"
set opens [check_wiring]
puts "final: $opens wiring faults"

# ------------------------------------------------ threshold swaps on port paths
# The timing tool reads the filled layout with its own extraction and lists
# SLVT twins for cells on the input paths near the setup limit and on the
# clock paths of port registers beyond their window (flow/common/trim.tcl).
# A twin has the cell's footprint and pins, so no wire changes.
if {[info exists trim_port_paths] && $trim_port_paths} {
  save_stage filled
  set trim_dir $build_dir/trim
  file delete -force $trim_dir
  file mkdir $trim_dir
  exec env TRIM_DEF=$build_dir/db/filled.def TRIM_DIR=$trim_dir \
    {*}$::env(TIMING_TOOL) $root/flow/common/trim.tcl >& $build_dir/logs/trim.log
  set swapped [llength [apply_swap_list $trim_dir/swaps.tsv final]]
  puts "final: $swapped cells swapped for their SLVT twins"
}

# ------------------------------------------------ report
extract_parasitics -for_timing
write_stage_report final
report_clock_skew -digits 1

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
