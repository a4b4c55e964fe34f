ECO on the routed chan_trial database
=====================================

The ECO stage (``flow/eco.tcl``) had never finished a run. It was run three times on the routed database of
chan_trial (``base/6_final.odb``), each time directly with the environment of the ECO recipe in
``flow/flow.mk``, on four threads, writing to a scratch folder. The second and third read the parasitics of
sign-off's timing checks on chan_trial (corners, parasitics, slack, clocks and electrical, with
``-D variant=base``). The outputs of the second and third were judged by ``signoff run ... --only
slack,electrical`` on a copy of their database.

First run: legalization stopped
-------------------------------

With the flow's own extraction the ECO read WNS -0.19 ns and TNS -3.49 ns at slow aged, where sign-off had
found -0.522 ns on the lanes' write-back paths. After repair the placer stopped:

.. code-block:: text

   macro_diode_1439 (sg13g2_antennanp) overlaps g_lane\[4\].u_lane/u_ram/dout\[24\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The DOUT capture flops are placed FIRM beside the macro pins, and the placer moves no FIRM cell, so the flop
that slew repair had resized stayed on top of its neighbour. A scratch session that resized only that flop
and locked every other cell gave the same overlap. The ECO now sets every new or resized FIRM cell to
PLACED before legalization.

Second run: sign-off's parasitics, repair_design
------------------------------------------------

With sign-off's SPEF of each corner the ECO read the same figures as sign-off (WNS -0.52 ns, TNS -80.09 ns).
``repair_design`` then inserted 98 buffers for 152 slew and 15 fanout misses, and the setup repair (worst
quarter of the endpoints, sizing first) reached -0.209 ns before routing. After routing, sign-off read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.7232 ns (at least 0), g_lane[4].u_lane/upd_e_q[4]$_DFFE_PP_/Q to
        g_lane[4].u_lane/upd_pa_sum_q[11]$_DFF_P_/D; 275 of 19431 endpoints miss, by 129 ns in all
   figures: period_ns=7.3 setup_slack_ns=-1.7232 hold_slack_ns=0.005444

Hold was met, but ``repair_design`` had split a long net (lane 4 to the pixel output FIFO) between ``buf_1``
fanout buffers whose loads lay up to 1.5 mm apart (``fanout24841`` drove four loads in ``u_pix_out`` and four
in lane 4), and their slew reached 3 ns. The ECO no longer runs ``repair_design``, and its setup repair sizes
and swaps pins only. Removing buffers inside the incremental global route stopped the resizer in a first
attempt of the third run (RSZ-0074), so buffer removal is off as well.

Third run
---------

Without ``repair_design`` the setup repair sized 143 gates and swapped 53 pin pairs, reaching -0.158 ns on
its worst quarter before routing, and the hold repair put in 9 buffers. The ECO changed 150 cells and 415
nets, rerouted them with one round of antenna repair (2 nets), and took 44 minutes on four threads. Its own
final report read WNS -0.17 ns, TNS -0.47 ns and hold +0.01 ns. Sign-off's slack and electrical checks on
its database:

.. code-block:: text

   FAIL  slack        59 of 60 items passed, 390 s
        fail setup/func/slow_1p08V_125C: -0.36749 ns (at least 0), u_ref_dist/_13405_/Q to
        u_ref_dist/word_start_index[3]$_DFF_P_/D; 195 of 19431 endpoints miss, by 14.26 ns in all
   figures: period_ns=7.3 setup_slack_ns=-0.36749 hold_slack_ns=0.005166
        fail slew/func/slow_1p08V_125C: 613 pins over; worst g_lane[3].u_lane/u_gate/u_icg/GATE 1.297 ns

======================================== ============== ============== ==============
sign-off figure                          before ECO     second run     third run
======================================== ============== ============== ==============
setup, func slow aged                    -0.522 ns, 458 -1.723 ns, 275 -0.367 ns, 195
setup, func_fresh slow                   -0.027 ns      -1.153 ns      met
setup, shift slow                        -0.323 ns      -0.252 ns      met
hold, worst over modes and corners       -0.001 ns      +0.005 ns      +0.005 ns
slew pins over 0.8 ns, slow              638            298            613
fanout pins over 8 (tree roots)          5              5              5
======================================== ============== ============== ==============

Hold and the fresh and shift modes are met. The slow-corner slew misses stay, since nothing repairs them
after routing, and the tree roots belong to the chan_trial tree, built before the root split.

Fourth run: slew repair with the long nets held
-----------------------------------------------

The fourth run puts ``repair_design`` back ahead of the setup repair, with the 15 nets over the fanout
limit set dont_touch while it runs, so that it mends slew and capacitance but splits no fanout. It
buffered 144 nets with 68 buffers, and the ECO changed 371 cells and 966 nets. Its own final report read
WNS -0.16 ns, TNS -0.46 ns and hold +0.01 ns. Sign-off:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.43495 ns (at least 0), g_lane[5].u_lane/upd_e_q[2]$_DFFE_PP_/Q to
        g_lane[5].u_lane/upd_pb_sum_q[11]$_DFF_P_/D; 109 of 19431 endpoints miss, by 8.329 ns in all
   fail slew/func/slow_1p08V_125C: 206 pins over; worst u_pix_out/_11393_/B1 2.093 ns (at most 0.8)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pix_out/wire24832/X 329.8 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 58 pins over; worst u_pix_out/_11393_/B1 1.237 ns (at most 0.8)

======================================== ============== ==============
sign-off figure                          third run      fourth run
======================================== ============== ==============
setup, func slow aged                    -0.367 ns, 195 -0.435 ns, 109
setup TNS, func slow aged                -14.26 ns      -8.33 ns
hold, worst over modes and corners       +0.005 ns      +0.005 ns
slew pins over 0.8 ns, slow / typical    613 / 5        206 / 58
capacitance pins over, slow              0              2
======================================== ============== ==============

The fourth run takes the slow-corner slew misses down by two thirds and the failing endpoints by almost
half, for 0.07 ns more on the worst path and new misses at the typical corner. The worst slew and
capacitance pins lie on long nets from the lanes into ``u_pix_out``, which need buffering before routing.
The ECO stage of the flow is now the fourth run.

What was not run
----------------

None of these databases went through DRC, LVS or the rest of sign-off. They were trials of the stage, and
chan_trial is not the final floorplan's RTL and synthesis.
