namespace eval fpr {}

# ECO ROUTES
# Procedures that the ECO uses to route only the nets it changed. The router's own settings stay in
# flow/detail_route.tcl, which the route stage reads too.

# WIRE PATCHES
# The detailed router writes its minimum-area patches as RECT items of a wire, relative to the point before
# them (DEF's RECT in a routing statement). odb's path iterator gives no shape for them, so a copy of a wire
# made from the iterator's shapes leaves them out: on the route of trial T16, a held trunk net's Metal3 patch
# of 0.57 by 0.2 um beside its Via2/Via3 stack was missing from its copies, and the router laid a signal wire
# across it (the via-stack shorts of run release_1_1_a). This procedure reads them from the wire's raw data
# and places them as the decoder walks the wire; a patch that follows no point, or a count that differs
# between the two, stops the flow.
# A wire's patches, as {layer x1 y1 x2 y2} in database units.
proc fpr::wire_patches {wire} {
  set deltas {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  set patches {}
  if {![llength $deltas]} {
    return $patches
  }
  if {![info exists ::fpr::patch_decoder]} {
    set ::fpr::patch_decoder [odb::dbWireDecoder]
  }
  set decoder $::fpr::patch_decoder
  $decoder begin $wire
  set point {}
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$last != $odb::dbWireDecoder_POINT && $last != $odb::dbWireDecoder_POINT_EXT} {
        utl::error FLW 968 "[[$wire getNet] getName]: a patch that follows no point of its path"
      }
      set index [llength $patches]
      if {$index >= [llength $deltas]} {
        utl::error FLW 969 "[[$wire getNet] getName]: more patches decoded than the wire's data holds"
      }
      lassign [lindex $deltas $index] dx1 dy1 dx2 dy2
      lassign $point x y
      lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
        [expr {$y + $dy2}]]
    }
    set last $op
  }
  if {[llength $patches] != [llength $deltas]} {
    utl::error FLW 969 "[[$wire getNet] getName]: [llength $patches] patches decoded, [llength $deltas] in the wire's data"
  }
  return $patches
}

