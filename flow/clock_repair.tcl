source $::env(FPR_ROOT)/flow/fpr.tcl

set block [ord::get_db_block]
set clock_port_net [[[$block findBTerm clk] getNet] getName]
set early_min 0.3
set early_max 0.6

# MACRO CLOCK TAPS
# A macro that sat on the ungated clock joins the tap nearest its clock pin (a branch tap of flow/clock.tcl
# is none). One behind a lane clock gate joins the gated net at the gate, ahead of that net's own tree.
set taps {}
foreach net [$block getNets] {
  if {[string match clk_tap_* [$net getName]] && ![string match clk_tap_*_far_* [$net getName]]} {
    lappend taps $net
  }
}
dict for {name net_name} $::fpr::macro_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm A_CLK]
  if {$net_name eq $clock_port_net} {
    set box [$pin getBBox]
    set best ""
    foreach tap $taps {
      set driver [[fpr::driver_of $tap] getInst]
      set tap_box [$driver getBBox]
      set distance [expr {abs([$box xMin] - [$tap_box xMin]) + abs([$box yMin] - [$tap_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    $pin connect $best
  } else {
    $pin connect [$block findNet $net_name]
  }
}

# PROPAGATED CLOCKS
# Port budgets and the macro leads follow the built tree, so the SDC is read again first.
set ::clock_tree_built 1
source $::env(FPR_SDC_FILE)
estimate_parasitics -placement

# ROOT FANOUT
# With repeaters 400 um apart, the tree builder leaves the root buffer of a small tree driving every branch
# of its last level (16 loads), twice the Liberty limit. Such loads are split by position between new buffers
# of the driver's size, ahead of the balancing below, which then needs fewer delay cells on those trees.
set fanout_limit 8
set crowded {}
foreach net [$block getNets] {
  set driver [fpr::output_inst $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match *_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] > $fanout_limit} {
    lappend crowded [list $driver $loads]
  }
}
set split 0
foreach entry $crowded {
  lassign $entry driver loads
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / double([llength $members]))}]
    insert_buffer -buffer_cell [[$driver getMaster] getName] \
      -load_pins [lmap load $members {fpr::sta_pin [lindex $load 0]}] \
      -location [list [fpr::um $x] [fpr::um $y]] -buffer_name clk_split_$split -net_name clk_split_${split}_net
    incr split
  }
  puts "fpr: [$driver getName] drove [llength $loads] loads, now $groups buffers"
}
estimate_parasitics -placement

