namespace eval fpr {}

# CLOCK BALANCE STEPS
# The tree stage's balancing cells and the macro clocks' delay cells step along a ladder of cells, one cell
# and one step at a time. The global-route stage balances on global-route parasitics and the ECO on
# sign-off's extracted ones.

# The macro clocks' ladder. Their own driver is the only sg13g2_buf_4 among their cells, so it stays off it.
set ::fpr::macro_ladder {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Cells are swapped in the database and legalized after the balance.
proc fpr::step_cell {cells ladder direction} {
  set ranked {}
  foreach inst $cells {
    lappend ranked [list $inst [lsearch -exact $ladder [[$inst getMaster] getName]]]
  }
  set ranked [lsort -integer -index 1 [lsearch -all -inline -not -index 1 $ranked -1]]
  if {$direction < 0} {
    set ranked [lreverse $ranked]
  }
  foreach entry $ranked {
    lassign $entry inst rank
    set next [expr {$rank + $direction}]
    if {$next >= 0 && $next < [llength $ladder]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
      return 1
    }
  }
  return 0
}

# Steps the lowest cell of a tree's balancing cells one step up the ladder. Returns that cell and its master
# before the step, or an empty list where every cell is at the top.
proc fpr::step_up {cells ladder} {
  set lowest ""
  foreach inst $cells {
    set rank [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$rank >= 0 && $rank < [llength $ladder] - 1 && ($lowest eq "" || $rank < $lowest_rank)} {
      set lowest $inst
      set lowest_rank $rank
    }
  }
  if {$lowest eq ""} {
    return {}
  }
  set master [$lowest getMaster]
  $lowest swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$lowest_rank + 1}]]]
  return [list $lowest $master]
}

proc fpr::cells_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Steps a lane's macro clock delay cells along the ladder until the macro's clock leads the lane's register
# mean by low to high ns, running the command update after each step to bring the parasitics up to date.
# One step can move the lead by more than the window (buf_2 to dlygate4sd1_1), and the global-route stage of
# release_1_2_b stepped lane 0 back and forth twelve times across it. A step that crosses the window is
# therefore the last, and where it left the lead farther from the window's middle it is taken back.
# Returns the last lead and the number of steps.
proc fpr::step_macro_lead {macro registers ladder low high update} {
  set lane [fpr::lane_of $macro]
  set macro_pin [fpr::sta_pin [$macro findITerm A_CLK]]
  set cells [fpr::cells_named *macro_clock_${lane}_*]
  set middle [expr {($low + $high) / 2.0}]
  set steps 0
  set last 0
  while {$steps < 12} {
    set lead [expr {[fpr::mean_arrival [dict get $registers $lane]] - [fpr::clock_arrival $macro_pin]}]
    if {$lead >= $low && $lead <= $high} {
      break
    }
    set direction [expr {$lead < $low ? -1 : 1}]
    if {$last != 0 && $direction != $last} {
      if {abs($lead - $middle) > abs($previous - $middle) && [fpr::step_cell $cells $ladder $direction]} {
        {*}$update
        set lead [expr {[fpr::mean_arrival [dict get $registers $lane]] - [fpr::clock_arrival $macro_pin]}]
      }
      break
    }
    if {![fpr::step_cell $cells $ladder $direction]} {
      break
    }
    {*}$update
    incr steps
    set previous $lead
    set last $direction
  }
  return [list $lead $steps]
}
