# rxtl ORFS configuration for continuous integration

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
# The area script maps in a fraction of the speed script's time. The netlist
# serves the constraint, supply, macro and scan checks; timing is judged on
# the full flow only.
export ABC_AREA = 1

# Placement
# Wirelength-driven global placement is several times faster than the
# timing-driven run and serves the same checks.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Reports
# Timing reports after each stage take minutes at this size and judge nothing
# here.
export SKIP_REPORT_METRICS = 1
