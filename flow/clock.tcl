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
# that unit's registers on this net, if that tap lies within FPR_UNIT_TAP_REACH um of it (Manhattan);
# a register farther out joins its own nearest tap. Without the reach, release 1.2's first run (run14) put
# u_pix_out's ev_fill, 1,560 um from the unit's tap, straight on a branch net of that tap's tree, whose
# clock-pin slew sign-off read at 416 ps at the typical corner (limit 150 ps). A path between two taps shares only the root buffer's clock path, so the
# aged late derate and the early derate on the rest of both clock paths count in full: on release 1.1's
# routed base 96 of sign-off's 200 worst setup endpoints were such paths inside u_pix_out (taps a_east and
# b_east) and u_ref_dist (six taps), among them the worst, u_ref_dist's slot_read_q to word_index_q[2]
# (-0.260 ns, 0.32 ns of derate on 1.9 ns of clock path apart). The lane-gated nets behind the taps keep
# their own trees.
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
  set reach [fpr::dbu [fpr::setting FPR_UNIT_TAP_REACH]]
  set outside 0
  foreach member $members {
    lassign $member iterm x y
    set tap $best
    if {abs($x - $best_x) + abs($y - $best_y) > $reach} {
      set tap [fpr::nearest_tap $taps $x $y]
      incr outside
    }
    $iterm disconnect
    $iterm connect $tap
  }
  puts "fpr: unit $unit: [expr {$count - $outside}] registers on [$best getName], $outside beyond its reach on their nearest taps"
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
puts "fpr: clk trunk with [llength $taps] taps over [llength $sinks] sinks, [llength $roots] tree roots"
