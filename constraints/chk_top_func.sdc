# chk_top, functional mode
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
# Memories belong to the pipelines, not to the March engines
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
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Ingress streams, north edge
# s*_axis_tready follows s*_axis_tlast in the same cycle, so that path gets both budgets.
set ingress_inputs [get_ports {s*_axis_tdata[*] s*_axis_tkeep[*] s*_axis_tlast s*_axis_tvalid}]
set_input_delay {*}$core_clock -max 320 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 320 [get_ports s*_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s*_axis_tready]

# Descriptor stream, south edge
set_input_delay {*}$core_clock -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 400 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_clock -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# Register ring, west edge
set_input_delay {*}$ring_clock -max 5000 [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {ring_req_ready ring_rsp_*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_req_ready ring_rsp_*}]

# Resets, asynchronous at the ports
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# rst_n only reaches the first stage of its synchronizer here; one core period bounds the wire
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# Its arrival is asynchronous, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n only reaches the first stage of its synchronizer; the shorter of the two periods bounds the wire
set_max_delay 889 -ignore_clock_latency -from [get_ports ring_rst_n]
# Its arrival is asynchronous, so it has no hold requirement
set_false_path -hold -from [get_ports ring_rst_n]

# Scan ports: chain 10l+9 of lane l and the top's chain 47 on ring_clk, the others on clk
# They carry data only in shift mode. Here 200 ps outside leave most of the period for the
# run from a chain's end to the west edge.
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
set_input_delay {*}$core_clock -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 200 [get_ports $ring_scan_in]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock -max 200 [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_out]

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
