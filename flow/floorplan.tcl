source flow/setup.tcl

# DESIGN
read_lef $tech_lef
read_lef $cells_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLAN FIGURES
set halo $macro_halo
set narrow_gap [expr {2 * $halo}]
set row_height 2.72
set site_width 0.46
# The die leaves room for the halos outside the core, where the port 1 pins on the outer macro edges are tied off.
set die_margin_x 10.12
set die_margin_y 10.88

# MACROS BY MASTER
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  error "floorplan: expected 10 instances of $sram_master, found [llength $macros]"
}
set sram [$db findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

proc macro_named {macros prefix} {
  foreach inst $macros {
    if {[string match "$prefix.*" [$inst getName]] || [string match "$prefix/*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no $prefix macro among [lmap inst $macros {$inst getName}]"
}

# STANDARD-CELL AREA
# Each flop counts at the size of its scan twin, because the scan swap follows the floorplan.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> family]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$family]
    if {$twin ne "NULL"} {
      set master $twin
      incr flops
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap [$db findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2 * $tap_distance)}]

# OUTLINE
# The die is the outline that the parent already holds (release 1.2, 2.5:1), so a netlist that grows or
# shrinks changes the starting utilization and never the outline. The placeable area is the core less the
# macros with halos and the north corridors: W * core_height - blocked_height * (W + blocked_width) for a
# core width W. The one gap of two halos (tag to bank 2) is part of the blocked width.
set die_width 2726.88
set die_height 1090.72
set core_width [expr {$die_width - 2 * $die_margin_x}]
set core_height [expr {$die_height - 2 * $die_margin_y}]
set blocked_width [expr {5 * $macro_width + 8 * $halo}]
set blocked_height [expr {$macro_height + $halo}]
set placeable [expr {$core_width * $core_height - $blocked_height * ($core_width + $blocked_width)}]
set start_utilization [expr {$cell_area / $placeable + $tap_share}]
puts [format "floorplan: die %.2f x %.2f um, starting utilization %.1f%%" $die_width $die_height [expr {100 * $start_utilization}]]
set core_lx $die_margin_x
set core_ly $die_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $die_margin_x}] [expr {$core_uy + $die_margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# MACRO COLUMNS
# West to east: bank 0, bank 1, tag or BTB, bank 2, bank 3. The gap between tag and bank 2 faces only
# port 1 pins and is two halos wide, and the three other gaps share the rest.
set wide_gap [expr {floor(($core_width - 5 * $macro_width - $narrow_gap) / 3 / $site_width) * $site_width}]
set column_x [list $core_lx]
lappend column_x [expr {[lindex $column_x end] + $macro_width + $wide_gap}]
lappend column_x [expr {[lindex $column_x end] + $macro_width + $wide_gap}]
lappend column_x [expr {[lindex $column_x end] + $macro_width + $narrow_gap}]
lappend column_x [expr {$core_ux - $macro_width}]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly

# MACRO PLACEMENT
# Port 0 pins lie on the bottom edge and the lower west edge. The north row keeps them facing south and the
# south row is flipped to face north. Mirroring puts the west-edge pins of banks 0 and 1, tag and bank 1,
# and banks 2 and 3 into one gap each.
set placement {
  u_data_w0_b0 0 north MY
  u_data_w0_b1 1 north R0
  u_tag        2 north R0
  u_data_w0_b2 3 north MY
  u_data_w0_b3 4 north R0
  u_data_w1_b0 0 south R180
  u_data_w1_b1 1 south MX
  u_btb        2 south MX
  u_data_w1_b2 3 south R180
  u_data_w1_b3 4 south MX
}
foreach {prefix column row orientation} $placement {
  set inst [macro_named $macros $prefix]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# MACRO CHECKS
set core [$block getCoreArea]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5 != 0} {
      error "floorplan: [$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name xmin ymin xmax ymax
    set gap [expr {$halo * $dbu * 2}]
    if {[$box xMin] < $xmax + $gap && $xmin < [$box xMax] + $gap && [$box yMin] < $ymax + $gap && $ymin < [$box yMax] + $gap} {
      error "floorplan: [$inst getName] and $name are closer than two halos"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# HALOS
foreach inst $macros {
  set box [$inst getBBox]
  set region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, $core_lx)}] \
    [expr {max([$box yMin] / double($dbu) - $halo, $core_ly)}] \
    [expr {min([$box xMax] / double($dbu) + $halo, $core_ux)}] \
    [expr {min([$box yMax] / double($dbu) + $halo, $core_uy)}]]
  create_blockage -region $region -inst [$inst getName]
}

# NORTH CORRIDORS
# The dispatcher, redirect and update pins run down the north gaps. The global placer keeps logic out of
# these soft blockages, and only the port buffers are legalized into them.
set corridors {}
foreach left {0 1 3} {
  set x_min [expr {[lindex $column_x $left] + $macro_width + $halo}]
  set x_max [expr {[lindex $column_x [expr {$left + 1}]] - $halo}]
  lappend corridors [list $x_min [expr {$north_y - $halo}] $x_max $core_uy]
  create_blockage -region [lindex $corridors end] -soft
}

# SOUTH GAP MOUTHS
# Cells in a south gap send their wires up into the channel, and global routing ran short of vertical
# tracks where the gap opens. The top of each south gap stays free for those wires.
set mouth_depth 60.0
foreach left {0 1 3} {
  set x_min [expr {[lindex $column_x $left] + $macro_width + $halo}]
  set x_max [expr {[lindex $column_x [expr {$left + 1}]] - $halo}]
  set y_max [expr {$south_y + $macro_height + $halo}]
  create_blockage -region [list $x_min [expr {$y_max - $mouth_depth}] $x_max $y_max] -soft
}

# PINS
# Pins are grouped by interface, each group in the gap that faces the units using it. The fetch buffer,
# aligner and issue queue stand together east of the middle of the channel, so six of the eight
# dispatcher lanes leave by the east gap and the other two, with the packet fields and the redirect, by
# the middle gap beside the fetch address mux. The target-buffer update takes the west gap beside the
# loop-exit table. In the south the register port and its clock take the west gap, the core clock,
# its reset, the scan enables and axi_rready (which follows the reset, unsynchronized in shift mode) the
# middle gap, and AXI4 and the scan chains any gap, where the pin placer
# puts each next to its logic. The short edges stay empty, and so does the edge above and below every
# macro.
set gap_range {}
foreach {name left} {west 0 middle 1 east 3} {
  dict set gap_range $name [list [expr {[lindex $column_x $left] + $macro_width}] [lindex $column_x [expr {$left + 1}]]]
}
set pin_plan {
  {^dsp_slot_insn\[(6[4-9]|[7-9][0-9]|1[0-9][0-9]|2[0-4][0-9]|25[0-5])\]$} top east
  {^(dsp_|rdr_)}                                                          top middle
  {^upd_}                                                                 top west
  {^(apb_|pclk$|preset_n$)}                                               bottom west
  {^(clk|rst_n|scan_en|scan_mode|axi_rready)$}                            bottom middle
  {^(axi_|scan_)}                                                         bottom any
}
set pin_groups {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  foreach {pattern side gap} $pin_plan {
    if {[regexp $pattern $name]} {
      set group "$side $gap"
      break
    }
  }
  if {$group eq ""} {
    error "floorplan: port $name has no place in the pin plan"
  }
  dict lappend pin_groups $group $name
}
dict for {group names} $pin_groups {
  lassign $group side gap
  if {$gap eq "any"} {
    set_io_pin_constraint -pin_names $names -region $side:*
  } else {
    lassign [dict get $gap_range $gap] x_min x_max
    set_io_pin_constraint -pin_names $names -region $side:$x_min-$x_max
  }
}

# Outside the three wide gaps both long edges are closed to pins.
set die_width [expr {$core_ux + $die_margin_x}]
set excluded {}
set from 0.0
foreach gap {west middle east} {
  lassign [dict get $gap_range $gap] x_min x_max
  lappend excluded -exclude top:$from-$x_min -exclude bottom:$from-$x_min
  set from $x_max
}
lappend excluded -exclude top:$from-$die_width -exclude bottom:$from-$die_width
place_pins -hor_layers met3 -ver_layers {met2 met4} -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:* {*}$excluded

# SCAN FLOPS
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
} else {
  puts "NOTE: flow/scan_swap.tcl is not there yet, so the flops stay plain"
}

