# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.375 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own delays take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# SLEW LIMIT
# The SRAM address and mask pins carry a 0.04 ns limit that no cell can meet.
# They are held to this design limit instead and are listed as macro pin exceptions.
set_max_transition 0.75 [current_design]

# CLOCK ARRIVAL FOR PORT DELAYS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival pclk]

# TEST PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. The enable reaches flops of both clocks.
set test_enable [get_ports scan_en]
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $test_port_delay $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_input_delay {*}$core_clock -max $test_port_delay -add_delay $test_enable
set_input_delay {*}$core_clock -min 0.0 -add_delay $test_enable
set_input_delay {*}$register_clock -max $test_port_delay -add_delay $test_enable
set_input_delay {*}$register_clock -min 0.0 -add_delay $test_enable
set_input_delay {*}$register_clock -max $test_port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $test_port_delay $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_output_delay {*}$register_clock -max $test_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The resets get a delay only so that check_setup sees every input anchored. Their paths are bounded below.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports preset_n]
# rst_n is asserted asynchronously and released through its reset synchronizer, so only the assertion is bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# preset_n is asserted asynchronously and released through its reset synchronizer, so only the assertion is bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports preset_n]
# An asynchronous reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n preset_n}]

# CROSSING BETWEEN CLK AND PCLK
# The register port crosses by a request and acknowledge handshake with two-flop synchronizers, and the
# address and data are held stable while a request is in flight, so a bound of one clk period is enough.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the read data return the same way and are held until the request falls.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held fields are sampled only after the request is synchronized, so no hold check applies across the crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same holds for the acknowledge and the read data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
