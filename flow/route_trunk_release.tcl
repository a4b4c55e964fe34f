# TRUNK RELEASED
# The route stage's POST hook: the trunk nets that flow/route_trunk.tcl held for the route get their wires and
# guides back, after the markers left are sorted into those on the held nets alone and the rest. A signal net
# left without a wire stops the stage.
fpr::report_markers $::env(REPORTS_DIR)/5_route_drc.rpt $::fpr::trunk_held
fpr::release_routes $::fpr::trunk_held
set open [fpr::nets_without_wire]
if {[llength $open]} {
  utl::error FLW 923 "[llength $open] nets have no wire after the route: [lrange $open 0 9]"
}
puts "fpr: [llength $::fpr::trunk_held] trunk nets released; every signal net has a wire"
