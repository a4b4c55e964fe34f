read_db $::env(FPR_TIMING_ODB)

# CORNER
foreach lib $::env(FPR_TIMING_LIBS) {
  read_liberty $lib
}
source $::env(FPR_ROOT)/flow/parasitics_rc.tcl
if {[info exists ::env(FPR_TIMING_PROPAGATED)] && $::env(FPR_TIMING_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FPR_TIMING_SDC)
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# PATHS BY MODULE
# A module is the first level of the instance name, and a port counts as its own module.
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  return [lindex [split $name /] 0]
}

set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack 0.0]
  }
  lassign [dict get $groups $key] count worst total
  dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat [list $key] $value]
}
puts [format "%-60s %9s %10s %12s" "start module -> end module" endpoints "worst ns" "total ns"]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst total
  puts [format "%-60s %9d %10.3f %12.1f" $key $count $worst $total]
}
