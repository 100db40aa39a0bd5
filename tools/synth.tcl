# ARGUMENTS
# netlist=FILE sdc=FILE sram_lib=FILE report_dir=DIR top=NAME, any include=DIR, then the RTL files
set sources {}
set includes {}
foreach word $argv {
  if {[regexp {^include=(.*)$} $word -> folder]} {
    lappend includes -include $folder
  } elseif {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set option($key) $value
  } else {
    lappend sources $word
  }
}
set cells_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# RUN
set_thread_count 8

# LIBRARIES
# The cell library goes first because it sets the units, and the SRAM view is the run-time copy.
read_liberty $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $option(sram_lib)
read_lef -tech $cells_dir/techlef/sky130_fd_sc_hd__nom.tlef

# Scan flops, enable flops, latches and the kit's special-purpose cells stay out of the netlist.
# The scan swap takes plain flops only, and enable flops would become the slow sedfxtp.
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*
}

# REGISTERS
# Every register of the RTL keeps its own flop with its stored value, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $option(top) {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $option(sdc)

# Port delays count from the mean clock arrival at the registers, so an input gains nothing from the
# depth of the clock tree. A zero latency keeps the estimate from giving it that time.
set_clock_latency 0.0 [all_clocks]

# Instantiated clock gates stay, also where an enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
# The inner stages go beside the netlist, where the equivalence check takes them as hints.
set stages_dir [file rootname $option(netlist)]_stages
file delete -force $stages_dir
synthesize -effort high -stages $stages_dir
report_results > $option(report_dir)/synth_results.txt
report_estimate > $option(report_dir)/synth_estimate.txt
report_cell_usage > $option(report_dir)/synth_cells.txt
report_checks -path_count 20 > $option(report_dir)/synth_paths.txt
write_netlist $option(netlist)
