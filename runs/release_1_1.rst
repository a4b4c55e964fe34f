Release 1.1 (release_1_1)
=========================

``make signoff SIGNOFF_FLAGS=--record`` with ``FPR_CPUS=0-7``, from a fresh clone of commit cbeb65c with an
empty build folder, eight threads on cores 0 to 7, from 19:49 to 00:16. Every stage, from synthesis through
the route with the clock trunk routed first and held, three ECO rounds, sign-off and the own checks, came
from that one commit. It differs from release_1_1_c's commit (828312d) by the third ECO round (4ed8a4c), the
region test of the held routes as one procedure (27a4c02), the patch guard's bad-input script (5f29c4d) and
records.

The routed base was ready at 22:00, the first ECO round at 22:53, the second at 23:30 and the third at 00:00.

Stages
------

Each database up to the second round has the MD5 sum of the same database of release_1_1_b (518a16a), read
from that run's build folder, and the third round's that of trial T19, which ran the same round by hand on
release_1_1_b's second-round database:

.. code-block:: text

   base/4_cts.odb     2092f86e49da   release 1.0, release_1_1_b
   base/5_1_grt.odb   8ca242c9b09b   release_1_1_b, T11
   base/5_route.odb   3a791d2c7a7c   release_1_1_b
   eco/6_final.odb    14d58ec5e1b8   release_1_1_b
   eco2/6_final.odb   a0f9414b3783   release_1_1_b
   eco3/6_final.odb   255ff1d06bc0   T19 (and T20)

