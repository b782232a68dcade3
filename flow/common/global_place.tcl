# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/scan.odb
source $root/flow/common/open_stage.tcl

global_placement -timing_driven -density $place_density

# ------------------------------------------------ report and save
estimate_parasitics -placement
write_stage_report global_place
save_stage global_place
