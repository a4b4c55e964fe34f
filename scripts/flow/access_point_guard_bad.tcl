# The route stage's guard on access points, on a bad input: one standard-cell pin of a signal net loses its
# access points in a copy of a global-route database (in memory only), and flow/route_trunk.tcl, the stage's
# PRE hook, must then stop with FLW 964. Usage:
#   FPR_PROBE_ODB=5_1_grt.odb FPR_ROOT=REPO openroad -no_init -exit scripts/flow/access_point_guard_bad.tcl
read_db $::env(FPR_PROBE_ODB)
set victim ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK" && [llength [$iterm getPrefAccessPoints]]} {
      set victim $iterm
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
$victim clearPrefAccessPoints
puts "probe: [$victim getName] has [llength [$victim getPrefAccessPoints]] access points now"
if {[catch {source $::env(FPR_ROOT)/flow/route_trunk.tcl} message]} {
  puts "probe: the hook stopped: $message"
} else {
  puts "probe: the hook did not stop"
  exit 1
}
