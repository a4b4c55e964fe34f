namespace eval fpr {}

# UNITS
proc fpr::dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc fpr::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc fpr::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 901 "setting $name is not defined"
  }
  return $::env($name)
}

# QUERIES
proc fpr::macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 902 "no RM_IHPSG13_* macro in the design"
  }
  return $found
}

proc fpr::lane_of {inst} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 903 "[$inst getName] sits in no g_lane instance"
  }
  return $lane
}

proc fpr::driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# FLOORPLAN GEOMETRY
# All figures in microns. The stack from south to north is: macro row A_low (MX, pins north), channel A,
# macro row A_high (R0, pins south), a back-to-back gap, macro row B_low (MX), channel B, macro row B_high (R0).
proc fpr::plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width 0.48
  set row_height 3.78
  set llx [fpr::um [$core xMin]]
  set lly [fpr::um [$core yMin]]
  set urx [fpr::um [$core xMax]]
  set ury [fpr::um [$core yMax]]
  set width [expr {$urx - $llx}]
  set height [expr {$ury - $lly}]

  set master [[lindex [fpr::macros] 0] getMaster]
  set macro_width [fpr::um [$master getWidth]]
  set macro_height [fpr::um [$master getHeight]]

  set spine [fpr::setting FPR_SPINE_WIDTH]
  set channel_a [fpr::setting FPR_CHANNEL_A_HEIGHT]
  set channel_b [fpr::setting FPR_CHANNEL_B_HEIGHT]
  set gap [expr {2 * $row_height}]

  set side [expr {floor(($width - 2 * $macro_width - $spine) / 2 / $site_width) * $site_width}]
  set west_x [expr {$llx + $side}]
  set east_x [expr {$urx - $side - $macro_width}]
  set stack [expr {4 * $macro_height + $channel_a + $channel_b + $gap}]
  set south [expr {floor(($height - $stack) / 2 / $row_height) * $row_height}]
  if {$side < 0 || $south < 0} {
    utl::error FLW 904 "core of $width x $height um is too small for the macro stack"
  }

  set a_low [expr {$lly + $south}]
  set a_high [expr {$a_low + $macro_height + $channel_a}]
  set b_low [expr {$a_high + $macro_height + $gap}]
  set b_high [expr {$b_low + $macro_height + $channel_b}]

  return [dict create \
    core [list $llx $lly $urx $ury] site_width $site_width row_height $row_height \
    macro_width $macro_width macro_height $macro_height \
    west_x $west_x east_x $east_x spine [list [expr {$west_x + $macro_width}] $east_x] \
    rows [dict create A_low $a_low A_high $a_high B_low $b_low B_high $b_high] \
    channel_a [list [expr {$a_low + $macro_height}] $a_high] \
    channel_b [list [expr {$b_low + $macro_height}] $b_high] \
    stack [list $a_low [expr {$b_high + $macro_height}]]]
}

# LANE SLOTS
# Lanes 0 to 3 face channel A and lanes 4 to 7 face channel B. In each channel the lower row comes first,
# west before east.
proc fpr::slot {lane} {
  set row [lindex {A_low A_low A_high A_high B_low B_low B_high B_high} $lane]
  set column [lindex {west east west east west east west east} $lane]
  set orient [expr {[string match *_low $row] ? "MX" : "R0"}]
  return [list $row $column $orient]
}

# LEGAL PLACEMENT
# Row orientation and origin at a height, for legal cell positions.
proc fpr::row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[fpr::dbu $y] >= [$box yMin] && [fpr::dbu $y] < [$box yMax]} {
      return [list [fpr::um [lindex [$row getOrigin] 0]] [fpr::um [$box yMin]] [$row getOrient]]
    }
  }
  utl::error FLW 920 "no row at y = $y um"
}

