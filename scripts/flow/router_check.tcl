# The detailed router's own design-rule check over a whole routed database, in a session of its own with no
# net held, and its markers counted by type and layer. Usage:
#   FPR_CHECK_ODB=DB FPR_CHECK_REPORT=REPORT openroad -no_init -threads N -exit scripts/flow/router_check.tcl
read_db $::env(FPR_CHECK_ODB)
drt::check_drc -output_file $::env(FPR_CHECK_REPORT)
set counts [dict create]
set type ""
set source [open $::env(FPR_CHECK_REPORT)]
while {[gets $source line] >= 0} {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    continue
  }
  if {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr counts "$type on $layer"
  }
}
close $source
set total 0
dict for {key count} $counts {
  puts "router check: $count $key"
  incr total $count
}
puts "router check: $total markers"
