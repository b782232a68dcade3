# ----------------------------------------------------------------------------
# check_stage_fast_clock.sdc : bad case, the slice at a 500 ps clock
# ----------------------------------------------------------------------------

# The gate must fail on the unlisted negative slack that this clock gives.
source constraints/amf_slice.func.sdc
create_clock -name clk -period 500 [get_ports clk]
