# ----------------------------------------------------------------------------
# settings.tcl : slice partition settings by flow stage
# ----------------------------------------------------------------------------

# ------------------------------------------------ design
set design        amf_slice
set level         slice
set root          [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$design"}]
set netlist       [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file      [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/$design.func.sdc"}]
set thread_count  4

# ------------------------------------------------ libraries
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set vt_flavors    {R L SL}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
set block_lefs    {}
set flow_corners  {slow fast}

# Bars as in the platform, since the x1p and xp cells crowd the pins. Flops
# without a scan twin must not come back through repair, and clock gates come
# from synthesis alone.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ------------------------------------------------ floorplan
# Lengths in um. The aspect (height over width) is that of the first
# estimate, 114 by 125 um. The channel between macro columns holds a keep-out
# on each side and rows for the hold buffers of the macro inputs.
set site              asap7sc7p5t
set start_utilization 0.63
set aspect_ratio      0.912
set core_margin       1.08
set macro_orientation MY
set macro_halo        {1.08 1.08}
set macro_channel     6.48
set regfile_gap       2.16
# The lowest pins of a macro lie 48 nm above its edge, too near the M4
# obstruction of a macro abutted below, so stacked macros stand apart.
set macro_stack_gap   1.08
set placement_grid    0.108
set macro_track_pitch 0.048

# ------------------------------------------------ pins
set pin_layers        {M4 M6}
set clock_port        clk
set clock_pin_layer   M6
set pin_corner_space  2.16
set pin_group_gap     1.08

# ------------------------------------------------ taps
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ------------------------------------------------ power grid
# The first routed slice dropped 4.7% at the register files, whose current
# left through single M5 to M6 vias. Wider macro straps give more cuts, and
# M6 straps at half the pitch give more joins to M5.
set supply_pin_layer  M6
set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          10.8
set m5_offset         2.7
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         2.7
set macro_m5_width    0.312
set macro_m5_spacing  0.072
set macro_m5_pitch    2.16
set macro_m5_offset   0.54
# Least M4 over the V4 cuts of a redrawn via (rule V4.M4.EN.1).
set m4_via_enclosure 0.011

# ------------------------------------------------ scan
set scan_enable_port  scan_en
set test_enable_ports {scan_en test_mode}
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exempt       {}
set tie_low_cell      TIELOx1_ASAP7_75t_R
set tie_low_pin       L

# Four chains of the slice's one clock, stitched in bands of 20 rows. A
# synchronizer's first stage never ends a chain.
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chains        {clk {0 1 2 3}}
set scan_block_chains  {}
set scan_band          5.4
set scan_no_chain_end  {*_sync.meta*}

# ------------------------------------------------ clock tree
# Times in ps. The skew bound keeps the port registers within the sign-off
# window around the mean arrival, and the slew aim keeps the typical corner
# under 60 ps at the clock pins.
set clock_wire_layer     M5
set cts_root_buffer      BUFx24_ASAP7_75t_L
set cts_buffers          {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_slew         60
set cts_cluster_size     40
set cts_cluster_diameter 40
set cts_options          {-max_skew 25}

# ------------------------------------------------ routing
set signal_layers     {M2 M6}
set clock_layers      {M4 M6}

# ------------------------------------------------ placement
set place_density     0.68

# ------------------------------------------------ repair
# Margins in ps, kept for the wires and fill that come after each stage.
set setup_margin      10
set hold_margin       10

# ------------------------------------------------ fill and stream out
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set block_gds         {}
set gds_allow_empty   {fake(ram|regfile)_.*}