# Places cells as FIXED in rows from row_y onward (step +1 north, -1 south), each near its target x.
# Cells are dealt over the rows in target order, so every row keeps the order of its targets.
proc fpr::place_band {items x_min x_max row_y step} {
  set items [lsort -real -index 1 $items]
  set total 0.0
  foreach item $items {
    set total [expr {$total + [fpr::um [[[lindex $item 0] getMaster] getWidth]]}]
  }
  set rows [expr {int(ceil($total * 1.1 / ($x_max - $x_min)))}]
  set row_height 3.78
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row_y + $step * $row * $row_height}]
    lassign [fpr::row_at [expr {$y + 1.0}]] origin row_bottom orient
    set placed {}
    set cursor $x_min
    for {set index $row} {$index < [llength $items]} {incr index $rows} {
      lassign [lindex $items $index] inst target
      set width [fpr::um [[$inst getMaster] getWidth]]
      set x [expr {max($cursor, $target - $width / 2)}]
      set x [expr {$origin + ceil(($x - $origin) / 0.48 - 1e-6) * 0.48}]
      lappend placed [list $inst $x $width]
      set cursor [expr {$x + $width}]
    }
    if {$cursor > $x_max} {
      set limit $x_max
      for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $placed $index] inst x width
        set x [expr {min($x, $limit - $width)}]
        set x [expr {$origin + floor(($x - $origin) / 0.48 + 1e-6) * 0.48}]
        lset placed $index 1 $x
        set limit $x
      }
      if {$limit < $x_min} {
        utl::error FLW 921 "[llength $placed] cells do not fit between $x_min and $x_max um"
      }
    }
    foreach entry $placed {
      lassign $entry inst x width
      $inst setOrient $orient
      $inst setLocation [fpr::dbu $x] [fpr::dbu $row_bottom]
      $inst setPlacementStatus FIRM
    }
  }
  return $rows
}

