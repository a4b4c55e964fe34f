# TRUNK PIN ACCESS
# Global routing leaves each trunk net a guide on Metal1 to Metal3 over the whole 7.2 um cell of every pin, and
# the detailed router used them for jogs of up to 25 um below Metal4 (850 segments off the trunk rule on
# closure_b's and closure_c's bases). Those guides are cut down to the pin widened by 0.2 um, so that the net
# climbs to Metal4 over its pin. Trial T3b in run trunk_guides left 235. flow/route_trunk_first.tcl sources this
# file before it routes the trunk nets alone on Metal4 and Metal5 (trials T7 and T8 of run trunk_first).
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
