Hand-off views read back (views_readback)
=========================================

We built the hand-off views from the final (ECO) database of clean_pass and read them back as chip
integration would. ``make views`` and ``make views-check`` ran with ``flow/views.mk`` given to make beside
the Makefile (``make -f Makefile -f flow/views.mk``), because ``flow/flow.mk`` does not include it yet, with
``FPR_FINAL`` on ``eco/6_final`` of clean_pass, the views in a scratch folder, ``FPR_VIEWS_AFTER`` empty so
that no flow stage ran, and two threads on cores 13 and 14. The views took 8 minutes and the read-back 3.

What the views lacked
---------------------

The views of clean_pass had a Liberty model for the slow and the fast corner, both written in the aged
functional mode, and no slow fresh model. Adding the fresh model showed that ``write_timing_model`` leaves
the SDC's derates out: the slow aged and slow fresh models differed only in their library name, and the
read-back's aging check failed on them:

.. code-block:: text

   insertion clk      min 0.993 ns  max 2.028 ns
   aged to fresh clk insertion 1.000
   MISMATCH the aged model's clk insertion is not later than the fresh one's

The aged model is now written from copies of the slow libraries whose ``cell_rise`` and ``cell_fall``
tables carry the aging factor 1.07, with the fresh mode's constraints in that session. The fast model is
written in the fresh mode. The models carry no OCV derate. The aged session reports setup -0.70 ns and hold
0.11 ns against -0.76 and 0.00 ns with the SDC's aged derate, because the scaled libraries slow the early
clock and data paths too. The aged model therefore serves setup, and hold is judged with the fresh models.

The slow and fast SPEF were one extraction written twice (equal beyond the date line). The kit has one set
of extraction rules, so the parasitics step now writes the nominal extraction and scales its capacitance by
1.12 for slow and 0.88 for fast, as sign-off's timing does. ``adjust_rc`` scales the extracted values and
not the last adjusted ones, which the first try showed (0.88 / 1.12 gave 0.786 of nominal). Net ``*1`` now
reads 0.0164414 pF (typical), 0.0184144 pF (slow) and 0.0144684 pF (fast).

The abstract had an obstruction on TopMetal1 over the whole outline, straps included, which would keep the
chip's TopVia2 off the supply pins. The block's only TopMetal1 shapes are those straps, so the obstruction
on that layer is now left out. The pins are unchanged (the two LEF files agree up to the obstructions).

The netlist was the flow's ``6_final.v``, which leaves out every physical-only master, including the 2,374
antenna diodes. The SPEF names them, so a flat read warned on every one (``instance macro_diode_1367:A not
found``), and a chip LVS would not match the GDS. The netlist is now written from the database with only
fill left out.

We also checked the via resistance. The database holds 2 ohm for Via1 to Via4, from the flow's RC
estimate, against 20 ohm in the technology LEF, but setting the LEF's values before extraction left the
SPEF unchanged, so the extraction does not use the database's values.

=============================== ========================== ==========================================
view                            clean_pass views           views_readback
=============================== ========================== ==========================================
Liberty                         slow and fast, both in     slow aged, slow fresh, fast fresh
                                the aged mode
clk latest insertion, slow      2.008 ns (no aging,        2.167 ns aged, 2.028 ns fresh
                                nominal C)
SPEF                            slow = fast, nominal       typical, slow (C x 1.12), fast (C x 0.88)
LEF obstructions                Metal1 to TopMetal1        Metal1 to Metal5
netlist instances               107,219                    109,593
=============================== ========================== ==========================================

What was read
-------------

Each model was read with the abstract into OpenROAD around a wrapper top (``chip_top``, one instance
``u_fpr``) and into Yosys. The outside AFE and host clocks were placed at the model's latest insertion with
the specification's uncertainty, and one port of each synchronous interface was timed through the model.
The flat netlist was read with the kit's libraries, each mode's SDC and the SPEF of its corner. The GDS was
read in KLayout against the abstract.

========================= ========= ===============================================================
read                      result    figures
========================= ========= ===============================================================
abstract                  pass      346 signal pins: south Metal2 162, north Metal2 97, east Metal3 69,
                                    west Metal3 18; VDD and VSS 18 TopMetal1 straps each
models, OpenROAD          pass      pins agree with the abstract; clk insertion 1.063 to 2.167 ns
                                    (slow aged), 0.993 to 2.028 ns (slow fresh), 0.399 to 0.882 ns
                                    (fast fresh)
