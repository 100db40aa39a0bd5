foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

switch $::env(FAULT) {
  sram_late {
    set pin [[$block findInst u_tag] findITerm clk0]
    set previous [$pin getNet]
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
    foreach index {0 1} {
      set delay [odb::dbInst_create $block $master clock_delay_$index]
      $delay setLocation $x [expr {$y - 20000}]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $previous
      set previous [odb::dbNet_create $block clock_delay_net_$index]
      $previous setSigType CLOCK
      [$delay findITerm X] connect $previous
    }
    $pin connect $previous
  }
  no_fetch_buffer {
    foreach inst [$block getInsts] {
      if {[string match *fetch_buffer* [$inst getName]]} {
        $inst rename [string map {fetch_buffer line_store} [$inst getName]]
      }
    }
  }
  default {
    error "clock_faults: unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_DEF)
