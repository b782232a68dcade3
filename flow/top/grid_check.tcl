# ----------------------------------------------------------------------------
# grid_check.tcl : supply connectivity of the placed top
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/place.odb
source $root/flow/common/open_stage.tcl

# Every placed cell now hangs on the rails, so the check runs in full.
file mkdir $build_dir/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_place_$net.rpt
}
puts "grid: VDD and VSS connected at placement"
