# EXTRACTION RULES
set_extraction_rules_file [dict get $rc_rules $slow_corner]
check_run -allow RCX-0572

# TIMING
# The last repair, on the wires and diodes of the antenna stage. It may also swap the inputs of a gate,
# which the earlier repairs leave alone, so that the latest input takes the fastest pin: the ends that
# stay short at this point sit behind long chains of gates from rdr_packet_id (w09: 13 ends, up to
# 0.049 ns), where a few pin swaps gain more than any drive.
# The final stage's extraction, which follows the filler placement, read the last paths 0.037 ns later
# than this stage's wires (r45: +0.033 ns here, -0.004 ns on the final parasitics), so the repair keeps
# 0.3% of the period in hand for the fill.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 0.15 -hold_margin 0.1 -all_gains -skip_antennas -fill_share 0.003 \
  -design_args {-slew_margin 25}
