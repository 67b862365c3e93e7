# Scan enable in the flow

# Leave scan_en free, unlike the sign-off modes, so that the chain hops are
# timed at the functional clocks and get their hold repair.
unset_case_analysis [get_ports scan_en]