# REPORT
set core_area [expr {$core_width * $core_height}]
set macro_area [expr {10 * ($macro_width + 2 * $halo) * ($macro_height + $halo) - 4 * $halo * ($macro_height + $halo)}]
set corridor_area 0.0
foreach corridor $corridors {
  lassign $corridor x_min y_min x_max y_max
  set corridor_area [expr {$corridor_area + ($x_max - $x_min) * ($y_max - $y_min)}]
}
set out [open $report_dir/floorplan.txt w]
puts $out [format "standard cells, flops at scan size  %10.0f um2  (%d flops)" $cell_area $flops]
puts $out [format "tap share of rows                   %10.4f" $tap_share]
puts $out [format "placeable area, planned             %10.0f um2" $placeable]
puts $out [format "starting utilization                %10.1f %%" [expr {100 * $start_utilization}]]
puts $out [format "core                                %8.2f x %8.2f um  (%.0f um2)" $core_width $core_height $core_area]
puts $out [format "macros with halos                   %10.0f um2" $macro_area]
puts $out [format "north corridors                     %10.0f um2" $corridor_area]
puts $out [format "placeable area, built               %10.0f um2" [expr {$core_area - $macro_area - $corridor_area}]]
puts $out [format "wide gap, narrow gap                %8.2f  %8.2f um" $wide_gap $narrow_gap]
puts $out [format "channel between macro rows          %8.2f um" [expr {$north_y - $south_y - $macro_height}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $out [format "%-24s %-5s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out

# The placement stage reports utilization against this area.
odb::dbDoubleProperty_create $block placeable_area [expr {$core_area - $macro_area - $corridor_area}]

# SAVE
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
