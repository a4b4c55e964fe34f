source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/detail_route.tcl
source $::env(FPR_ROOT)/flow/eco_routes.tcl
source $::env(FPR_ROOT)/flow/clock_balance.tcl

proc fpr::report_state {label} {
  puts "fpr: ECO timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# Each cell as master and location, and each net as the names of its pins.
proc fpr::cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc fpr::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc fpr::nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [fpr::net_pins $net]
    }
  }
  return $nets
}

# Signal nets whose pins changed, or that reach a cell that is new, resized or moved.
proc fpr::touched_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [fpr::net_pins $net]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# The nets whose wires changed since a snapshot of fpr::wire_digests but which the ECO neither edited nor
# freed, each with the shapes it lost and gained (the first three).
proc fpr::outside_changes {before rerouted label} {
  set edited [dict create]
  foreach name $rerouted {
    dict set edited $name 1
  }
  set changed [fpr::changed_wires $before]
  set outside {}
  foreach name $changed {
    if {![dict exists $edited $name]} {
      lappend outside $name
    }
  }
  puts "fpr: $label: the wires of [llength $changed] nets changed, [llength $outside] of them outside the nets\
    that the ECO edited or freed"
  foreach name [lrange $outside 0 2] {
    lassign [fpr::wire_difference $before $name] lost gained
    puts "fpr: $name lost [llength $lost] shapes: [lrange $lost 0 5]"
    puts "fpr: $name gained [llength $gained] shapes: [lrange $gained 0 5]"
  }
  return $outside
}

# Removes the wires of the named nets, so that the router routes them from their guides.
proc fpr::free_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One antenna repair: the nets whose pins changed (diodes change the pins of the nets they protect) and the
# nets whose wires the repair changed.
proc fpr::antenna_repair {args} {
  set cells_before [fpr::cells]
  set nets_before [fpr::nets]
  set wires_before [fpr::wire_digests]
  repair_antennas {*}$args
  set changed [fpr::touched_nets $cells_before $nets_before]
  foreach name [fpr::changed_wires $wires_before] {
    if {$name ni $changed} {
      lappend changed $name
    }
  }
  return [list $changed $cells_before]
}

# Routes the named nets, whose wires are gone, with every other routed net held, and stops the ECO if any
# net is then without a wire. Returns the nets that the route freed besides the named ones.
proc fpr::route_nets {names cells_before route_args drc_report label} {
  set held [fpr::hold_routes $names [fpr::changed_regions $cells_before] \
    [[[[ord::get_db] getTech] findLayer Metal4] getSpacing]]
  set freed $::fpr::neighbours
  detailed_route {*}$route_args
  fpr::report_markers $drc_report $held
  fpr::release_routes $held
  set open [fpr::nets_without_wire]
  if {[llength $open]} {
    utl::error FLW 912 "[llength $open] nets have no wire after the ECO's $label: [lrange $open 0 9]"
  }
  return $freed
}

# A buffer beside a driver takes the driver's whole load, so that the driver sees only the buffer's input.
# Returns the buffer's name.
proc fpr::buffer_driver {cell net buffer} {
  set block [ord::get_db_block]
  set db_net [sta::sta_to_db_net $net]
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  while {[$block findNet slow_driver_$index] ne "NULL" || [$block findInst slow_driver_${index}_buf] ne "NULL"} {
    incr index
  }
  set name slow_driver_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${name}_buf]
  set output [odb::dbNet_create $block $name]
  $output setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $db_net
  [$inst findITerm X] connect $output
  $inst setLocation {*}[[sta::sta_to_db_inst $cell] getLocation]
  $inst setPlacementStatus PLACED
  return ${name}_buf
}

# Logic gates on paths that still miss setup whose output slews over the limit get a buffer beside them that
# takes their whole load. Returns the number of buffers inserted.
proc fpr::isolate_slow_drivers {slew_limit buffer} {
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      set net [get_nets -of_objects $pin]
      if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]
          || [dict exists $done [get_full_name $net]]} {
        continue
      }
      if {[llength [[sta::sta_to_db_net $net] getBTerms]]} {
        continue
      }
      dict set done [get_full_name $net] 1
      set slew [get_property $pin slew_max]
      set name [fpr::buffer_driver $cell $net $buffer]
      puts [format "fpr: %s (%s) drove %s at %.3f ns, now through %s" [get_full_name $cell] $master \
        [get_full_name $net] $slew $name]
    }
  }
  return [dict size $done]
}

