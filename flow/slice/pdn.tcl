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

# ------------------------------------------------ checks and save
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
