set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set fixture $::env(FIXTURE_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_def $fixture/scan_fixture_stitched.def
read_sdc $::env(FIXTURE_SDC)
source $platform/setRC.tcl

# The SRAM clock pins join the register tree after it is built, on the leaf
# of a fetch-buffer flop that the macro feeds, so that both arrive together.
set block [ord::get_db_block]
set clock_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm clk0]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set partner ""
    foreach load [[[$inst findITerm dout0\[0\]] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set partner [$load getInst]
      }
    }
    lappend clock_pins $pin $partner
    $pin disconnect
  }
}

detailed_placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} -sink_clustering_enable

foreach {pin partner} $clock_pins {
  $pin connect [[$partner findITerm CLK] getNet]
}
detailed_placement
write_def $fixture/scan_fixture_cts.def
