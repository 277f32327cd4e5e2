# Cipher engine, functional mode

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Hold scan_en low in mission mode only, so that shift mode still times the scan paths and the scan_en tree.
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low as well. They reach only the scan data pins that scan_en deselects here, and shift
# mode times them against the minimum input delay that the tile's scan routes bring at both corners.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAMs, whose models have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget reference
# The minimum delays are derived by scripts/port_budgets.py from the top's flat timing at FF and SS (specification,
# "Port budgets"). A negative output minimum makes the partition hold its outputs until the top's capture
# registers have sampled them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request interface
set_input_delay {*}$outside -max 778 [get_ports {req_valid req_data[*] req_ctrl[*]}]
set_input_delay {*}$outside -min -10 [get_ports {req_valid req_data[*] req_ctrl[*]}]
set_output_delay {*}$outside -max 778 [get_ports req_credit]
set_output_delay {*}$outside -min -50 [get_ports req_credit]

# Response interface
set_output_delay {*}$outside -max 778 [get_ports {rsp_valid rsp_data[*] rsp_ctrl[*]}]
set_output_delay {*}$outside -min -65 [get_ports {rsp_valid rsp_data[*] rsp_ctrl[*]}]
set_input_delay {*}$outside -max 778 [get_ports rsp_credit]
set_input_delay {*}$outside -min 10 [get_ports rsp_credit]

# Reset
set_input_delay {*}$outside -max 778 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 778 [get_ports scan_en]
set_input_delay {*}$outside -min -35 [get_ports scan_en]
set_input_delay {*}$outside -max 778 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 778 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -5 [get_ports {scan_out[*]}]
