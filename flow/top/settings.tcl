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
set thread_count  8

# ------------------------------------------------ libraries
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
# The netlist is mapped to LVT and SLVT, and repair keeps to them.
set vt_flavors    {L SL}
# The tap master is the slices' own RVT one, so that one tap master serves
# the whole filter and sign-off's wells check sees every tap.
set lef_flavors   {L SL R}
set macro_masters {}
set flow_corners  {slow fast}

set slice_cell    amf_slice
set slice_dir     [expr {[info exists ::env(SLICE_ABSTRACT)] ? $::env(SLICE_ABSTRACT) : "$root/build/amf_slice/abstract"}]
set block_lefs    [list $slice_dir/$slice_cell.lef]
set block_libs(slow)    [list $slice_dir/${slice_cell}_SS.lib]
set block_libs(typical) [list $slice_dir/${slice_cell}_TT.lib]
set block_libs(fast)    [list $slice_dir/${slice_cell}_FF.lib]

# Bars as in the platform, since the x1p and xp cells crowd the pins, and
# flops without a scan twin must not come back through repair. Clock gates
# may be sized, as the clock tree asks.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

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
# The first routes of the 70 um spine overflowed on 15% of the die: the
# vertical buses of the crossbars filled M3, M5 and M7 there, spilled onto M7
# over the slices and had no horizontal layer to come back on. The spine is
# therefore at least 100 um wide.
set spine_min     100.0
set channel       12.0
set end_margin    12.0
set aspect_ratio  1.5
set slice_grid_y  0.192

# Units held in regions in the middle of the spine, by instance name. At a
# fill of 0.5 the region table made a band 10 um tall across the wider spine,
# where the routability check found most of its faults, so it is filled to
# 0.2 and stands 2.5 times as tall.
set spine_units {
  region_table   {u_reg_file.g_region*}
}
set unit_fill     0.2

# Reset synchronizers held beside their pins, with the side of the square
# region in um. Both resets enter side by side, so one region serves both.
set reset_units {
  rst_n {u_core_reset.* u_bridge_reset.*}
}
set reset_unit_size 10.8

# ------------------------------------------------ pins
set edge_layers   {M4 M6}
set end_layers    {M5}
set pin_step      0.096

# ------------------------------------------------ taps
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

# ------------------------------------------------ power grid
set bump_pitch    50.0
set bump_pad      16.0
set bump_first_net VDD
set rail_width    0.018
set m7_width      0.544
set m7_pitch      10.24
set m7_spacing    0.072
set m8_width      1.9
set m8_pitch      6.0
set m8_offset     2.0
set m9_width      1.9
set m9_pitch      3.0
# Least number of M9 straps under a bump pad.
set bump_straps   5
# M8 over the slices, one strap a slot, far net first.
set m8_slice_width   2.0
set m8_slice_pitch   21.0
set m8_slice_pattern {far far near far far far near}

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

# Chains 0 to 14 hold the clk flip-flops and chain 15 the reg_clk ones,
# stitched in bands of 20 rows. Slice n's chain c joins chain (4n + c) mod
# 16, but the two that would join chain 15 join chains 13 and 14, since
# their flip-flops are on clk. The slices' chains come first on a chain, in
# this list's order, as the RTL connects them, so that the slices' scan_in
# pins are those of the RTL.
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_chains        {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} reg_clk {15}}
set scan_band          5.4
set scan_no_chain_end  {*_sync.meta*}
set scan_block_chains  {}
for {set slice 0} {$slice < 8} {incr slice} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set target [expr {(4 * $slice + $chain) % 16}]
    if {$target == 15} {
      set target [expr {$slice < 4 ? 13 : 14}]
    }
    lappend scan_block_chains "g_slice\\\[$slice\\\].u_slice" $chain $target
  }
}