# Logic gates whose output slew on sign-off's parasitics is still over a bound after repair_design get a
# buffer beside them in the same way. repair_design buffers a net by its own estimate of the net's Steiner
# tree: in release_1_2_c both ECO rounds left the top-level net from _268_ (sg13g2_nor2_2) to _271_, 306 um
# long, at 0.84 ns (limit 0.8 ns) on the extraction, which its estimate read under the repair's target, and
# sign-off failed on it. A buffer, an inverter or a macro over the bound is reported, not buffered. Returns
# the number of buffers inserted.
proc fpr::isolate_slew_drivers {slew_limit buffer} {
  set inserted 0
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {POWER GROUND CLOCK} || [llength [$db_net getBTerms]]} {
      continue
    }
    set driver [fpr::driver_of $db_net]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [fpr::sta_pin $driver]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects $pin]
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]
        || [[[$driver getInst] getMaster] isBlock]} {
      puts [format "fpr: %s (%s) drives %s at %.3f ns, over %.2f ns, not buffered" [get_full_name $cell] $master \
        [get_full_name $net] $slew $slew_limit]
      continue
    }
    set name [fpr::buffer_driver $cell $net $buffer]
    incr inserted
    puts [format "fpr: %s (%s) drove %s at %.3f ns, over %.2f ns, now through %s" [get_full_name $cell] $master \
      [get_full_name $net] $slew $slew_limit $name]
  }
  return $inserted
}

# Hold delay cells on paths that miss setup, stepped down the delay ladder while every path through them
# keeps the hold margin. Hold repair earlier in the flow placed two long delay cells on each of some input
# paths whose hold then had 0.5 ns to spare at the fast corner on sign-off's parasitics, and whose setup
# failed by 0.17 ns. The resizer's setup repair sizes gates and never shortens a delay cell, and removing a
# buffer inside the incremental global route stops it (RSZ-0074), so the delay cells are stepped down here.
proc fpr::trim_hold_delays {hold_margin} {
  set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set db [ord::get_db]
  set trimmed 0
  set steps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      continue
    }
    # The clock trees' balancing cells use the same ladder and stay as they are. Trial E stepped one of them
    # (tree_delay_clk_tap_a_east_0) and made its tap's registers' clock 0.1 ns early.
    if {[string match *tree_delay_* [$inst getName]] || [string match *macro_clock_* [$inst getName]]} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    set stepped 0
    while {$index < [llength $ladder] - 1} {
      set before [$inst getMaster]
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
      if {[get_property $output slack_min] < $hold_margin} {
        $inst swapMaster $before
        break
      }
      incr index
      incr stepped
      if {[get_property $output slack_max] >= 0} {
        break
      }
    }
    if {$stepped} {
      incr trimmed
      incr steps $stepped
    }
  }
  puts "fpr: $trimmed hold delay cells on setup misses stepped down the delay ladder by $steps steps"
}

# Each corner's parasitics from the flow's own extraction. The kit's rules are nominal; sign-off scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so does this. Read at nominal on both
# corners, release_1_1_b's second-round result had +0.079 ns of worst setup slack here where sign-off read
# -0.043 ns; scaled, both read -0.043 ns and hold +0.028 ns. Each adjust_rc scales the extracted values.
proc fpr::read_flow_parasitics {name} {
  set kit $::env(FPR_KIT)
  set reports $::env(FPR_ECO_REPORTS)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $reports/${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/${name}_$corner.spef
  }
}

# CORNERS
set kit $::env(FPR_KIT)
set reports $::env(FPR_ECO_REPORTS)
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(FPR_ECO_INPUT)
source $::env(FPR_ROOT)/flow/parasitics_rc.tcl
source $::env(FPR_ROOT)/flow/layers.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FPR_ROOT)/flow/sdc/flow.sdc

# NAMES
# An instance that shares its name with a net cannot be read back from the Verilog netlist, which the trunk
# buffers of earlier databases did. Such an instance takes the suffix _cell.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "fpr: $renamed instances renamed apart from their nets"

