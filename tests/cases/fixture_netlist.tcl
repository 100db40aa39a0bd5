set output [lindex $argv 0]
set out [open $output w]

proc cell {out master name pins} {
  set connections {}
  foreach {pin net} $pins {
    lappend connections ".$pin\($net\)"
  }
  puts $out "  sky130_fd_sc_hd__$master \\$name  ([join $connections {, }]);"
}

proc flop {out master name clock d q {reset ""}} {
  set pins [list CLK $clock D $d Q $q]
  if {[string match dfrtp* $master] || [string match dfrbp* $master]} {
    lappend pins RESET_B $reset
  }
  if {[string match dfstp* $master]} {
    lappend pins SET_B $reset
  }
  cell $out $master $name $pins
}

# PORTS
puts $out "module scan_fixture (clk, pclk, rst_n, preset_n, scan_en, scan_mode, scan_in, scan_out,"
puts $out "  dsp_valid, dsp_pc, rdr_valid, rdr_target, upd_valid, axi_arvalid, axi_rdata,"
puts $out "  apb_psel, apb_pwdata, apb_prdata);"
puts $out "  input clk, pclk, rst_n, preset_n, scan_en, scan_mode, rdr_valid, upd_valid, apb_psel;"
puts $out "  input \[7:0\] scan_in, rdr_target, axi_rdata, apb_pwdata;"
puts $out "  output dsp_valid, axi_arvalid;"
puts $out "  output \[7:0\] scan_out, dsp_pc, apb_prdata;"
puts $out "  wire tie_hi, tie_lo, scan_tie_lo, pclk_root, rst_core_n, rst_apb_n;"

# TIES
cell $out conb_1 u_tie {HI tie_hi LO tie_lo}
cell $out conb_1 u_scan_tie {LO scan_tie_lo}
for {set bit 0} {$bit < 4} {incr bit} {
  puts $out "  assign scan_out\[$bit\] = scan_tie_lo;"
}
for {set bit 4} {$bit < 8} {incr bit} {
  cell $out conb_1 u_scan_tie_$bit [list LO scan_out\[$bit\]]
}

# CLOCK BUFFER AND CLOCK GATES
cell $out clkbuf_2 u_apb.u_pclk_buf {A pclk X pclk_root}
for {set gate 0} {$gate < 4} {incr gate} {
  cell $out sdlclkp_1 u_loop_table.u_gate_$gate.u_icg \
    [list CLK clk GATE pc_q_$gate SCE scan_mode GCLK gclk_$gate]
}

# RESET SYNCHRONIZERS
flop $out dfrtp_1 u_reset_sync.stage_q_reg\[0\] clk tie_hi core_sync_0 rst_n
flop $out dfrtp_1 u_reset_sync.stage_q_reg\[1\] clk core_sync_0 core_sync_1 rst_n
cell $out mux2_1 u_reset_sync.u_bypass {A0 core_sync_1 A1 rst_n S scan_mode X rst_core_n}
flop $out dfrtp_1 u_apb.u_reset_sync.stage_q_reg\[0\] pclk_root tie_hi apb_sync_0 preset_n
flop $out dfrtp_1 u_apb.u_reset_sync.stage_q_reg\[1\] pclk_root apb_sync_0 apb_sync_1 preset_n
cell $out mux2_1 u_apb.u_reset_sync.u_bypass {A0 apb_sync_1 A1 preset_n S scan_mode X rst_apb_n}

# FETCH CONTROL
for {set bit 0} {$bit < 24} {incr bit} {
  cell $out xor2_1 u_fetch_ctrl.next_xor_$bit [list A pc_q_$bit B rdr_target\[[expr {$bit % 8}]\] X pc_d_$bit]
  flop $out dfrtp_1 u_fetch_ctrl.pc_q_reg\[$bit\] clk pc_d_$bit pc_q_$bit rst_core_n
}
for {set bit 0} {$bit < 8} {incr bit} {
  cell $out buf_2 u_fetch_ctrl.out_buf_$bit [list A pc_q_$bit X dsp_pc\[$bit\]]
}
cell $out edfxtp_1 u_fetch_ctrl.mode_q_reg {CLK clk D rdr_valid DE upd_valid Q mode_q}
flop $out dfstp_1 u_fetch_ctrl.valid_q_reg clk mode_q dsp_valid rst_core_n
cell $out dfrbp_1 u_fetch_ctrl.toggle_q_reg {CLK clk D toggle_n RESET_B rst_core_n Q axi_arvalid Q_N toggle_n}

