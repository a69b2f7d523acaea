# dru_top, mode func (ps, fF)

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low, so the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The window SRAM view is typical only, so its arcs carry a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window fill, north edge
set_input_delay {*}$outside -max 455 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$outside -max 455 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# commands, west edge
set_input_delay {*}$outside -max 365 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 365 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# source samples, west edge
set_input_delay {*}$outside -max 320 [get_ports {src_valid src_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {src_valid src_data[*]}]
set_output_delay {*}$outside -max 320 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]

# results, east edge
set_input_delay {*}$outside -max 410 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 410 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# reset and scan, south edge
set_input_delay {*}$outside -max 273 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]
set_output_delay {*}$outside -max 273 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n clears the reset synchronizer at once, and the synchronizer's output
# gates every ready output and res_valid. This clear path has no clock edge of
# its own, so it is bounded at two periods, port delays included, and a
# transfer is refused from the second edge after rst_n falls.
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
