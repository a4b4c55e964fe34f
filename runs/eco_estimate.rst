The ECO's own estimate, and the nets that change before its route (T20, T21)
============================================================================

Two open items of the ECO, read on release_1_1_b's databases (runs/release_1_1_b.rst): why its timing
estimate after the route read the second round's result 0.12 ns better than sign-off, and why a few nets that
no repair touched change their wires before the route.

The estimate after the route
----------------------------

The ECO reads sign-off's parasitics of its input for its repair, and after its route it extracted its result
with the kit's rules and read that one file at both corners, at nominal capacitance. Sign-off extracts once
too, but scales capacitance by 1.12 at the slow corner and 0.88 at the fast one (the specification, Routing and ECO;
the flow's own estimates and the views take the same factors). The two parasitics files of the second round's
result have the same net values; sign-off's slow file differs in its unit (``*C_UNIT 1.12 PF`` against
``1 PF``).

A probe read release_1_1_b's final database (``eco2/6_final.odb``) in OpenSTA as the ECO does, once with the
ECO's file and once with sign-off's slow one:

.. code-block:: text

   parasitics                  worst setup   upd_pa_carry_q[8] -> u_ram/din_q[54]   hold
   ECO's file, nominal         +0.079 ns     +0.197 ns                              +0.02 ns (ECO log)
   sign-off's files            -0.043 ns     -0.043 ns                              +0.028 ns
   ECO's extraction, scaled    -0.043 ns                                            +0.028 ns
   (1.12 slow, 0.88 fast)

Every capacitance on the failing path reads about 12% higher in sign-off's file (the xor2_1's net 0.044 against
0.049 pF), and the path's 30 cells add up to 0.29 ns later arrival, less 0.05 ns later capture. So the
difference is the scale and nothing else. The ECO now extracts its result as the views do, writes a file for
each corner with the corner's scale (``eco_output_slow.spef``, ``eco_output_fast.spef``) and reads each at
its corner; the same holds where it extracts its input itself.

*Trial T20* ran the third round with that change in the scratch clone of T19 (828312d, eco2 as input, cores 8
to 14, 19:55 to 20:32). Its ``6_final.odb`` has T19's MD5 sum, and its GDS equals T19's (``strmcmp``, exit 0;
the files differ only in their time stamps), since the extraction comes after the database is written. Its
estimate after the route read what sign-off read on T19's result:

.. code-block:: text

   T19 (nominal)   fpr: ECO timing after repair   worst slack max 0.08   worst slack min 0.02
   T20 (scaled)    fpr: ECO timing after repair   worst slack max 0.03   worst slack min 0.03
   T19 sign-off    setup +0.030 ns at func slow aged, hold +0.028 ns at shift fast

The estimate is a report only: no step of the ECO reads it, and the rounds repair on sign-off's parasitics
of their input. The release run (runs/release_1_1.rst) ran before this change, with the nominal estimate.

The nets that change before the route
-------------------------------------

The ECO compares every wire with a snapshot just before its route and routes the nets that changed with the
touched ones (8 to 27 nets a round). *Trial T21* traced them on release_1_1_b's second round (the first
round's database, sign-off's parasitics of it, cores 8 to 14), with copies of ``flow/eco.tcl`` that
``scripts/flow/eco_trace.py`` writes: after each step the copy lists the nets whose wires changed since the
snapshot, and it stops before the antenna repair.

