# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]

# MODE
# Scan shift: every flop takes its scan input and the test controls are held.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set test_port_delay 10.0

source [file join [file dirname [info script]] ifu_common.sdc]
source [file join [file dirname [info script]] ifu_interfaces.sdc]
