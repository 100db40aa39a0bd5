# Extraction for the clock balance, with the sign-off's extractor and rules on a DEF of the routed design.
# The layout tool's own extraction put the latest fetch-buffer leaves up to 0.19 ns earlier than sign-off's
# at ss (r50), which is more than the balance has to spare.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(EXTRACT_DEF)

# Cut resistances as the technology LEF gives them, set on the layers for the extractor.
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
