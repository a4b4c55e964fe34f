source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/clock_balance.tcl

# ESTIMATES
# The layer and cut values come from flow/parasitics_rc.tcl (LAYER_PARASITICS_FILE), calibrated on sign-off's
# extraction of a routed base; its cuts are sign-off's 20 ohm, where the platform's estimate had 2 ohm.

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# With the platform's values the global-route estimate read 0.48 ns below sign-off's worst setup slack on
# release 1.1's routed base (-0.739 against -0.260 ns), since Metal5's capacitance was a third of the
# extracted one and every layer's resistance 1.4 to 5.8 times too high; this repair then took only the worst
# quarter of the violating endpoints. With the calibrated values the same database reads -0.321 ns (runs
# correlation, step 2), so the repair takes every violating endpoint to the flow's margin. It sizes gates
# without new buffers, which would start new strings. Slew and capacitance are mended with a margin, since the
# estimate of a single net still spreads around the extraction (the routed base of release 1.1 left 192 nets
# over the slew limit for the ECO).
repair_design -slew_margin [fpr::setting FPR_GRT_SLEW_MARGIN] -cap_margin [fpr::setting FPR_GRT_CAP_MARGIN]
repair_timing -setup -skip_buffering -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# An incremental route after this repair overflowed, so every net is routed again, which takes about three
# minutes.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# CLOCK BALANCE
# The trees were balanced on placement estimates. After the repair and the last global route, the balancing
# cells of each tap's tree and of each lane's gated tree go on global-route parasitics: first every cell to
# the bottom of the ladder below, which gives each tree the earliest mean arrival it can reach; the latest of
# those is the target. Then, pass by pass, every tree below the target steps one cell one step up, and the
# parasitics are estimated again, until each tree lies within 0.05 ns of the target. A step that leaves a tree
# more than 0.05 ns over the target is taken back, since the insertion delay has a limit and an early tree
# only adds skew, which has room: when such a step stayed wherever it left the tree nearer the target, a
# trial of the flow at b0fff4f on release_1_2_c's placement ended the branch tap clk_tap_a_east_far_14's tree
# at 2.861 ns against a target of 2.669 ns. A swap leaves the swapped cell's nets without their estimate
# until the next one: in run release_1_2_c's first global-route stage, which stepped without new estimates,
# the trees came out 0.1 to 0.3 ns from where the steps had read them.
estimate_parasitics -global_routing
set ladder {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set block [ord::get_db_block]
set db [ord::get_db]

# Each balanced tree's cells. A tap's cells leave out those of its branch taps (clk_tap_<tap>_far_<n>).
# insert_buffer appends a serial number to each name (tree_delay_clk_tap_b_spine_regs_023721 for stage 0),
# and puts a gated tree's cells in the hierarchy of its clock gate.
set trees [fpr::clock_trees]
set balanced [dict create]
set before [dict create]
dict for {name iterms} $trees {
  if {![string match clk_tap_* $name] && [fpr::core_gate $name] eq "NULL"} {
    continue
  }
  set prefix [fpr::tree_delay_prefix $name]
  set cells {}
  foreach inst [fpr::cells_named *${prefix}_*] {
    if {![string match *${prefix}_far_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  dict set balanced $name $cells
  dict set before $name [fpr::mean_arrival $iterms]
  foreach inst $cells {
    $inst swapMaster [$db findMaster [lindex $ladder 0]]
  }
}
estimate_parasitics -global_routing
set target 0.0
dict for {name cells} $balanced {
  set mean [fpr::mean_arrival [dict get $trees $name]]
  if {$mean ne "" && $mean > $target} {
    set target $mean
    set target_tree $name
  }
}
puts [format "fpr: balance target %.3f ns, the earliest that tree %s can reach" $target $target_tree]
set open [dict keys $balanced]
set steps [dict create]
set last [dict create]
for {set pass 0} {$pass < 16 && [llength $open]} {incr pass} {
  set still {}
  foreach name $open {
    set mean [fpr::mean_arrival [dict get $trees $name]]
    if {$mean eq "" || $target - $mean <= 0.05} {
      if {$mean ne "" && $mean - $target > 0.05 && [dict exists $last $name]} {
        lassign [dict get $last $name] inst master
        $inst swapMaster $master
        dict incr steps $name -1
      }
      continue
    }
    set stepped [fpr::step_up [dict get $balanced $name] $ladder]
    if {$stepped eq ""} {
      continue
    }
    dict set last $name [list {*}$stepped $mean]
    dict incr steps $name
    lappend still $name
  }
  set open $still
  estimate_parasitics -global_routing
}
dict for {name cells} $balanced {
  set start [dict get $before $name]
  if {$start ne ""} {
    set after [fpr::mean_arrival [dict get $trees $name]]
    set count [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0}]
    puts [format "fpr: tree %s from %.3f to %.3f ns, %d steps above the ladder's bottom, target %.3f ns" \
      $name $start $after $count $target]
    if {abs($after - $target) > 0.05} {
      utl::warn FLW 963 [format "tree %s ends %.3f ns from the balance target" $name [expr {$after - $target}]]
    }
  }
}

# MACRO CLOCK LEADS
# The window here is 0.42 to 0.6 ns, since the leads fall 0.05 to 0.10 ns from this estimate to sign-off's
# parasitics on the routed base (trial of b0fff4f: lane 0 from 0.373 to under 0.29 ns, out of the 0.3 to
# 0.6 ns that the own checks allow, with no delay cell left for the ECO to step).
set lead_low 0.42
set lead_high 0.6
set registers [fpr::lane_registers]
foreach macro [fpr::macros] {
  set lane [fpr::lane_of $macro]
  set macro_pin [fpr::sta_pin [$macro findITerm A_CLK]]
  set cells [fpr::cells_named *macro_clock_${lane}_*]

  # A lead that is too long with only the macro's driver in front of the macro has no cell on the ladder, so
  # the driver joins the ladder at its bottom. In run release_1_2_c's first global-route stage, lane 1's gated
  # tree rose 0.2 ns in the balance above and left a lead of 0.785 ns that no step could shorten.
  set on_ladder 0
  foreach inst $cells {
    if {[lsearch -exact $::fpr::macro_ladder [[$inst getMaster] getName]] >= 0} {
      incr on_ladder
    }
  }
  set lead [expr {[fpr::mean_arrival [dict get $registers $lane]] - [fpr::clock_arrival $macro_pin]}]
  if {$lead > $lead_high && !$on_ladder} {
    foreach inst $cells {
      if {[[$inst getMaster] getName] eq "sg13g2_buf_4"} {
        $inst swapMaster [$db findMaster [lindex $::fpr::macro_ladder 0]]
        puts "fpr: lane $lane macro clock driver [$inst getName] joins the ladder at [lindex $::fpr::macro_ladder 0]"
      }
    }
    estimate_parasitics -global_routing
  }
  lassign [fpr::step_macro_lead $macro $registers $::fpr::macro_ladder $lead_low $lead_high \
    {estimate_parasitics -global_routing}] lead steps

  # A lead that is still short with no delay cell left takes the macro's driver one clock stage up, past
  # the balancing cells, as the tree stage does.
  set driver ""
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_4"} {
      set driver $inst
    }
  }
  if {$lead < $lead_low && $driver ne ""} {
    set input [$driver findITerm A]
    set source [fpr::output_inst [$input getNet]]
    if {$source ne "NULL" && ![[$source getMaster] isSequential]} {
      set source_net [[$source findITerm A] getNet]
      set upper [fpr::output_inst $source_net]
      while {$upper ne "NULL" && [string match tree_delay_* [$upper getName]]} {
        set source_net [[$upper findITerm A] getNet]
        set upper [fpr::output_inst $source_net]
      }
      global_route -start_incremental
      $input disconnect
      $input connect $source_net
      global_route -end_incremental
      estimate_parasitics -global_routing
      set lead [expr {[fpr::mean_arrival [dict get $registers $lane]] - [fpr::clock_arrival $macro_pin]}]
      puts "fpr: lane $lane macro clock moved from [$source getName] to [$source_net getName]"
    }
  }
  puts [format "fpr: lane %d macro clock leads by %.3f ns after %d steps" $lane $lead $steps]
  if {$lead < 0.3 || $lead > 0.6} {
    utl::warn FLW 962 [format "lane %d macro clock lead %.3f ns is outside 0.3 to 0.6 ns at global route" $lane $lead]
  }
}

# The swapped cells are legalized and their nets routed again. A repair cannot follow the swaps, because
# the parasitics estimator then refuses to start (EST-0104), so the ECO repairs on extracted parasitics.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt

# ANTENNAS
# Antennas are repaired after timing, because the repair reroutes nets. No repair can follow: in trial T25 a
# repair_design after repair_antennas stopped with EST-0104 (inconsistent parasitics state), as a repair after
# the balance's cell swaps had in run closure_a. The antenna repair's rerouted nets and diodes then stay for
# the ECO's slew repair.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# RESULT
estimate_parasitics -global_routing
dict for {name iterms} [fpr::clock_trees] {
  puts [format "fpr: tree %s mean arrival %.3f ns after the last global route" $name [fpr::mean_arrival $iterms]]
}
set registers [fpr::lane_registers]
foreach macro [fpr::macros] {
  set lane [fpr::lane_of $macro]
  set lead [expr {[fpr::mean_arrival [dict get $registers $lane]] - [fpr::clock_arrival [fpr::sta_pin [$macro findITerm A_CLK]]]}]
  puts [format "fpr: lane %d macro clock leads by %.3f ns after the last global route" $lane $lead]
}
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
