# TRUNK SPACING AFTER AN ECO ROUND
# The ECO routes its changed nets in the session in which it computed pin access, and the router reads the
# design once a session, at its first command: it routed the changed nets against the held nets as ordinary
# routed nets, not against their copies grown by the spacing, so a changed net may keep only the layer's
# spacing from a trunk wire (trial T13: 5 trunk segments 0.375 to 0.416 um from three new nets after the first
# round). This step runs in a session of its own on the round's result. It frees every signal net that has a
# shape on Metal4 or Metal5 closer than twice the layer's spacing to a trunk wire on that layer (the trunk
# report's measure: the Euclidean gap between rectangles), holds every other routed net before the router
# reads the design, trunk copies grown by the spacing, and routes the freed nets on the access points that the
# ECO wrote into the database. It stops if a net is left without a wire, and writes the database back.
# Environment: FPR_SPACING_ODB (read and written), FPR_SPACING_REPORTS, FPR_ROOT.
source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/detail_route.tcl
source $::env(FPR_ROOT)/flow/eco_routes.tcl
read_db $::env(FPR_SPACING_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(FPR_SPACING_REPORTS)
file mkdir $reports
set bin 20000

# Trunk wires and their minimum-area patches (fpr::wire_patches) on Metal4 and Metal5, binned.
set trunk_bins [dict create]
set reach [dict create]
foreach name {Metal4 Metal5} {
  dict set reach $name [expr {2 * [[$tech findLayer $name] getSpacing]}]
}
proc fpr::bins_of {x1 y1 x2 y2 grow bin} {
  set keys {}
  for {set i [expr {($x1 - $grow) / $bin}]} {$i <= ($x2 + $grow) / $bin} {incr i} {
    for {set j [expr {($y1 - $grow) / $bin}]} {$j <= ($y2 + $grow) / $bin} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set trunk_segments 0
set trunk_patches 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal4 Metal5}} {
        continue
      }
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach key [fpr::bins_of {*}$rect 0 $bin] {
        dict lappend trunk_bins $layer,$key $rect
      }
      incr trunk_segments
    }
  }
  foreach patch [fpr::wire_patches [$net getWire]] {
    lassign $patch layer x1 y1 x2 y2
    if {[$layer getName] in {Metal4 Metal5}} {
      foreach key [fpr::bins_of $x1 $y1 $x2 $y2 0 $bin] {
        dict lappend trunk_bins [$layer getName],$key [list $x1 $y1 $x2 $y2]
      }
      incr trunk_patches
    }
  }
}

# Signal nets with a wire, via pad or patch on Metal4 or Metal5 too close to a trunk wire or patch.
proc fpr::too_close {layer x1 y1 x2 y2} {
  upvar 1 trunk_bins trunk_bins reach reach bin bin
  set limit [dict get $reach $layer]
  foreach key [fpr::bins_of $x1 $y1 $x2 $y2 $limit $bin] {
    if {![dict exists $trunk_bins $layer,$key]} {
      continue
    }
    foreach rect [dict get $trunk_bins $layer,$key] {
      lassign $rect tx1 ty1 tx2 ty2
      set dx [expr {max(0, $x1 - $tx2, $tx1 - $x2)}]
      set dy [expr {max(0, $y1 - $ty2, $ty1 - $y2)}]
      if {hypot($dx, $dy) < $limit} {
        return 1
      }
    }
  }
  return 0
}
proc fpr::close_nets {} {
  upvar 1 trunk_bins trunk_bins reach reach bin bin
  set block [ord::get_db_block]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set close 0
    $iterator begin [$net getWire]
    while {!$close && [$iterator getNextPath $path]} {
      while {!$close && [$iterator getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$item cget -point]
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {Metal4 Metal5}} {
              continue
            }
            if {[fpr::too_close [$layer getName] [expr {[$box xMin] + [$point getX]}] \
                   [expr {[$box yMin] + [$point getY]}] [expr {[$box xMax] + [$point getX]}] \
                   [expr {[$box yMax] + [$point getY]}]]} {
              set close 1
            }
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {Metal4 Metal5} &&
              [fpr::too_close $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set close 1
          }
        }
      }
    }
    foreach patch [fpr::wire_patches [$net getWire]] {
      lassign $patch layer x1 y1 x2 y2
      if {!$close && [$layer getName] in {Metal4 Metal5} && [fpr::too_close [$layer getName] $x1 $y1 $x2 $y2]} {
        set close 1
      }
    }
    if {$close} {
      lappend found [$net getName]
    }
  }
  return $found
}
set close [fpr::close_nets]
puts "fpr: $trunk_segments trunk wires and $trunk_patches trunk patches on Metal4 and Metal5; [llength $close]\
  signal nets closer than twice the spacing: [lrange $close 0 9]"

# ECO MARKERS
# The ECO's router stops after six iterations and can leave a marker between the nets it routed (a Metal2
# short in u_pix_out after the first round of run release_1_1_a, which the second round held as it was and
# sign-off failed on). The nets of every marker left in the round's last route that are not trunk nets are
# routed again here with the close nets. Markers between trunk nets alone are the router's flags of the
# double-width wires against themselves and are left.
set marked {}
set ignored {}
set report_file $reports/eco_route_drc.rpt
if {![file exists $report_file]} {
  utl::error FLW 970 "no router report of the ECO round: $report_file"
}
set source [open $report_file]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach item [split [string trim $sources] " "] {
    if {![string match net:* $item]} {
      continue
    }
    set net [$block findNet [string range $item 4 end]]
    if {$net eq "NULL"} {
      utl::error FLW 971 "router marker on an unknown net: $item"
    }
    if {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
      lappend ignored [$net getName]
    } elseif {[$net getName] ni $marked} {
      lappend marked [$net getName]
    }
  }
}
close $source
puts "fpr: [llength $marked] signal nets on markers left by the ECO's route: [lrange $marked 0 9]"
if {[llength $ignored]} {
  puts "fpr: [llength $ignored] signal nets on markers have no wire or guides and stay as routed: $ignored"
}
foreach name $marked {
  if {$name ni $close} {
    lappend close $name
  }
}
if {![llength $close]} {
  exit
}

# Route the close and marked nets with every other routed net held, before the router reads the design.
foreach name $close {
  set net [$block findNet $name]
  if {![llength [$net getGuides]]} {
    utl::error FLW 965 "$name has no route guides to be routed again"
  }
  odb::dbWire_destroy [$net getWire]
}
set held [fpr::hold_routes $close {} [[$tech findLayer Metal4] getSpacing]]
if {[llength $::fpr::unrouted]} {
  utl::error FLW 966 "nets without a wire before the spacing route: [lrange $::fpr::unrouted 0 9]"
}
set arguments [list -output_drc $reports/trunk_spacing_drc.rpt -no_pin_access \
  {*}[string map {"-droute_end_iter 64" "-droute_end_iter 6"} $::env(DETAILED_ROUTE_ARGS)]]
detailed_route {*}$arguments
fpr::report_markers $reports/trunk_spacing_drc.rpt $held
fpr::release_routes $held
set open [fpr::nets_without_wire]
if {[llength $open]} {
  utl::error FLW 967 "[llength $open] nets have no wire after the spacing route: [lrange $open 0 9]"
}
set left [fpr::close_nets]
puts "fpr: after the spacing route, [llength $left] signal nets closer than twice the spacing: [lrange $left 0 9]"
check_antennas -report_file $reports/trunk_spacing_antennas.log
write_db $::env(FPR_SPACING_ODB)
