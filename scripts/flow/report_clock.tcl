read_db $::env(FPR_TIMING_ODB)

# CORNER
foreach lib $::env(FPR_TIMING_LIBS) {
  read_liberty $lib
}
source $::env(FPR_ROOT)/flow/parasitics_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FPR_TIMING_SDC)
if {[info exists ::env(FPR_TIMING_SPEF)]} {
  read_spef $::env(FPR_TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# The latest arrival of the rising clock edge at a pin, in ns.
proc latest_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# ARRIVALS AT REGISTERS
# Clock gates and macros are left out. The macros are judged by their lead over their lane's registers.
set arrivals {}
set lanes {}
set macros {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set arrival [latest_arrival $pin]
  if {$arrival eq "" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set lane ""
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  if {[$master isBlock]} {
    dict set macros $lane $arrival
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict lappend arrivals $clock $arrival
  if {$lane ne ""} {
    dict lappend lanes $lane $arrival
  }
}
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "fpr: clock %s registers %d insertion %.3f ns earliest %.3f ns skew %.3f ns mean %.3f ns" \
    $clock [llength $values] [lindex $values end] [lindex $values 0] \
    [expr {[lindex $values end] - [lindex $values 0]}] [expr {$total / [llength $values]}]]
}
dict for {lane arrival} $macros {
  set total 0.0
  foreach value [dict get $lanes $lane] {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength [dict get $lanes $lane]]}]
  puts [format "fpr: lane %s macro clock %.3f ns, lane registers mean %.3f ns, lead %.3f ns" $lane $arrival $mean [expr {$mean - $arrival}]]
}

# CLOCK TRANSITION
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_worst_slack -max
report_worst_slack -min
report_tns
