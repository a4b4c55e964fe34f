Release 1.2 (release_1_2)
=========================

``make signoff SIGNOFF_FLAGS=--record FPR_CPUS=0-7`` in a fresh clone of b0fff4f with an empty build folder, on
cores 0 to 7, from 01:10. The RTL is release_1_2_b's, with the five port mends; synthesis and ``3_place.odb``
have the same MD5 as release_1_2_c's. The run was stopped twice after its global-route stage and the clone
brought forward, each time to a commit that changes only ``flow/route_repair.tcl`` and the specification:

* at 02:43, to b02fcbd: trial T27 (below) had shown that the balance kept a step that ended branch tap
  ``clk_tap_a_east_far_14``'s tree at 2.861 ns against a target of 2.669 ns, which would have set the
  insertion delay near its limit;
* at 03:11, to e3dba1e: in T27 lane 0's macro clock lead fell from 0.373 ns at global route to under
  0.29 ns on the routed base, with no delay cell left for the ECO to step, so the global-route window became
  0.42 to 0.6 ns.

Each time ``make signoff`` kept synthesis, floorplan, placement and the clock tree stage by their hashes and
redid global route and everything after it. The last pass ran from 03:11 to 06:07 and gave SIGNOFF PASS with
every own check passing. runs/signoff.csv from it was committed at ebf84c2, and ``signoff run --release`` ran at
that commit in the same clone.

Changes since release_1_2_c
---------------------------

* Clock tree stage: a tree within 0.05 ns of the latest gets no balancing cell. Lanes 2 and 3, the latest
  trees, had each been given one (0.14 ns), which set the global-route balance's target at 2.794 ns and the
  insertion delay at 2.756 ns.
* Global-route balance: a step that leaves a tree more than 0.05 ns over the target is taken back.
* Global-route macro clock window 0.42 to 0.6 ns (was 0.35 to 0.55).
* ECO: after repair_design, each logic gate whose output slew on sign-off's parasitics is still over 0.72 ns
  gets an ``sg13g2_buf_4`` beside it. repair_design had left the net ``_268_`` to ``_271_`` at 0.843 ns in
  both of release_1_2_c's rounds.
* ``make signoff``, the views and the own checks read the ECO's second round.

Stages
------

