# EXTRACTION RULES
# Both repairs extract with the slow corner's rules. The fast corner's hold is judged again on its own
# extraction in the final stage.
set_extraction_rules_file [dict get $rc_rules $slow_corner]

# TIMING
# Each round extracts, sizes and buffers, routes the changed nets again, and is taken back if it loses
# slack or adds violations.
repair_routed_timing -hold_margin 0.05 -repair_args -skip_pin_swap

# CLOCK TREE
# On extracted wires the leaves behind the fetch-buffer gates came 0.4 ns after the SRAM clock pins, over
# the 0.3 ns that the half-cycle read allows, so the routed tree is evened out again.
repair_clock_tree -max_skew 0.1