# Whether a box overlaps one of the regions binned by fpr::hold_routes.
proc fpr::in_regions {bins bin x1 y1 x2 y2} {
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach region [dict get $bins $i,$j] {
        lassign $region rx1 ry1 rx2 ry2
        if {$x1 < $rx2 && $rx1 < $x2 && $y1 < $ry2 && $ry1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# HELD ROUTES
# The detailed router reads an existing wire at the layer's default width, so a clock net routed under the
# double-width rule comes back narrow and is ripped and rerouted, and the router then rips its neighbours too.
# While the ECO routes, every routed net that it did not change is therefore held as a special net whose
# shapes are copies of its wire. The router treats them as fixed and leaves the net's own wire untouched.
# A held net loses its route guides, which the router would otherwise try to connect to its pins, and its
# wire is detached until the route ends, because the router destroys the wire of every net when it writes
# its result. Pin access is computed beforehand for the whole design, since the router's own pin access left
# the pins of held nets without an access point in the database (DRT-0300).
# A net whose wire crosses one of the given regions (the new, moved or resized cells) stays free as well,
# because it can short a new pin, and the router may move it. Double-width nets are always held.
# A double-width net's copies on Metal4 and Metal5 are drawn wider by the layer's spacing on every side
# (grow_wide, in database units), so that the router keeps the rule's double spacing from the real wire: held
# as they were, the route stage's signal nets came within 0.375 um of 18 trunk segments (trial T10).
# The copies include the wire's minimum-area patches (fpr::wire_patches), which the path iterator leaves out.
proc fpr::hold_routes {free_names {regions {}} {grow_wide 0}} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $free_names {
    dict set free $name 1
  }
  set bin 20000
  set bins [dict create]
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins $i,$j $region
      }
    }
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set held {}
  set ::fpr::neighbours {}
  set ::fpr::unrouted {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend ::fpr::unrouted [$net getName]
      }
      continue
    }
    set shapes {}
    set crossing 0
    set wide [expr {[$net getNonDefaultRule] ne "NULL"}]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set point [$item cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list via $via [$point getX] [$point getY]]
        } else {
          set layer [$shape getTechLayer]
          set grow [expr {$wide && [$layer getName] in {Metal4 Metal5} ? $grow_wide : 0}]
          lappend shapes [list wire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
            [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
        }
        if {!$wide && !$crossing && [dict size $bins] &&
            [fpr::in_regions $bins $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set crossing 1
        }
      }
    }
    foreach patch [fpr::wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      set grow [expr {$wide && [$layer getName] in {Metal4 Metal5} ? $grow_wide : 0}]
      lappend shapes [list wire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
        [expr {$y2 + $grow}]]
      if {!$wide && !$crossing && [dict size $bins] && [fpr::in_regions $bins $bin $x1 $y1 $x2 $y2]} {
        set crossing 1
      }
    }
    if {$crossing} {
      lappend ::fpr::neighbours [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      }
      incr boxes
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "fpr: [llength $held] routed nets held with $boxes shapes, [dict size $free] nets free and\
    [llength $::fpr::neighbours] neighbours of changed cells free; [llength $::fpr::unrouted] other nets without a\
    wire: [lrange $::fpr::unrouted 0 9]"
  return $held
}

# The router's markers, split into those whose every net is held and the rest. A marker between held nets
# alone lies on wires that the ECO left as they were.
proc fpr::report_markers {report held} {
  set held_names [dict create]
  foreach entry $held {
    dict set held_names [[lindex $entry 0] getName] 1
  }
  set on_held 0
  set others {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set own 1
    foreach item [split [string trim $sources] " "] {
      if {![string match net:* $item] || ![dict exists $held_names [string range $item 4 end]]} {
        set own 0
      }
    }
    if {$own} {
      incr on_held
    } else {
      lappend others $sources
    }
  }
  close $source
  puts "fpr: router markers left: $on_held on held nets alone, [llength $others] others"
  foreach sources [lrange $others 0 9] {
    puts "fpr: marker on $sources"
  }
}

# The outlines of the cells that are new or changed since a snapshot of fpr::cells, widened by a margin.
proc fpr::changed_regions {cells_before {margin 1.0}} {
  set regions {}
  set grow [fpr::dbu $margin]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      set box [$inst getBBox]
      lappend regions [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  return $regions
}

# A held net gets its own wire and its route guides back. The router writes a wire for every held net from the
# copies of its shapes (every held net had one in a trial on closure_a's base), so that wire is removed before
# the held wire is attached again. Without its guides, a held net that a later step rewrites cannot be routed
# again.
proc fpr::release_routes {held} {
  set replaced {}
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set current [$net getWire]
    if {$current ne "NULL" && $current ne $wire} {
      odb::dbWire_destroy $current
      lappend replaced [$net getName]
    }
    $wire attach $net
    if {[$net getWire] ne $wire} {
      utl::error FLW 911 "held wire of [$net getName] could not be attached again"
    }
    set box [odb::Rect]
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested
      $box init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
  puts "fpr: [llength $replaced] held nets came back from the router with a wire of its own, which was removed"
}

# Each signal net's wire as the sorted list of its shapes (layer or via, and box, and its patches), to show which wires a step
# changed. A wire compares by its geometry and not by its encoding, since a tool may encode the same shapes
# in another order.
proc fpr::wire_digests {} {
  set digests [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
          set shape [$item cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set kind "via [$via getName]"
          } else {
            set kind "wire [[$shape getTechLayer] getName]"
          }
          lappend shapes "$kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
      foreach patch [fpr::wire_patches $wire] {
        lassign $patch layer x1 y1 x2 y2
        lappend shapes "patch [$layer getName] $x1 $y1 $x2 $y2"
      }
    }
    dict set digests [$net getName] [lsort -unique $shapes]
  }
  return $digests
}

proc fpr::changed_wires {before} {
  set changed {}
  dict for {name data} [fpr::wire_digests] {
    if {![dict exists $before $name] || [dict get $before $name] ne $data} {
      lappend changed $name
    }
  }
  return $changed
}

# The shapes that a net's wire lost and gained since a snapshot of fpr::wire_digests, in database units.
proc fpr::wire_difference {before name} {
  set now [dict get [fpr::wire_digests] $name]
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set lost {}
  foreach shape $old {
    if {$shape ni $now} {
      lappend lost $shape
    }
  }
  set gained {}
  foreach shape $now {
    if {$shape ni $old} {
      lappend gained $shape
    }
  }
  return [list $lost $gained]
}

# Signal nets with two or more pins and no wire. The routed base of closure_a has none.
proc fpr::nets_without_wire {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}
