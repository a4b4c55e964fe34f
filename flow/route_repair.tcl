source $::env(FPR_ROOT)/flow/fpr.tcl

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup repair on global-route parasitics is slow and reads about 0.6 ns worse than extraction, so it works
# on the worst quarter of the violating endpoints only. It sizes gates without new buffers, which would start
# new strings.
repair_design
repair_timing -setup -skip_buffering -repair_tns 25 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# An incremental route after this repair overflowed, so every net is routed again, which takes about three
# minutes.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# ANTENNAS
# Antennas are repaired after timing, because the repair reroutes nets.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# RESULT
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
