source $::env(FPR_ROOT)/flow/fpr.tcl

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup repair on global-route parasitics is slow and reads about 0.6 ns worse than extraction, so it works
# on the worst quarter of the violating endpoints only.
repair_design
repair_timing -setup -repair_tns 25 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement

# The repair buffers can leave a little overflow where hold buffers crowd the macro pin edges. The router
# then continues, the report lists each overflowing place, and the detailed router resolves them.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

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
