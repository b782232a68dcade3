# ----------------------------------------------------------------------------
# timing.tcl : constraints, wire values and cell bars
# ----------------------------------------------------------------------------

# The constraints carry the derates: 5% on cells and wires, and 10% on the
# macros, whose views are typical only.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
