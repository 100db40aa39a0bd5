source flow/setup.tcl

# SHIFT MODE
# The placed design is read once more with the shift constraints, so that a query that matches nothing
# or an untimed end in that mode stops the flow as it does in the functional mode.
read_db $build_dir/4_place.odb
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc $shift_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
check_setup -verbose > $report_dir/place_check_setup_shift.txt

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/place_timing_shift.txt
report_tns -digits 3 >> $report_dir/place_timing_shift.txt
report_worst_slack -min -digits 3 >> $report_dir/place_timing_shift.txt
