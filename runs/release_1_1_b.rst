Release 1.1, second attempt (release_1_1_b)
===========================================

``make signoff SIGNOFF_FLAGS=--record`` with ``FPR_CPUS=0-7``, from a fresh clone of commit 518a16a with an
empty build folder, eight threads on cores 0 to 7, from 14:40 to 18:16. It is the first clean run with the
held copies carrying the router's minimum-area patches (runs/trunk_first.rst, "The minimum-area patches") and
with the ECO spacing step. Routing, DRC and LVS passed, and the trunk report gave 0 segments off rule, but
sign-off failed on one setup endpoint at func slow aged (-0.043 ns), which the ECO's second round had made
worse. So it is no release, and release 1.0 stays the release. No ``--release`` run, views or picture were
made from it, and its ``runs/signoff.csv`` was not taken over.

A second clean run, release_1_1_c, ran ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 828312d
(which adds the ECO spacing step's reroute of nets on leftover router markers) on cores 8 to 14 at the same
time. Its base and final databases have the MD5 sums of this run's (``5_route.odb``, ``eco2/6_final.odb``),
since the new step found no such net in either round, and its sign-off failed on the same endpoint by the same
amount.

Stages
------

``4_cts.odb`` has the MD5 sum of release 1.0's and ``5_1_grt.odb`` that of trial T11's.

.. code-block:: text

   route stage        23872, 6166, 5930, 120, 2, 0 violations, 17 min 52 s;
                      "router markers left: 0 on held nets alone, 0 others"; 29 antenna violations left
   round 1            worst slack max -0.26 before (sign-off's parasitics); 164 repeaters in 192 nets,
                      3 hold buffers, 522 cells and 1339 nets changed; "339 on held nets alone, 0 others"
                      after the route; ECO estimate +0.08 / +0.02 ns after
                      spacing step: 4406 trunk wires and 1205 trunk patches on Metal4 and Metal5, 1 signal
                      net closer than twice the spacing (net21573), rerouted with 0 markers
   round 2            worst slack max -0.02 before; 9 repeaters in 16 nets, 2 hold buffers, 31 cells and
                      102 nets changed; ECO estimate +0.08 / +0.02 ns after
                      spacing step: 0 signal nets closer than twice the spacing

Sign-off
--------

.. code-block:: text

   FAIL  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.042746 ns (at least 0), g_lane[3].u_lane/upd_pa_carry_q[8]$_DFF_P_/Q
                to g_lane[3].u_lane/u_ram/din_q[54]$_SDFFE_PN0P_/D; 1 of 21019 endpoints miss, by 0.04275 ns in all
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL gienah_fpr (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt,
   levels, faults, record

=========================== ============ ============ ============ ============
worst slack (ns)            func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 -0.043       +0.309       +0.506       +0.922
hold, slow                  +0.107       +0.154       +0.107       +0.154
hold, typical               +0.069       +0.106       +0.069       +0.106
hold, fast                  +0.028       +0.061       +0.028       +0.061
=========================== ============ ============ ============ ============

The failing endpoint had +0.041 ns in sign-off's timing of the first round's result, which the second round
read. That is under the ECO's setup margin of 0.05 ns, so the second round worked on it: it resized
``load_slew11964`` on the path from ``sg13g2_buf_2`` to ``sg13g2_buf_4``, and legalisation moved the larger
buffer 15 um, which lengthened the net from ``_09985_`` (``sg13g2_xor2_1``) from 210.5 to 217.2 um. In
sign-off that weak driver then takes 0.742 ns into 49 fF at a slew of 0.656 ns, and the path lost 0.084 ns,
where the ECO's own estimate after its route read +0.08 ns for the worst path. In release_1_1_a's second
round the estimate and sign-off differed by 0.06 ns.

A third round (trial T19)
-------------------------

T19 ran a third ECO round on this run's final database, in a scratch clone at 828312d with the database
copied in (not a clean checkout), on cores 0 to 7: the round as ``flow/flow.mk`` defines it, reading eco2
and writing eco3, then a full ``signoff run -D variant=eco3`` on cores 0 to 14 and the own checks on its
files.

.. code-block:: text

   round 3            worst slack max -0.04 before (sign-off's parasitics); 2 repeaters in 10 nets,
                      4 cells resized, pins swapped on 6; 6 cells and 28 nets changed;
                      "340 on held nets alone, 0 others"; spacing step: 0 nets
   sign-off           slack 60 of 60, routing 6 of 6, lvs 10 of 10, drc 3 of 3 and every other check
                      passed; setup +0.030 ns at func slow aged, hold +0.028 ns
                      FAIL record: excepted_endpoints 13476, recorded as 13468 (within 0.02)
   own checks         own-checks: PASS (trunk report 4407 segments, 5882 patches, 0 off rule)

The record check compares runs/signoff.csv, which release 1.0's run wrote; a ``make signoff
SIGNOFF_FLAGS=--record`` rewrites it, as in every release run, so that failure is not one of the layout. The
third round moved the endpoint from -0.043 to +0.030 ns without a new miss, so a third round went into the
flow (commit after this record). No clean run has used it yet.

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 10,279 flops                                 PASS
reset state           RTL and netlist, 15 reads, 0 unknown                   PASS
clock slew            every corner and mode, worst 0.242 ns (limit 0.4 ns)   PASS
clock skew            0.294 ns on clk at slow aged (limit 0.6 ns)            PASS
insertion             2.120 ns at slow aged (limit 2.7 ns)                   PASS
macro clock leads     0.396 to 0.511 ns at slow aged (window 0.3 to 0.6 ns)  PASS
trunk rule            4407 segments, 5882 patches, 0 off rule                PASS
TopMetal2 spacing                                                            PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

Against release 1.0
-------------------

=============================== =============== =============== ===============
figure                          release 1.0     release_1_1_a   release_1_1_b
=============================== =============== =============== ===============
verdict                         SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF FAIL
setup, func slow aged           +0.013 ns       +0.020 ns       -0.043 ns
hold, worst (shift fast)        +0.027 ns       +0.026 ns       +0.028 ns
clock skew, clk slow aged       0.337 ns        0.296 ns        0.294 ns
insertion, slow aged            2.133 ns        2.123 ns        2.120 ns
macro leads, slow aged          0.369-0.488 ns  0.397-0.515 ns  0.396-0.511 ns
clock slew, worst               0.104 ns        0.096 ns        0.096 ns
trunk report, off rule          851             145             0
trunk on Metal2 / Metal3        1,077 / 2,544   0 / 0 um        0 / 0 um
trunk on Metal4 / Metal5        46,913 / 56,969 48,461 / 59,075 48,461 / 59,075 um
trunk vias                      9,403           9,920           9,920
wire length, all nets           5,336,007 um    5,336,274 um    5,336,628 um
global-route overflow           0               0               0
router markers after the route  0               0               0
sign-off routing markers        0               137             0
ECO round 1 / 2 changed         473 / 20 cells  521 / 27 cells  522 / 31 cells
power, typical                  73.155 mW       73.080 mW       73.081 mW
=============================== =============== =============== ===============

The trunk report figures are the report as it reads now, with the patches (release 1.0's 850 segments and one
patch, release_1_1_a's 5 segments and 140 Metal4 patches at 0.28 um from signal wires). Trunk and wire lengths
are ``scripts/flow/wire_usage.py`` on the final databases.

Not checked
-----------

* No views, no ``--release`` run and no picture were made from this run, since it did not sign off.
* Why the ECO's estimate read the second round's result 0.12 ns better than sign-off on this path was not
  traced beyond the resize and the longer net.

The first clean run with the third round is release_1_1 (runs/release_1_1.rst), which signed off.