# TREE BALANCE
# The tree builder balances each tree on its own, and the registers behind a lane clock gate sit a gate and a
# deeper tree below their tap's, or below a branch tap's where the gate is far from its unit's tap. Each tap's
# ungated register tree and each lane's gated tree therefore get delay cells in front of their root buffer or
# clock gate until the tree's mean arrival comes within 0.05 ns of the latest tree's mean, and the global-route
# stage steps those cells along a ladder. A delay cell drives only that buffer's or gate's clock input, since
# one that drives the tree's first net is slow and breaks the clock slew limit. With cells on the taps alone,
# release_1_2_b's gated trees on taps reached their registers 0.3 to 0.6 ns before the others at global route
# and on sign-off's parasitics, and the register skew was 0.788 ns (limit 0.6). A tree within 0.05 ns of the
# latest gets no cell: in release_1_2_c every gated tree got at least one, the two latest lanes' cell (0.14 ns
# at this stage) made their trees the latest that the global-route balance could reach, every tree was
# balanced to them, and the clock insertion delay at sign-off was 2.756 ns (limit 2.7).
set trees [fpr::clock_trees]
set latest 0.0
dict for {name iterms} $trees {
  set mean [fpr::mean_arrival $iterms]
  if {$mean ne "" && $mean > $latest} {
    set latest $mean
  }
}
dict for {name iterms} $trees {
  if {![string match clk_tap_* $name] && [fpr::core_gate $name] eq "NULL"} {
    continue
  }
  set prefix [fpr::tree_delay_prefix $name]
  set before [fpr::mean_arrival $iterms]
  set stage 0
  while {$before ne "" && $latest - [fpr::mean_arrival $iterms] > 0.05 && $stage < 8} {
    set deficit [expr {$latest - [fpr::mean_arrival $iterms]}]
    set cell [expr {$deficit > 0.85 ? "sg13g2_dlygate4sd3_1" : $deficit > 0.6 ? "sg13g2_dlygate4sd2_1" :
                    $deficit > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
    set input [fpr::tree_input $name]
    set box [[$input getInst] getBBox]
    insert_buffer -buffer_cell $cell -load_pins [fpr::sta_pin $input] \
      -location [list [fpr::um [$box xMin]] [fpr::um [$box yMin]]] \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_${stage}_net
    estimate_parasitics -placement
    incr stage
  }
  if {$before ne ""} {
    puts [format "fpr: tree %s of %d registers from %.3f to %.3f ns after %d delay cells, latest tree %.3f ns" \
      $name [llength $iterms] $before [fpr::mean_arrival $iterms] $stage $latest]
  }
}

# USEFUL SKEW
# Each macro clock should lead its lane's registers by 0.3 to 0.6 ns after routing. Routing took up to 0.3 ns
# off the leads estimated here, so the target here is 0.45 to 0.6 ns. Every macro gets one driver of its own
# at its clock pin, so that the tap net keeps only buffer loads. A macro whose tap is too late takes that
# driver from the spine net, above the tap buffer and the balancing delay cells in front of it. Where the
# lead is then too large, delay cells go in front of the macro pin one at a time, sized to the excess. Each
# cell is named, because insert_buffer crashes when it has to make up a name here.
set lead_min 0.45
set lead_max $early_max
set lead_mid [expr {($lead_min + $lead_max) / 2}]
set registers [fpr::lane_registers]
foreach macro [fpr::macros] {
  set lane [fpr::lane_of $macro]
  set counted [llength [dict get $registers $lane]]
  set lane_arrival [fpr::mean_arrival [dict get $registers $lane]]
  set macro_pin [fpr::sta_pin [$macro findITerm A_CLK]]
  set box [[$macro findITerm A_CLK] getBBox]
  set location [list [fpr::um [$box xMin]] [fpr::um [$box yMin]]]

  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $macro_pin -location $location \
    -buffer_name macro_clock_${lane}_0 -net_name macro_clock_${lane}_0_net
  set first [fpr::output_inst [[$macro findITerm A_CLK] getNet]]
  set stage 1
  estimate_parasitics -placement
  set lead [expr {$lane_arrival - [fpr::clock_arrival $macro_pin]}]

  if {$lead < $lead_min && $first ne "NULL"} {
    set input [$first findITerm A]
    set tap [fpr::output_inst [$input getNet]]
    set source_net [[$tap findITerm A] getNet]
    set upper [fpr::output_inst $source_net]
    while {$upper ne "NULL" && [string match tree_delay_* [$upper getName]]} {
      set source_net [[$upper findITerm A] getNet]
      set upper [fpr::output_inst $source_net]
    }
    $input disconnect
    $input connect $source_net
    estimate_parasitics -placement
    set lead [expr {$lane_arrival - [fpr::clock_arrival $macro_pin]}]
    puts "fpr: lane $lane macro clock moved from [$tap getName] to [$source_net getName]"
  }

  while {$lead > $lead_max && $stage < [fpr::setting FPR_MACRO_TAP_BUFFERS]} {
    set excess [expr {$lead - $lead_mid}]
    set cell [expr {$excess > 0.8 ? "sg13g2_dlygate4sd3_1" : $excess > 0.5 ? "sg13g2_dlygate4sd2_1" :
                    $excess > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $macro_pin -location $location \
      -buffer_name macro_clock_${lane}_$stage -net_name macro_clock_${lane}_${stage}_net
    incr stage
    estimate_parasitics -placement
    set lead [expr {$lane_arrival - [fpr::clock_arrival $macro_pin]}]
  }
  puts [format "fpr: lane %d macro clock leads %d registers by %.3f ns after %d cells" $lane $counted $lead $stage]
  if {$lead < $early_min || $lead > $early_max} {
    utl::warn FLW 961 [format "lane %d macro clock lead %.3f ns is outside %.1f to %.1f ns" $lane $lead $early_min $early_max]
  }
}

# TIMING REPAIR
# Hold is repaired in the aged mode at both corners. Aging raises only the late derate, which the capture
# clock carries in a hold check, so a path that holds aged also holds fresh.
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose

# BUFFER STRINGS
# The setup repair rebuffers a weak driver again each time it works on a path through it, and every time puts
# one more buffer in front of the driver's other branch, up to 41 in a row (5.2 ns) on nets of 20 um in the
# column buffer. Their inner buffers go before hold repair, since removing them later takes delay out of
# paths whose hold has already been repaired.
fpr::remove_buffer_strings
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Legalizing the hold buffers can move a cell on a critical path far, so setup gets a second, shorter pass.
# It adds no buffers, so that it starts no new strings.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns 25 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# TRUNK RULE
# Every clock net that drives only clock buffers, from the root to the last buffer ahead of the leaves, runs
# at double width and double spacing on Metal4 and Metal5. The rule goes on after repair, because the
# resizer stops on nets that carry one (ODB-0445). The router keeps these nets on the clock layers.
create_ndr -name fpr_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getName] ne $clock_port_net} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        set leaf 1
        break
      }
    }
  }
  if {!$leaf} {
    assign_ndr -ndr fpr_trunk -net [$net getName]
    incr trunk
  }
}
puts "fpr: $trunk trunk nets on the double-width rule"
