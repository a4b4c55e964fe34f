Closure pass C
==============

A full pass with ``make signoff`` (``FPR_CPUS=0-7``, ``SIGNOFF_FLAGS=--record``) from a fresh clone of
commit 38161b6 with an empty build folder, eight threads on cores 0 to 7, from 12:55 to 16:43. Every
stage, from synthesis through both ECO rounds to sign-off and the own checks, came from that one commit.
Two earlier starts of the same pass were stopped by hand in their first hour, at b714c9c (at placement)
and at 35d4b17 (at the clock tree), when trials on closure_b's base showed faults in their ECO (run
eco_source); neither reached a stage after placement.

The base stages gave closure_b's databases: the MD5 sums of ``4_cts.odb``, ``5_route.odb`` and
``6_final.odb`` equal closure_b's. The routed base was ready at 14:55, the first ECO round at 15:41 and the
second at 16:20.

ECO rounds
----------

.. code-block:: text

   round 1 (on the routed base, sign-off's parasitics of it)
   fpr: ECO timing before repair
   worst slack max -0.25
   worst slack min -0.03
   [INFO RSZ-0038] Inserted 158 buffers in 179 nets.
   fpr: lane 2 macro clock leads by 0.385 ns after 1 steps
   fpr: 35 hold delay cells on setup misses stepped down the delay ladder by 35 steps
       final |  0 | 30 |  0 | 0 | 17 | +0.0% | -0.102 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4 hold buffers.
   fpr: ECO changed 469 cells and 1221 nets
   fpr: 101933 routed nets held with 1185158 shapes, 1229 nets free and 5088 neighbours of changed cells free
   fpr: route: the wires of 1371 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO ANT-0002] Found 0 net violations.

   round 2 (on round 1's result, sign-off's parasitics of it)
   fpr: ECO timing before repair
   worst slack max -0.11
   worst slack min 0.03
   [INFO RSZ-0038] Inserted 9 buffers in 15 nets.
       final |  0 |  5 |  0 | 0 |  3 | -0.0% | -0.070 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   fpr: ECO changed 27 cells and 73 nets
   fpr: 107773 routed nets held with 1334450 shapes, 84 nets free and 402 neighbours of changed cells free
   fpr: route: the wires of 88 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 0 net violations.

Both rounds match trials R1b and R2b line for line, which ran the same script on the same base with seven
threads. Each round's sizing, with the nets it changes estimated from placement, read within 0.01 ns of
what sign-off then read on its result (-0.102 against -0.11 ns, -0.070 against -0.0705 ns).

Sign-off
--------

.. code-block:: text

   OPEN  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.070457 ns (at least 0), u_ref_dist/g_buffer.slot_read_q$_SDFF_PN0_/Q
                to u_ref_dist/g_buffer.word_index_q[3]$_DFF_P_/D; 2 of 21019 endpoints miss, by 0.1409 ns in all
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.6184e+06 wire_length_um=5.3362e+06 power_mw=73.157 period_ns=7.3
            setup_slack_ns=-0.070457 hold_slack_ns=0.027723 timed_endpoints=84612 ...
   SIGNOFF OPEN gienah_fpr (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt,
   levels, faults, record

Antenna, electrical (transition, capacitance, fanout, port buffers), parasitics, routing, DRC, LVS, IR,
power, the clock checks, gate-level simulation, equivalence, mutants and coverage passed. The slack line
matched the pending row of 38161b6, whose figure was still trial G2's (-0.153 ns). The lock check is not
applicable in a clone away from the locked limits. The record check wrote runs/signoff.csv (``--record``).

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 10,279 flops, 0 wrong bits                   PASS
reset state           RTL and netlist, 15 reads, 0 unknown                   PASS
clock slew            every corner and mode                                  PASS
clock skew            0.337 ns on clk at slow aged (limit 0.6 ns)            PASS
insertion             2.133 ns at slow aged (limit 2.7 ns)                   PASS
macro clock leads     0.369 to 0.488 ns at slow aged (window 0.3 to 0.6 ns)  PASS
trunk rule            850 segments off rule                                  FAIL
TopMetal2 spacing                                                            PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

``make signoff`` therefore ended with an error (``own-checks: FAIL check-trunk``).

Against closure_b
-----------------

=============================== =============== ===============
figure                          closure_b ECO   closure_c
=============================== =============== ===============
setup, func slow aged           -0.232 ns, 14   -0.0705 ns, 2
                                endpoints       endpoints
hold, worst                     +0.028 ns       +0.028 ns
antenna                         6 nets          pass
data transition                 6 pins over     pass
setup, func_fresh slow          n/a             +0.273 ns
power, typical                  73.15 mW        73.16 mW
static IR drop, VDD             0.28%           0.28%
wire length                     n/a             5,336,219 um
=============================== =============== ===============

The two misses are ``u_ref_dist``'s word index registers 2 and 3. Each sits beside its eight loads in
``u_pix_out`` at x 2,245 um, 1 mm east of its input logic, and the path ends on an ``sg13g2_a21oi_2`` that
drives 92 fF at 0.61 ns into the only repeater. Sizing has nothing left to change there. The slow-driver step
of 3d0f222, added after this run, met setup on a third round by hand (run eco_source, trial R3).

Not checked
-----------

* The slow-driver step has not run through ``make``.
* The ECO's own timing after each route is the flow's nominal extraction and reads setup 0.12 ns better than
  sign-off (+0.06 ns against -0.0705 ns), so only sign-off's figure is used.
