# ----------------------------------------------------------------------------
# check_floorplan_m7_settings.tcl : slice settings that route signals on M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow slice settings.tcl]
set signal_layers {M2 M7}