models, Yosys             pass      all three read
netlist, SDC and SPEF     fail      every SDC reads; 102 drivers with partial parasitics in each
                                    corner; setup and hold as sign-off found them
GDS                       pass      one top cell, boundary equal to the outline, 348 labels on their
                                    pins, TopMetal1 only inside the supply pins, no TopMetal2
========================= ========= ===============================================================

.. code-block:: text

   arc from afe_data[0]      setup slack   0.366 ns
   arc to   afe_row_strobe   setup slack   1.868 ns
   PASS read_views slow_aged
   parasitics: 266 drivers without a load, 0 loaded drivers without parasitics, 102 drivers with partial parasitics
   MISMATCH 102 drivers with partial parasitics, first clk_split_023450/X clk_split_123451/X ...
   mean arrival clk      1.652 ns
   worst slack max -0.756
   worst slack min 0.003
   FAIL read_views slow_aged: 1 mismatches
   labels: 348 of 348 LEF pins matched, 348 labels in the GDS
   TopMetal1: 36 merged shapes, 0 outside the supply pins
   PASS read_gds
   views-check: FAIL netlist_slow_aged netlist_slow_fresh netlist_fast_fresh netlist_shift netlist_shift_fresh

The flat reads give the sign-off figures of clean_pass: setup -0.756 ns (func, slow aged), -0.200 ns
(func_fresh), -0.163 ns (shift) and 0.281 ns (shift_fresh), hold -0.014 ns (fast fresh), and the mean
``clk`` arrival of 1.652, 1.596 and 0.681 ns. The 102 partial drivers are the clock nets that the ECO left
open (run clean_pass). The 266 drivers without a load are the clock tree's dummy loads and the unused
inputs ``apb_paddr[1:0]`` and ``apb_pprot``, which have no wire.

The routed base
---------------

To see the target pass on a database without open nets, both targets ran once more on the routed base of
clean_pass (``base/6_final``, before the ECO) into another scratch folder. That run read the working copy of
``flow/sdc/gienah_fpr.sdc``, in which the asynchronous inputs name their clock without a reference pin,
while the views above were written with the committed file. Every read passed:

.. code-block:: text

   parasitics: 266 drivers without a load, 0 loaded drivers without parasitics, 0 drivers with partial parasitics
   mean arrival clk      1.980 ns
   worst slack max -0.586
   worst slack min 0.004
   PASS read_views slow_aged
   PASS read_gds
   views-check: PASS

The base's setup figures are those of clean_pass on the base (-0.586 ns func slow aged, -0.086 ns
func_fresh). Shift reads 1.085 ns against -0.641 ns there, from the changed asynchronous input delays. Its
trunk report has 805 segments off rule.

Checks seen failing
-------------------

========================================================= ==============================================
bad input                                                 output
========================================================= ==============================================
views folder without ``gienah_fpr_slow_aged.lib``         ``FAIL read_views slow_aged: missing view ...``
clean_pass abstract, obstruction on TopMetal1             ``MISMATCH obstruction on TopMetal1``
aged model equal to the fresh one                         ``MISMATCH the aged model's clk insertion is
                                                          not later than the fresh one's``
slow model under the name ``fast_fresh``                  ``MISMATCH model fast_fresh is not at 1.32 V
                                                          and -40 C``
func SDC with a reference pin that the netlist lacks      ``FAIL read_views slow_aged: ... does not read
                                                          against the netlist: ... STA-0130``
clean_pass views (open clock nets)                        ``MISMATCH 102 drivers with partial
                                                          parasitics``
abstract with ``afe_data[0]`` moved by one pitch          ``MISMATCH label afe_data[0] lies on no LEF
                                                          shape of its pin``
missing GDS                                               ``FAIL read_gds: missing file ...``
missing model in Yosys                                    ``ERROR: File ... not found``
========================================================= ==============================================

Not checked
-----------

* The trunk report is written but not read back. The views target still stops on its rule (1,049
  segments off rule), after every other view is written.
* The typical SPEF is not read, and the shift modes are read at the slow corner only.
* The read-back does not compare the netlist's instances with those that the SPEF names. The missing
  diodes were found from the warnings of a flat read.
* Each model is timed through one port of each interface, and not path by path against the flat
  timing.
* DRC and LVS of the GDS are left to sign-off, where both fail on clean_pass.
* ``flow/flow.mk`` still holds the old views block. The views target here came from ``flow/views.mk``.

Views of closure_a's routed base
--------------------------------

