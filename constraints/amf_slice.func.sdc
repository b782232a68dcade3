# ----------------------------------------------------------------------------
# amf_slice.func.sdc : slice partition timing in functional mode
# ----------------------------------------------------------------------------

# ------------------------------------------------ clocks
create_clock -name clk -period 833 [get_ports clk]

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
# The test enables are tied off in functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------ port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------ spine registers
set registered [get_ports {rst_n put_valid put_addr[*] gen_switch flush gen_threshold[*] ack_credit mreq_credit}]

set_input_delay {*}$outside -max 350 $registered
set_input_delay {*}$outside -min 0   $registered

# ------------------------------------------------ requests and responses
set arbitrated [get_ports {req_valid req_data[*] rsp_valid rsp_data[*]}]

set_input_delay {*}$outside -max 400 $arbitrated
set_input_delay {*}$outside -min 0   $arbitrated

# ------------------------------------------------ register outputs
set outputs [get_ports {req_credit rsp_credit put_done ack_valid ack_data[*] mreq_valid mreq_data[*]}]

set_output_delay {*}$outside -max 660 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ------------------------------------------------ test ports
# The test ports carry no data in this mode and keep half a period.
set test_in  [get_ports {scan_in[*] test_mode scan_en}]
set test_out [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 417 $test_in
set_input_delay  {*}$outside -min 0   $test_in
set_output_delay {*}$outside -max 417 $test_out
set_output_delay {*}$outside -min 0   $test_out
