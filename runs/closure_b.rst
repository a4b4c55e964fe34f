Closure pass B
==============

A full pass with ``make signoff`` (``FPR_CPUS=0-7``, ``SIGNOFF_FLAGS=--record``) from a fresh clone of
commit 2688191 with an empty build folder, eight threads on cores 0 to 7, started at 06:20. Its flow stages
are the same as closure_a's (the RTL of b4e462d; the flow's stage inputs up to the finish differ from
272f2f3 only by procedures moved between files), and they gave the same databases: the flow's odb digests
after the tree stage (a5e180487d98...) and after detailed routing (dcd55021e87f...) equal closure_a's, as do
the routed wire length (5,331,084 um) and via count (707,049). Detailed routing took 32 minutes.

The ECO stage was changed while the pass ran, from trials on closure_a's routed base (run eco_hold, trials
B to F). The clone was brought forward before the ECO stage first started and again after each stop, and
each time only the ECO's scripts, the views' and own checks' make rules and the documents had changed:

============ ========== ===========================================================================
attempt      commit     outcome
============ ========== ===========================================================================
1            7802aea    stopped by hand in the ECO's parasitics step (trial E's sign-off had shown
                        53 opens)
2            1cdf4e8    stopped by hand in the parasitics step (the hold delay trim had stepped a
                        clock tree cell in trial E)
3            48194c6    stopped by the router: two pins without an access point (DRT-1231)
4            09c1e5b    stopped by hand after seconds, to correct a comment in the ECO script
5            9a71df0    ECO completed; ``make signoff`` ran sign-off and the own checks on it
============ ========== ===========================================================================

So ``make signoff`` did not run from a clean checkout of one commit: the base came from 2688191 and the ECO
and sign-off from 9a71df0. The stages before the ECO did not run again after the clone moved, since their
input digests did not change.

ECO (attempt 5)
---------------

On the routed base with sign-off's parasitics (setup -0.25 ns, hold -0.03 ns, TNS -6.63 ns in the ECO's own
timing of them):

.. code-block:: text

   [INFO RSZ-0034] Found 380 slew violations.
   [INFO RSZ-0038] Inserted 158 buffers in 180 nets.
   fpr: lane 2 macro clock leads by 0.385 ns after 1 steps
   fpr: 35 hold delay cells on setup misses stepped down the delay ladder by 35 steps
   [INFO RSZ-0094] Found 58 endpoints with setup violations.
       final |  ... |   -0.022 | ... |      2 | g_lane\[2\].u_lane/u_ram/din_q\[73\]$_SDFFE_PN0P_/D
       final |  ... |    0.016 | ... |      1 | g_lane\[2\].u_lane/u_ram/din_q\[73\]$_SDFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 4 hold buffers.
   fpr: ECO changed 473 cells and 1274 nets
   fpr: 12 nets outside the touched ones changed their wires before the route: ...
   [INFO GRT-0015] Inserted 10 diodes.
   fpr: 102030 routed nets held with 1188958 shapes, 1286 nets free and 4934 neighbours of changed cells free
   fpr: router markers left: 199 on held nets alone, 0 others
   fpr: route: the wires of 1407 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 6 net violations.
   fpr: ECO timing after repair
   worst slack max -0.04
   worst slack min 0.03

The ECO took about 26 minutes. Its timing before the route is on sign-off's parasitics for every net that
existed on the base, and without wires for the nets that the repair created; after the route it is the
flow's own extraction.

Sign-off of the ECO database
----------------------------

.. code-block:: text

   FAIL  antenna      fail nets: 6 nets break an antenna rule: g_lane[0].u_lane/upd_e_q[14] on Metal3 at
                      g_lane[0].u_lane/_10458_/B (ratio 229.68, at most 200.00), ... (258.60 at most)
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_ref_dist/_09016_/A2 0.8133 ns
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.23198 ns, u_ref_dist/g_buffer.slot_read_q to
                      u_ref_dist/g_buffer.word_index_q[2]; 14 of 21019 endpoints miss, by 1.07 ns in all
   PASS  parasitics, routing, drc, lvs, power, ir, macros, gatesim, mutants, ...
   figures: ... setup_slack_ns=-0.23198 hold_slack_ns=0.027827 ... power_mw=73.149 ...
   SIGNOFF FAIL gienah_fpr (not signed off): 25 passed; failed: antenna, slack; open: electrical

