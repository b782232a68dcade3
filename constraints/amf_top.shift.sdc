# ----------------------------------------------------------------------------
# amf_top.shift.sdc : top level timing in scan shift
# ----------------------------------------------------------------------------

# ------------------------------------------------ clocks
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The slices' memories have a typical view only. They are instances of this
# level only in flat timing, and take the wider derate there.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# ------------------------------------------------ drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------ test enables
# Shift holds the clock gates open and every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# ------------------------------------------------ clk ports
set inputs  [get_ports {ing?_valid ing?_data[*] hm?_req_ready hm?_rsp_valid hm?_rsp_data[*] pf_valid pf_data[*] scan_in[0:14] test_mode scan_en}]
set outputs [get_ports {ing?_ready ack?_valid ack?_data[*] hm?_req_valid hm?_req_data[*] hm?_rsp_ready pf_ready pf_done_valid pf_done_data[*] scan_out[0:14]}]

set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# ------------------------------------------------ reg_clk ports
# Chain 15 holds the reg_clk flip-flops.
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

set_input_delay  {*}$reg_outside -max 3000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ------------------------------------------------ crossings and resets
# clk and reg_clk stay asynchronous in shift, and the crossings keep the
# bound of the functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The two clocks have no hold relation.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The resets are asynchronous at their pins and reach only the reset
# synchronizers. Their zero delays give check_setup an arrival, and the
# bound after them is what holds.
set_input_delay {*}$outside     0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
