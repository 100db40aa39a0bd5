# TIMING CORNERS
set corners {ss_100C_1v60 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set rc_rules [dict create \
  ss_100C_1v60 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  ff_n40C_1v95 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

define_corners {*}$corners
# The SRAM has a typical view only, so both corners read it and the SDC derates it.
read_liberty -corner ss_100C_1v60 $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_liberty -corner ff_n40C_1v95 $cells_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff_n40C_1v95 $sram_fast_lib

# Worst and total setup slack and worst hold slack of each corner, in ns.
proc report_corner_timing {path} {
  set out [open $path w]
  puts $out [format "%-14s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS"]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $out [format "%-14s %10.3f %10.3f %10.3f" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  close $out
}
