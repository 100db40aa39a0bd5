# The slow corner's parasitics from the sign-off's extractor, on a DEF of the design as it stands. The
# port delays take their reference register from the arrivals at the time the constraints are read, so
# the constraints are read again on these parasitics, as the sign-off reads them. On the reference of
# the first reading the worst path read +0.082 ns where the sign-off read -0.019 ns (r59, r62).
proc signoff_parasitics {tag} {
  write_def $::build_dir/$tag.def
  set ::env(EXTRACT_DEF) $::build_dir/$tag.def
  set ::env(EXTRACT_RULES) [dict get $::rc_rules $::slow_corner]
  set ::env(EXTRACT_SPEF) $::build_dir/${tag}_ss.spef
  if {[catch {exec openroad -no_splash -no_init -threads 4 -exit flow/extract.tcl > $::build_dir/logs/${tag}_extract.log 2>@1} message]} {
    error "extraction failed ($message), see $::build_dir/logs/${tag}_extract.log"
  }
  read_spef -corner $::slow_corner $::build_dir/${tag}_ss.spef
  unset_input_delay -clock clk [get_ports scan_en]
  unset_input_delay -clock pclk [get_ports scan_en]
  read_sdc $::layout_sdc
}
