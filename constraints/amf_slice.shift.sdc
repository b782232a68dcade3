# ----------------------------------------------------------------------------
# amf_slice.shift.sdc : slice partition timing in scan shift
# ----------------------------------------------------------------------------

# ------------------------------------------------ clocks
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have a typical view only, so their arcs take the wider derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------ test enables
# Shift holds the clock gates open and every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
