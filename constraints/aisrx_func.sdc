# aisrx functional mode

# Clocks
create_clock -name clk -period 13.02 [get_ports clk]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The aclk divider sits outside the block, and its edge may trail or lead clk's by up to
# 150 ps at the ports. The inter-clock uncertainty adds that skew to the usual margins.
set_clock_uncertainty -setup 0.55 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.55 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.20 -from [get_clocks aclk] -to [get_clocks clk]

# Test controls
# test_mode is held low outside test, which keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low in this mode. The flow leaves it free, so that hold repair
# also sees the scan data pins, which only the shift mode times otherwise.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# No cell meets the 0.04 ns that the SRAM views give their inputs. OpenSTA takes a limit
# on the design only, so the SRAM library's own default of 0.5 ns holds every pin.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 30% each way at every corner.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.70 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.30 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# Channelizer, west edge
set_input_delay {*}$core_edge -max 8.5 [get_ports {ch_strobe ch_i[*] ch_q[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {ch_strobe ch_i[*] ch_q[*]}]
set_output_delay {*}$core_edge -max 8.5 [get_ports {ch_gain[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {ch_gain[*]}]

# AXI4-Lite slave and interrupt, east edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_edge -max 10.4 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 10.4 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# Message stream, east edge
set_input_delay {*}$core_edge -max 5.9 [get_ports msg_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports msg_ready]
set_output_delay {*}$core_edge -max 5.9 [get_ports {msg_data[*] msg_valid msg_last}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {msg_data[*] msg_valid msg_last}]

# Scan chains, south edge
# The chains reach the ports in this mode too: scan_out follows the last flop of its chain,
# and scan_in meets the first flop's scan pin. Half a period each way, as in shift.
set_input_delay {*}$core_edge -max 6.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 6.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n and aresetn are asynchronous and enter three-flop synchronizers, which take any
# arrival. Half a clk period keeps each first stage close to its pin.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# The synchronizers resolve the arrival, so a hold check on the raw reset means nothing.
set_false_path -hold -from [get_ports {rst_n aresetn}]
