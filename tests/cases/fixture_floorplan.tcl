set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set fixture $::env(FIXTURE_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $fixture/scan_fixture.v
link_design scan_fixture

# OUTLINE
initialize_floorplan -die_area {0 0 2875 1150} -core_area {12 12 2863 1138} -site unithd
make_tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# MACROS
set master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set narrow [expr {20 * $dbu}]
set wide [expr {($core_right - $core_left - 5 * $macro_width - $narrow) / 3}]
set columns [list $core_left]
foreach space [list $wide $narrow $wide $wide] {
  lappend columns [expr {[lindex $columns end] + $macro_width + $space}]
}
set columns [lreplace $columns end end [expr {$core_right - $macro_width}]]

set north {u_data_w0_b0 MY u_data_w0_b1 R0 u_tag MY u_data_w0_b2 R0 u_data_w0_b3 R0}
set south {u_data_w1_b0 MX u_data_w1_b1 R180 u_btb MX u_data_w1_b2 R180 u_data_w1_b3 R180}
set column 0
foreach {name orientation} $north {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [lindex $columns $column] [expr {$core_top - $macro_height}]
  $inst setPlacementStatus FIRM
  incr column
}
set column 0
foreach {name orientation} $south {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [lindex $columns $column] $core_bottom
  $inst setPlacementStatus FIRM
  incr column
}

# PIN CORRIDORS
set gaps {}
foreach left {0 2 3} {
  set gap_left [expr {[lindex $columns $left] + $macro_width}]
  set gap_right [lindex $columns [expr {$left + 1}]]
  lappend gaps [list $gap_left $gap_right]
  odb::dbBlockage_create $block $gap_left [expr {$core_top - $macro_height - 10 * $dbu}] $gap_right $core_top
}

# PINS
set die [$block getDieArea]
set north_pins {}
set south_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(dsp_|rdr_|upd_)} $name]} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}
foreach {side pins} [list north $north_pins south $south_pins] {
  set y [expr {$side eq "north" ? [$die yMax] / double($dbu) - 0.5 : 0.5}]
  set index 0
  set count [llength $pins]
  foreach pin [lsort -dictionary $pins] {
    set gap [lindex $gaps [expr {$index % 3}]]
    set slot [expr {$index / 3}]
    set slots [expr {($count + 2) / 3}]
    set x [expr {([lindex $gap 0] + ([lindex $gap 1] - [lindex $gap 0]) * ($slot + 1.0) / ($slots + 1)) / $dbu}]
    set x [expr {round($x / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name $pin -layer met2 -location [list $x $y] -pin_size {0.28 1.0}
    incr index
  }
}

# TAPS
cut_rows -halo_width_x 10 -halo_width_y 10
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

source $::env(SCAN_SCRIPTS)/scan_swap.tcl

global_placement -density 0.5 -skip_io

set ::env(SCAN_CHAIN_LIST) $fixture/scan_chains.txt
source $::env(SCAN_SCRIPTS)/scan_stitch.tcl

write_verilog $fixture/scan_fixture_stitched.v
write_def $fixture/scan_fixture_stitched.def

# CELL AREA TO THE STARTING UTILIZATION
# Rows stand outside the macros' halos after cut_rows, so their area less the
# corridors is the placeable area.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set segments {}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach gap $gaps {
    if {[$box yMax] <= $core_top - $macro_height - 10 * $dbu} continue
    set next {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= [lindex $gap 0] || $low >= [lindex $gap 1]} {
        lappend next $piece
        continue
      }
      if {$low < [lindex $gap 0]} {
        lappend next [list $low [lindex $gap 0]]
      }
      if {$high > [lindex $gap 1]} {
        lappend next [list [lindex $gap 1] $high]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lappend segments [list [$box yMin] {*}$piece]
    set row_area [expr {$row_area + double([lindex $piece 1] - [lindex $piece 0]) * [$box dy]}]
  }
}
set filler [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set filler_width [$filler getWidth]
set share [expr {0.46 - $cell_area / $row_area}]
set pitch [expr {int($filler_width / $share / 460) * 460}]
set count 0
foreach segment $segments {
  lassign $segment y low high
  for {set x [expr {$low + 2300}]} {$x + $filler_width < $high} {incr x $pitch} {
    set inst [odb::dbInst_create $block $filler area_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "fixture: $count area cells added at a pitch of [expr {$pitch / double($dbu)}] um"
write_def $fixture/scan_fixture_gp.def
