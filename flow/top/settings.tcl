# ----------------------------------------------------------------------------
# settings.tcl : top-level layout settings by flow stage
# ----------------------------------------------------------------------------

# ------------------------------------------------ design
set design        amf_top
set level         top
set root          [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$design"}]
set netlist       [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/$design/synth/$design.v"}]
set sdc_file      [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/$design.func.sdc"}]
set thread_count  4

# ------------------------------------------------ libraries
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
# The netlist is mapped to LVT and SLVT, and repair keeps to them.
set vt_flavors    {L SL}
set macro_masters {}
set corner        [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set slice_cell    amf_slice
set slice_dir     [expr {[info exists ::env(SLICE_ABSTRACT)] ? $::env(SLICE_ABSTRACT) : "$root/build/amf_slice/abstract"}]
set block_lefs    [list $slice_dir/$slice_cell.lef]
set block_libs(slow)    [list $slice_dir/${slice_cell}_SS.lib]
set block_libs(typical) [list $slice_dir/${slice_cell}_TT.lib]
set block_libs(fast)    [list $slice_dir/${slice_cell}_FF.lib]

# Bars as in the platform, since the x1p and xp cells crowd the pins, and
# flops without a scan twin must not come back through repair.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ------------------------------------------------ floorplan
# Lengths in um. floorplan.tcl derives the outline from these and from the
# slice master's size. The register band is the outer part of each strip,
# which holds the port registers.
set site          asap7sc7p5t
set site_width    0.054
set row_height    0.27
set core_margin   1.08
set strip_width   10.0
set register_band 6.0
set slice_halo    2.0
set spine_min     60.0
set channel       12.0
set end_margin    12.0
set aspect_ratio  1.5
set slice_grid_y  0.192

# Units held in regions in the middle of the spine, by instance name
set spine_units {
  region_table   {u_reg_file.g_region*}
}
set unit_fill     0.5

# ------------------------------------------------ pins
set edge_layers   {M4 M6}
set end_layers    {M5}
set pin_step      0.096

# ------------------------------------------------ taps
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25

# ------------------------------------------------ power grid
set bump_pitch    50.0
set bump_offset   25.0
set bump_pad      16.0
set rail_width    0.018
set m7_width      0.544
set m7_pitch      10.24
set m7_offset     1.0
set m8_width      1.6
set m8_pitch      10.0
set m8_offset     2.0
set m9_width      1.6
set m9_straps     4
set m9_step       4.0

# The deck wants 45 nm between V6 cuts, and pdngen packs them at 34 nm.
set v6_cut_pitch  0.078
set v8_cut_pitch  0.114

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ------------------------------------------------ scan
set scan_enable_port  scan_en
set test_enable_ports {scan_en test_mode}
set scan_exempt       {u_core_reset.* u_bridge_reset.*}
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tie_low_cell      TIELOx1_ASAP7_75t_L
set tie_low_pin       L

# ------------------------------------------------ routing
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}

# ------------------------------------------------ placement
set place_density     0.60
