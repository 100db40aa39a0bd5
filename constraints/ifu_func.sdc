# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# MODE
# Test mode is off in normal operation, so the reset synchronizers and clock gates work as built.
set_case_analysis 0 [get_ports scan_mode]
set test_port_delay 2.5

source [file join [file dirname [info script]] ifu_common.sdc]
source [file join [file dirname [info script]] ifu_interfaces.sdc]
