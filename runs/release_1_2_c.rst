Port mends, balanced gated trees (release_1_2_c)
===============================================

``make signoff SIGNOFF_FLAGS=--record FPR_CPUS=0-7`` in a fresh clone of commit 668c6d7 with an empty build folder,
eight threads on cores 0 to 7, from 16:16. Its first global-route stage left the clock trees 0.1 to 0.3 ns from
where its balance had read them (below), so the run was stopped in its detailed route at 18:10, the clone was
brought to db24a4b, which changes only ``flow/route_repair.tcl`` and ``flow/clock_balance.tcl``, and ``make
signoff SIGNOFF_FLAGS=--record FPR_CPUS=0-7`` ran again from 18:11 to 20:13. The stage hashes kept synthesis,
floorplan, placement and the clock tree stage, whose inputs had not changed, and redid every stage from global
route on. The RTL is release_1_2_b's (synthesis and ``3_place.odb`` have the same MD5 as that run's); the
constraints leave ``scan_en`` free in shift and shift_fresh and time the two domains there as one synchronous
40 ns system (56183cf). It is **not a release**: sign-off failed on setup by 0.011 ns and on the slew of one
net, and the own check of clock insertion failed; clock skew and the trunk rule, which failed in release_1_2_b, pass.

Stages
------

.. code-block:: text

   synthesis          87,845 cells; 1_2_yosys.v MD5 d9810a788c7b (release_1_2_b's)
   placement          after repair -0.14 ns, TNS -2.41; placed utilization 55.8% (3_place.odb as release_1_2_b's)
   clock tree         8 taps, 17 branch taps, 33 tree roots over 3,867 sinks; balancing cells in front of
                      the six lane clock gates (2, 2, 1, 1, 4 and 4); after repair -0.02 / +0.09 ns, TNS -0.04
   global route       first stage (668c6d7): balance target 2.600 ns as read, tree means 2.63 to 2.95 ns after
                      the last global route; lane 1 macro clock lead 0.785 ns; -0.61 / -0.03 ns, TNS -24.44
                      second stage (db24a4b): balance target 2.794 ns, tree means 2.69 to 2.90 ns after the
                      last global route, 3 trees over 0.05 ns from the target (-0.106, +0.119, +0.100);
                      leads 0.443 to 0.613 ns; after repair and balance -0.52 / -0.02 ns, TNS -18.22;
                      overflow 0; area 2,182,265 um2
   route stage        "router markers left: 0 on held nets alone, 0 others"; 19.5 min
   routed base        sign-off's parasitics, as the ECO read them: -0.16 / -0.11 ns, TNS -3.54
   ECO round          slew: 161 violations (20% margin), 82 resized, 72 buffers in 84 nets
                      macro clock leads 0.368 to 0.536 ns: no step
                      setup: 111 endpoints under the margin, 22 resized, 23 pin swaps, one slow driver
                      buffered, not all repaired; hold: 20 hold buffers
                      242 cells and 620 nets changed, 29 more nets lost their wires before the route
                      after the route, the ECO's own extraction: max -0.01, min +0.06; spacing step 0 nets
   eco/6_final.odb    a1fb47afff66

Sign-off
--------

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _271_/A 0.8427 ns (at most 0.8), _268_/Y 0.8407 ns
           (the same in func_fresh, shift and shift_fresh)
   FAIL  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.011328 ns (at least 0), g_lane[1].u_lane/pa_sum_q[4]$_DFF_P_/Q to
           g_lane[1].u_lane/upd_e_q[1]$_DFFE_PP_/D; 2 of 21083 endpoints miss, by 0.01752 ns in all
   PASS  sdc          43 of 43 items passed
   PASS  constrained  33 of 33 items passed
   PASS  crossings    15 of 15 items passed
   PASS  drc, lvs, routing, antenna, parasitics, power, ir, bench, gatesim, equiv, mutants, coverage, ...
   SIGNOFF FAIL gienah_fpr (not signed off): 26 passed; failed: slack, electrical

=========================== ============ ============ ============ ============
worst slack (ns)            func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 -0.011       +0.453       +0.901       +1.284
hold, slow                  +0.077       +0.173       +0.077       +0.173
hold, typical               +0.073       +0.134       +0.073       +0.134
hold, fast                  +0.056       +0.100       +0.056       +0.100
=========================== ============ ============ ============ ============

The constraints of 56183cf pass in every mode: ``scan_en``'s paths into both domains are timed in shift and
shift_fresh with setup, hold and the clock-gating checks, inside the shift setup figures above, whose worst path
starts at ``rst_n`` (the test-mode bypass). The two setup misses run through lane 1's update adder. The slew
misses are on one top-level net (``_268_`` to ``_271_``) that the ECO's slew repair read at 0.84 ns before and
after its repair and did not change. Power on the workload: 76.34 mW; total wire 5,367,300 um.

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 10,311 flops on the chains                   PASS
reset state           RTL and netlist                                        PASS
clock slew            every clock pin at or under 0.4 ns                     PASS
clock skew            0.330 ns on clk at slow aged (release_1_2_b: 0.788),   FAIL
                      0.310 fresh, 0.184 fast; macro leads 0.351 to 0.511
                      ns; insertion 2.756 ns at slow aged with the late
                      derates (limit 2.7 ns), at lane 3's ``host_din[7]``
trunk rule            581 nets, 4,867 segments, 6,660 patches, 0 off rule,   PASS
                      0 under double spacing
TopMetal2 spacing     0 TopMetal2 shapes                                     PASS
placed layout         every item                                             PASS
===================== ====================================================== ==========

The skew check fails on insertion alone. The balance's target at global route is the earliest mean that every
tree can reach with its cells at the ladder's bottom; lane 3's gated tree set it at 2.794 ns (release_1_2_b's
target, the latest gated tree, was 2.668 ns), 0.13 ns later, and the registers came 0.16 ns later at sign-off.
The floors come from the tree stage, which pads every tree to the latest tree on placement estimates and adds a
cell in front of every clock gate: trees with four or five cells cannot come down below them. The macro clocks
needed no step in the ECO, so the ECO rerouted no trunk net, and the trunk report reads 0 off rule.

A second ECO round (``make eco2`` in the same clone, cores 8 to 14, 19:51 to 20:30) changed no clock cell, so it
cannot mend the insertion. Its own extraction after the route read setup +0.09 ns and hold +0.06 ns, and the
same two slew misses (``_268_/Y`` and ``_271_/A`` at 0.84 ns): its slew repair again left that net as it was,
for a reason not traced. Sign-off's slack and electrical checks on it (``signoff run ... -D variant=eco2 --only
slack,electrical``, 20:31 to 20:40; no other check was run on it):

.. code-block:: text

   FAIL  electrical   slew: 2 pins over; worst _271_/A 0.8427 ns (at most 0.8), _268_/Y 0.8407 ns (each mode)
   PASS  slack        60 of 60 items passed
   figures: period_ns=7.3 setup_slack_ns=0.094156 hold_slack_ns=0.056294
