# ----------------------------------------------------------------------------
# open_stage.tcl : load the previous stage's database for timing
# ----------------------------------------------------------------------------

set_thread_count $thread_count
source $root/flow/common/libraries.tcl
read_db $input_db
source $root/flow/common/timing.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $root/flow/common/reports.tcl
