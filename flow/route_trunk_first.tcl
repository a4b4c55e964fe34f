# TRUNK FIRST
# The last step of the global-route stage, in a session of its own, on the stage's 5_1_grt.odb, which it
# writes back with the trunk nets routed. The guides are soft: with the trunk nets routed alone, the router
# still joined branches and pins on Metal3 and Metal2 outside them (196 segments in trial T6 of run trunk_first,
# with no other net in the way), because a horizontal hop there costs less than the double-width detour on
# Metal4 or Metal5. So the trunk nets are routed first and by themselves, with the signal layers limited to
# Metal4 and Metal5: below Metal4 the router then has only the via stack over each pin (trial T7: 0 segments
# off the rule). Every other net's guides are held back meanwhile, since the router routes only nets that have
# guides, and given back afterwards with the layers of flow/layers.tcl. The route stage's detailed route, in a
# new session, then takes every other net with the trunk in place. It must be a new session: a second
# detailed_route in the same one kept the first call's layer range (trial T7's full route ran at a tenth of
# the pace of T6's).
read_db $::env(FPR_TRUNK_ODB)
set_thread_count $::env(FPR_THREADS)
source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/detail_route.tcl
source $::env(FPR_ROOT)/flow/trunk_guides.tcl

set held {}
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunks
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  if {[llength $guides]} {
    lappend held [list $net $guides]
    $net clearGuides
  }
}
puts "fpr: $trunks trunk nets routed first on Metal4 and Metal5, [llength $held] other nets' guides held back"
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $::env(FPR_TRUNK_REPORTS)/5_1_trunk_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

# TRUNK ANTENNAS
# Routed alone on Metal4 and Metal5, two trunk nets broke the cumulative antenna ratio at a buffer input (399
# and 284 against 200, trial T10 of run trunk_first), and the route stage holds the trunk, so its own antenna
# repair does not see them. They are repaired here, in this session, and routed again under the same layers.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  if {![repair_antennas]} {
    break
  }
  detailed_route -output_drc $::env(FPR_TRUNK_REPORTS)/5_1_trunk_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
  incr rounds
}
puts "fpr: $rounds antenna repair rounds on the trunk"

foreach entry $held {
  lassign $entry net guides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    $area init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $area $congested
  }
}
source $::env(FPR_ROOT)/flow/layers.tcl
set unrouted {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 920 "[llength $unrouted] trunk nets have no wire after the trunk route: [lrange $unrouted 0 9]"
}
puts "fpr: guides given back; every trunk net has a wire"
write_db $::env(FPR_TRUNK_ODB)
