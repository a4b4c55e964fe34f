#!/usr/bin/env python3
"""Writes a traced copy of flow/eco.tcl for the study of nets whose wires change before the ECO's route.

The copy snapshots the wires as the ECO does and, after each step up to the incremental global route, prints
the nets whose wires changed since the snapshot (fpr::changed_wires), first the new ones with their lost and
gained shapes. It then lists, for each net that changed outside the touched ones, the step that changed it,
its shape counts and its pins, and exits before the antenna repair, so that it writes no database.
--skip-pin-swap adds -skip_pin_swap to the setup repairs. --routed-source leaves out the ECO's override of
design_is_routed and its placement source for changed nets, so that repair_timing chooses the parasitics
source that OpenROAD gives a routed design; the copy then reports the timing after the hold repair, once from
the repair's own parasitics and once with the changed nets extracted again. Usage:

    scripts/flow/eco_trace.py OUTPUT.tcl [--skip-pin-swap] [--routed-source] [--untraced]

--untraced writes the copy without the trace and without its early exit, so that the round runs to its end
and writes its database and its report after the route.

and run OUTPUT.tcl with openroad in the environment of one ECO round (see FPR_ECO_ROUND in flow/flow.mk).
The tool stops if an anchor that it edits at is missing from flow/eco.tcl.
"""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

TRACE = '''
proc fpr::trace_step {label} {
  global trace_seen wires_before
  set changed [fpr::changed_wires $wires_before]
  set new {}
  foreach name $changed {
    if {![dict exists $trace_seen $name]} {
      lappend new $name
      dict set trace_seen $name $label
    }
  }
  puts "trace: after $label: [llength $changed] changed in all, [llength $new] new: [lrange $new 0 40]"
  foreach name [lrange $new 0 3] {
    puts "trace:   $name: [fpr::wire_difference $wires_before $name]"
  }
}
'''

REPORT = '''puts "trace: touched [llength $touched]"
foreach name $lost {
  lassign [fpr::wire_difference $wires_before $name] lost_shapes gained_shapes
  set net [[ord::get_db_block] findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "trace: lost $name first seen after [dict get $trace_seen $name]: [llength [dict get $wires_before $name]]\\
    shapes before, lost [llength $lost_shapes], gained [llength $gained_shapes], wire [$net getWire], pins $pins"
}
exit
'''

SETUP = "repair_timing -setup -skip_buffering -skip_buffer_removal"

OVERRIDE = """est::set_parasitics_src placement
rename ::design_is_routed ::fpr::design_is_routed
proc ::design_is_routed {args} {
  return 0
}
"""
RESTORE = """rename ::design_is_routed {}
rename ::fpr::design_is_routed ::design_is_routed
"""
RESTORE_REPORT = """fpr::report_state "after repair, the repair's parasitics"
"""

# Each step of the ECO ahead of its route, as the text that ends it.
STEPS = [
    ("\nremove_fillers\n", "remove_fillers"),
    ("global_route -start_incremental\n", "start_incremental"),
    ("  repair_design -slew_margin 20\n  unset_dont_use $weak\n}\n", "repair_design"),
    ("$lead $steps]\n  }\n}\n", "macro_leads"),
    ("  fpr::trim_hold_delays [fpr::setting FPR_ECO_HOLD_MARGIN]\n}\n", "trim_hold"),
    ("-max_iterations [fpr::setting FPR_REPAIR_ITERATIONS] -verbose\n}\n\n# SLOW DRIVERS", "repair_setup"),
    ("  repair_timing -hold -hold_margin [fpr::setting FPR_ECO_HOLD_MARGIN] -verbose\n}\n", "repair_hold"),
    ("detailed_placement\nforeach inst $locked {\n  $inst setPlacementStatus PLACED\n}\n", "detailed_placement"),
    ("fpr::free_wires $touched\nglobal_route -end_incremental", None),
    ("-congestion_report_file $reports/eco_congestion.rpt\n", "end_incremental"),
]


def replace_once(text, anchor, new):
    if text.count(anchor) != 1:
        sys.exit(f"eco_trace: the anchor {anchor!r} occurs {text.count(anchor)} times in flow/eco.tcl, not once")
    return text.replace(anchor, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--skip-pin-swap", action="store_true")
    parser.add_argument("--routed-source", action="store_true")
    parser.add_argument("--untraced", action="store_true")
    options = parser.parse_args()
    with open(os.path.join(ROOT, "flow", "eco.tcl")) as source:
        text = source.read()
    untraced = text
    text = replace_once(text, "# CORNERS\n", TRACE + "# CORNERS\n")
    snapshot = "\nset wires_before [fpr::wire_digests]\n"
    text = replace_once(text, snapshot, snapshot + 'set trace_seen [dict create]\nfpr::trace_step "snapshot"\n')
    for anchor, label in STEPS:
        if label is None:
            new = anchor.replace("global_route -end_incremental",
                                 'fpr::trace_step "free_wires"\nglobal_route -end_incremental')
        elif anchor.endswith("# SLOW DRIVERS"):
            new = anchor.replace("}\n\n# SLOW DRIVERS", '}\nfpr::trace_step "%s"\n\n# SLOW DRIVERS' % label)
        else:
            new = anchor + 'fpr::trace_step "%s"\n' % label
        text = replace_once(text, anchor, new)
    text = replace_once(text, "# ANTENNAS BEFORE THE ROUTE\n", REPORT + "# ANTENNAS BEFORE THE ROUTE\n")
    if options.untraced:
        text = untraced
    if options.skip_pin_swap:
        if text.count(SETUP) != 2:
            sys.exit(f"eco_trace: {text.count(SETUP)} setup repairs in flow/eco.tcl, not 2")
        text = text.replace(SETUP, SETUP + " -skip_pin_swap")
    if options.routed_source:
        text = replace_once(text, OVERRIDE, "")
        text = replace_once(text, RESTORE, RESTORE_REPORT)
    with open(options.output, "w") as target:
        target.write(text)
    print(f"eco_trace: wrote {options.output}")


if __name__ == "__main__":
    main()
