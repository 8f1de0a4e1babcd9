# chk_top, scan shift mode
# Times in ps, capacitance in fF.

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan controls every flop: the clock gates are held open and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Memories stay with the pipelines while the chains shift
set_case_analysis 0 [get_ports mbist_mode]
# Flops capture SI
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
# The lanes' views are models too: at their pins they read up to 2.5% of an arc away from the
# flat timing of the lanes' cells (run F11), so their arcs carry the same doubled derate. The
# flat timing reads the lanes' cells, which the global derate covers.
if {[llength [get_lib_cells -quiet */chk_lane]]} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */chk_lane]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */chk_lane]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
# In shift every port has 2.0 ns each way. With test_mode high the resets act
# synchronously through the bypass, so they are timed like any other input.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan chains: chain 10l+9 of lane l and the top's chain 47 on ring_clk, the others on clk
set ring_chains {9 19 29 39 47}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Core clock ports: ingress, descriptors, core reset and core chains
set core_inputs [concat [get_ports {rst_n s*_axis_tdata[*] s*_axis_tkeep[*] s*_axis_tlast s*_axis_tvalid m_axis_tready}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {s*_axis_tready m_axis_tdata[*] m_axis_tvalid}] [get_ports $core_scan_out]]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring clock ports: ring requests and responses, ring reset and ring chains
set ring_inputs [concat [get_ports {ring_rst_n ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*]}] [get_ports $ring_scan_in]]
set ring_outputs [concat [get_ports {ring_req_ready ring_rsp_*}] [get_ports $ring_scan_out]]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Crossings between clk and ring_clk
# Every such path ends at the first stage of a chk_sync synchronizer or at handshake data
# that is held stable until its request has been synchronized. One shift period bounds it.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring side into the core
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor from the ring side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
