# chk_lane, functional mode
# Times in ps, capacitance in fF.

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The functional mode holds every test control low: resets pass their synchronizers,
# the collars give the memories to the pipeline and every flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
# Memories belong to the pipeline, not to the March engine
set_case_analysis 0 [get_ports mbist_mode]
# Flops capture D, not SI
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock interfaces: ingress, descriptors, BIST and core reset
# The -min of 0 assumes no clock-to-output at the top's registers, so each copy holds on its own.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n in_tdata[*] in_tkeep[*] in_tlast in_tvalid desc_tready bist_start}]
set core_outputs [get_ports {in_tready desc_tdata[*] desc_tvalid bist_done bist_fail[*]}]
set_input_delay {*}$core_clock -max 700 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 700 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring clock interfaces: ring flits and ring reset
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports: chains 0 to 8 on clk, chain 9 on ring_clk
# They carry data only in shift mode. Here 200 ps outside leave most of the period for the
# run from a chain's end anywhere in the lane to the spine edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 200 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 200 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 200 [get_ports scan_in[9]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[9]]
set_output_delay {*}$ring_clock -max 200 [get_ports scan_out[9]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[9]]

# Crossings between clk and ring_clk
# Every such path ends at the first stage of a chk_sync synchronizer or at handshake data
# that is held stable until its request has been synchronized. One core period bounds the
# spread between the bits of a word.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring side into the core
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor from the ring side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
