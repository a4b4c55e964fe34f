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
# Pin access is computed beforehand for the whole design, as in the ECO. The router flags the held nets'
# copies against themselves (199 markers that no iteration can clear, in each ECO round of run release), so the
# route stops after eight iterations (the route of run release had none left after eight, trial T9 none but those
# on held nets, 339, after five), and the hook
# after the route sorts the markers left into those on held nets alone and the rest.
# The copies on Metal4 and Metal5 are grown by the layer's spacing (0.21 um on both), so that the signal nets
# keep the trunk's double spacing.
pin_access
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
set ::env(DETAILED_ROUTE_ARGS) "-no_pin_access [string map {{-droute_end_iter 64} {-droute_end_iter 8}} \
  $::env(DETAILED_ROUTE_ARGS)]"
puts "fpr: $held_trunks trunk nets held for the route; router arguments $::env(DETAILED_ROUTE_ARGS)"