The slack and electrical lines also named the pending rows for hold (nothing fails under it now) and for
electrical (its figure is the base's). Against the routed base: hold went from -0.027 ns to +0.028 ns, the
data transition misses from 264 pins (worst 1.30 ns) to 6 (worst 0.813 ns), setup from -0.246 ns at 99
endpoints to -0.232 ns at 14, and the antenna check, which the base passed, failed on 6 nets whose rerouted
wires the ECO's repair before the route had not foreseen.

The worst setup paths end on ``u_ref_dist``'s word index registers. On the base, ``word_index_q[2]`` missed by
0.153 ns; after the ECO it misses by 0.232 ns. Its path ends on an ``sg13g2_a21oi_2`` that drives 80 fF into
two repeaters ahead of the register. The ECO's own timing before its route, on sign-off's parasitics for
the base's nets and none for the nets it created, read +0.016 ns with its 0.02 ns margin; the route of the
changed and freed nets and the new nets' wires took that back. A second ECO round on the extracted result
was not run.

Own checks on the ECO database
------------------------------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            every chain                                            PASS
reset state, RTL      0 unknown                                              PASS
reset state, netlist  0 unknown                                              PASS
clock slew            every corner and mode                                  PASS
clock skew            0.337 ns on clk at slow aged (limit 0.6 ns)            PASS
insertion             2.133 ns at slow aged (limit 2.7 ns)                   PASS
macro clock leads     0.370 to 0.487 ns at slow aged (window 0.3 to 0.6 ns)  PASS
trunk rule            850 segments off rule, as on the base                  FAIL
TopMetal2 spacing                                                            PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

The fresh modes and the fast corner's macro leads (0.147 to 0.236 ns fast fresh) are listed by the check
and not judged; the window applies at slow.

Sign-off of ECO trial F
-----------------------

Trial F (run eco_hold) ran the ECO script of 43528e7 by hand on the same routed base, with a second antenna
repair after the route and the held nets' route guides restored. Sign-off on its database, in the clone of
closure_a (cores 8 to 14):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.23199 ns ... 14 of 21019 endpoints miss, by 1.07 ns
   FAIL  electrical   (6 pins over the data transition, worst 0.8133 ns)
   FAIL  record       fail setup_slack_ns: -0.23199, recorded as -0.75627 (that clone's record is clean_pass's)
   figures: ... setup_slack_ns=-0.23199 hold_slack_ns=0.027843 ... power_mw=73.15 ...
   SIGNOFF FAIL gienah_fpr (not signed off): 26 passed; failed: slack, record; open: electrical

Setup, hold and slew are closure_b's to the picosecond, and the antenna check passes. The own checks were
not run on trial F's database.

Sign-off of ECO trial G2 (two rounds)
-------------------------------------

Trial G2 (run eco_hold) ran the ECO script of 43528e7 by hand as a second round on trial F's database, with
the parasitics of trial F's sign-off; this is what the flow's second ECO round (ac32ed3) does through make,
which has not run. The database was finished by the flow's report and GDS steps as variant ``eco2`` in the
clone of closure_a, and sign-off ran there (cores 0 to 14, 18 minutes) with that clone's older pending rows
and record:

.. code-block:: text

   PASS  antenna, parasitics, routing, drc, lvs, power, ir, macros, gatesim, mutants, coverage, ...
   FAIL  electrical   fail pending/*: nothing fails under the pending row gienah_fpr:electrical:*
   FAIL  slack        fail pending/hold/*: nothing fails under the pending row gienah_fpr:slack:hold/*
                      fail setup/func/slow_1p08V_125C: -0.15297 ns (at least 0), u_ref_dist/g_buffer.slot_read_q
                      to u_ref_dist/g_buffer.word_index_q[3]; 9 of 21019 endpoints miss, by 0.7469 ns in all
   FAIL  record       fail setup_slack_ns: -0.15297, recorded as -0.75627 (that clone's record is clean_pass's)
   figures: ... setup_slack_ns=-0.15297 hold_slack_ns=0.027866 ... power_mw=73.155 ...
   SIGNOFF FAIL gienah_fpr (not signed off): 26 passed; failed: slack, electrical, record

Electrical failed only on its stale pending row: no pin is over the data transition limit any more. With the
repository's pending rows, setup is the one sign-off miss. The own checks on this database (``make
own-checks`` in that clone, pointed at its files and sign-off's parasitics) pass except the trunk rule
(850 segments): skew 0.337 ns, insertion 2.133 ns, macro clock leads 0.370 to 0.487 ns at slow aged, scan
shift and both reset-state checks.

Each ECO round read its endpoints met before its route (+0.016 ns in the first, +0.008 ns in the second,
on sign-off's parasitics for the nets that existed), and sign-off after the route read -0.232 and -0.153 ns.
The worst path ends on an ``sg13g2_a21oi_2`` driving 90 fF into an ``sg13g2_buf_8`` ahead of a 142 fF net to
``word_index_q[3]``; the ECO's buffering pass failed on every driver it tried (RSZ-0075), so only sizing and
pin swaps acted.