.. code-block:: text

   (T21a, as the ECO runs)
   trace: after repair_design: 9 changed in all, 9 new         (new repeaters' nets, no wire)
   trace: after repair_hold: 11 changed in all, 2 new          (new hold buffers' nets)
   trace: after detailed_placement: 11 changed in all, 0 new
   trace: after free_wires: 102 changed in all, 91 new         (the touched nets, freed)
   trace: after end_incremental: 110 changed in all, 8 new     (the eight nets, each left with no wire)
   fpr: 8 nets outside the touched ones changed their wires before the route: u_ref_dist/_01111_ ...

   (T21b, with -skip_pin_swap on the setup repairs)
   trace: after end_incremental: 73 changed in all, 0 new
   fpr: 0 nets outside the touched ones changed their wires before the route:

The trials ran from 21:15 to 21:30, T21a on cores 8 to 11 and T21b on cores 12 to 14, with the generator's
copies of cbeb65c's ``flow/eco.tcl``; two earlier copies written by hand had given the same lines. Without pin
swaps the repair touched 73 nets, against 102, since no swap stayed either; T21b is a probe, not a repair
that the flow would run. The eight nets are those that the ECO itself finds in that round of release_1_1_b. Each loses its whole wire in
``global_route -end_incremental``, and each ends on an input of a commutative pair of one gate that the round
left as it found it: A and B of ``_07128_`` and of ``_07200_``, A1 and A2 of ``_07444_``, A and C of
``_07217_``. Without pin swaps none changes. So they are the nets of pin swaps that repair_timing tried and
undid: the incremental global router marks the nets of a swapped gate for rerouting, undoing the swap does not
clear the mark, and at the end of the incremental route it reroutes them and drops their detailed wires. The
ECO's check before the route finds them and routes them with the touched nets, as it did in every round.

Without the override (T22)
--------------------------

The ECO answers repair_timing's question whether the design is routed with no for the length of its repair,
so that the nets it changes are estimated from placement. *Trial T22* asked whether OpenROAD 26Q2 now serves
a repair on a routed database without that: two copies of ``flow/eco.tcl`` that ``scripts/flow/eco_trace.py``
writes, one as the ECO runs (T22a) and one with ``--routed-source`` (T22b), which leaves out the override and
the placement source, ran on release_1_1's routed base (``base/6_final.odb``) with sign-off's parasitics of it
(``signoff/eco_input``) and release 1.2's margins (0.11 ns setup, 0.06 ns hold), T22a on cores 12 to 14 and
T22b on cores 8 to 11, from 02:12 to 02:25.

.. code-block:: text

   T22b (routed source)
   fpr: ECO timing before repair: worst slack max -0.26, min -0.02, tns max -15.64
   [WARNING EST-0027] no estimated parasitics. Using wire load models.   (4 times, from the slew repair on)
   RSZ: 237 resized, 156 buffers in 191 nets (slew); 169 + 20 resized, 95 + 24 pin swaps (setup);
        42 hold buffers
   fpr: ECO timing after repair, the repair's parasitics: worst slack max +0.02, min +0.06, tns 0.00
   trace: after end_incremental: 1878 changed in all, 14 new

   T22a (as the ECO runs)
   no EST-0027
   RSZ: 238 resized, 157 buffers in 190 nets (slew); 163 + 5 resized, 52 + 7 pin swaps (setup);
        42 hold buffers
   trace: after end_incremental: 1793 changed in all, 83 new

With the routed source, repair_timing still estimates each net it changes by a wire load model, that is with
no wire, as the ECO's comment records for trial F's database; it read its own result as met, and it took
twice as many pin swaps, whose new nets it reads without their wire. Both copies stopped after the incremental
global route and wrote no database. *T22c* then ran the whole round without the override
(``eco_trace.py --routed-source --untraced``, cores 4 to 7, 04:15 to 05:16) on the same input: after its route
the ECO's own extraction, at sign-off's scale, read

.. code-block:: text

   fpr: ECO changed 685 cells and 1864 nets
   fpr: ECO timing after repair: worst slack max -0.08, min +0.06, tns max -0.21

so the repair's own +0.02 ns was 0.10 ns above what the routed result gave. The specification keeps the
override, with this trial as its reason. In both copies nets outside the touched ones
lost their wires in the incremental route (14 and 83), as in T21; they were not traced further here.

Release 1.2's round (T23)
-------------------------

*Trial T23* traced the nets that lose their wires before the ECO's route in the one round of release 1.2's run
(run14: its routed base ``base/6_final.odb`` and sign-off's parasitics of it, ``signoff/eco_input``), with
copies of 8ecaea3's ``flow/eco.tcl`` from ``scripts/flow/eco_trace.py``, T23a as the ECO runs (cores 0 to 3)
and T23b with ``--skip-pin-swap`` (cores 4 to 7), 05:21 to 05:35.

.. code-block:: text

   T23a: trace: after end_incremental: 823 changed in all, 8 new
         the same 8 nets as the round itself reported, each with its whole wire lost, all in g_lane[2]:
         _01755_ and _01842_ on B and A of _08310_, _01838_ and _01840_ on A and B of _08308_,
         _01847_ and _01899_ on B and A of _08386_, _01964_ and _01906_ on B and A of _08477_
   T23b: trace: after end_incremental: 786 changed in all, 4 new
         _01843_, _01844_, _01845_ on A1, A2 and B1 of _08313_, and _01846_, the net that _08313_ drives

In T23a the eight nets sit in pairs on the commutative inputs of four gates, as in T21: the nets of pin swaps
that repair_timing tried and undid. Without pin swaps (T23b) those eight keep their wires, and four others
lose theirs: every net of one gate, ``_08313_``. That the gate was resized and the size undone is read from the
pins alone, not from the repair's log. In both cases the ECO's check before its route finds the nets and routes
them with the touched ones, as the round did.

Not checked
-----------

* T21 traced release_1_1_b's second round and T23 release 1.2's round; release_1_1's first round's 27 such
  nets (all in ``g_lane[3]``'s first ten named) were not traced, and that the mark comes from an undone move
  is read from the incremental router's behaviour in these trials, not from its source.
* T22c measured the round without the override on release 1.1's base only, by the ECO's own extraction
  after its route, which equalled sign-off's on T19's database (T20); sign-off did not run on it.
* T20 checked the scaled estimate on one round's result; the rounds before it still read the nominal one in
  every record up to release_1_1.
