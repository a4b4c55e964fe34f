ECO that routes only what it changed
====================================

The ECO of run clean_pass opened 102 clock nets (tap and trunk nets among them) that its input, the routed
base, had connected. A probe with its repairs taken out opened the same nets. Its detailed route redid
every net: the router reads an existing wire at the layer's default width (OpenROAD's ``io::Parser``
ignores the wire's rule), so every net routed under the double-width trunk rule came back narrow, met
spacing and minimum-area markers against itself and its neighbours, and was ripped and rerouted.

Shared settings
---------------

The route stage and the ECO take the detailed router's settings from ``flow/detail_route.tcl``. The route
stage sources it as its PRE hook, which sets ``DETAILED_ROUTE_ARGS``, and the ECO sources it for its own
``detailed_route``. Both take layer ranges and adjustments from ``flow/layers.tcl``. The ECO's route stops
after six iterations instead of 64 (below).

Held routes
-----------

While the ECO routes, every routed net that it did not change is held: its shapes are copied into a special
wire, its route guides are cleared, its own wire is detached, and the net is made special. The router sees
the copies as fixed and routes only the changed nets, and the nets whose wires cross a new or changed cell
(widened by 1 um), which it may move. After the route the copies go, and each held wire is attached again.
Three tool behaviours shaped this, each seen in a trial on clean_pass's routed base:

* With the guides of held nets kept, the router stopped on them (``DRT-0218 Guide is not connected to
  design``).
* The router destroys the wire of every net when it writes its result (``io::Writer::updateDb``), so held
  wires are detached while it runs.
* With the router's own pin access, writing its access points failed for pins on held nets
  (``DRT-0300 Preferred access point is not found``, and a crash in ``dbITerm::setAccessPoint`` in a second
  trial). Pin access now runs for the whole design before the nets are held, and the router runs with
  ``-no_pin_access``. It then flags about 200 spacing markers on the held double-width nets' copies against
  themselves, which no iteration can clear, so the route stops after six iterations and the markers left are
  sorted into those on held nets alone and the rest.

Holding every other net and freeing none left about 300 shorts between changed cells' pins and held wires
that stalled the route, which the freed neighbours removed.

The ECO ends with an error if a wire outside the nets it changed or freed differs from its input, compared
by each wire's encoded opcodes and values. Seen failing once on a bad input: with one held wire destroyed
after the hold, the comparison named exactly that net (``clk_trunk``).

Probe without edits
-------------------

With ``FPR_ECO_EDITS=0`` the ECO makes no repair. On clean_pass's routed base it changed 0 cells and 0 nets,
had no net to route, and reported::

   fpr: ECO changed the wires of 0 nets, 0 of them outside the nets it edited

The probe ran with the script before pin access and the marker sort were added. Both sit in the branch that
routes changed nets, except the whole-design ``pin_access``, which writes access points and no wire.
Sign-off's parasitics check was not rerun on the probe's output.

ECO of run closure_a
--------------------

On closure_a's routed base, with sign-off's parasitics (setup -0.25 ns, hold -0.03 ns before repair), the
ECO changed 174 cells and 419 nets and freed 1,672 neighbours. Its route left no marker on any changed or
freed net after six iterations::

   fpr: 106050 routed nets held with 1291228 shapes, 419 nets free and 1672 neighbours of changed cells free
   fpr: router markers left: 207 on held nets alone, 0 others
   fpr: 108059 routed nets held with 1339601 shapes, 5 nets free and 66 neighbours of changed cells free
   fpr: router markers left: 207 on held nets alone, 0 others
   [INFO ANT-0002] Found 0 net violations.

The kernel then killed the session for memory, before the comparison of wires and the fill: two trial ECO
sessions on other cores had not stopped and held 17 GB between them. The ECO was started again on the same
base. It repeated the same repairs and routes (the same counts and markers), and the antenna round found 5
violations and inserted 8 diodes. It then stopped at its own comparison of wires:

.. code-block:: text

   fpr: ECO changed the wires of 506 nets, 9 of them outside the nets it edited or freed
   [ERROR FLW-0910] ECO changed wires it neither edited nor freed: {g_lane\[2\].u_lane/_02938_}
     u_pix_out/_02193_ u_pix_out/_02194_ u_pix_out/_02195_ u_pix_out/_02345_ u_pix_out/_02562_
     u_pix_out/net20913 u_pix_out/net20923 net21350

These nets were neither changed by the repair nor freed as neighbours. A diagnostic copy of the script,
run once more on the same base with the wires compared after each step, found two causes:

.. code-block:: text

   DIAG after_route1: 495 changed, watched: {g_lane\[2\].u_lane/_02938_}
   DIAG before_antennas: 495 changed, watched: {g_lane\[2\].u_lane/_02938_}
   DIAG after_antennas: 506 changed, watched: {g_lane\[2\].u_lane/_02938_} u_pix_out/_02193_ ...

* ``repair_antennas`` rewrote the wires of 11 nets while it inserted 8 diodes, among them the other eight
  named above, whose pins it left alone. The script counted only the nets whose pins changed. It now also
  frees and counts every net whose wire the antenna repair changed (not yet run).
* One held net, ``g_lane[2].u_lane/_02938_``, changed in the first route although it was held and not a
  neighbour. Its cause is not traced.

The ECO therefore has no result on closure_a, and sign-off figures of this pass are those of its routed
base.

ECO trials B to E on closure_a's base
-------------------------------------

Four more trials ran the ECO script directly on closure_a's routed base (7 threads, cores 8 to 14), with
sign-off's parasitics of that base. Each added what the one before showed. Trial A was a ``make eco`` in the
clone at 93dd053, stopped during its parasitics step in favour of trial B.

*Wire comparison by geometry.* The comparison of wires now compares each wire's sorted shapes (layer or via,
and box) instead of its encoding, and prints the shapes that a changed net lost and gained. Seen failing
once on a bad input: with one wire destroyed on the base, it named that net and its seven lost shapes.
Whether ``g_lane[2].u_lane/_02938_`` of the rerun above had changed in geometry or only in encoding was not
settled, since that run left no database.

*Trial B* (2688191): repair_design (60 slew misses, 27 buffers), lane 2's macro clock stepped once on the
macro ladder (lead 0.385 ns), 36 hold delay cells on setup misses stepped down one step each (the input
paths from ``afe_data`` had two ``sg13g2_dlygate4sd3_1`` each and 0.52 ns of hold to spare at the fast
corner), and setup sizing over all 132 violating endpoints reached -0.075 ns with the 0.02 ns margin. The
first route changed no held net. After routing, the ECO's own extraction read setup -0.13 ns, hold +0.03 ns,
and slew up to 1.47 ns, worse than the base: repair_design had put one ``sg13g2_buf_1`` on 800 um of a lane's
net into ``u_pix_out`` (0.232 pF extracted). The run ended with a Tcl error after its database was written,
because ``flow/eco.tcl`` was edited in the working tree while the session still read it; later trials ran
from an exported copy of their commit.

*Trial C* (3d036f6): new repeaters of ``sg13g2_buf_4`` or larger and a 20% slew margin (380 slew misses,
158 buffers, 236 resized), and a second setup pass that may buffer (its buffering failed with RSZ-0075 on
every driver it tried; sizing and pin swaps reached -0.024 ns with the margin, 2 endpoints). The first route
changed six held nets, each by a few shapes near a pin. Stopped.

*Trial D* (4334893): the router's own wire of each held net is removed before the held wire is attached
again. Every one of the 101,954 held nets came back with such a wire, and the same six nets still changed.
Stopped.

*Trial E* (7802aea): the wires are compared again just before the route. Fifteen nets that the repair did not
touch had changed between the snapshot and the route (during the repair, legalization or the incremental
global route; which step was not traced), the six among them. They are now routed with the touched nets.

.. code-block:: text

   fpr: 15 nets outside the touched ones changed their wires before the route: ...
   fpr: 101954 routed nets held with 1187885 shapes, 1322 nets free and 4974 neighbours of changed cells free
   fpr: router markers left: 196 on held nets alone, 0 others
   fpr: first route: the wires of 1449 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 14 net violations.
   fpr: 108004 routed nets held with 1339518 shapes, 83 nets free and 163 neighbours of changed cells free
   fpr: ECO: the wires of 1512 nets changed, 0 of them outside the nets that the ECO edited or freed
   fpr: ECO timing after repair
   worst slack max -0.04
   worst slack min 0.03
   tns max -0.06

