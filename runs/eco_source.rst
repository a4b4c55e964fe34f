ECO parasitics of changed nets
==============================

Why each ECO round of run closure_b and trials F and G2 read its setup misses as met before its route and
lost 0.16 to 0.25 ns by sign-off. Probes P1 to P4 ran parts of the ECO script on trial F's database
(``eco/6_final.odb`` of the run4 clone) with the parasitics that trial F's sign-off extracted from it, four
threads on cores 8 to 11, and reported the path to ``u_ref_dist/g_buffer.word_index_q[3]`` at the slow
corner between steps. Trials R1 and R1b ran the whole ECO script, as a first round, on closure_b's routed base
with closure_a's base sign-off parasitics (the two bases are the same database), seven threads on cores 8 to
14.

Probes
------

=====  =====================================================================  ===========================
probe  what ran                                                               path to word_index_q[3]
=====  =====================================================================  ===========================
P1     SPEF read, ``global_route -start_incremental``, ``repair_design``      -0.1815 ns at each step
P2     the ECO script up to the setup repair (commit 35d4b17)                 -0.1815 ns up to the hold
                                                                              delay trim; +0.0272 ns
                                                                              after the setup repair
P3     P2 with ``estimate_parasitics -placement`` before the SPEF read        stopped: ``EST-0104
                                                                              inconsistent parasitics
                                                                              state`` in repair_design
P4     P2 with the placement source kept through the repair                   +0.0365 ns after the setup
                                                                              repair (sizing, then
                                                                              buffering)
=====  =====================================================================  ===========================

In P2 the setup repair printed ``EST-0027 no estimated parasitics. Using wire load models`` and took the
worst slack from -0.232 ns to -0.016 ns in nine moves (two resizes, seven pin swaps); its buffering pass
failed on every driver with ``RSZ-0075 makeBufferedNet failed``. After it, the nets beside the swapped and
resized cells read their pin loads only: ``u_ref_dist/_07127_`` 4.9 fF against 8.8 fF before, ``_07246_``
7.2 fF against 11.0 fF. The path that P2 read at +0.027 ns is the one that sign-off read at -0.153 ns on
trial G2, whose second round made the same moves. The cause: on a routed design ``repair_timing`` sets the
parasitics source to detailed routing, under which the resizer gives a net that it changes no wire.

P4 sets the source to placement after the SPEF read and answers ``design_is_routed`` with no while the
repair runs, so that ``repair_timing`` keeps that source; the extracted parasitics stay on every net that the
repair does not change. Sizing then stopped at -0.092 ns, and the buffering pass inserted 54 buffers and
read +0.014 ns.

Trial R1 (commit b714c9c)
-------------------------

The ECO script with the placement source, sizing then buffering:

.. code-block:: text

   fpr: ECO timing before repair
   worst slack max -0.25
   [INFO RSZ-0034] Found 384 slew violations.
   [INFO RSZ-0038] Inserted 158 buffers in 179 nets.
       final |  0 | 30 |  0 | 0 | 17 | +0.0% | -0.102 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   [INFO RSZ-0040] Inserted 56 buffers.
       final |  0 |  0 | 56 | 0 | 10 | +0.0% |  0.018 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4 hold buffers.
   fpr: route: the wires of 1461 nets changed, 0 of them outside the nets that the ECO edited or freed
   fpr: ECO timing after repair
   worst slack max -1.86

The ECO's own timing after the route (its extraction, both corners at nominal capacitance) put a string of
38 new single-fanout ``sg13g2_buf_1`` (``rebuffer26435`` to ``rebuffer26475``) between
``u_ref_dist/_06924_`` and ``_13025_`` on the worst path, -1.863 ns to ``u_ref_dist/g_buffer.c_q[0][5]``.
The buffering pass read that string as met. Commit 38161b6 drops the buffering pass: the ECO repairs setup
by sizing and pin swaps only, with the placement source kept.

The refactored antenna and route procedures of b714c9c ran through both routes of R1 (1,296 nets free in
the first, 10 in the antenna route; no net without a wire; no wire changed outside the edited and freed
nets).

Trial R1b (commit 38161b6)
--------------------------

The same ECO with the buffering pass dropped, on the same base and threads:

.. code-block:: text

   fpr: ECO timing before repair
   worst slack max -0.25
   [INFO RSZ-0038] Inserted 158 buffers in 179 nets.
       final |  0 | 30 |  0 | 0 | 17 | +0.0% | -0.102 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 4 hold buffers.
   fpr: ECO changed 469 cells and 1221 nets
   fpr: 8 nets outside the touched ones changed their wires before the route: ...
   fpr: 101933 routed nets held with 1185158 shapes, 1229 nets free and 5088 neighbours of changed cells free
   fpr: router markers left: 199 on held nets alone, 0 others
   fpr: ECO: the wires of 1377 nets changed, 0 of them outside the nets that the ECO edited or freed
   fpr: ECO timing after repair
   worst slack max 0.05
   worst slack min 0.03