proc fpr::pin_centre_x {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 922 "[$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [fpr::um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# The register with its pin (D or Q) on a net, inside the hierarchy prefix. The search goes through up to
# two gates of logic, such as the synchronous reset term in front of a valid flop.
proc fpr::flop_at {net pin prefix {depth 2}} {
  if {$net eq "NULL"} {
    return ""
  }
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq $pin && [string first $prefix [$inst getName]] == 0} {
        return $inst
      }
    } elseif {($pin eq "D" && [$iterm isInputSignal]) || ($pin eq "Q" && [$iterm isOutputSignal])} {
      lappend gates $inst
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {($pin eq "D" && [$iterm isOutputSignal]) || ($pin eq "Q" && [$iterm isInputSignal])} {
        set found [fpr::flop_at [$iterm getNet] $pin $prefix [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Removes the inner buffers of strings of repair buffers, where each buffer of the string drives only the next
# one, and keeps the first and the last. Only strings whose last load lies within 200 um of their driver are
# taken, so that a chain of repeaters along a long wire stays. With nothing to remove it does nothing, since
# remove_buffers without instances takes out every buffer.
proc fpr::remove_buffer_strings {} {
  set max_span 200.0
  set inner {}
  set longest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*rebuffer*" [$inst getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set driver [fpr::output_inst [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [string match "*rebuffer*" [$driver getName]] &&
        [llength [fpr::loads_of [[$driver findITerm X] getNet]]] == 1} {
      continue
    }
    set chain [list $inst]
    set loads [fpr::loads_of [[$inst findITerm X] getNet]]
    while {[llength $loads] == 1} {
      set next [[lindex $loads 0] getInst]
      if {![string match "*rebuffer*" [$next getName]] || [$next findITerm X] eq "NULL"} {
        break
      }
      lappend chain $next
      set loads [fpr::loads_of [[$next findITerm X] getNet]]
    }
    if {[llength $chain] < 3 || $driver eq "NULL" || ![llength $loads]} {
      continue
    }
    lassign [$driver getLocation] x0 y0
    set span 0.0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x1 y1
      set span [expr {max($span, [fpr::um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
    }
    if {$span > $max_span} {
      continue
    }
    set longest [expr {max($longest, $span)}]
    foreach buffer [lrange $chain 1 end-1] {
      lappend inner [get_cells [$buffer getName]]
    }
  }
  puts [format "fpr: %d buffers inside repair buffer strings, widest string %.0f um" [llength $inner] $longest]
  if {[llength $inner] > 0} {
    rsz::remove_buffers_cmd $inner
  }
}

proc fpr::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# CLOCK TIMING
proc fpr::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    utl::error FLW 960 "no timing pin for $name"
  }
  return $pin
}

# The latest rising clock arrival at a pin, in ns.
proc fpr::clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The instance that drives a net, from its pins' directions, since clock nets carry no signal type that
# isOutputSignal accepts on every database. NULL where no instance drives it.
proc fpr::output_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc fpr::tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $iterm
      continue
    }
    # A branch tap (flow/clock.tcl) roots a tree of its own.
    if {[string match clk_tap_*_far_*_cell [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[fpr::tree_registers [$output getNet]]
      }
    }
  }
  return $found
}

proc fpr::mean_arrival {iterms} {
  set total 0.0
  set counted 0
  foreach iterm $iterms {
    set arrival [fpr::clock_arrival [fpr::sta_pin $iterm]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr counted
    }
  }
  return [expr {$counted ? $total / $counted : ""}]
}

# The clock gate that drives the gated net NAME, where that gate's clock comes from the clk port; NULL for a
# tap's tree and for the APB register bank's gate.
proc fpr::core_gate {name} {
  set block [ord::get_db_block]
  set driver [fpr::driver_of [$block findNet $name]]
  if {![string match *dbITerm* $driver] || [[$driver getMTerm] getName] ne "GCLK"} {
    return NULL
  }
  set gate [$driver getInst]
  set port_net [[$block findBTerm clk] getNet]
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq [$port_net getName]} {
      return $gate
    }
    set inst [fpr::output_inst $net]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The clock pin in front of which a tree's balancing cells go: the root buffer's input for a tap's tree, the
# clock gate's clock input for a gated tree of the core clock.
proc fpr::tree_input {name} {
  set gate [fpr::core_gate $name]
  if {$gate ne "NULL"} {
    return [$gate findITerm CLK]
  }
  return [[[fpr::driver_of [[ord::get_db_block] findNet $name]] getInst] findITerm A]
}

# The first part of the names of a tree's balancing cells. A gated net's name holds brackets and a slash,
# which instance names here leave out.
proc fpr::tree_delay_prefix {name} {
  if {[string match clk_tap_* $name]} {
    return tree_delay_$name
  }
  return tree_delay_gate_[regsub -all {[^A-Za-z0-9]+} $name _]
}

# Each tap's ungated register tree and each gated tree, as its name and its register clock pins.
proc fpr::clock_trees {} {
  set block [ord::get_db_block]
  set trees {}
  set branches {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clk_tap_* $name] && ![string match *_regs $name] && [$block findNet ${name}_regs] ne "NULL"} {
      continue
    }
    set driver [fpr::driver_of $net]
    set gated [expr {[string match *dbITerm* $driver] && [[$driver getMTerm] getName] eq "GCLK"}]
    if {[string match clk_tap_*_far_* $name]} {
      dict set branches $name [fpr::tree_registers $net]
    } elseif {[string match clk_tap_* $name] || $gated} {
      dict set trees $name [fpr::tree_registers $net]
    }
  }
  # Branch taps come last, so that a balance that delays a tap's tree has done so before it balances the
  # branches that hang below that tap.
  return [dict merge $trees $branches]
}

# Each lane's register clock pins, by lane number.
proc fpr::lane_registers {} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && ![[$inst getMaster] isBlock]} {
      dict lappend registers $lane $iterm
    }
  }
  return $registers
}
