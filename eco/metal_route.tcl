source flow/setup.tcl
read_lef $tech_lef
read_lef $cells_lef
read_lef $sram_lef
read_def $build_dir/metal_edit.def
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

set touched [dict create]
set in [open $build_dir/metal_nets.txt]
foreach name [split [string trim [read $in]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name in the edited DEF"
  }
  dict set touched $name $net
}
close $in

# HELD NETS
# A scratch session on the edited DEF routes the touched nets alone. Every other routed net becomes
# special, with its shapes as special wires, so that the router takes them as fixed metal and changes
# none of them, the clock and reset trees among them.
set held 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held, [dict size $touched] routed"

# Layers and capacity cuts as in the base's route.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route -output_drc $report_dir/metal_drc.rpt -verbose 1

# ANTENNAS
# No diode may be added, so a violation on a routed net stops the stage. The stage's closing check is
# the antenna check, which sees the routed nets alone. Placement and routing checks here would judge the
# held stand-ins, which overlap cells' blocked layers and break minimum area, so the finish stage makes
# them on the real layout.

# The routed nets only are taken from this DEF.
write_def $build_dir/metal_route.def
