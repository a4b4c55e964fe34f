Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` with ``FPR_CPUS=0-7``, from a fresh clone of commit 313802a with an
empty build folder, eight threads on cores 0 to 7, from 17:22 to 20:51. Every stage, from synthesis through
both ECO rounds to sign-off and the own checks, came from that one commit. It differs from closure_c's commit
by the ECO's slow-driver step (3d0f222), the shared trunk walk of the trunk report (8bd00be) and records, and
its pending list no longer holds the setup row.

The base stages gave closure_c's databases: the MD5 sums of ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb``
equal closure_b's and closure_c's. The routed base was ready at 19:20, the first ECO round at 20:02 and the
second at 20:29.

ECO rounds
----------

.. code-block:: text

   round 1 (on the routed base, sign-off's parasitics of it)
   worst slack max -0.25
   [INFO RSZ-0038] Inserted 158 buffers in 179 nets.
       final |  0 | 30 |  0 | 0 | 17 | +0.0% | -0.102 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   fpr: u_ref_dist/_07264_ (sg13g2_a21oi_2) drove u_ref_dist/g_buffer.word_index[2] at 0.482 ns, now through slow_driver_0_buf
   fpr: u_ref_dist/_07262_ (sg13g2_a21oi_2) drove u_ref_dist/g_buffer.word_index[3] at 0.550 ns, now through slow_driver_1_buf
   fpr: u_ref_dist/_10008_ (sg13g2_nand3_1) drove u_ref_dist/_03640_ at 0.372 ns, now through slow_driver_2_buf
       final |  0 |  3 |  0 | 0 |  1 | +0.0% | -0.074 | ... u_ref_dist/g_buffer.j_q\[0\]\[0\]$_SDFFCE_PN0P_/D
   [INFO RSZ-0032] Inserted 4 hold buffers.
   fpr: ECO changed 473 cells and 1226 nets
   fpr: route: the wires of 1381 nets changed, 0 of them outside the nets that the ECO edited or freed

   round 2 (on round 1's result, sign-off's parasitics of it)
   worst slack max -0.01
   [INFO RSZ-0038] Inserted 7 buffers in 13 nets.
       final |  0 |  3 |  0 | 0 |  3 | -0.0% |  0.020 | ... u_afe_if/beat_data_q\[122\]$_DFF_P_/D
   fpr: ECO changed 20 cells and 57 nets
   fpr: route: the wires of 70 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 0 net violations.

The slow-driver step took the two word index registers that closure_c missed (-0.0705 ns) off the worst list
in the first round. Round 2 read -0.01 ns from sign-off's parasitics and +0.020 ns after its sizing.

Sign-off
--------

.. code-block:: text

   PASS  slack        60 of 60 items passed
           setup/func/slow_1p08V_125C: 0.012966 ns, g_lane[4].u_lane/lane_pix_c[6]$_DFFE_PP_/Q
                to u_pix_out/fifo_used_q[4]$_DFF_P_/D
           hold/shift/fast_1p32V_m40C: 0.027243 ns, g_lane[2].u_lane/u_ram/addr_q[5]$_SDFFE_PN0P_/Q
                to g_lane[2].u_lane/u_ram/u_macro/A_ADDR[5]
   PASS  drc          ran 590 KLayout rules, 0 markers
   PASS  lvs          compared 502453 instances, 108526 nets and 348 ports
   PASS  ir           VDD 0.28483 % (at most 3), VSS 0.13492 %
   PASS  power        73.15 mW on the run test=workload, mode func, corner typ_1p20V_25C
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gienah_fpr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check that applies passed: design, size, structure, bench, placement, equivalence, crossings,
coverage, antenna, gate-level simulation, grid, power, electrical, parasitics, slack, corners, DRC, LVS, IR,
clocks, constraints, SDC, mutants, routing and goals. The lock check is not applicable in a clone away from
the locked limits, and levels, faults and frozen have nothing to judge.

=========================== ============ ============ ============ ============
worst slack (ns)            func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 +0.013       +0.270       +0.482       +0.900
hold, slow                  +0.113       +0.160       +0.113       +0.160
hold, typical               +0.065       +0.109       +0.065       +0.109
hold, fast                  +0.027       +0.059       +0.027       +0.059
=========================== ============ ============ ============ ============

Release bars
------------

``signoff run signoff/gienah_fpr.toml --release --out build/signoff/release`` ran afterwards in the same
clone on the same final files, on cores 0 to 3 (20:55 to 21:45):

.. code-block:: text

   PASS  record       17 of 17 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS gienah_fpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report gives ``release: true``. The record check now compares runs/signoff.csv, which the run above
had written. The pending list then held only the project's own trunk rule row, whose key ``signoff`` does
not judge, so the release bars were run with that own check open.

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

``make signoff`` therefore ended with an error (``own-checks: FAIL check-trunk``). The clock figures equal
closure_c's, since the ECO holds every clock net and the base is the same.

Against closure_c
-----------------

=============================== =============== ===============
figure                          closure_c       release
=============================== =============== ===============
verdict                         SIGNOFF OPEN    SIGNOFF PASS
setup, func slow aged           -0.0705 ns, 2   +0.013 ns
                                endpoints
hold, worst                     +0.028 ns       +0.027 ns
power, typical                  73.16 mW        73.155 mW
wire length                     5,336,219 um    5,336,250 um
=============================== =============== ===============

Not checked
-----------

* The ECO's nominal extraction after each route is not used for any figure; only sign-off's is.
* The trunk guide change (0aa36a0, run trunk_guides) came after this commit and is not in this run.
