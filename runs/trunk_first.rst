Trunk rule: trunk nets routed first
===================================

The fourth attempt at the trunk rule, of a different kind from the three of runs trunk_study and
trunk_guides: before changing the flow, the remaining hops were read from the layout, and the route stage was
then changed at the cause that the reading showed.

Cause of the remaining hops
---------------------------

``scripts/flow/trunk_hop_causes.py`` takes every trunk wire below Metal4 that the trunk report counts off rule,
finds the pin of its net nearest to it, and sorts the shapes of other nets on Metal2 to Metal4 within 0.3 um of
that pin: the supply grid (the Metal1-to-TopMetal1 via stacks and straps), another trunk net, or a signal net.
The first of these found names the class. It ran on three databases:

=============================== ================== ================== ======================
class                           release 1.0 final  T4 route stage     T6 trunk alone
=============================== ================== ================== ======================
supply shapes over the pin      0                  0                  0
trunk shapes over the pin       153 (559 um)       40 (137 um)        36 (93 um)
signal shapes over the pin      613 (2,169 um)     184 (700 um)       0
nothing over the pin            84 (356 um)        18 (71 um)         160 (633 um)
total off rule                  850                242                196
=============================== ================== ================== ======================

"Release 1.0 final" is run release's ``eco2/6_final.odb``; "T4 route stage" is trial T4's ``base/5_route.odb``
(the route stage of 0aa36a0, guides below Metal4 cut to the pins); "T6 trunk alone" is the database after
the first route of trial T6 below, in which only the 457 trunk nets had guides and no other net had a wire.

Read against the candidates:

* The core grid's via stacks are beside no pin that a hop starts from: 0 segments in every database. Metal2
  to Metal4 over the trunk pins is free of supply shapes.
* Signal wires lie over most of the pins in the full route (184 of 242), but they are not what makes the
  hops: with no signal net routed at all (T6's first route), 196 hops remain, 160 of them with nothing of any
  other net over the pin. The router makes them on an empty layout.
* Other trunk nets' double-width Metal4 wires lie over the pin for 36 to 40 hops: a minority, and present
  with the trunk alone as well.
* The close-ups show what the router does instead of climbing: it lands the net's Metal4 wire on a track a
  few um to the side of the pin, or joins two Metal4 branches at the pin, and carries the step on Metal3
  (horizontal, like the step) rather than on Metal4 across its preferred direction or on Metal5 with two more
  vias. Where global routing took Metal5 across, the detailed router still preferred the Metal3 hop out of
  its cut guide, since a guide only adds cost. The same happens on the long ``sg13g2_buf_16`` output pins,
  where the net climbed at one end of the 7.4 um pin and ran on Metal3 to the branches.

``runs/trunk_hops_t4.png`` (T4's route, from ``scripts/flow/trunk_closeup.py``): on the left,
``clknet_5_13__leaf`` of lane 0 at the input pin of ``clkbuf_leaf_24`` (window x 586 to 598 um, y 366 to 378
um), a 4.8 um Metal3 hop joining the Metal4 branch that lands on the pin to a second one to the west; on the
right, ``clknet_5_3__leaf`` of lane 0 at the 7.4 um output pin of its driver (x 314 to 338, y 244 to 258), the
climb at the pin's west end and 12 um on Metal3 to two branches. ``runs/trunk_hops_t6_alone.png`` (T6's first
route, the trunk alone): ``clknet_5_2__leaf`` of lane 1 at ``clkbuf_leaf_24``'s input (x 1500 to 1512, y 385
to 397), a Metal4 wire landing 2 um west of the pin with a Metal3 step to it, and ``lane_clk`` of lane 1 (x 1864
to 1882, y 317 to 329), an 8.6 um Metal3 run from ``clkbuf_0``'s input to its driver's pin, with no Metal4 at
all. Colours: Metal1 grey, Metal2 green, Metal3 orange, Metal4 blue, Metal5 magenta; the net drawn strong,
other nets light, the supply grid dark grey, cuts as dark squares, the net's pins outlined in black.

