# ----------------------------------------------------------------------------
# pdn.tcl : slice power grid with its M6 supply pins
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/floorplan.odb
source $root/flow/common/open_stage.tcl

# ------------------------------------------------ supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------ core grid
# The M2 rails double the M1 rails and carry the vias up to M5.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------ macro grid
# The macros take their supply on M4 stripes, which denser M5 straps pick up.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo $macro_halo -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------ M4 shapes of the vias
# The deck bars an M4 shape whose vertical width is an even multiple of the
# least width (rule M4.W.3). pdngen gives the vias onto the macros' M4
# supply pins the pins' own height, 0.096 um, four times that width. Each
# such via is drawn again with its M4 shape cut back by one least width at
# the top, which keeps its edges on the M4 grid; the cuts must stay
# enclosed by at least m4_via_enclosure.
set block    [ord::get_db_block]
set m4_layer [[ord::get_db_tech] findLayer M4]
set least    [$m4_layer getWidth]
set margin   [expr {round($m4_via_enclosure * [$block getDbUnitsPerMicron])}]
set redrawn  [dict create]
foreach via [$block getVias] {
  set m4_box {}
  set cut_top {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m4_layer} {
      set m4_box $box
    } elseif {[$layer getType] eq "CUT" && [$layer getName] eq "V4"} {
      set top [$box yMax]
      set cut_top [expr {$cut_top eq {} ? $top : max($cut_top, $top)}]
    }
  }
  if {$m4_box eq {}} {
    continue
  }
  set height [expr {[$m4_box yMax] - [$m4_box yMin]}]
  if {$height % (2 * $least) != 0} {
    continue
  }
  set new_top [expr {[$m4_box yMax] - $least}]
  if {$cut_top ne {} && $new_top - $cut_top < $margin} {
    error "pdn: via [$via getName] keeps [expr {$new_top - $cut_top}] dbu of M4 over its cuts, less than $margin"
  }
  set copy [odb::dbVia_create $block "[$via getName]_m4"]
  foreach box [$via getBoxes] {
    set y1 [expr {$box eq $m4_box ? $new_top : [$box yMax]}]
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y1
  }
  dict set redrawn [$via getName] $copy
}
set replaced 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || $via eq {} || ![dict exists $redrawn [$via getName]]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $redrawn [$via getName]] $x $y $shape
      incr replaced
    }
  }
}
puts "pdn: [dict size $redrawn] via kinds and $replaced vias redrawn for rule M4.W.3"

# ------------------------------------------------ checks and save
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
