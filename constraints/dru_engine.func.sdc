# dru_engine, mode func (ps, fF)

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

# The SRAM views are typical only, so their arcs carry a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port below is registered on both sides of the partition edge. The
# outside share, 409 ps or 45% of the period, covers the spine register and
# the channel wires.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# window read
set_input_delay {*}$outside -max 409 [get_ports {win_rsp_valid win_rsp_data[*] win_req_credit}]
set_input_delay {*}$outside -min 0 [get_ports {win_rsp_valid win_rsp_data[*] win_req_credit}]
set_output_delay {*}$outside -max 409 [get_ports {win_req_valid win_req_window win_req_row[*] win_req_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {win_req_valid win_req_window win_req_row[*] win_req_word[*]}]

# descriptors
set_input_delay {*}$outside -max 409 [get_ports {blk_valid blk_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {blk_valid blk_data[*]}]

# source samples
set_input_delay {*}$outside -max 409 [get_ports {src_valid src_slot src_addr[*] src_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {src_valid src_slot src_addr[*] src_data[*]}]

# results
set_input_delay {*}$outside -max 409 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 409 [get_ports {res_valid res_data[*] res_last res_ctu[*] res_inter_word[*] res_temporal_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] res_last res_ctu[*] res_inter_word[*] res_temporal_word[*]}]

# reset, from a register of the top
set_input_delay {*}$outside -max 409 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 273 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 273 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