The sizing pass now stops where it reads the changed nets with wire (-0.102 ns, 3 endpoints, all on
``u_ref_dist``'s word index registers), instead of reading the misses as met. The last figures are the ECO's
own extraction with nominal capacitance at both corners, which reads setup optimistic against sign-off
(capacitance x1.12 at slow); they are not sign-off's.

Trial R2b (second round)
------------------------

Trial R1b's database was finished as variant ``ecoR1b`` in the run4 clone, sign-off extracted its
parasitics (``--only parasitics``), and the ECO script of 38161b6 ran on it as the second round. Sign-off's
timing of R1b's database, read by the ECO, was -0.11 ns, against the -0.102 ns that R1b's sizing had read
before its route:

.. code-block:: text

   fpr: ECO timing before repair
   worst slack max -0.11
   tns max -0.27
   [INFO RSZ-0038] Inserted 9 buffers in 15 nets.
       final |  0 |  5 |  0 | 0 |  3 | -0.0% | -0.070 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   fpr: ECO changed 27 cells and 73 nets
   fpr: 107773 routed nets held with 1334450 shapes, 84 nets free and 402 neighbours of changed cells free

Sign-off of R2b's database, from an export of 38161b6 with the run4 clone's flow results (cores 8 to 14,
24 minutes):

.. code-block:: text

   OPEN  slack        59 of 60 items passed
   FAIL  record       fail setup_slack_ns: -0.070457, recorded as -0.23198 (within 0.146)
   figures: ... wire_length_um=5.3362e+06 power_mw=73.157 period_ns=7.3 setup_slack_ns=-0.070457
            hold_slack_ns=0.027723 ...
   SIGNOFF FAIL gienah_fpr (not signed off): 27 passed; failed: record; open: slack

Setup missed by 0.0705 ns at two endpoints (``word_index_q[2]`` and ``[3]``), which is what the second
round's sizing read before its route. Antenna, electrical, parasitics, DRC and LVS passed. The record check
failed because the export's record is closure_b's; a run with ``--record`` renews it.

Both misses end on an ``sg13g2_a21oi_2`` (``u_ref_dist/_07262_`` and ``_07264_``) at x 1,251 um that drives
92 fF at 0.61 ns slew into a repeater 350 um east, ahead of a 142 fF net to the register at x 2,245 um. The
register sits beside its eight loads in ``u_pix_out``, 1 mm from its input logic, and no size of the gate
carries that wire.

Trial R3 (slow drivers)
-----------------------

A step after the sizing pass now puts an ``sg13g2_buf_4`` beside each logic gate whose output slews over
0.4 ns on a path that still misses setup, moves the gate's loads to it, and sizes again. ``insert_buffer``
crashed in this OpenROAD (signal 11 in ``dbBlock::makeNewInstName``), so the step builds the buffer with
odb calls. It ran by hand as a third round on R2b's database, with R2b's sign-off parasitics, four threads
on cores 8 to 11:

.. code-block:: text

   fpr: ECO timing before repair
   worst slack max -0.07
       final |  0 |  0 |  0 | 0 |  1 | +0.0% | -0.082 | ... u_ref_dist/g_buffer.word_index_q\[3\]$_DFF_P_/D
   fpr: u_ref_dist/_07262_ (sg13g2_a21oi_2) drove u_ref_dist/g_buffer.word_index[3] at 0.557 ns, now through slow_driver_0_buf
   fpr: u_ref_dist/_07264_ (sg13g2_a21oi_2) drove u_ref_dist/g_buffer.word_index[2] at 0.482 ns, now through slow_driver_1_buf
       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -0.186 | ... u_ref_dist/g_buffer.word_index_q\[3\]$_DFF_P_/D
    final |  0 |  2 |  0 | 0 |  1 | +0.0% |  0.002 | ... u_ref_dist/g_buffer.j_q\[0\]\[0\]$_SDFFCE_PN0P_/D
   fpr: ECO changed 5 cells and 18 nets
   fpr: ECO: the wires of 22 nets changed, 0 of them outside the nets that the ECO edited or freed

Sign-off of R3's database (finished as variant ``ecoR3`` in the run4 clone, cores 8 to 14, 23 minutes):

.. code-block:: text

   FAIL  slack        60 of 61 items passed
           fail pending/setup/*: nothing fails under the pending row gienah_fpr:slack:setup/*: remove the row
   FAIL  record       fail setup_slack_ns: 0.004418, recorded as -0.23198 (within 0.146)
   figures: ... power_mw=73.159 period_ns=7.3 setup_slack_ns=0.004418 hold_slack_ns=0.027722 ...
   SIGNOFF FAIL gienah_fpr (not signed off): 27 passed; failed: slack, record

Setup is met at every mode and corner (+0.004 ns at func slow aged) and hold at +0.028 ns. The two failures
are bookkeeping of that export: its pending row for setup, under which nothing fails, and its record, which
is closure_b's. The own checks ran on R3's database from the repository at fb91aa3 (``make own-checks``
with ``CHECK_ODB`` and the other inputs pointed at it, cores 8 to 14): scan shift, reset state on the RTL
and the netlist, clock slew, skew (0.337 ns), insertion (2.133 ns), macro leads (0.369 to 0.488 ns),
TopMetal2 spacing and the placed layout passed, and the trunk rule failed (850 segments). The step has not
run through ``make``: the flow's two rounds would now take it in each round, which no run has tried.

============================== ============ ============ ============ ============
figure                         R1b (round   R2b (round   R3 (round 3, closure_b
                               1, by hand)  2, by hand)  by hand)     ECO (make)
============================== ============ ============ ============ ============
setup at func slow aged, ns    -0.11        -0.0705      +0.0044      -0.232
ECO's own read before route    -0.102       -0.070       +0.002       +0.016
hold, ns                       n/a          +0.028       +0.028       +0.028
antenna                        n/a          pass         pass         6 nets
============================== ============ ============ ============ ============

R1b's setup is sign-off's timing read by the second round's ECO from sign-off's parasitics; its full
sign-off was not run.
