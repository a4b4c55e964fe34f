Trunk rule: guides cut to the pins
==================================

The third attempt at the trunk rule. Every database since closure_a has had 850 or so trunk segments on
Metal2 and Metal3 outside the pin-access allowance (run trunk_study). A reading of closure_c's routed base
(``base/5_1_grt.odb``) shows where the router gets the room for them. Global routing keeps the trunk nets on
Metal4 and Metal5, but gives each pin a guide on Metal1, Metal2 and Metal3 over its whole 7.2 um gcell (6,897
such guides on the 457 trunk nets, none longer than one gcell). The detailed router treats that box as
its own and climbs to the double-width Metal4 wire wherever in it suits, so the jogs below Metal4 run up to
the size of a gcell, and a little beyond.

Fix
---

Before detailed routing, each trunk net's guides below Metal4 are cut down to its pins' boxes, widened by a
margin and clipped to the old guide. Guides on Metal4 and Metal5 stay as they were. The route stage's hook
(``flow/route_trunk.tcl``) does this after the router settings of ``flow/detail_route.tcl``.

Two trials ran the base detailed route again from closure_c's ``5_1_grt.odb`` (MD5-equal to closure_b's) with
the stage's router arguments, seven threads on cores 8 to 14, and no other change:

.. code-block:: text

   T3b  fpr: 6897 trunk guides below Metal4 cut down to their pins      (trial script; hook prints the same)
        [INFO DRT-0199]   Number of violations = 0.
        [INFO DRT-0267] cpu time = 02:41:07, elapsed time = 00:24:15
        457 trunk nets (440 on clk), 1381 leaf nets, 4578 wire segments, 388 of them pin access,
        9711 vias, 235 off rule

=========================== =============== =============== ===============
figure                      closure_c base  T3, margin 1 um T3b, 0.2 um
=========================== =============== =============== ===============
segments off rule           850             334             235
their length                3,083 um        1,139 um        893 um
longest                     24.5 um         26.4 um         37.4 um
router markers at the end   0               0               0
detailed route, elapsed     38 min (8 thr.) 25 min (7 thr.) 24 min (7 thr.)
=========================== =============== =============== ===============

The margin of 0.2 um went into the flow. The route stage itself (ORFS ``do-5_2_route`` with the hook, seven
threads, from the same ``5_1_grt.odb``) then gave 242 segments off rule, with one antenna diode added by its
repair and no marker left (``fpr: 6897 trunk guides below Metal4 cut down to their pins``; 47 minutes with
the antenna reroute). ``scripts/flow/trunk_offrule_pins.py`` sorts the segments left by
the pin nearest to them (T3b):

======================== ============== ========= ========
nearest pin              where          segments  length
======================== ============== ========= ========
``sg13g2_buf_16`` A      on the pin     94        354 um
``sg13g2_buf_16`` X      on the pin     50        245 um
``sg13g2_buf_16`` A      within 3 um    32        150 um
``sg13g2_buf_16`` X      within 3 um    11        39 um
``sg13g2_buf_4``         on or near     32        68 um
others                   on or near     16        37 um
======================== ============== ========= ========

Cause of the rest
-----------------

The segments left are short hops on Metal3 and Metal2 from a via stack on a trunk buffer's pin to a Metal4
wire 2 to 5 um away, and a few short cuts between two branches of one net. Both lie outside the cut guides:
the router leaves a guide where it finds that cheaper, and it has no layer range of its own for a net. On
``clknet_5_3__leaf`` of lane 0, for example, the driver climbs at the west end of its 7.4 um output pin and
runs 4.3 um and then 7.7 um on Metal3 to two Metal4 branches, where the global route had taken Metal5. We did
not find why the router prefers those hops to a Metal4 landing over the pin.

A second idea was tested and refuted. If the hops reach a Metal4 wire that the router placed elsewhere in a
7.2 um wide Metal4 guide, then cutting the Metal4 guides over each pin to the pin's width (plus 0.6 um each
side) should force the climb over the pin. Trial T5 did both cuts (2,857 Metal4 guide pieces) on the same
global route and left 277 segments off rule, more than T3b's 235, with no marker left (29 minutes). The
Metal4 cut is therefore not in the flow.

Trial T4: the rest of the flow
------------------------------

The route-stage database above was taken on through the committed flow of 0aa36a0 in a scratch clone
(cores 8 to 14, eight threads): the base's finish, both ECO rounds, ``signoff run`` and the own checks, with
the earlier stages' results and stamps copied from closure_c, which equal that commit's. It is not a clean
checkout run.

.. code-block:: text

   round 1: worst slack max -0.23 ... final -0.080 ... slow-driver step ... final +0.022
   round 2: worst slack max -0.01 ... final +0.012
   PASS  slack        60 of 60 items passed       setup_slack_ns=0.012862 hold_slack_ns=0.032388
   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 13476, recorded as 13468 (within 0.02)
   SIGNOFF FAIL gienah_fpr (not signed off): 28 passed; failed: record
   FAIL trunk rule: 242 problems

Every other sign-off check passed, DRC, LVS, antenna and electrical among them. The record check compares
the figures with runs/signoff.csv, which then held the release run's, and the count of endpoints under
exceptions differs by 8 on this database; a run with ``--record`` writes the file instead. The own checks
pass except the trunk rule: skew 0.333 ns, insertion 2.136 ns, macro leads 0.382 to 0.489 ns at slow aged.

Not checked
-----------

* T4 is a trial from copied stages, not a clean ``make signoff``; none has run with the hook yet.
* The signal nets were routed again in both trials, with no marker left, but their wire length and timing
  were not compared with the base's.