.. code-block:: text

   global route       overflow 0
   route stage        23872, 6166, 5930, 120, 2, 0 violations, 19 min 27 s;
                      "router markers left: 0 on held nets alone, 0 others"
   round 1            worst slack max -0.26 / min -0.02 before (sign-off's parasitics of the base);
                      237 resized and 164 repeaters in 192 nets (slew), 57 hold delay cells stepped down,
                      56 resized and 23 pin swaps (setup), 5 slow drivers buffered, 3 hold buffers;
                      522 cells and 1339 nets changed, 27 more nets that lost their wires before the route
                      routed too (cause traced in a second round only, run eco_estimate); 53 + 13 diodes;
                      "339 on held nets alone, 0 others" after the route
                      spacing step: 1 signal net closer than twice the spacing (net21573), rerouted
   round 2            worst slack max -0.02 / min +0.03 before; 10 resized and 9 repeaters in 16 nets,
                      10 resized and 14 pin swaps, 2 hold buffers; 31 cells and 102 nets changed, 8 more
                      routed again; 4 diodes; spacing step: 0 nets
   round 3            worst slack max -0.04 / min +0.03 before; 3 resized and 2 repeaters in 10 nets,
                      1 resized and 6 pin swaps; 6 cells and 28 nets changed, 8 more routed again;
                      spacing step: 0 nets

The ECO's estimate after each route read +0.08 / +0.02 ns in every round; it read the flow's extraction at
nominal capacitance, which sign-off scales by 1.12 at the slow corner (run eco_estimate). Sign-off of the
second round's result had read -0.043 ns at one endpoint (run release_1_1_b); the third round started from
sign-off's -0.04 ns there.

Sign-off
--------

.. code-block:: text

   PASS  slack        60 of 60 items passed
           setup/func/slow_1p08V_125C: 0.029583 ns, u_ref_dist/g_buffer.slot_read_q$_SDFF_PN0_/Q
                to u_ref_dist/g_buffer.j_q[0][0]$_SDFFCE_PN0P_/D
           hold/shift/fast_1p32V_m40C: 0.028157 ns, g_lane[1].u_lane/add_b_q[0]$_DFFE_PP_/Q
                to g_lane[3].u_lane/upd_pa_sum_q[15]$_DFF_P_/SCD
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed (ran 590 KLayout rules)
   PASS  ir           VDD 0.28308 % (at most 3), VSS 0.13442 %
   PASS  power        73.08 mW on the run test=workload, mode func, corner typ_1p20V_25C
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gienah_fpr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check that applies passed: design, bench, coverage, mutants, gate-level simulation, size,
equivalence, RTL, structure, crossings, placement, macros, grid, routing, antenna, power, IR, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions and goals. The lock check is not
applicable in a clone away from the locked limits, and levels, faults and frozen have nothing to judge. The
failing endpoint of release_1_1_b (``upd_pa_carry_q[8]`` to ``u_ram/din_q[54]``) is no longer the worst; the
worst setup path now ends in ``u_ref_dist``.

=========================== ============ ============ ============ ============
worst slack (ns)            func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 +0.030       +0.309       +0.506       +0.922
hold, slow                  +0.107       +0.154       +0.107       +0.154
hold, typical               +0.069       +0.106       +0.069       +0.106
hold, fast                  +0.028       +0.061       +0.028       +0.061
=========================== ============ ============ ============ ============

Release bars
------------

``signoff run signoff/gienah_fpr.toml --release --out build/signoff/release`` ran afterwards in the same
clone on the same final files, on cores 0 to 7 (00:20 to 00:39), with the clone fast-forwarded to 9c401b8,
which adds to cbeb65c this run's runs/signoff.csv and removes the trunk rule's row from the pending list, so
that nothing was pending:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gienah_fpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report gives ``release: true``. The record check compares runs/signoff.csv, which the run above had
written. The tag release-1.1 marks 9c401b8.

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 10,279 flops, 0 wrong bits                   PASS
reset state           RTL and netlist, 15 reads, 0 unknown                   PASS
clock slew            every corner and mode, worst 0.242 ns (limit 0.4 ns)   PASS
clock skew            0.294 ns on clk at slow aged (limit 0.6 ns)            PASS
insertion             2.120 ns at slow aged (limit 2.7 ns)                   PASS
macro clock leads     0.396 to 0.511 ns at slow aged (window 0.3 to 0.6 ns)  PASS
trunk rule            457 nets, 4407 segments (1 pin access), 9920 vias,     PASS
                      5882 patches; 0 off rule, 0 closer than twice the
                      spacing
TopMetal2 spacing     0 TopMetal2 shapes                                     PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

``make signoff`` ended with ``own-checks: PASS`` and exit 0, the first clean run to do so. The clock tree
figures equal release_1_1_b's, since the ECO rounds hold every clock net and the base is the same.

.. code-block:: text

   457 trunk nets (440 on clk), 1381 leaf nets, 4407 wire segments, 1 of them pin access, 9920 vias,
   5882 patches, 0 off rule, 0 of them closer to another net than twice the layer's minimum spacing
   PASS trunk rule
   own-checks: PASS
   make exit 0

Views
-----

``make views FPR_VIEWS_AFTER= FPR_CPUS=8-11 FPR_VIEW_THREADS=4`` and ``make views-check`` ran in the same clone
on the third round's database once that round had ended, while sign-off ran on cores 0 to 7 (views 00:03 to
00:09, read-back to 00:11). ``FPR_VIEWS_AFTER`` was empty so that the views target would start no flow stage
of its own while the run was still going; the database it read was the finished ``eco3/6_final``. The views
target wrote every view and passed, and the trunk report among the views reads 0 off rule. The read-back
passed:

.. code-block:: text

   outline 2720.16 x 1372.68 um, class BLOCK
   pins on south edge, Metal2: 162 / north edge, Metal2: 97 / east edge, Metal3: 69 / west edge, Metal3: 18
   insertion clk      min 1.385 ns  max 1.997 ns       (slow aged model)
   insertion clk      min 1.298 ns  max 1.871 ns       (slow fresh model)
   insertion clk      min 0.586 ns  max 0.866 ns       (fast fresh model)
   aged to fresh clk insertion 1.068
   arc from afe_data[0]      setup slack   0.414 ns    (slow aged model)
   netlist: 110244 instances
   parasitics: 264 drivers without a load, 0 loaded drivers without parasitics, 0 drivers with partial parasitics
   mean arrival clk      1.854 ns                      (flat, func, slow SPEF)
   worst slack max 0.030
   worst slack min 0.107
   labels: 348 of 348 LEF pins matched, 348 labels in the GDS
   PASS read_gds
   views-check: PASS
   (views folder) 457 trunk nets (440 on clk), ... 0 off rule, 0 of them closer to another net than twice
   the layer's minimum spacing

