# ----------------------------------------------------------------------------
# abstract.tcl : LEF and one corner's timing view of a placed level
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/place.odb

set_thread_count $thread_count
source $root/flow/common/libraries.tcl
read_db $input_db

# ------------------------------------------------ constraints
# The view is written from a copy of the constraints without the port
# drivers, which would otherwise be counted into every arc of the view.
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
set source [open $sdc_file r]
set lines  [split [read $source] \n]
close $source
set view_sdc $abstract_dir/$design.view.sdc
set copy [open $view_sdc w]
set dropping 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    puts $copy $line
  }
  if {![string match {*\\} $line]} {
    set dropping 0
  }
}
close $copy

set sdc_file $view_sdc
source $root/flow/common/timing.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ------------------------------------------------ views
set corner_code [dict get {slow SS fast FF typical TT} $corner]
write_timing_model -library_name ${design}_$corner_code $abstract_dir/${design}_$corner_code.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
