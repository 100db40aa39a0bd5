# KIT
set pdk_dir $::env(PDK_ROOT)/sky130A
set cells_dir $pdk_dir/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk_dir/libs.ref/sky130_sram_macros
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set tech_lef $cells_dir/techlef/sky130_fd_sc_hd__nom.tlef
set slow_lib $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4
set macro_halo 10.0 ;# um on every side of an SRAM
set tap_distance 14.0 ;# um, so every cell lies within 15 um of a tap

# DESIGN
set design ifu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ifu"}]
set report_dir $build_dir/reports
set view_dir $build_dir/views
set func_sdc constraints/ifu_func.sdc
set layout_sdc constraints/ifu_layout.sdc ;# the mode func with the layout's own bounds
set shift_sdc constraints/ifu_shift.sdc
file mkdir $report_dir $view_dir

# RUN-TIME SRAM VIEWS
proc write_if_changed {path text} {
  if {[file exists $path]} {
    set in [open $path]
    set old [read $in]
    close $in
    if {$old eq $text} {
      return
    }
  }
  set out [open $path.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $path.tmp $path
}

set sram_lef $view_dir/$sram_master.lef
set sram_lib $view_dir/${sram_master}_TT_1p8V_25C.lib

# The kit's LEF gives the macro inputs no gate area, so the antenna check would pass long nets into them.
set in [open $sram_dir/lef/$sram_master.lef]
set text ""
foreach line [split [read $in] \n] {
  append text $line \n
  if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
    append text "      ANTENNAGATEAREA 0.06 ;\n"
  }
}
close $in
write_if_changed $sram_lef [string range $text 0 end-1]

# The kit's cell LEF gives the antenna diode a gate area as well as its diffusion, so every diode added by
# antenna repair lowered the ratio that the router's check saw. Sign-off's check takes the diffusion alone,
# and passed none of 18 nets that the router's check had passed at a margin of 50% (w04). The copy
# leaves the diode its diffusion only.
set cells_lef $view_dir/sky130_fd_sc_hd.lef
set in [open $cells_dir/lef/sky130_fd_sc_hd.lef]
set text ""
set macro ""
foreach line [split [read $in] \n] {
  regexp {^MACRO (\S+)} $line -> macro
  if {$macro eq "sky130_fd_sc_hd__diode_2" && [regexp {^\s*ANTENNAGATEAREA } $line]} {
    continue
  }
  append text $line \n
}
close $in
write_if_changed $cells_lef [string range $text 0 end-1]

# The 0.04 ns limit on address and mask pins is met by no cell and would stop slew repair.
set in [open $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib]
set text ""
foreach line [split [read $in] \n] {
  if {![regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    append text $line \n
  }
}
close $in
write_if_changed $sram_lib [string range $text 0 end-1]

# The timer takes a library into one corner only, so the fast corner reads the same view under its own name.
set sram_fast_lib $view_dir/${sram_master}_TT_1p8V_25C_fast.lib
regsub {library \((\w+)_lib\)} $text {library (\1_fast_lib)} text
write_if_changed $sram_fast_lib [string range $text 0 end-1]