The ECO's own extraction after the route lists no slew miss. The fanout list is the base's (seven drivers
over 8 loads, which sign-off's electrical check does not count as misses on the base).

Sign-off ran on trial E's database (``signoff run ... -D variant=eco`` in the clone of closure_a, after the
flow's report and GDS steps, cores 8 to 14; stopped before its mutants check). DRC, antennas, power and the
grid passed; three checks named a fault of the ECO:

.. code-block:: text

   FAIL  parasitics   53 of 108250 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  lvs          fail opens: 53 opens: _189_ is in 2 pieces, ...
   FAIL  routing      fail opens: 53 of 108255 signal nets open: ...
   FAIL  slack        setup/func/slow_1p08V_125C: -0.21656 ns (at least 0), u_ref_dist/g_buffer.slot_read_q
                      to u_ref_dist/g_buffer.word_index_q[3]; 24 of 21019 endpoints miss, by 1.422 ns in all

*The 53 opens.* All 53 nets have no wire at all in the ECO's output and a wire on the base; none of their
cells changed, and 41 of them neither reach a changed cell nor cross one (base wires against the final cells,
1 um margin). Which step left them without a wire was not traced: the run did not check for nets without a
wire after its first route. The likeliest cause is the second antenna round (14 violations after the first
route): held nets lose their route guides while the router runs, so a net whose wire the antenna repair then
changed had no guide to be routed by. The ECO now
repairs antennas on the changed nets' global routes before its one detailed route, runs no repair after
it, and stops (FLW-0912) if any net with two or more pins is left without a wire. That check was seen failing
on trial E's output (53 nets) and passing on the base (0).

*The setup miss.* The capture clock of the worst paths ran through ``tree_delay_clk_tap_a_east_0``, which the
hold delay trim had stepped from ``sg13g2_dlygate4sd1_1`` to ``sg13g2_buf_1``: the clock trees' balancing
cells use the same ladder, and that tap's registers were clocked 0.1 ns early. The trim now leaves every
``tree_delay_*`` and ``macro_clock_*`` cell alone. The data path of the worst endpoint ends on an
``sg13g2_a21oi_2`` driving 90 fF into a repeater ahead of a 142 fF net to the register, a placement that the
ECO's sizing cannot mend.

*Trial F* (43528e7): held nets get their route guides back after each route, and the antenna violations
left after the route (6, as in closure_b's ECO) get a second repair and route, guarded by the check for nets
without a wire:

.. code-block:: text

   fpr: route: the wires of 1407 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 6 net violations.
   fpr: the antenna repair after the route changed 47 nets
   fpr: 108133 routed nets held with 1343471 shapes, 47 nets free and 70 neighbours of changed cells free
   fpr: router markers left: 199 on held nets alone, 0 others
   [INFO ANT-0002] Found 0 net violations.
   fpr: ECO: the wires of 1434 nets changed, 0 of them outside the nets that the ECO edited or freed

No net was left without a wire. Its sign-off is in run closure_b.

*Trial G* (the script of 43528e7, by hand, cores 0 to 7): a second ECO round on closure_b's first-round ECO
database, with the parasitics that closure_b's sign-off extracted from it. On those parasitics the first
setup pass needed 5 resized gates and 13 pin swaps to reach +0.008 ns (24 violating endpoints with the
margin), the slew repair inserted 8 buffers, and the antenna repair before the route 79 nets' worth of
changes. Its route then left 42 nets without a wire, and the ECO stopped at its own check::

   fpr: router markers left: 199 on held nets alone, 15 others
   fpr: route: the wires of 119 nets changed, 0 of them outside the nets that the ECO edited or freed
   [ERROR FLW-0912] 42 nets have no wire after the ECO's route: {cds_diff\[121\]} ...

The likeliest cause, not traced: its input came from the first-round script of 9a71df0, which cleared the
route guides of every held net and did not restore them, so freed nets of the second round had no guides to
be routed by. The script of
43528e7 restores them; a second round on a first round made by that script is trial G2.

*Trial G2* (the same script, by hand, cores 0 to 7): a second ECO round on trial F's database, with the
parasitics that trial F's sign-off extracted from it. Its timing of its input read sign-off's figures (setup
-0.23 ns, TNS -1.07 ns, hold +0.03 ns).

.. code-block:: text

   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 15 nets.
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
       final |  5 resized | 13 pin swaps |    0.008 | ... u_ref_dist/g_buffer.word_index_q\[2\]$_DFF_P_/D
   fpr: ECO changed 29 cells and 107 nets
   fpr: 10 nets outside the touched ones changed their wires before the route: u_ref_dist/_01111_ ...
   fpr: 107687 routed nets held with 1331599 shapes, 117 nets free and 454 neighbours of changed cells free
   fpr: router markers left: 199 on held nets alone, 0 others
   fpr: route: the wires of 112 nets changed, 0 of them outside the nets that the ECO edited or freed
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   fpr: 108202 routed nets held with 1345305 shapes, 2 nets free and 54 neighbours of changed cells free
   [INFO ANT-0002] Found 0 net violations.
   fpr: ECO timing after repair
   worst slack max 0.03
   worst slack min 0.03
   tns max 0.00

On routed parasitics the setup misses needed only small changes, which fits the first round having timed
its new nets without wires; that cause was not isolated. Sign-off on trial G2's database is in
run closure_b.
