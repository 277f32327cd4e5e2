# Crypto tile, functional mode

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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress stream
set_input_delay {*}$outside -max 500 [get_ports {ing_valid ing_data[*] ing_sb[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_data[*] ing_sb[*]}]
set_output_delay {*}$outside -max 625 [get_ports ing_credit]
set_output_delay {*}$outside -min 0 [get_ports ing_credit]

# Egress stream
set_output_delay {*}$outside -max 550 [get_ports {egr_valid egr_data[*] egr_sb[*]}]
set_output_delay {*}$outside -min 0 [get_ports {egr_valid egr_data[*] egr_sb[*]}]
set_input_delay {*}$outside -max 625 [get_ports egr_credit]
set_input_delay {*}$outside -min 0 [get_ports egr_credit]

# Reset
set_input_delay {*}$outside -max 625 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 625 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
