# Does the detailed router flag a trunk segment that the trunk report finds too close to another net, once the
# router reads the trunk as the route stage holds it? The trunk nets of a routed database are held as
# flow/route_trunk.tcl holds them (special copies, grown by the Metal4 spacing on Metal4 and Metal5), and the
# router's own check (drt::check_drc) runs on each such segment, grown by 1 um. Its first read of the design
# comes after the hold. Usage:
#   FPR_PROBE_ODB=DB FPR_PROBE_TRUNK_REPORT=REPORT FPR_PROBE_OUT=DIR FPR_ROOT=REPO \
#     openroad -no_init -exit scripts/flow/trunk_spacing_probe.tcl
source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/eco_routes.tcl
read_db $::env(FPR_PROBE_ODB)
set out $::env(FPR_PROBE_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cases {}
set trunk ""
set report [open $::env(FPR_PROBE_TRUNK_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^net (\S+) } $line -> name]} {
    set trunk $name
  }
  if {[regexp {(Metal\d)\s+width.*\((\S+), (\S+)\) to \((\S+), (\S+)\)\s+OFF RULE: \S+ um from (\S+), needs} \
         $line -> layer x1 y1 x2 y2 other]} {
    lappend cases [list $trunk $layer $x1 $y1 $x2 $y2 $other]
  }
}
close $report
puts "probe: [llength $cases] segments off the spacing"

set free {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    lappend free [$net getName]
  }
}
set held [fpr::hold_routes $free {} [[[[ord::get_db] getTech] findLayer Metal4] getSpacing]]

set flagged 0
set index 0
foreach case $cases {
  lassign $case trunk layer x1 y1 x2 y2 other
  set file $out/segment_$index.rpt
  set box [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
                [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}]]
  drt::check_drc -box $box -output_file $file
  set hit 0
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set names [lmap item [split [string trim $sources] " "] {string range $item 4 end}]
      if {$trunk in $names && $other in $names} {
        set hit 1
      }
    }
  }
  close $source
  incr flagged $hit
  puts "probe: segment $index $trunk $layer ($x1, $y1) to ($x2, $y2) against $other:\
    [expr {$hit ? {flagged} : {not flagged}}]"
  incr index
}
puts "probe: $flagged of [llength $cases] segments flagged by the router's check"
