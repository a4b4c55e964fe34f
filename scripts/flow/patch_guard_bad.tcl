# The patch reader's guard on a bad input: a signal net's wire is encoded again in memory with a patch that
# directly follows a via, where the router always writes it after a point of its path, and
# fpr::wire_patches must then stop with FLW 968. With FPR_PROBE_OUT the bad database is written there, for
# the trunk report, which must then say that it cannot run. Usage:
#   FPR_PROBE_ODB=5_2_route.odb FPR_ROOT=REPO [FPR_PROBE_OUT=bad.odb] openroad -no_init -exit \
#     scripts/flow/patch_guard_bad.tcl
namespace eval fpr {}
source $::env(FPR_ROOT)/flow/fpr.tcl
source $::env(FPR_ROOT)/flow/eco_routes.tcl
read_db $::env(FPR_PROBE_ODB)
set tech [[ord::get_db] getTech]
set net [[ord::get_db_block] findNet _000_]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "probe: no routed net _000_"
  exit 1
}
set point [lindex [$net getITerms] 0]
lassign [$point getAvgXY] found x y
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia Via2_YX]
$encoder addRect -100 -570 100 0
$encoder end
puts "probe: [$net getName] has one patch after a via at ($x, $y)"
if {[info exists ::env(FPR_PROBE_OUT)]} {
  write_db $::env(FPR_PROBE_OUT)
}
if {[catch {fpr::wire_patches $wire} message]} {
  puts "probe: the reader stopped: $message"
} else {
  puts "probe: the reader did not stop: $message"
  exit 1
}
