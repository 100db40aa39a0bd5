# FUNCTIONAL PORT DELAYS
# Budgets of the functional interfaces, counted from the mean clock arrival at the registers.
# The common file has set core_clock and register_clock.

# dispatcher
set dispatcher_inputs [get_ports dsp_credit]
set dispatcher_outputs [get_ports {dsp_valid dsp_slot_valid* dsp_slot_insn* dsp_pc* dsp_length* dsp_packet_id* dsp_pred_taken dsp_pred_target* dsp_loop_end dsp_error}]
set_input_delay {*}$core_clock -max 5.0 $dispatcher_inputs
set_input_delay {*}$core_clock -min 0.0 $dispatcher_inputs
set_output_delay {*}$core_clock -max 5.0 $dispatcher_outputs
set_output_delay {*}$core_clock -min 0.0 $dispatcher_outputs

# redirect and target-buffer update
set redirect_inputs [get_ports {rdr_* upd_*}]
set_input_delay {*}$core_clock -max 6.25 $redirect_inputs
set_input_delay {*}$core_clock -min 0.0 $redirect_inputs

# AXI4 read
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid axi_rready}]
set_input_delay {*}$core_clock -max 5.6 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 5.6 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# APB register port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$register_clock -max 16.0 $apb_inputs
set_input_delay {*}$register_clock -min 0.0 $apb_inputs
set_output_delay {*}$register_clock -max 16.0 $apb_outputs
set_output_delay {*}$register_clock -min 0.0 $apb_outputs
