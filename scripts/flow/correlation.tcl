# Correlation probe: one stage's parasitics of one database, timed as sign-off times func slow aged.
#
# Reads the slow corner alone (a scene named slow, so that an RC file's corner scaling applies), the database
# FPR_CORR_ODB and the sign-off mode's SDC, and takes its parasitics from FPR_CORR_STAGE:
#   extraction  read_spef FPR_CORR_SPEF (sign-off's parasitics of that database)
#   placement   estimate_parasitics -placement with the RC file FPR_CORR_RC
#   grt         estimate_parasitics -global_routing with FPR_CORR_RC (the database must hold its guides)
# It writes into FPR_CORR_OUT:
#   nets.tsv       every signal and clock net: type, loads, non-default rule, macro pin, wire length and via
#                  count per layer (detailed wires, or global-route guides at grt), estimated R and C totals
#   parasitics.spef  the estimate, at the estimate stages
#   endpoints.tsv  each setup endpoint's worst slack
#   worst.json     report_checks -format json of the worst path to each of the FPR_CORR_COUNT worst endpoints
#                  of path group clk (at extraction), or to each endpoint in FPR_CORR_ENDS (at the estimates)
#   same.json      at the estimates: the path that extraction found worst, forced through its own pins
# Usage: FPR_KIT=... FPR_ROOT=... FPR_CORR_... openroad -no_init -threads N -exit scripts/flow/correlation.tcl
# scripts/flow/correlation.py runs it and reads the results.

# Names are taken literally: the database's names hold brackets, which a pattern would read as wildcards.
proc corr_pins {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    return $pin
  }
  set found [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $found]} {
    puts "FAIL correlation: no pin or port $name"
    exit 1
  }
  return $found
}

proc corr_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL correlation: setting $name is not defined"
  exit 1
}

if {[catch {
set kit [corr_setting FPR_KIT]
set root [corr_setting FPR_ROOT]
set stage [corr_setting FPR_CORR_STAGE]
set out [corr_setting FPR_CORR_OUT]
file mkdir $out

define_corners slow
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db [corr_setting FPR_CORR_ODB]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc flow/sdc/func.sdc
cd $here

switch $stage {
  extraction {
    set spef [corr_setting FPR_CORR_SPEF]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  placement - grt {
    source [corr_setting FPR_CORR_RC]
    source $root/flow/layers.tcl
    if {$stage eq "grt"} {
      # Routes rebuilt from a database's guides leave clock pins unreached (EST-0026 on over 200 clock nets
      # of release 1.1's database), which the flow's own estimate, in the session of its route, does not.
      # So the nets are routed again as the global-route stage routes them after its repair. The stage's last
      # step routes the trunk nets in detail (flow/route_trunk_first.tcl), and the global router leaves a net
      # with a wire unrouted, which its estimate then reads as no wire at all: those wires are removed first,
      # so that the trunk is estimated as the stage's repair estimated it.
      set wired 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr wired
        }
      }
      puts "correlation: $wired wires removed ahead of the global route"
      grt::clear_route_guides
      global_route -congestion_iterations 30
      estimate_parasitics -global_routing -spef_file $out/parasitics.spef
    } else {
      estimate_parasitics -placement -spef_file $out/parasitics.spef
    }
  }
  default {
    puts "FAIL correlation: unknown stage $stage"
    exit 1
  }
}

# NETS
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  lappend layers [$layer getName]
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set f [open $out/nets.tsv w]
puts $f "net\ttype\tloads\tndr\tmacro\tres\tcap\t[join $layers \t]"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set loads 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  set ndr [$net getNonDefaultRule]
  set ndr [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}]
  if {$stage eq "grt"} {
    set lengths [grt::route_layer_lengths $net]
  } elseif {[$net getWire] ne "NULL"} {
    set lengths [drt::route_layer_lengths [$net getWire]]
  } else {
    set lengths {}
  }
  set cells {}
  set index 0
  foreach layer [$tech getLayers] {
    set length [lindex $lengths $index]
    if {$length eq ""} {
      set length 0
    }
    lappend cells [expr {[$layer getRoutingLevel] ? [ord::dbu_to_microns $length] : $length}]
    incr index
  }
  set sta_net [sta::find_net [$net getName]]
  set res 0
  set cap 0
  if {$sta_net ne "NULL"} {
    set res [rsz::sum_parasitic_network_resist $sta_net]
    set cap [$sta_net wire_capacitance $scene max]
  }
  puts $f "[$net getName]\t$type\t$loads\t$ndr\t$macro\t$res\t$cap\t[join $cells \t]"
}
close $f

# ENDPOINTS
# kind: check (a register's or macro's setup check), output, path_delay (a set_max_delay bound) or other.
# Clock figures in ns: the launch clock's latency, the capture clock's delay and the skew that the check counts.
proc corr_ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}
set f [open $out/endpoints.tsv w]
puts $f "endpoint\tslack\tkind\tclock\tlaunch\tcapture\tskew\tarrival\trequired"
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint] {
  if {[$end is_path_delay]} {
    set kind path_delay
  } elseif {[$end is_check]} {
    set kind check
  } elseif {[$end is_output_delay]} {
    set kind output
  } else {
    set kind other
  }
  set clock [$end target_clk]
  set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
  puts $f [join [list [get_full_name [$end pin]] [corr_ns [$end slack]] $kind $clock \
    [corr_ns [$end source_clk_latency]] [corr_ns [$end target_clk_delay]] [corr_ns [$end clk_skew]] \
    [corr_ns [$end data_arrival_time]] [corr_ns [$end data_required_time]]] \t]
}
close $f

# PATHS
if {$stage eq "extraction"} {
  set count [corr_setting FPR_CORR_COUNT 200]
  report_checks -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json -fields {slew cap input_pin net} -digits 5 > $out/worst.json
} else {
  # Each line of FPR_CORR_ENDS: endpoint, then the pins of extraction's worst path to it from its startpoint.
  set ends [open [corr_setting FPR_CORR_ENDS]]
  set worst [open $out/worst.json w]
  set same [open $out/same.json w]
  close $worst
  close $same
  while {[gets $ends line] >= 0} {
    set pins [split $line]
    set endpoint [lindex $pins 0]
    set start [lindex $pins 1]
    set through {}
    foreach pin [lrange $pins 2 end-1] {
      lappend through -through [corr_pins $pin]
    }
    report_checks -path_delay max -to [corr_pins $endpoint] -format json -fields {slew cap input_pin net} \
      -digits 5 >> $out/worst.json
    report_checks -path_delay max -from [corr_pins $start] {*}$through -to [corr_pins $endpoint] -format json \
      -fields {slew cap input_pin net} -digits 5 >> $out/same.json
  }
  close $ends
}
puts "correlation: stage $stage written to $out"
} error]} {
  puts "FAIL correlation: $error"
  exit 1
}