``make views`` and ``make views-check`` ran on closure_a's routed base before its ECO (``FPR_FINAL`` set to
the base's ``6_final``, cores 8 to 11, four threads). Every view was written. The target ended with an
error at its last step, as before, because the trunk report's own check fails (850 segments off rule); the
report itself was written. The read-back passed:

.. code-block:: text

   insertion clk      min 1.361 ns  max 2.005 ns       (slow aged model)
   aged to fresh clk insertion 1.067
   arc from afe_valid        setup slack   0.243 ns    (slow aged model)
   netlist: 110026 instances                             (flat, func, slow SPEF)
   worst slack max -0.246                                (sign-off: -0.2459 ns)
   worst slack min -0.013
   PASS read_gds
   views-check: PASS

The flat read of the slow aged mode gives the same setup slack as sign-off on this database.

Views of closure_b's ECO database
---------------------------------

``make views`` and ``make views-check`` ran in closure_b's clone at 9a71df0 on its ECO database. The views
target wrote every view and ended with::

   views: the trunk report lists segments off the trunk rule, on which the own check check-trunk fails

``make views-check`` passed. Its lines for the three models and the flat reads:

.. code-block:: text

   outline 2720.16 x 1372.68 um, class BLOCK
   supply VSS (GROUND): 18 shapes on TopMetal1
   supply VDD (POWER): 18 shapes on TopMetal1
   pins on south edge, Metal2: 162 / north edge, Metal2: 97 / east edge, Metal3: 69 / west edge, Metal3: 18
   insertion clk      min 1.362 ns  max 2.007 ns     (slow aged model)
   insertion clk      min 1.274 ns  max 1.881 ns     (slow fresh model)
   insertion clk      min 0.569 ns  max 0.904 ns     (fast fresh model)
   parasitics: 264 drivers without a load, 0 loaded drivers without parasitics, 0 drivers with partial parasitics
   mean arrival clk      1.865 ns   worst slack max -0.232   worst slack min 0.107   (func, slow)
   mean arrival clk      1.806 ns   worst slack max 0.267    worst slack min 0.154   (func_fresh, slow)
   mean arrival clk      0.819 ns   worst slack max 1.497    worst slack min 0.060   (func_fresh, fast)
   views-check: PASS

The flat setup slack at func slow equals sign-off's on the same database.

Views of closure_c's final database
-----------------------------------

``make views`` and ``make views-check`` ran in closure_c's clone at 38161b6 on its final database (the second
ECO round), with ``FPR_CPUS=8-14`` while that run's sign-off went on on cores 0 to 7. The views target
wrote every view and passed (16:20 to 16:27), and the read-back passed:

.. code-block:: text

   outline 2720.16 x 1372.68 um, class BLOCK
   pins on south edge, Metal2: 162 / north edge, Metal2: 97 / east edge, Metal3: 69 / west edge, Metal3: 18
   insertion clk      min 1.363 ns  max 2.007 ns       (slow aged model)
   insertion clk      min 1.275 ns  max 1.882 ns       (slow fresh model)
   insertion clk      min 0.570 ns  max 0.904 ns       (fast fresh model)
   aged to fresh clk insertion 1.067
   arc from afe_data[0]      setup slack   0.449 ns    (slow aged model)
   netlist: 110218 instances
   parasitics: 264 drivers without a load, 0 loaded drivers without parasitics, 0 drivers with partial parasitics
   mean arrival clk      1.865 ns                      (flat, func, slow SPEF)
   worst slack max -0.070
   worst slack min 0.112
   labels: 348 of 348 LEF pins matched, 348 labels in the GDS
   PASS read_gds
   views-check: PASS

The flat read of func at the slow corner gives sign-off's setup slack on this database (-0.070 ns), and the
fresh and shift modes read 0.273, 1.525, 0.482 and 0.900 ns. The trunk report was written and, as before, is
not read back.

Views of the release run's final database
-----------------------------------------

``make views`` and ``make views-check`` ran in the release run's clone at 313802a on its final database, with
``FPR_CPUS=4-7`` after that run had ended, while ``signoff run ... --release`` ran on cores 0 to 3. The views
target wrote every view and passed (20:58 to 21:04), and the read-back passed:

.. code-block:: text

   outline 2720.16 x 1372.68 um, class BLOCK
   pins on south edge, Metal2: 162 / north edge, Metal2: 97 / east edge, Metal3: 69 / west edge, Metal3: 18
   insertion clk      min 1.363 ns  max 2.007 ns       (slow aged model)
   insertion clk      min 1.275 ns  max 1.882 ns       (slow fresh model)
   insertion clk      min 0.570 ns  max 0.904 ns       (fast fresh model)
   aged to fresh clk insertion 1.067
   arc from afe_data[0]      setup slack   0.449 ns    (slow aged model)
   netlist: 110218 instances
   mean arrival clk      1.865 ns                      (flat, func, slow SPEF)
   worst slack max 0.013
   worst slack min 0.113
   labels: 348 of 348 LEF pins matched, 348 labels in the GDS
   PASS read_gds
   views-check: PASS

The flat read of func at the slow corner gives sign-off's setup slack on this database (+0.013 ns). The fresh
and shift modes read 0.270, 1.497, 0.482 and 0.900 ns, and the fast fresh hold 0.059 ns. The clock figures
equal closure_c's, since the ECO rounds hold every clock net. The trunk report was written with its 850
segments off rule, and, as before, is not read back.

Views of release 1.1's final database
-------------------------------------

``make views FPR_VIEWS_AFTER=`` and ``make views-check`` ran in the release 1.1 run's clone at cbeb65c on its
final database (the third ECO round), with ``FPR_CPUS=8-11`` and four threads, while that run's sign-off went
on on cores 0 to 7 (00:03 to 00:11). ``FPR_VIEWS_AFTER`` was empty so that the target started no flow stage;
the third round had ended before. The views target wrote every view and passed, and for the first time its
trunk report passed too (0 off rule). The read-back passed:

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

The flat read of func at the slow corner gives sign-off's setup slack on this database (+0.030 ns). The fresh
and shift modes read 0.309, 1.512, 0.506 and 0.922 ns, and the fast fresh hold 0.061 ns. The models' clock
arcs moved by up to 0.038 ns against release 1.0's (latest slow aged 1.997 against 2.007 ns), with the same
clock tree and the trunk now on Metal4 and Metal5. The trunk report among the views reads:

.. code-block:: text

   457 trunk nets (440 on clk), 1381 leaf nets, 4407 wire segments, 1 of them pin access, 9920 vias,
   5882 patches, 0 off rule, 0 of them closer to another net than twice the layer's minimum spacing

It is written, and, as before, not read back by ``make views-check``.

Views of release_1_2_a's final database
---------------------------------------

``make views FPR_VIEWS_AFTER= FPR_CPUS=0-7 FPR_VIEW_THREADS=8`` and ``make views-check`` ran in release_1_2_a's
clone at 8ecaea3 on its ECO round's database, while that run's sign-off went on (05:44 to 05:57). That run is
no release (its sign-off failed the clock-pin slew on one pin), so these are no hand-off views; they were
written and read back to try the read-back of the trunk report, which ``make views-check`` now includes
(``scripts/flow/read_trunk_report.py``, a805c0d). The views target wrote every view and passed, and the
read-back passed:

.. code-block:: text

   outline 2720.16 x 1372.68 um, class BLOCK
   pins: 346 signal pins in the LEF, 346 in the model
   insertion clk      min 1.404 ns  max 2.249 ns       (slow aged model)
   insertion clk      min 1.314 ns  max 2.119 ns       (slow fresh model)
   insertion clk      min 0.581 ns  max 1.069 ns       (fast fresh model)
   aged to fresh clk insertion 1.061
   arc from afe_data[0]      setup slack   0.960 ns    (slow aged model)
   netlist: 110183 instances
   parasitics: 304 drivers without a load, 0 loaded drivers without parasitics, 0 drivers with partial parasitics
   mean arrival clk      1.875 ns                      (flat, func, slow SPEF)
   worst slack max 0.068
   worst slack min 0.111
   labels: 348 of 348 LEF pins matched, 348 labels in the GDS
   PASS trunk report: 467 trunk nets (451 on clk), 4458 segments, 0 pin access, 5955 patches, 10055 vias
        (as stated), 0 off rule; every trunk net is in the netlist
   PASS read_gds
   views-check: PASS

The flat read of func at the slow corner gives sign-off's setup slack on this database (+0.068 ns); the fresh
and shift modes read 0.535, 0.933 and 1.322 ns. The trunk report's read-back was also run on release 1.1's
views (PASS, 457 nets, 0 off rule) and on four bad copies of that report (a segment marked off the rule, a
line that does not parse, a wrong net count in the summary, a net that the netlist lacks), each of which it
failed.
