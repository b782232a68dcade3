# ----------------------------------------------------------------------------
# libraries.tcl : technology, cell and macro views of one corner
# ----------------------------------------------------------------------------

# ------------------------------------------------ physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# ------------------------------------------------ timing views
# Standard cells come first because the first library sets the time unit
# (ps), and the macros' views are in ns.
set lib_dir     $platform_dir/lib/NLDM
set corner_code [dict get {slow SS fast FF typical TT} $corner]
foreach vt $vt_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_code}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_code}_nldm_211120.lib.gz
}

# The macros have a typical view only, read at every corner.
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists block_libs($corner)]} {
  foreach lib $block_libs($corner) {
    read_liberty $lib
  }
}
