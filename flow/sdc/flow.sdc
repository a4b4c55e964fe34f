# The implementation runs in the aged functional mode with test_mode and scan_en left free, so that the
# scan shift paths are timed at the core period and receive hold repair.
set ::fpr_mode func
set ::fpr_scan_free 1
source flow/sdc/gienah_fpr.sdc

# TEST CONTROLS
# scan_en and test_mode get three core periods into either clock domain, 18.3 ns after the input delay, against
# the 19.8 ns that shift and shift_fresh give scan_en after its 20 ns input delay. Without this bound the crossing
# bounds would time them as 7.3 ns paths, and the resizer would chase the enable tree.
set_max_delay 21.9 -from [get_ports {scan_en test_mode}]