.. code-block:: text

   synthesis          1_2_yosys.v MD5 d9810a788c7b (release_1_2_c's)
   placement          after repair -0.14 ns, TNS -2.41; placed utilization 55.8% (3_place.odb as release_1_2_c's)
   clock tree         latest tree lane 3's gated tree at 2.485 ns; lanes 2 and 3 without a cell, lanes 0, 1, 4
                      and 5 with 2, 2, 4 and 4; after repair -0.09 / +0.09 ns, TNS -0.10; 4_cts.odb 664085b2e600
   global route       balance target 2.669 ns (release_1_2_c: 2.794); 24 of 31 clk trees within 0.05 ns of it,
                      means 2.550 to 2.733 ns after the last global route, tap far_14 2.520 ns (-0.139);
                      macro leads 0.461 to 0.585 ns (lane 0's driver moved up to the trunk net clk_trunk_a);
                      after repair and balance -0.24 / -0.02 ns, TNS -6.61
   route stage        "router markers left: 0 on held nets alone, 0 others"; 18 min 45 s
   routed base        sign-off's parasitics, as the ECO read them: -0.22 / -0.08 ns, TNS -3.26
   ECO round 1        slew: 178 violations (20% margin), 88 resized, 85 buffers in 97 nets, then 7 drivers
                      over 0.72 ns buffered (worst u_ref_dist/_09624_ at 0.939 ns); macro leads 0.386 to
                      0.524 ns, no step; setup: 30 resized, 28 pin swaps; 27 hold buffers; 239 cells and
                      660 nets changed; own extraction after the route +0.04 / +0.06 ns; spacing step 0 nets
   ECO round 2        0 drivers over 0.72 ns; leads 0.387 to 0.524 ns, no step; 22 cells and 67 nets
                      changed; own extraction after the route +0.07 / +0.06 ns; spacing step 0 nets
   eco2/6_final.odb   5b0e70d0cc06

Sign-off
--------

.. code-block:: text

   PASS  design, size, bench, structure, equiv, coverage, crossings, mutants, gatesim, grid, antenna,
         placement, power, macros, rtl, electrical (37 of 37), parasitics, slack (60 of 60), corners, ir,
         exceptions, constrained (33 of 33), clocks, sdc (43 of 43), routing, lvs, drc, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=76.319 period_ns=7.3 setup_slack_ns=0.072781 hold_slack_ns=0.060964
            timed_endpoints=1.0548e+05 exceptions=10 excepted_endpoints=12256
   SIGNOFF PASS gienah_fpr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.073 ns at func slow aged and hold +0.061 ns. The slew of every net is under 0.8 ns. Total wire
5,360,650 um, cell area 1,636,610 um2.

``signoff run signoff/gienah_fpr.toml --release --out build/signoff/release`` ran afterwards in the same clone,
at ebf84c2, on cores 0 to 7 (06:50 to 07:15):

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gienah_fpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report gives ``release: true``. The tag release-1.2 marks ebf84c2.

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 1405/1406 flops on the clk chains, 474 on    PASS
                      the apb_pclk chain
reset state           RTL and netlist                                        PASS
clock slew            worst 0.234 ns (limit 0.4), at lane 0's macro clock    PASS
clock skew            0.313 ns on clk at slow aged, 0.296 fresh, 0.195       PASS
                      fast; insertion 2.606 ns at slow aged with the late
                      derates (limit 2.7), at u_pix_out ``rows_sent[0]``;
                      macro leads 0.368 to 0.498 ns at slow aged
trunk rule            578 nets, 4,893 segments, 6,656 patches, 0 off rule,   PASS
                      0 under double spacing
TopMetal2 spacing     0 TopMetal2 shapes                                     PASS
placed layout         every item                                             PASS
===================== ====================================================== ==========

======================= ============== ============== ==============
figure                  release_1_2_c  release_1_2    limit
======================= ============== ============== ==============
setup, func slow aged   -0.011 ns      +0.073 ns      0
hold                    +0.056 ns      +0.061 ns      0
worst data slew         0.843 ns       under 0.8 ns   0.8 ns
clock insertion         2.756 ns       2.606 ns       2.7 ns
clock skew              0.330 ns       0.313 ns       0.6 ns
macro leads             0.351-0.511 ns 0.368-0.498 ns 0.3 to 0.6 ns
trunk, off rule         0              0              0
ECO cells (rounds)      242 (1)        239 + 22 (2)   none
======================= ============== ============== ==============

Views
-----

``make views FPR_VIEWS_AFTER= FPR_CPUS=8-14 FPR_VIEW_THREADS=4`` and ``make views-check`` ran in the same clone on
the second round's database while ``--release`` ran on cores 0 to 7 (06:48 to 07:02). A first attempt at 05:29
stopped at once, because the round's GDS was not yet written. The read-back:

.. code-block:: text

   insertion clk      min 1.857 ns  max 2.585 ns       (slow aged model)
   insertion clk      min 1.741 ns  max 2.420 ns       (slow fresh model)
   insertion clk      min 0.794 ns  max 1.101 ns       (fast fresh model)
   slow_aged   mean arrival clk 2.310 ns, apb_pclk 0.915 ns, worst slack max 0.073, min 0.115
   fast_fresh  mean arrival clk 1.012 ns, apb_pclk 0.399 ns, worst slack max 1.738, min 0.104
   PASS trunk report: 578 trunk nets (560 on clk), 4893 segments, 0 pin access, 6656 patches, 0 off rule
   labels: 348 of 348 LEF pins matched; TopMetal2: 0 shapes
   views-check: PASS

Trial T27
---------

T27 ran ``make signoff FPR_CPUS=8-14`` in a clone of b0fff4f whose build folder held release_1_2_c's stages up
to placement (not a clean run), from the clock tree stage on, alongside the run above. Its global-route balance
kept the step that ended tap far_14 at 2.861 ns, and lane 0's macro lead was 0.373 ns there. Its first ECO round
read the lead under 0.3 ns, stepped lane 0's last delay cell down, and so rerouted that chain's nets. Its
sign-off passed every check but the record comparison with release 1.1's runs/signoff.csv (setup +0.069 ns,
hold +0.061 ns), and every own check passed: insertion 2.676 ns, 0.024 ns under the limit, at lane 3's
``host_addr_q[1]`` on tap far_14's tree, skew 0.380 ns, leads 0.351 to 0.580 ns (lane 0 after the step), and
the trunk rule at 0 off rule. The two global-route changes above come from it. The new ECO pass buffered 6
drivers there (worst 0.910 ns) and left no slew miss.

Not run or not checked
----------------------

* The two stopped global-route passes of this run were not carried further; their logs were read for the
  balance target (2.669 ns in both) and lane 0's lead.
* The kit's extra DRC rules were not run, as in every release run of this block.
* Release 1.2's targets in the specification (Release targets) are measured in the README's table.