The cause is therefore the router's cost model on the trunk nets themselves, not a blockage: with Metal2 and
Metal3 open to them, hops of a few um there are cheaper than the double-width Metal4 or Metal5 detour, and
guides cannot forbid them.

Fix
---

The trunk nets are routed first and by themselves, with the signal layers set to Metal4 and Metal5 for that
route, so that below Metal4 the router has only the via stack over each pin. Every other net's guides are
held back meanwhile (the router routes only nets that have guides: after that route no other net had a wire)
and then given back, with the layers of ``flow/layers.tcl`` restored. This is the last step of the
global-route stage (``flow/route_trunk_first.tcl``, in a session of its own, after the guide cut of 0aa36a0,
now ``flow/trunk_guides.tcl``), which writes the result back into ``5_1_grt.odb``. The route stage then holds
the trunk nets as the ECO holds nets (``flow/route_trunk.tcl``, PRE hook): special nets whose shapes are
copies of their wires, without guides, which the router treats as fixed, while it routes every other net.
Its POST hook (``flow/route_trunk_release.tcl``) sorts the markers left and gives the trunk nets back their
wires and guides. The held route stops after eight iterations, since the held copies carry markers that no
iteration clears.

Trials
------

All ran on release 1.0's global route (``base/5_1_grt.odb`` of run release, MD5-equal to closure_c's), seven
threads on cores 8 to 14 (T7 on cores 0 to 6 at first), with the stage's router arguments and the guide cut of
0aa36a0:

.. code-block:: text

   T6  trunk first, signal layers Metal2 to Metal5, then the full route in the same session
       first route (trunk only):  0th iteration 518 violations, 1st 1, 2nd 0
       trunk report after it:     196 off rule, 0 closer than twice the spacing
       full route:                26569 ... 0 violations, 24 min 39 s
       trunk report after it:     198 off rule, 0 closer than twice the spacing
   T7  trunk first, signal layers Metal4 and Metal5 for the first route, then Metal2 to Metal5 again
       first route (trunk only):  0th iteration 646 violations, 1st 5, 2nd 0; 5 min with its pin access
       trunk report after it:     0 off rule, 0 pin-access wires, 9911 vias, 0 closer than twice the spacing
       full route, same session:  10% of the 0th iteration after 18 min, 0 violations so far; stopped
   T8  T7's first route as a session of its own (then committed as the global-route stage's last step:
       646, 5, 0 violations, "every trunk net has a wire"); then the route stage's hook (the guide cut) and
       detailed route in a new session
       full route:                26907 ... 4447, 125, 0 violations, 22 min 34 s
       trunk report after it:     560 off rule, 236 pin-access wires, 13 closer than twice the spacing
   T9  T8's global-route database through the committed route stage of 586e311 (trunk held)
       full route:                30550, 5242, 4520, 468, 339, 339 ... violations, every one of the 339 a
                                  Metal Spacing marker on a single held trunk net
       POST hook:                 stopped, "invalid command name fpr::report_markers" (the procedure was
                                  in flow/eco.tcl); no database written
   T10 the make flow of a799c23 in a scratch clone, with release 1.0's build copied in so that the stages
       through the clock tree were reused by their hashes (not a clean checkout), cores 8 to 14
       trunk-first step:          646, 5, 0 violations; every trunk net has a wire
       route stage:               30550 ... 339 violations, all on held nets; antenna loop: 29 violations,
                                  42 diodes, then 2 and 2 diodes; "1017 on held nets alone, 0 others";
                                  55 min 23 s; after the release, 2 antenna violations on trunk nets
                                  (clk_tap_a_west 399, clk_trunk_a 284, against 200)
       trunk report, 5_route.odb: 0 pin-access wires, 9911 vias, 18 off rule, all 18 closer than twice the
                                  spacing (0.375 to 0.416 um from signal wires), 0 off layer or width
       first ECO round:           worst slack max -0.25 before, +0.029 at the ECO's own estimate after; the
                                  ECO's antenna repair freed the two trunk nets, and its trunk report read 24
                                  off rule (the 18 above and 6 on those nets, 7 pin-access wires)
       second ECO round:          worst slack max -0.02 before, +0.06 and hold +0.04 at the ECO's estimate
                                  after; trunk report 24 off rule as after the first
       sign-off (signoff run):    stopped at the end of the session before DRC and LVS had ended; of the
                                  checks done, all passed (antenna, parasitics, electrical, IR, power, the
                                  function checks) but slack: setup at func slow aged -0.000933 ns, 1 of
                                  21,019 endpoints (g_lane[0] upd_pa_carry_q[11] to u_ram din_q[54])
   T11 88bfbc3's route: the trunk-first step with its antenna repair, then the route stage with held copies
       grown by 0.21 um, run by hand as ORFS runs the stage (antenna loop included), cores 0 to 7
       trunk-first step:          646, 5, 0 violations; 2 antenna repair rounds (2 diodes, then 1), 0 left
       route stage:               30534 ... markers "1020 on held nets alone, 0 others"; antenna loop 29
                                  violations, 42 diodes, then 2 and 2 diodes, 0 left after the release
       trunk report:              0 pin-access wires, 9920 vias, 18 off rule, all 18 closer than twice the
                                  spacing (0.375 to 0.416 um), the same segments and nets as T10's

