# EXTRACTION RULES
# The repair extracts with the slow corner's rules. The fast corner's hold is judged again on its own
# extraction in the final stage.
set_extraction_rules_file [dict get $rc_rules $slow_corner]

# A round that leaves a short is taken back by the repair itself, but the extraction that finds it would
# end the stage under --no-guess. The stage's own checks still fail any short that stays.
check_run -allow RCX-0572

# TIMING
# Each round extracts, sizes and buffers, routes the changed nets again, and is taken back if it loses
# slack or adds violations. Without -all_gains the rounds ended at -2.79 ns (RCX-0970), because setup was
# too far from its target for new wires to pay; with it the same database reached -0.67 ns.
# Antenna faults of the rounds are left to the route stage, which repairs them with diodes alone; the
# rounds' own repair would add load gates.
# Slews keep a quarter of their limit in hand for the antenna diodes that the later stage adds: without it,
# 34 pins on diode-loaded channel nets ended over 0.75 ns at sign-off (r18).
# The repair on r35 stopped 0.08 ns short on the refill unit's line buffer, with room to spare, because
# at the default price a further step gained less period than it cost in area (RSZ-9933). Cell area counts
# for little in this core, so a percent of period is priced at 20 percent of area.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 0.15 -hold_margin 0.1 -all_gains -skip_antennas -repair_args -skip_pin_swap \
  -design_args {-slew_margin 25}
