source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/checks.tcl
# The stock detailed placement step sources the platform's setRC.tcl after it loads the design; the flow's
# calibrated estimates replace it here, as LAYER_PARASITICS_FILE does in every other stage.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# The flow's SDC is the aged functional mode, and setup binds at the slow corner, so this repair works on the
# paths that sign-off judges at slow aged. The iteration limit keeps a design that is far from closure from
# spending hours on paths that only the RTL can fix.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -repair_tns 100 -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns

# BUFFER CHAINS
# Repeated rebuffering of one net leaves strings of single-fanout buffers, up to 43 in a row on column buffer
# nets of 20 um. The buffers inside such a string are removed, its first and last stay, and a second repair
# then sizes gates without new buffers, which also recovers what legalization moved. Setup repair without
# buffering ends 1.2 ns worse here, because the first buffer of a string shields a critical branch.
fpr::remove_buffer_strings
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns 100 -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLY CHECK
# Every cell is legal from here on, so each must sit on the rails of a connected grid.
global_connect
fpr::check_supplies 1
