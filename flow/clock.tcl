source $::env(FPR_ROOT)/flow/fpr.tcl

proc fpr::clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [fpr::dbu $x] [fpr::dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc fpr::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc fpr::sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set plan [fpr::plan]
set trunk_cell sg13g2_buf_16
lassign [dict get $plan core] llx lly urx ury
lassign [dict get $plan spine] spine_west spine_east
lassign [dict get $plan channel_a] a_bottom a_top
lassign [dict get $plan channel_b] b_bottom b_top
lassign [dict get $plan stack] stack_bottom stack_top
set centre_x [expr {($spine_west + $spine_east) / 2}]
set west_x [expr {[dict get $plan west_x] + [dict get $plan macro_width] / 2}]
set east_x [expr {[dict get $plan east_x] + [dict get $plan macro_width] / 2}]
set a_y [expr {($a_bottom + $a_top) / 2}]
set b_y [expr {($b_bottom + $b_top) / 2}]

# MACRO CLOCK PINS
# The SRAM clock pins leave the tree here and join their lane's tap after it is built, ahead of the lane's
# registers, because the macro inputs need long hold times.
set ::fpr::macro_clocks {}
foreach macro [fpr::macros] {
  set pin [$macro findITerm A_CLK]
  dict set ::fpr::macro_clocks [$macro getName] [[$pin getNet] getName]
  $pin disconnect
}

# TRUNK
# The root buffer sits under the clk pin at the north centre. Two spine buffers at the channel rows feed
# Metal4 down the spine, and each feeds taps along its channel on Metal5 and in the spine, so that every
# register is three trunk stages from the port.
set clock_net [[$block findBTerm clk] getNet]
set sinks [fpr::sinks_of $clock_net]
set root [fpr::clock_buffer clk_trunk_root $trunk_cell $centre_x [expr {$ury - 8.0}]]
[$root findITerm A] connect $clock_net
set root_net [fpr::new_net clk_trunk]
[$root findITerm X] connect $root_net

set taps {}
foreach {spine spine_y members} [list \
    a $a_y [list a_west $west_x $a_y a_spine $centre_x $a_y a_east $east_x $a_y \
                 south $centre_x [expr {($lly + $stack_bottom) / 2}]] \
    b $b_y [list b_west $west_x $b_y b_spine $centre_x $b_y b_east $east_x $b_y \
                 middle $centre_x [expr {($a_top + $b_bottom) / 2}] north $centre_x [expr {($b_top + $ury) / 2}]]] {
  set buffer [fpr::clock_buffer clk_trunk_${spine}_cell $trunk_cell $centre_x $spine_y]
  [$buffer findITerm A] connect $root_net
  set spine_net [fpr::new_net clk_trunk_$spine]
  [$buffer findITerm X] connect $spine_net
  foreach {tap x y} $members {
    set tap_buffer [fpr::clock_buffer clk_tap_${tap}_cell $trunk_cell $x $y]
    [$tap_buffer findITerm A] connect $spine_net
    set tap_net [fpr::new_net clk_tap_$tap]
    [$tap_buffer findITerm X] connect $tap_net
    lappend taps [list $tap_net [fpr::dbu $x] [fpr::dbu $y]]
  }
}

# SINKS TO TAPS
# Every register of one unit (the first part of its instance name) joins the one tap nearest the centroid of
# that unit's registers on this net. A path between two taps shares only the root buffer's clock path, so the
# aged late derate and the early derate on the rest of both clock paths count in full: on release 1.1's
# routed base 96 of sign-off's 200 worst setup endpoints were such paths inside u_pix_out (taps a_east and
# b_east) and u_ref_dist (six taps), among them the worst, u_ref_dist's slot_read_q to word_index_q[2]
# (-0.260 ns, 0.32 ns of derate on 1.9 ns of clock path apart).
# A register farther than FPR_UNIT_TAP_REACH um (Manhattan) from its unit's tap joins a branch tap of that
# tap instead: the unit's far registers, grouped by the tap nearest each, get a buffer of the trunk's size at
# the register nearest their group's centroid, driven from the unit's tap net, and the tree builder builds a
# tree below each such branch net as below a tap (named clk_tap_<tap>_far_<n>). Without the branch, release
# 1.2's first run (run14) put u_pix_out's ev_fill, 1,560 um from the unit's tap, straight on a branch net of
# that tap's tree, whose clock-pin slew sign-off read at 416 ps at the typical corner (limit 150 ps); with
# such registers on their nearest taps instead (trial T24), the setup estimate at global route fell from
# -0.09 to -0.25 ns, since their paths into the unit crossed taps again. The lane-gated nets behind the taps
# keep their own trees.
proc fpr::nearest_tap {taps x y} {
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set units [dict create]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set unit [lindex [split [[$iterm getInst] getName] /] 0]
  dict lappend units $unit [list $iterm $x $y]
}
set reach [fpr::dbu [fpr::setting FPR_UNIT_TAP_REACH]]
set branches 0
set branch_taps {}
dict for {unit members} $units {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set best [fpr::nearest_tap $taps [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach tap $taps {
    if {[lindex $tap 0] eq $best} {
      lassign $tap net best_x best_y
    }
  }
  set far [dict create]
  foreach member $members {
    lassign $member iterm x y
    $iterm disconnect
    if {abs($x - $best_x) + abs($y - $best_y) > $reach} {
      dict lappend far [[fpr::nearest_tap $taps $x $y] getName] $member
    } else {
      $iterm connect $best
    }
  }
  set outside 0
  dict for {near group} $far {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$sum_y / [llength $group]}]
    set site ""
    foreach member $group {
      set distance [expr {abs([lindex $member 1] - $group_x) + abs([lindex $member 2] - $group_y)}]
      if {$site eq "" || $distance < $site_distance} {
        set site [[[lindex $member 0] getInst] getLocation]
        set site_distance $distance
      }
    }
    set name [$best getName]_far_$branches
    incr branches
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] ${name}_cell]
    $buffer setLocation {*}$site
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set branch_net [fpr::new_net $name]
    [$buffer findITerm X] connect $branch_net
    foreach member $group {
      [lindex $member 0] connect $branch_net
    }
    lappend branch_taps $branch_net
    incr outside [llength $group]
    puts [format "fpr: unit %s: %d registers beyond its reach (nearest tap %s) on branch %s at (%.1f, %.1f) um" \
      $unit [llength $group] $near $name [fpr::um [lindex $site 0]] [fpr::um [lindex $site 1]]]
  }
  puts "fpr: unit $unit: [expr {$count - $outside}] registers on [$best getName], $outside on its branches"
}
# A tap that no unit chose is removed with its buffer, so that the tree builder gets no root without sinks.
set used {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {[llength [fpr::sinks_of $net]]} {
    lappend used $tap
    continue
  }
  set name [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  puts "fpr: tap $name has no registers and is removed"
}
set taps $used

# TREE ROOTS
# The tree builder gets the tap nets, every gated net behind them and the whole APB clock. A gated net that
# is not listed would get no tree. The names go as one plain string, since the builder splits it at spaces
# and would keep the braces of a Tcl list.
set roots {}
foreach tap $taps {
  lappend roots [[lindex $tap 0] getName]
}
foreach net $branch_taps {
  lappend roots [$net getName]
}
lappend roots [[[$block findBTerm apb_pclk] getNet] getName]
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    lappend roots [[$gclk getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [join $roots]]
puts "fpr: clk trunk with [llength $taps] taps and [llength $branch_taps] branch taps over [llength $sinks] sinks, [llength $roots] tree roots"
