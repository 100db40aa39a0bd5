source flow/setup.tcl

read_db $build_dir/3_tapcell.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# CORE GRID
# met1 rails, met4 straps where no macro stands, and met5 straps over the whole block as its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The macro rings come up on met4 at the east and west edges, where the met5 straps cross them.
define_pdn_grid -name sram -macro -cells $sram_master -halo 10 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net vccd1 -floorplanning
check_power_grid -net vssd1 -floorplanning

# SAVE
write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