T6 shows that a full route after the trunk-only one, in the same session, keeps the trunk (196 before, 198
after), and T7 that the trunk alone on Metal4 and Metal5 meets the rule. T7's full route, in the same session
as the first, ran at about a tenth of T6's pace; we take it that the router kept the first call's layer range
(its design is read once a session), which was not confirmed from its source. In a new session (T8) the
router reads the trunk's existing double-width wires at the default width and rips and reroutes them, as
the ECO had found (``flow/eco_routes.tcl``, held routes), which left 560 segments off rule. So the route
stage holds them (T9); the procedure that sorts the markers was moved into ``flow/eco_routes.tcl`` (a799c23).
T10 then met the layer and width rule on the whole trunk, with two faults left that the held route itself
causes: the signal nets keep only the layer's spacing from a held copy, and the stage's antenna repair does not
see held nets. 88bfbc3 repairs the trunk's antennas in the trunk-first session, and grows the held copies on
Metal4 and Metal5 by the layer's spacing, in the route stage and in the ECO, so that the router keeps the
double spacing from the real wire (T11). T11 cleared the antenna misses, but left the same 18 spacing segments
as T10: growing the copies changed nothing there. The next section reads them and finds the reason.

The 18 spacing segments
-----------------------

``scripts/flow/trunk_spacing_shapes.py`` on T11's routed database (``5_2_route.odb``) and its trunk report
gives, for each of the 18, the nearest shape of the signal net named:

.. code-block:: text

   17 of 18  a via pad on the trunk's layer (Via3_XY or Via4_YX, 0.20-0.21 x 0.29 um), 11 of them
             Via4_YX; 1 a Metal4 wire (u_ref_dist/net12092, 0.384 um, corner to corner)
    6 of 18  0.375 um straight across (parallel run 0.20-0.21 um) from a wrong-way Metal4 jog of the trunk
   11 of 18  0.413-0.416 um corner to corner (x 0.175-0.395 um, y 0.12-0.375 um)

