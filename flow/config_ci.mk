# rxtl ORFS configuration for continuous integration

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Placement
# Wirelength-driven global placement is several times faster than the
# timing-driven run and serves the constraint, supply, macro and scan
# checks. Timing is judged on the full flow only.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Reports
# Timing reports after each stage take minutes at this size and judge nothing
# here.
export SKIP_REPORT_METRICS = 1
