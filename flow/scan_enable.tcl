# Test controls in the flow

# Leave scan_en free, unlike the sign-off modes, so that the chain hops are
# timed at the functional clocks and get their hold repair.
unset_case_analysis [get_ports scan_en]

# Leave test_mode free too. Held at 0, its nets count as constant, so repair
# skipped them and they reached 3.3 ns of transition across the die (149
# slew misses on the r20 placement, 734 in the r17 sign-off). Freed, repair
# mended them with 15 buffers in 4 nets. func defines no scan_clk, so the
# clock selects still pass only the functional clocks.
unset_case_analysis [get_ports test_mode]