The flat read of func at the slow corner gives sign-off's setup slack on this database (+0.030 ns), and the
fresh and shift modes read 0.309, 1.512, 0.506 and 0.922 ns, and the fast fresh hold 0.061 ns. The trunk
report in the views is written, not read back.

Against release 1.0
-------------------

=============================== =============== =============== ===============
figure                          release 1.0     release_1_1_b   release 1.1
=============================== =============== =============== ===============
verdict                         SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
setup, func slow aged           +0.013 ns       -0.043 ns       +0.030 ns
setup, func_fresh slow          +0.270 ns       +0.309 ns       +0.309 ns
setup, shift slow aged          +0.482 ns       +0.506 ns       +0.506 ns
setup, shift_fresh slow         +0.900 ns       +0.922 ns       +0.922 ns
hold, func / shift fast         +0.027 ns       +0.028 ns       +0.028 ns
hold, func_fresh fast           +0.059 ns       +0.061 ns       +0.061 ns
hold, func slow aged            +0.113 ns       +0.107 ns       +0.107 ns
hold, func typical              +0.065 ns       +0.069 ns       +0.069 ns
clock skew, clk slow aged       0.337 ns        0.294 ns        0.294 ns
insertion, slow aged            2.133 ns        2.120 ns        2.120 ns
macro leads, slow aged          0.369-0.488 ns  0.396-0.511 ns  0.396-0.511 ns
clock slew, sign-off figure     0.104 ns        0.096 ns        0.096 ns
clock slew, own check, worst    not recorded    0.242 ns        0.242 ns
trunk report, off rule          851             0               0
trunk on Metal2 / Metal3        1,077 / 2,544   0 / 0 um        0 / 0 um
trunk on Metal4 / Metal5        46,913 / 56,969 48,461 / 59,075 48,461 / 59,075 um
trunk vias                      9,403           9,920           9,920
wire length, all nets           5,336,007 um    5,336,628 um    5,336,596 um
global-route overflow           0               0               0
router markers after the route  0               0               0
sign-off routing markers        0               0               0
ECO rounds, cells changed       473 / 20        522 / 31        522 / 31 / 6
ECO rounds, nets changed        1226 / 57       1339 / 102      1339 / 102 / 28
ECO repeaters (slew)            158 / 7         164 / 9         164 / 9 / 2
ECO hold buffers                4 / none listed 3 / 2           3 / 2 / 0
cell area with macros           n/a             2,177,718 um2   2,177,784 um2
power, typical                  73.155 mW       73.081 mW       73.082 mW
IR drop, VDD                    0.285%          0.283%          0.283%
=============================== =============== =============== ===============

Trunk and wire lengths are ``scripts/flow/wire_usage.py`` on the final databases (5,336,596 um of centre
line, 708,817 vias, 0 multi-pin nets without a wire in this run); sign-off's own wire length figure is
5,336,838 um. The release 1.0 column comes from runs/release.rst and runs/release_1_1_b.rst, where its trunk
figures were read again with the patches. Against release 1.0 the trunk has 3,621 um less on Metal2 and
Metal3, 3,654 um more on Metal4 and Metal5, and 517 more vias; all nets together took 589 um more wire. The ECO
needed one round more, 49 more cells in its first round and 11 in its second, and 6 in its third.

Not checked
-----------

* The ECO's estimate after each route read the flow's extraction at nominal capacitance in this run
  (+0.08 / +0.02 ns in every round); the commit after the release scales it as sign-off does (run
  eco_estimate). No figure above comes from that estimate.
* The third round took 0.073 ns of setup back on one endpoint that the second round had lost. How much margin
  the trunk route itself took is not separated from the ECO's edits: the rounds repaired from -0.26 ns on
  the routed base, against -0.25 ns on release 1.0's.
* Setup has 0.030 ns and hold 0.028 ns to spare, so a change anywhere in the flow can undo either.
* The trunk report in the views is written and not read back by ``make views-check``.
* The kit's extra DRC rules were not run, as in every release run of this block.
