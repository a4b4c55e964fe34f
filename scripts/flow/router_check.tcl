# Study probe for the route trials (runs trunk_first), not a sign-off check: sign-off's routing check judges the layout.
# The detailed router's own design-rule check over a whole routed database, in a session of its own with no
# net held, and its markers counted by type and layer. With FPR_CHECK_HOLD=1 the trunk nets are first held as
# the route stage holds them (flow/route_trunk.tcl, copies grown by the Metal4 spacing), and FPR_CHECK_BOX
# (x1 y1 x2 y2 in database units) limits the check to one window. Usage:
#   FPR_CHECK_ODB=DB FPR_CHECK_REPORT=REPORT [FPR_CHECK_HOLD=1 FPR_ROOT=REPO] [FPR_CHECK_BOX="..."] \
#     openroad -no_init -threads N -exit scripts/flow/router_check.tcl
read_db $::env(FPR_CHECK_ODB)
# FPR_CHECK_DROP names nets, separated by commas, whose wires are removed before the check (in memory only).
if {[info exists ::env(FPR_CHECK_DROP)]} {
  foreach name [split $::env(FPR_CHECK_DROP) ,] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "router_check: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists ::env(FPR_CHECK_HOLD)] && $::env(FPR_CHECK_HOLD)} {
  source $::env(FPR_ROOT)/flow/fpr.tcl
  source $::env(FPR_ROOT)/flow/eco_routes.tcl
  set free {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      lappend free [$net getName]
    }
  }
  fpr::hold_routes $free {} [[[[ord::get_db] getTech] findLayer Metal4] getSpacing]
}
if {[info exists ::env(FPR_CHECK_BOX)]} {
  drt::check_drc -box $::env(FPR_CHECK_BOX) -output_file $::env(FPR_CHECK_REPORT)
} else {
  drt::check_drc -output_file $::env(FPR_CHECK_REPORT)
}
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
