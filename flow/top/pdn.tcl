# ----------------------------------------------------------------------------
# pdn.tcl : bump map and top power grid
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/floorplan.odb
source $root/flow/common/open_stage.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / $dbu}]
set die_h [expr {[$die yMax] / $dbu}]

# ------------------------------------------------ supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------ bump map
# Whole bump columns alternate between the nets, VDD first, so that each M9
# strap under a column carries one net.
set bump_x {}
for {set x $bump_offset} {$x + $bump_pad / 2 <= $die_w} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_x $x
}
set bump_y {}
for {set y $bump_offset} {$y + $bump_pad / 2 <= $die_h} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_y $y
}

file mkdir $build_dir/reports
set file [open $build_dir/reports/bumps.csv w]
puts $file "net,x_um,y_um"
set bump_columns [dict create VDD {} VSS {}]
set column 0
foreach x $bump_x {
  set net [lindex {VDD VSS} [expr {$column % 2}]]
  dict lappend bump_columns $net $x
  foreach y $bump_y {
    puts $file "$net,$x,$y"
  }
  incr column
}
close $file

# ------------------------------------------------ top grid
# M1 and M2 rails in the strips and the spine, M7 straps over the whole
# core, M8 straps across it, and M9 straps under the bump columns.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -layer M2 -width $rail_width -followpins
add_pdn_stripe -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -starts_with POWER

# Each bump column gets a set of M9 straps across the width of its pads.
# Offsets count from the core's corner to a strap's centre line.
dict for {net columns} $bump_columns {
  foreach centre $columns {
    for {set strap 0} {$strap < $m9_straps} {incr strap} {
      set x [expr {$centre + ($strap - ($m9_straps - 1) / 2.0) * $m9_step}]
      add_pdn_stripe -layer M9 -width $m9_width -pitch $die_w \
        -offset [expr {$x - $core_margin}] -nets $net -number_of_straps 1
    }
  }
}

# The rails reach M7 through stacked vias, so that M3 to M6 carry no straps
# in the spine and keep their tracks for the crossbars.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ------------------------------------------------ slices
# The M7 straps land on the slices' M6 supply pins.
define_pdn_grid -name slices -macro -cells $slice_cell -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# ------------------------------------------------ checks and save
check_power_grid -net VDD -floorplanning -error_file $build_dir/reports/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/reports/pdn_VSS.rpt

puts [format "pdn: %d bump columns (VDD at %s, VSS at %s), %d bump rows" \
  [llength $bump_x] [dict get $bump_columns VDD] [dict get $bump_columns VSS] [llength $bump_y]]

save_stage pdn
