source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/detail_route.tcl

# TRUNK PIN ACCESS
# Global routing leaves each trunk net a guide on Metal1 to Metal3 over the whole 7.2 um cell of every pin, and
# the detailed router used them for jogs of up to 25 um below Metal4 (850 segments off the trunk rule on
# closure_b's and closure_c's bases). Those guides are cut down to the pin widened by 0.2 um, so that the net
# climbs to Metal4 over its pin. Trial T3b in run trunk_guides left 235; they stay cut for any trunk net that
# the full route below takes up again.
set block [ord::get_db_block]
set margin [fpr::dbu 0.2]
set area [odb::Rect]
set cut 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }

  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set kept [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    if {[$layer getName] ni {Metal1 Metal2 Metal3}} {
      lappend guides $kept
      continue
    }
    set found 0
    foreach pin $pins {
      set x1 [expr {max([$box xMin], [$pin xMin] - $margin)}]
      set y1 [expr {max([$box yMin], [$pin yMin] - $margin)}]
      set x2 [expr {min([$box xMax], [$pin xMax] + $margin)}]
      set y2 [expr {min([$box yMax], [$pin yMax] + $margin)}]
      if {$x1 < $x2 && $y1 < $y2} {
        lappend guides [list $layer [$guide getViaLayer] $x1 $y1 $x2 $y2 [$guide isCongested]]
        set found 1
      }
    }
    if {$found} {
      incr cut
    } else {
      lappend guides $kept
    }
  }

  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    $area init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $area $congested
  }
}
puts "fpr: $cut trunk guides below Metal4 cut down to their pins"

# TRUNK FIRST
# The guides are soft: with the trunk nets routed alone, the router still joined branches and pins on Metal3
# and Metal2 outside them (196 segments in trial T6 of run trunk_first, with no other net in the way), because
# a horizontal hop there costs less than two vias up to Metal5. The trunk nets are therefore routed first, by
# themselves, with the signal layers limited to Metal4 and Metal5: below Metal4 the router then has only the via
# stack over each pin (trial T7: 0 segments off the rule). Every other net's guides are held back meanwhile,
# since the router routes only nets that have guides, and the route below takes them with the trunk in place.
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

foreach entry $held {
  lassign $entry net guides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    $area init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $area $congested
  }
}
source $::env(FPR_ROOT)/flow/layers.tcl
set unrouted 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "fpr: guides given back; $unrouted trunk nets without a wire after the trunk route"
