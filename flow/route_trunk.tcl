source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/detail_route.tcl
source $::env(FPR_ROOT)/flow/eco_routes.tcl
set block [ord::get_db_block]

# TRUNK HELD
# In the route stage the trunk nets arrive routed by the global-route stage's last step. Read back by a new
# router session at the default width, their double-width wires were ripped and rerouted with 560 segments off
# the rule (trial T8 of run trunk_first). So they are held for this route as the ECO holds nets
# (flow/eco_routes.tcl): special nets whose shapes are copies of their wires, without guides, which the router
# treats as fixed; flow/route_trunk_release.tcl (the stage's POST hook) gives them back their wires and guides.
# The router reads the design once in a session, at its first command, and a pin_access ahead of the hold
# (as trial T11 ran it) gave it the trunk as ordinary routed nets, without the held copies: the signal nets kept
# 0.21 um from the trunk as it read it, and 18 segments came out closer than the double spacing. Here the trunk
# is held first and the router runs with -no_pin_access on the access points that the global-route stage's
# trunk-first route wrote into the database; the router's own pin access on held nets stops in its writer
# (a crash in io::Writer::updateDb, seen again in a probe). Every pin of a standard cell on a signal net must
# have an access point, or the stage stops.
# The stage repairs no antennas after the route (flow/config.mk): new diodes have no access point in the
# database, and the router's second route stopped on them (trial T12); the ECO's first round repairs them.
# The route stops after eight iterations (the route of run release had no marker left after eight), and the
# hook after the route sorts the markers left into those on held nets alone and the rest.
# The copies on Metal4 and Metal5 are grown by the layer's spacing (0.21 um on both), so that the signal nets
# keep the trunk's double spacing; with the copies read by the router, a check of the routed T11 layout with
# them in place flagged each of the 18 (Metal Spacing between the signal net and the trunk net).
set ::fpr::trunk_held [fpr::hold_routes {} {} [[[[ord::get_db] getTech] findLayer Metal4] getSpacing]]
set held_trunks 0
foreach entry $::fpr::trunk_held {
  if {[[lindex $entry 0] getNonDefaultRule] eq "NULL"} {
    utl::error FLW 921 "[[lindex $entry 0] getName] has a wire before the route but is no trunk net"
  }
  incr held_trunks
}
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk_count
  }
}
if {$held_trunks != $trunk_count} {
  utl::error FLW 922 "$held_trunks of $trunk_count trunk nets held; the global-route stage routes them all"
}
set missing 0
set example {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" && ![llength [$iterm getPrefAccessPoints]]} {
      incr missing
      lappend example [$iterm getName]
    }
  }
}
if {$missing} {
  utl::error FLW 964 "$missing standard-cell pins on signal nets have no access point: [lrange $example 0 9]"
}
set ::env(DETAILED_ROUTE_ARGS) "-no_pin_access [string map {{-droute_end_iter 64} {-droute_end_iter 8}} \
  $::env(DETAILED_ROUTE_ARGS)]"
puts "fpr: $held_trunks trunk nets held for the route; router arguments $::env(DETAILED_ROUTE_ARGS)"