# EXTRACTED PARASITICS
# Sign-off's own parasitics of each corner where they are given. With the flow's extraction, then read at
# nominal capacitance on both corners, the lane write-back paths read 0.33 ns more slack than sign-off found,
# and the repair left them alone.
set spef_dir [expr {[info exists ::env(FPR_ECO_SPEF_DIR)] ? $::env(FPR_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
  fpr::read_flow_parasitics eco_input
}
fpr::report_state "before repair"

# PARASITICS OF CHANGED NETS
# The resizer estimates each net that a repair changes anew, from its parasitics source. On a routed design
# repair_timing sets that source to detailed routing, under which a changed net got no wire at all (EST-0027,
# wire load models) and every buffering move failed (RSZ-0075). In a probe on trial F's database, sizing and
# pin swaps took -0.232 ns to -0.016 ns in nine moves that way, and the path to u_ref_dist's word index
# register 3, which the repair left at +0.027 ns, read -0.153 ns at sign-off on trial G2. So the nets that the
# repair changes are estimated from placement, with wire capacitance scaled per corner as sign-off scales it,
# while every other net keeps its extracted parasitics; for the length of the repair, repair_timing's
# question whether the design is routed is answered no, so that it keeps that source. In the same probe
# sizing then stopped at -0.092 ns, as it read the sizes' effect on the changed nets.
est::set_parasitics_src placement
rename ::design_is_routed ::fpr::design_is_routed
proc ::design_is_routed {args} {
  return 0
}

# REPAIR
# With FPR_ECO_EDITS at 0 the ECO makes no repair and must leave every wire as it found it.
set edits [expr {![info exists ::env(FPR_ECO_EDITS)] || $::env(FPR_ECO_EDITS)}]
set wires_before [fpr::wire_digests]
remove_fillers
set cells_before [fpr::cells]
set nets_before [fpr::nets]
global_route -start_incremental

# SLEW
# repair_design mends slew and capacitance only. Nets over the fanout limit are held with dont_touch while
# it runs, because its fanout repair split a long net between buffers whose loads lay 1.5 mm apart.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "fpr: [llength $held] nets over the fanout limit held during repair_design"
# The resizer sizes a new repeater's wire by its own estimate, not by the extracted parasitics. On closure_a's
# base it put one sg13g2_buf_1 on 800 um of a lane's net into the pixel output, which extraction then read at
# 0.232 pF and 1.46 ns of slew. New repeaters are therefore sg13g2_buf_4 or larger, and the repair aims 20%
# below the limit.
set weak [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
if {$edits} {
  set_dont_use $weak
  repair_design -slew_margin 20
  unset_dont_use $weak
}
foreach net $held {
  $net setDoNotTouch 0
}
if {$edits} {
  puts "fpr: [fpr::isolate_slew_drivers 0.72 sg13g2_buf_4] drivers over 0.72 ns of slew buffered"
}

# MACRO CLOCK LEADS
# A macro whose clock leads its lane's registers by less than 0.3 or more than 0.6 ns on sign-off's parasitics
# has its clock delay cells stepped along the macro ladder until the lead lies in 0.35 to 0.55 ns, as at
# global route. On closure_a, lane 2's lead fell from 0.352 ns at global route to 0.254 ns on the routed base.
# A lead inside the window stays, since a stepped cell's nets lose their wires here and are routed again as
# signal nets, off the trunk rule (release_1_2_b: two Metal2 segments on lane 0's macro clock after one step).
if {$edits} {
  set registers [fpr::lane_registers]
  foreach macro [fpr::macros] {
    set macro_pin [fpr::sta_pin [$macro findITerm A_CLK]]
    set lane [fpr::lane_of $macro]
    set lead [expr {[fpr::mean_arrival [dict get $registers $lane]] - [fpr::clock_arrival $macro_pin]}]
    set steps 0
    if {$lead < 0.3 || $lead > 0.6} {
      lassign [fpr::step_macro_lead $macro $registers $::fpr::macro_ladder 0.35 0.55 {}] lead steps
    }
    puts [format "fpr: lane %d macro clock leads by %.3f ns after %d steps" $lane $lead $steps]
  }
}

# SETUP AND HOLD
if {$edits} {
  fpr::trim_hold_delays [fpr::setting FPR_ECO_HOLD_MARGIN]
}
# Setup is repaired by sizing and pin swaps only. Removing a buffer inside the incremental global route
# stops the resizer (RSZ-0074), so no pass removes one. No pass inserts one either: with the changed nets
# estimated from placement, the buffering pass of trial R1 on closure_b's base put a string of 38
# single-fanout sg13g2_buf_1 on one net of u_ref_dist (driver _06924_), which it read as met and which the
# routed database read at -1.86 ns. Sizing left 3 endpoints at -0.075 ns with the margin on closure_a's base,
# each behind a gate that has no larger size in the kit; a second ECO round repairs on the first round's
# extracted parasitics.
if {$edits} {
  repair_timing -setup -skip_buffering -skip_buffer_removal -repair_tns [fpr::setting FPR_ECO_TNS_PERCENT] \
    -setup_margin [fpr::setting FPR_ECO_SETUP_MARGIN] -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose
}

# SLOW DRIVERS
# A gate that sizing left with an output slew over 0.4 ns on a path that misses setup drives more wire than any
# of its sizes can. On trial R2b the two misses left after two rounds (-0.070 ns, u_ref_dist's word index
# registers 2 and 3) end on an sg13g2_a21oi_2 that drives 92 fF at 0.61 ns into a repeater 350 um away.
# Such a gate gets an sg13g2_buf_4 beside it, and sizing runs again.
if {$edits && [fpr::isolate_slow_drivers 0.4 sg13g2_buf_4]} {
  repair_timing -setup -skip_buffering -skip_buffer_removal -repair_tns [fpr::setting FPR_ECO_TNS_PERCENT] \
    -setup_margin [fpr::setting FPR_ECO_SETUP_MARGIN] -max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose
}
if {$edits} {
  repair_timing -hold -hold_margin [fpr::setting FPR_ECO_HOLD_MARGIN] -verbose
}
rename ::design_is_routed {}
rename ::fpr::design_is_routed ::design_is_routed

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the placer runs. A resized capture flop
# at a macro pin is FIRM, which the placer never moves, so it is freed first.
set changed_cells 0
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTING
set touched [fpr::touched_nets $cells_before $nets_before]
puts "fpr: ECO changed $changed_cells cells and [llength $touched] nets"
fpr::free_wires $touched
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Nets whose wires changed or went between the snapshot and the route, although the repair did not touch
# them, are routed with the touched ones. In two trials on closure_a's base six nets that the repair did not
# touch came out of the first route with other shapes near their pins.
set before_route [fpr::changed_wires $wires_before]
set lost {}
foreach name $before_route {
  if {$name ni $touched} {
    lappend lost $name
  }
}
fpr::free_wires $lost
puts "fpr: [llength $lost] nets outside the touched ones changed their wires before the route: [lrange $lost 0 9]"
lappend touched {*}$lost

# ANTENNAS BEFORE THE ROUTE
# The antenna repair works on the changed nets' global routes before they are routed, with a margin on the
# ratio, as the global-route stage repairs every net. Diodes change the pins of the nets they protect, and
# any other net whose wire the repair changes is routed too.
set diode_nets [lindex [fpr::antenna_repair -iterations 5 -ratio_margin 20] 0]
# The repair leaves wires that it builds from global routes on the nets that had none, which are the touched
# ones (1,246 nets on closure_a's base). With them in place, the route of run closure_b's first ECO stopped
# because two pins beside them had no access point (DRT-1231); they are the likeliest cause. So every touched
# net loses its wire again here, and the router routes it from its guides.
foreach name $diode_nets {
  if {$name ni $touched} {
    lappend touched $name
  }
}
fpr::free_wires $touched
puts "fpr: the antenna repair before the route changed [llength $diode_nets] nets"
# The router flags the held double-width nets' copies against themselves (about 200 spacing markers that no
# iteration can clear, since those nets are fixed), and spends some minutes on each iteration over them. The
# changed nets had no marker left after the fourth iteration in two trials, so the ECO's route stops after
# six, and the markers left are sorted below into those on held nets alone and the rest.
set route_args [list -output_drc $reports/eco_route_drc.rpt -no_pin_access \
  {*}[string map {"-droute_end_iter 64" "-droute_end_iter 6"} $::env(DETAILED_ROUTE_ARGS)]]
pin_access
set rerouted $touched
if {[llength $touched]} {
  lappend rerouted {*}[fpr::route_nets $touched $cells_before $route_args $reports/eco_route_drc.rpt "route"]
  fpr::outside_changes $wires_before $rerouted "route"
} else {
  puts "fpr: no net to route"
}

# ANTENNAS AFTER THE ROUTE
# Violations that the routed wires still show are repaired with diodes, and the nets that the repair changes
# are routed again as above. Held nets get their route guides back after each route, since a second repair
# without them left 53 nets without a wire in trial E.
if {[check_antennas]} {
  lassign [fpr::antenna_repair] diode_nets cells_before_diodes
  fpr::free_wires $diode_nets
  lappend rerouted {*}$diode_nets
  puts "fpr: the antenna repair after the route changed [llength $diode_nets] nets"
  if {[llength $diode_nets]} {
    pin_access
    lappend rerouted {*}[fpr::route_nets $diode_nets $cells_before_diodes $route_args $reports/eco_route_drc.rpt \
      "antenna route"]
  }
}
check_antennas -report_file $reports/eco_antennas.log

# UNCHANGED WIRES
set outside [fpr::outside_changes $wires_before $rerouted "ECO"]
if {[llength $outside]} {
  utl::error FLW 910 "ECO changed wires it neither edited nor freed: [lrange $outside 0 9]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
write_db $::env(FPR_ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(FPR_ECO_OUTPUT)].sdc
fpr::read_flow_parasitics eco_output
fpr::report_state "after repair"
