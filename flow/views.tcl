source flow/setup.tcl

# One view a session, because a session that has loaded several corners or modes mixes them in what it writes.
set view $::env(VIEW)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/6_final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  return
}

# CONSTRAINTS BY MODE
# The SDC is read as sign-off reads it, with the tree built, so the port delays name their reference pins.
if {[regexp {^sdc_(\w+)$} $view -> mode]} {
  read_liberty $slow_lib
  read_liberty $sram_lib
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  read_spef $build_dir/spef/ss_100C_1v60.spef
  write_sdc $handoff_dir/${design}_$mode.sdc
  return
}

# TIMING MODEL BY CORNER
# The functional SDC is taken without its input drivers, because the model would count the driving cell
# into every arc and the parent's own drivers come on top.
if {[regexp {^lib_(\w+)$} $view -> corner]} {
  read_liberty $cells_dir/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_lib
  read_spef $build_dir/spef/$corner.spef
  set ::clock_tree_built 1
  set model_dir $build_dir/views/model_sdc
  file mkdir $model_dir
  foreach source [glob constraints/*.sdc] {
    set in [open $source]
    set text [regsub -all -line {^set_driving_cell .*$} [read $in] ""]
    close $in
    set out [open $model_dir/[file tail $source] w]
    puts -nonewline $out $text
    close $out
  }
  read_sdc $model_dir/${design}_func.sdc
  write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
  return
}

error "views: no view named $view"