# ------------------------------------------------ clock tree
# Times in ps. The tree starts at the clock entry at mid-height of the west
# edge and is balanced against the slices' own insertion delay, which their
# timing views give. The first trees clocked the VOQ clock gates up to 350 ps
# before their registers, behind three levels of small buffers, and the
# enables missed by 170 ps. Clusters of 48 sinks on buffers of x8 and up and
# gates that may be copied and sized took the worst enable from -168 to
# -35 ps on the same placement. Without a bound the tree spread the top's
# flip-flops over 80 ps (run r26's trial without it), and the port registers
# left their window, so skew is held to 35 ps.
set clock_wire_layer     M5
set cts_root_buffer      BUFx24_ASAP7_75t_L
set cts_buffers          {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_max_slew         60
set cts_cluster_size     48
set cts_cluster_diameter 45
set cts_options          {-clone_clock_gates -max_skew 35}

# Run r12 put 21,000 of its 23,000 hold buffers on scan inputs whose chain
# stepped to another leaf of the tree (25,000 steps, 5,800 within a leaf).
# The chains are therefore put in the tree's order once it is built, and the
# tree's cells are then fixed.
set scan_reorder         1
set clock_cells_fixed    1

# Port registers near the clock entry are reached by its shortest branches:
# run r26 clocked those of the west strip up to 49.0 ps before the mean at
# SS, against a window of 41.65 ps. The tree stage's estimate put them no
# more than 25 ps early, so they are found on the routed, extracted wires:
# the ECO stage gives each leaf net that clocks port registers more than
# port_window_eco_early ps before the mean a buffer in front of them
# (flow/common/port_window.tcl), in up to port_window_rounds rounds. The
# layout tool read such registers 8 ps nearer the mean than the final
# stage's timing tool (41.01 against 32.9 ps on one trial), and the
# registers left on a split leaf come 3 to 4 ps earlier, so the bound is
# 20 ps before the mean, about half the window. A BUFx4 there adds about
# 33 ps at SS and 19 ps at FF, where the latest port registers lie about
# 12 ps after the mean.
set port_window_eco_early 20
set port_window_rounds    2
set port_window_buffer    BUFx4_ASAP7_75t_L

# After the layout tool's repair on extracted wires, the final stage has its
# timing tool resize buffers and inverters on the paths within
# sizing_setup_margin ps of setup (flow/common/sizing.tcl): on run r27 the
# layout tool, which reads the top's long wires faster than sign-off, read
# an input path 22.7 ps inside setup that sign-off read 2.8 ps short, and
# the final swaps found every cell on it SLVT. The hold margin is the timing
# tool's, ahead of fill and the final swaps.
set sizing_setup_margin   3.0
set sizing_hold_margin    5.0

# The edge strips' far net gets M8 straps of its own on the routed database
# (flow/top/strips.tcl); M8 carries no signals. Drawn at the power stage
# in a trial, the same straps changed the placement (placed slack -7.9
# against -7.2 ps), and that layout's routed setup came out far worse
# (-76.1 ps and -22.9 ns in all, against -46.8 ps and -0.47 ns).
set eco_power_script      $root/flow/top/strips.tcl

# ------------------------------------------------ routing
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}

# ------------------------------------------------ placement
# The first route found the four steer units packed at 0.60 beside slices 1
# and 5, and global routing wanted four times the tracks there. The wider
# spine leaves the rows about a third full, and a target of 0.55 spreads the
# steer units without stretching the rest.
set place_density     0.55

# ------------------------------------------------ repair
# Margins in ps, kept for the wires and fill that come after each stage.
set setup_margin      10
set hold_margin       10

# ------------------------------------------------ threshold swaps
# The final stage swaps cells on the input paths and on the port registers'
# clock paths for their SLVT twins (flow/common/trim.tcl). Margins in ps, as
# the timing tool reads the filled layout; the window is the clock arrival
# window of the port registers, 5% of the period.
set trim_port_paths     1
set trim_all_endpoints  1
set trim_setup_margin   2.0
set trim_hold_margin    2.0
set trim_port_window    41.65
set trim_window_margin  4.0

# ------------------------------------------------ fill and stream out
# RVT fillers join the RVT taps, since a filler must match its neighbour's implant.
set filler_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                       FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set slice_gds         [expr {[info exists ::env(SLICE_GDS)] ? $::env(SLICE_GDS) : "$root/build/amf_slice/final/$slice_cell.gds"}]
set block_gds         [list $slice_gds]
set gds_allow_empty   {fake(ram|regfile)_.*}