# MEMORIES
set macros {u_data_w0_b0 u_data_w0_b1 u_tag u_data_w0_b2 u_data_w0_b3
            u_data_w1_b0 u_data_w1_b1 u_btb u_data_w1_b2 u_data_w1_b3}
foreach macro $macros {
  set pins [list clk0 clk csb0 pc_q_23 web0 tie_hi clk1 tie_lo csb1 tie_hi]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins addr0\[$bit\] pc_q_$bit addr1\[$bit\] tie_lo
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend pins wmask0\[$bit\] tie_hi
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins din0\[$bit\] tie_lo dout0\[$bit\] ${macro}_dout_$bit
  }
  set connections {}
  foreach {pin net} $pins {
    lappend connections ".$pin\($net\)"
  }
  puts $out "  sky130_sram_1kbyte_1rw1r_32x256_8 $macro ([join $connections {, }]);"
}

# FETCH BUFFER
set block 0
foreach macro $macros {
  for {set bit 0} {$bit < 6} {incr bit} {
    flop $out dfxtp_1 u_fetch_buffer.block_q_reg\[$block\]\[$bit\] clk ${macro}_dout_$bit block_q_${block}_$bit
  }
  incr block
}

# LOOP TABLE BEHIND CLOCK GATES
for {set group 0} {$group < 4} {incr group} {
  for {set bit 0} {$bit < 6} {incr bit} {
    flop $out dfxtp_1 u_loop_table.entry_q_reg\[$group\]\[$bit\] gclk_$group block_q_${group}_$bit entry_q_${group}_$bit
  }
}

# REGISTER PORT CROSSING
flop $out dfrtp_1 u_apb.req_q_reg pclk_root apb_psel apb_req rst_apb_n
flop $out dfrtp_1 u_csr.u_sync_req.stage_q_reg\[0\] clk apb_req req_meta rst_core_n
flop $out dfrtp_1 u_csr.u_sync_req.stage_q_reg\[1\] clk req_meta req_sync rst_core_n
flop $out dfrtp_1 u_csr.ack_q_reg clk req_sync csr_ack rst_core_n
flop $out dfrtp_1 u_apb.u_sync_ack.stage_q_reg\[0\] pclk_root csr_ack ack_meta rst_apb_n
flop $out dfrtp_1 u_apb.u_sync_ack.stage_q_reg\[1\] pclk_root ack_meta ack_sync rst_apb_n
for {set bit 0} {$bit < 8} {incr bit} {
  flop $out dfrtp_1 u_apb.prdata_q_reg\[$bit\] pclk_root apb_pwdata\[$bit\] apb_prdata\[$bit\] rst_apb_n
}
for {set bit 0} {$bit < 4} {incr bit} {
  cell $out and2_1 u_apb.hold_and_$bit [list A ack_sync B axi_rdata\[$bit\] X hold_d_$bit]
  flop $out dfxtp_1 u_apb.hold_q_reg\[$bit\] pclk_root hold_d_$bit hold_q_$bit
}

# EVENT COUNTER
for {set bit 0} {$bit < 10} {incr bit} {
  set previous [expr {$bit == 0 ? "csr_ack" : "count_q_[expr {$bit - 1}]"}]
  cell $out xor2_1 u_csr.count_xor_$bit [list A count_q_$bit B $previous X count_d_$bit]
  flop $out dfrtp_1 u_csr.count_q_reg\[$bit\] clk count_d_$bit count_q_$bit rst_core_n
}

puts $out "endmodule"
close $out