A pad 0.375 um from the real wire lies 0.165 um from a copy grown by 0.21 um, which the router would not
allow. ``scripts/flow/trunk_spacing_probe.tcl`` holds the trunk of that database as the route stage does,
in a new session whose router reads the design after the hold, and runs the router's own check
(``drt::check_drc``) on each of the 18 segments grown by 1 um: all 18 are flagged (Metal Spacing between the
trunk net and the signal net). The route stage's router had therefore never read the grown copies. Its log
reads the design once (one ``Reading design`` in T11's route), at the stage's ``pin_access``, which came
before the hold: the router routed every signal net against the trunk as ordinary routed nets, and the
release then put the real double-width wires back. The 1,020 markers on held nets alone were the router's
own view of those trunk nets, not the copies.

With the hold first, pin access cannot run: the router's writer crashed on the held nets' pins
(``io::Writer::updateDb`` from ``pin_access``, a probe on T11's global route), as the ECO had found. The
access points are in the database already, written by the trunk-first route of the global-route stage
(336,476 of 338,552 pins; the 2,076 without are macro pins of six of the eight SRAMs, where the router needs
none), so 0d20b1f holds the trunk first and routes with ``-no_pin_access``, and stops if a standard-cell pin
on a signal net has no access point (FLW 964; seen failing once on a bad input,
``scripts/flow/access_point_guard_bad.tcl``: with the access points of ``_199_/A`` cleared in memory on T11's
global route, the hook stopped with "1 standard-cell pins on signal nets have no access point: _199_/A"):

.. code-block:: text

   T12  0d20b1f's route stage on T11's global route, by hand as ORFS runs it, cores 8 to 14
        route:          23825, 6163, 5950, 122, 2, 0 violations (iterations 0 to 5), 21 min
        antenna loop:   32 violations, 42 diodes; the second route stopped (SIGABRT in
                        io::GuideProcessor::coverPins): the new diodes have no access point
   T12b 376e928's route stage (no antenna loop after the route), same input and cores
        route:          23825, 6163, 5950, 122, 2, 0 violations, 18 min; "0 on held nets alone, 0 others",
                        0 held nets with a wire of the router's own
        after release:  32 antenna violations (33 pins) on signal nets, left to the ECO's first round
        trunk report:   457 trunk nets, 4406 segments, 0 pin-access wires, 9920 vias, 0 off rule, 0 closer
                        than twice the spacing: PASS

376e928 drops the stage's antenna loop (``SKIP_ANTENNA_REPAIR_POST_DRT``): the ECO's first round checks every
net after its own route and repairs what is left, with pin access computed in its session. The ECO holds
nets in the same order as T11's route stage (pin access, then the hold), so its router too routes the changed
nets against held nets as ordinary routed nets; its results were signed off in release 1.0, but the double
spacing from the trunk rests there on the trunk report alone.

ECO rounds on the held route
----------------------------

T13 took T12b's routed base through the make flow's finish stage and ECO rounds in the scratch clone of T10,
updated to 2eb0578, with T11's global route and T12b's route copied in and their stage stamps set by hand
(not a clean checkout), cores 8 to 14:

.. code-block:: text

   T13  first ECO round on T12b's base
        repair:          worst slack max -0.42 (sizing) ...; 521 cells and 1334 nets changed
        antennas:        the repair before the route changed 1341 nets; after the route 5 violations,
                         6 diodes, 0 left
        route markers:   807 on held nets alone, 3 others (u_pix_out/net13883 against net20316) after the
                         changed nets' route, "809 on held nets alone, 0 others" after the antenna route;
                         108163 held nets came back from the router with a wire of its own
        trunk report:    5 off rule, all 5 closer than twice the spacing (0.375 to 0.416 um), to three nets
                         the round created or changed (net21573, net23219, u_pix_out/net26425)
        second round:    worst slack max +0.06, min +0.04 at the ECO's estimate after repair; stopped
                         during its route to free the cores for T14

The ECO too computes pin access before it holds nets, so its router routes the changed nets against the held
ones as ordinary routed nets (the held nets' wires of the router's own, removed on release, show it), and the
new nets met only the layer's spacing at the same jogs and pads as T11's 18. A round cannot simply hold first:
new and resized cells need pin access in the same session. The fix is a step of its own after each round
(``flow/eco_trunk_spacing.tcl``): in a new session it finds every signal net with a wire or via pad on Metal4
or Metal5 closer to a trunk wire than twice the spacing (the trunk report's measure), destroys those nets'
wires, holds every other routed net before the router reads the design, and routes them on the access points
that the round wrote:

.. code-block:: text

   T14  flow/eco_trunk_spacing.tcl on T13's first-round result (eco/6_1_fill.odb), cores 8 to 14
        fpr: 4407 trunk wires on Metal4 and Metal5; 3 signal nets closer than twice the spacing: net21573
             net23219 u_pix_out/net26425
        route:           7, 2, 2, 0 violations; "0 on held nets alone, 0 others"; 0 held nets with a wire of
                         the router's own; 0 nets left closer than twice the spacing; 0 antenna violations;
                         about 4 min
        trunk report:    4408 segments, 1 pin-access wire, 9920 vias, 0 off rule: PASS

Release attempt and the via stacks
----------------------------------

The clean ``make signoff`` of 376e928 (run release_1_1_a) gave the T12b route and the T13 first round again
(5 segments off the spacing after both rounds, 0 off layer or width), passed timing, and failed sign-off on
shorts and spacing between signal wires and the trunk's via stacks on Metal2 to Metal4 (23 shorts, 113
spacing markers). The route's router had reported 0 markers. ``drt::check_drc`` over the whole routed base
of that run, in a new session without any hold (``scripts/flow/router_check.tcl``), finds them: 126
Metal Spacing on Metal2, 44 on Metal4, 28 Short on Metal3. On T11's routed base, whose router read the trunk as
ordinary routed nets, the same check finds none of the Metal2 and Metal3 kind (35 Metal Spacing on Metal4, 1
Min Width on Metal2). The via-stack markers therefore came with the router reading the trunk held. In the one
marker read shape by shape (a Short on Metal3 at 142.95, 685.76 um between ``g_lane[2].u_lane/net23532`` and
``clknet_5_8__leaf_g_lane[2].u_lane/lane_clk``), the signal net's Metal3 wire passes over the input pin ``A``
of the leaf buffer ``clkbuf_leaf_40`` (``sg13g2_buf_16``) that the trunk net drives, 0.235 um from the
trunk's Via2/Via3 pad; no shape of the trunk net on Metal3 was found under the marker, so what the check
takes as the short is not known. Sign-off's LVS found 23 shorts in the GDS as well, at other places (not
read). T15 tried the ECO spacing step on this run's base, and T16 the first guess on the shorts, that the
router did not see the vias of the held copies, which did not hold:

.. code-block:: text

   T15  b4e7b61's ECO rounds (with the spacing step) on release_1_1_a's routed base, by make in T10's
        scratch clone with the base copied in (not a clean checkout), cores 8 to 14
        round 1:         as release_1_1_a's (worst slack max -0.26 before, ECO estimate +0.08 after);
                         spacing step: 3 nets rerouted, 0 markers, 0 left closer than twice the spacing
        round 2:         -0.01 before, +0.08 / +0.02 after at the ECO's estimate; 24 cells, 65 nets;
                         spacing step: 0 nets
        trunk report:    4408 segments, 1 pin-access wire, 9920 vias, 0 off rule: PASS
        sign-off:        stopped early; the base carries the via-stack shorts above
   T16  the route stage (376e928's hooks) with each held via copied as rectangles of its metal shapes
        (grown on Metal4 and Metal5 for a double-width net), on T11's global route, cores 8 to 14
        route:           23834, 6159, 5882, 131, 2, 0 violations, 21 min 40 s; "0 on held nets alone,
                         0 others"; 31 antenna violations left
        trunk report:    4406 segments, 0 pin-access wires, 9920 vias, 0 off rule: PASS
        drt::check_drc:  129 Metal Spacing on Metal2, 48 on Metal4, 29 Short on Metal3 (206 markers,
                         against 198 on release_1_1_a's base)

The change was not kept. ``scripts/flow/router_check.tcl`` on T16's routed base in the window 141 to 146 by
684 to 688 um around the Short read above finds that Short (1 marker) with no net held, and 0 markers with
the trunk held as the route stage holds it (``FPR_CHECK_HOLD=1``). So the held trunk hides from the router
whatever its check then calls a short; the held copies keep the wires and vias but are special nets, whose
pins the router treats otherwise. With no net held but the wire of ``clknet_5_8__leaf_g_lane[2].u_lane/lane_clk``
removed (``FPR_CHECK_DROP``), the window has 0 markers: the check calls a short between the signal wire and
that net's wire as the router reads it, although the database has no Metal3 shape of that wire under the
marker (its nearest, the Via2/Via3 pad, is 0.235 um away). ``scripts/flow/wire_reencode_probe.py`` then
encoded that net's wire again from the shapes that odb's path iterator gives (the reader that
``fpr::hold_routes`` and the trunk report used), as plain paths without the double-width rule: the Short was
gone and two Min Area markers of the trunk net appeared instead.

The minimum-area patches
~~~~~~~~~~~~~~~~~~~~~~~~

The wire's raw data, read item by item with ``dbWireDecoder`` and ``dbWire::getOpcode`` and ``getData``, holds
11 RECT items besides its paths and vias: the router's minimum-area patches, each relative to the point before
it (DEF's ``RECT`` in a routing statement). odb's path iterator yields no shape for a RECT item, so every copy
built from it, the held copies, the re-encoded wire and the trunk report's shapes, left the patches out. One
of them is the Short: a Metal3 patch from 142.95 to 143.52 um by 685.76 to 685.96 um at the trunk's
Via2/Via3 stack over ``clkbuf_leaf_40``'s pin, which is exactly the marker's box. The re-encoding probe lost
it with the other patches (hence the Min Area markers), not through the rule or the extensions. Over the
whole design the wires hold 178,919 patches, 5,884 of them on trunk nets, most on Metal2 and Metal3 in the
stacks from the pins and some on Metal4 where a stack climbs from a pin straight to Metal5. Held without them,
the trunk showed the route's router no shape where its patches are, and the router laid signal wires across
and beside them: the via-stack shorts and spacing markers of release_1_1_a.

``runs/trunk_patch_t16.png`` and ``runs/trunk_patch_t17.png`` show the window 141.5 to 145 by 684.5 to
687.5 um on T16's and T17's routes (``scripts/flow/trunk_closeup.py``, which now draws the patches): in T16
the signal net's Metal3 wire runs into the trunk's patch left of the Via2/Via3 stack, and in T17 it ends
short of it and turns down earlier.

``fpr::wire_patches`` (``flow/eco_routes.tcl``) now reads the patches from the raw data, placing each at the
point that the decoder reached, and stops the flow if a patch follows no point or if the two counts differ.
``fpr::hold_routes`` copies them with the wires (grown by the spacing on Metal4 and Metal5 for a double-width
net), the ECO's wire digests and its spacing step take them, and so does the trunk report
(``scripts/checks/clock_nets.py``): it lists every trunk patch, counts it with its via, and measures those on
Metal4 and Metal5 against other nets' shapes, now including their patches. With the trunk held so, the
router's check in the window above finds the Short (1 marker), where it found none before. Read again with
the report, release_1_1_a's final layout has 145 trunk problems, 140 of them trunk patches on Metal4 at
0.28 um from signal wires, and release 1.0's has 851 (one patch), against 5 and 850 before.

.. code-block:: text

   T17  518a16a's route stage (the held copies with their patches) on T11's global route, cores 8 to 14
        route:           0 violations at the end, 19 min 17 s; "0 on held nets alone, 0 others";
                         29 antenna violations left
        trunk report:    4406 segments, 0 pin-access wires, 9920 vias, 5884 patches, 0 off rule: PASS
        drt::check_drc:  35 Metal Spacing on Metal4, each on one trunk net alone (the router's flags of a
                         double-width wire against its own shapes, as on T11); none between two nets
   T18  828312d's ECO spacing step on a copy of release_1_1_a's first-round database and router report,
        7 threads on cores 8 to 14, about 4 minutes
        step:            4407 trunk wires and 1204 trunk patches on Metal4 and Metal5; 168 signal nets
                         closer than twice the spacing, 293 signal nets on the markers of the round's
                         route; 296 nets rerouted with 107960 held, 0 markers, 0 nets left close
        trunk report:    4408 segments, 1 pin-access wire, 9920 vias, 5881 patches, 0 off rule: PASS
        drt::check_drc:  35 Metal Spacing on Metal4, each on one trunk net alone; none between two nets

T18 shows the spacing step, with the copies' patches, clearing the via-stack markers that release_1_1_a's
route had left, and the ECO's Metal2 short, on that run's own database. The clean runs release_1_1_b and
release_1_1_c (runs/release_1_1_b.rst) did not need it: their routes, like T17's, left none of them, and the
step rerouted one net after their first ECO round and none after the second.

``runs/trunk_hops_t10.png`` shows T10's route in the two windows of ``runs/trunk_hops_t4.png``: the via stack
rises inside the input pin of ``clkbuf_leaf_24`` to the Metal4 wire above it, and inside the output pin of
``clknet_5_3__leaf``'s driver to its Metal4 branch; no Metal3 is left on either net.

Wire use
--------

``scripts/flow/wire_usage.py`` on the routed bases (``base/5_route.odb``), in um:

=========== ============= ============= ============= =============
layer       release 1.0   release 1.0   T10           T10
            all nets      trunk         all nets      trunk
=========== ============= ============= ============= =============
Metal2      1,277,672     1,076         1,279,707     0
Metal3      1,766,640     2,543         1,763,958     0
Metal4      1,167,288     46,913        1,160,558     48,469
Metal5      1,119,242     56,969        1,118,349     59,102
total       5,330,843     107,501       5,322,572     107,571
vias        707,049       9,403         705,146       9,911
=========== ============= ============= ============= =============

The trunk moves its 3.6 mm below Metal4 onto Metal4 and Metal5 and gains 508 vias (the stacks over the pins);
the design's total wire length changes by -0.16%.

Release run attempts
--------------------

A clean ``make signoff`` (fresh clone, empty build folder, cores 0 to 7) was started four times in this pass
and stopped each time once a trial showed that the commit's route would not serve: at dcc669b (placement; the
layer range of T7), 7be4ded (clock tree; T8), 586e311 (placement; T9) and a799c23 (in the route stage, whose
result T10 had shown). None finished its route stage, so no figure of this record comes from a clean run.

Double spacing
--------------

The trunk report now also measures each trunk segment on Metal4 and Metal5 against the nearest shape of
another net on its layer (other nets' wires and via pads, the supply straps and vias, macro pins and
obstructions, routing blockages). On release 1.0's final database it counts 0 segments closer than 0.42 um,
twice the minimum spacing of both layers: the router held the non-default rule's spacing there. With three
times the spacing as the limit (a probe, not committed), 1,412 segments came within 0.63 um, the nearest
at 0.44 um, which shows that the index of other nets' shapes is filled. On a copy of that database with a
``VSS`` shape drawn 0.30 um beside a ``clk_trunk_a`` wire (``scripts/checks/trunk_spacing_bad.py``), the report
counts that segment off rule (851 against 850).

Not checked
-----------

* Of the via-stack markers, one was read shape by shape; the LVS shorts of release_1_1_a were not read one
  by one. That the patches explain all of them rests on T17 and T18, where the router's check finds none.
* No routed wire has a patch that follows no point. The guard on it was seen to fire on a bad input only
  (``scripts/flow/patch_guard_bad.tcl`` on T17's base: ``_000_`` encoded again with a patch after its via;
  FLW 968 in the flow's reader, and "cannot run" and FAIL from the trunk report on the written copy).
* From 376e928 the route stage has no antenna loop; its 32 violations are left to the ECO's first round,
  which repaired them in release_1_1_a (0 after both rounds).
