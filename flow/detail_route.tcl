namespace eval fpr {}

# ROUTER SETTINGS
# The route stage (through its PRE hook) and the ECO both take these, so that a rerouted net meets the rules
# that the first route met. The layer ranges and guides come from flow/layers.tcl in both.
set ::env(DETAILED_ROUTE_ARGS) "-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5"
