Release 1.1, first attempt (release_1_1_a)
==========================================

``make signoff SIGNOFF_FLAGS=--record`` with ``FPR_CPUS=0-7``, from a fresh clone of commit 376e928 with an
empty build folder, eight threads on cores 0 to 7, from 09:50 to 13:21. Every stage came from that one
commit: the trunk routed first at the end of the global-route stage, the route stage with the trunk held
before its router reads the design, no antenna loop after the route, both ECO rounds with a setup margin of
0.05 ns, sign-off and the own checks. It ended with **SIGNOFF FAIL**: routing, DRC and LVS failed on shorts
and spacing between the trunk's via stacks and signal wires. Release 1.0 therefore stays the release, and
no ``--release`` run, views or record comparison were made from this run. The ``runs/signoff.csv`` that its
``--record`` wrote in the clone was not taken over.

Stages
------

``4_cts.odb`` has the MD5 sum of release 1.0's, and ``5_1_grt.odb`` (after the trunk-first step) that of
trial T11's. The routed base was ready at 11:35, the first ECO round at 12:22 and the second at 12:52.

.. code-block:: text

   trunk-first step   646, 5, 0 violations; two antenna rounds (34, 1, 0 and 34, 0)
   route stage        23825, 6163, 5950, 122, 2, 0 violations, 17 min 53 s;
                      "router markers left: 0 on held nets alone, 0 others"; 32 antenna violations left
   round 1            worst slack max -0.26 before (sign-off's parasitics); 160 repeaters in 187 nets,
                      521 cells and 1334 nets changed; antenna repair before the route 53 diodes, after it
                      5 violations and 6 diodes, 0 left; "807 on held nets alone, 3 others" after the route
                      (u_pix_out/net13883 against net20316); ECO estimate +0.08 / +0.02 ns after
   round 2            worst slack max -0.01 before; 9 repeaters in 14 nets, 27 cells and 73 nets changed;
                      0 antenna violations; ECO estimate +0.08 / +0.02 ns after

Sign-off
--------

.. code-block:: text

   FAIL  lvs          9 of 10 items passed
           fail shorts: 23 shorts: g_lane[1].u_lane/adder_a[97] ... with clknet_5_4__leaf_g_lane[1].u_lane/lane_clk ...
   FAIL  routing      4 of 9 items passed
           fail rules/Metal_Spacing/Metal2: 107 ... apb_pclk and u_apb_regs/line_period_q[8] at 1359.238 1248.868 um ...
           fail rules/Metal_Spacing/Metal4: 6 ... clk_split_4_net23827 and u_apb_regs/weight_hold_q[21] at 1170.240 1040.525 um ...
           fail rules/Short/Metal2: 1 ... u_pix_out/net13883 and u_pix_out/net20316 at 2528.640 334.740 um
           fail rules/Short/Metal3: 23 ... clknet_2_0_0_g_lane[3].u_lane/lane_clk and g_lane[3].u_lane/u_ram/net15603 at 1987.205 632.940 um ...
   FAIL  drc          3 of 5 items passed
           fail rule/M2.b: 106 ... ; fail rule/M4.b: 6 ...
   PASS  slack        60 of 60 items passed
   SIGNOFF FAIL gienah_fpr (not signed off): 25 passed; failed: routing, drc, lvs

Every other check passed, timing in all modes among them. Of the 137 routing markers, 135 lie between a trunk
net and a net that is not one (a signal net or a leaf clock net); the other two are round 1's marker above. They
sit at the trunk's via stacks: below Metal4 the trunk has one pin-access wire and otherwise only the stacks
from its pins, so the Metal2 and Metal3 shapes named are via pads. The route stage's router reported 0 markers at the end of its route; its own check, run over the routed
base in a new session, finds them. Their cause is not found (runs/trunk_first.rst, trial T16).

=========================== ============ ============ ============ ============
worst slack (ns)            func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 +0.020       +0.311       +0.500       +0.916
hold, slow                  +0.089       +0.136       +0.089       +0.136
hold, typical               +0.066       +0.095       +0.066       +0.095
hold, fast                  +0.026       +0.057       +0.026       +0.057
=========================== ============ ============ ============ ============

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains                                               PASS
reset state           RTL and netlist                                        PASS
clock slew            every corner and mode, worst 0.242 ns (limit 0.4 ns)   PASS
clock skew            0.296 ns on clk at slow aged (limit 0.6 ns)            PASS
insertion             2.123 ns at slow aged (limit 2.7 ns)                   PASS
macro clock leads     0.397 to 0.515 ns at slow aged (window 0.3 to 0.6 ns)  PASS
trunk rule            5 segments off rule, all 5 on the double spacing       FAIL
TopMetal2 spacing                                                            PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

The trunk report's 5 segments (0.375 to 0.416 um from three nets that round 1 created or changed:
u_pix_out/net26425, net21573, net23219) are those of trial T13, whose first round changed the same numbers of
cells and nets on the same base. The report measures trunk wires on Metal4 and Metal5 against other nets; it does not look at the via
stacks' pads below Metal4, where sign-off found the shorts.

Against release 1.0
-------------------

=============================== =============== ===============
figure                          release 1.0     release_1_1_a
=============================== =============== ===============
verdict                         SIGNOFF PASS    SIGNOFF FAIL
setup, func slow aged           +0.013 ns       +0.020 ns
hold, worst (shift fast)        +0.027 ns       +0.026 ns
clock skew, clk slow aged       0.337 ns        0.296 ns
insertion, slow aged            2.133 ns        2.123 ns
macro leads, slow aged          0.369-0.488 ns  0.397-0.515 ns
clock slew, worst               0.104 ns        0.096 ns
trunk segments off rule         850             5
trunk on Metal2 / Metal3        1,077 / 2,544   0 / 0 um
trunk on Metal4 / Metal5        46,913 / 56,969 48,461 / 59,075 um
trunk vias                      9,403           9,920
wire length, all nets           5,336,007 um    5,336,274 um
global-route overflow           0               0
router markers after the route  0               0
sign-off routing markers        0               137
ECO round 1 / 2 changed         473 / 20 cells  521 / 27 cells
power, typical                  73.155 mW       73.080 mW
=============================== =============== ===============

The clock slew figure is sign-off's; skew, insertion and leads are the own checks'. Trunk and wire lengths
are ``scripts/flow/wire_usage.py`` on the final databases. The ECO's first round needed 48 more cells than
release 1.0's, with the 0.05 ns margin.

Not checked
-----------

* No views, no ``--release`` run and no picture were made from this run, since it did not sign off.
* The trunk report was not extended to the via stacks below Metal4; sign-off's routing check and LVS cover
  shorts and spacing there.
