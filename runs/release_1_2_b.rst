Port mends, first layout (release_1_2_b)
========================================

``make signoff SIGNOFF_FLAGS=--record FPR_CPUS=0-7`` from a fresh clone of commit 8c3427d with an empty build
folder, eight threads on cores 0 to 7, from 21:43 to 00:44. It is the first layout of the RTL with the five port
mends (beat window, row timeout, held lock, per-row ADAPT and STEP, eight-lane gather) and of the constraints that
leave ``scan_en`` free in shift and shift_fresh, on HEAD's flow with branch taps for far registers (ff802e6). It is
**not a release**: sign-off failed on constraints in the shift modes, and the own checks on clock skew and the
trunk rule.

Stages
------

.. code-block:: text

   synthesis          87,845 cells (release 1.1: 87,998); 1_2_yosys.v MD5 d9810a788c7b
   placement          after repair -0.14 ns, TNS -2.41; area 2,027,568 um2, placed utilization 55.8%
   clock tree         8 taps (clk_tap_middle removed), 17 branch taps, 33 tree roots over 3,867 sinks;
                      after repair -0.21 / +0.09 ns, TNS -3.70; area 2,125,498 um2
   global route       before repair -0.31 / -0.03 ns, TNS -19.90; after repair and antenna repair
                      -0.31 / -0.14 ns, TNS -14.44; overflow 0; area 2,183,055 um2
   route stage        "router markers left: 0 on held nets alone, 0 others"; 17.6 min
   routed base        sign-off's parasitics, as the ECO read them: -0.26 / -0.26 ns, TNS -6.88
   ECO round          slew: 186 violations (20% margin), 93 resized, 81 buffers in 97 nets
                      lane 0's macro clock stepped once (lead 0.507 ns); the other leads 0.40 to 0.53 ns
                      setup: 226 endpoints under the margin, 127 resized, 38 pin swaps, not all repaired
                      hold: 4 hold buffers
                      359 cells and 906 nets changed, 72 more nets lost their wires before the route;
                      34 + 19 diodes; 323 markers on held nets alone, 0 others; spacing step 0 nets
                      after the route, the ECO's own extraction: max +0.03, min +0.06
   eco/6_final.odb    d4c3719d73ec
   flow total         6,115 s to the routed base

Sign-off
--------

The first sign-off, at 8c3427d, failed the bench and every check that runs it, since that commit's bench sent beat
0 at the edge that samples the strobe (an extra beat by the mended rule), and failed two constraint findings in
the shift modes:

.. code-block:: text

   FAIL  crossings    12 of 14 items passed
           fail unlisted/shift: 2797 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to
           u_rst_apb.stage_q[0] (apb_pclk), ...
   FAIL  slack        54 of 60 items passed
           fail setup/shift/slow_1p08V_125C: -20.043 ns (at least 0), scan_en to
           u_apb_regs/weight_hold_q[36]$_DFFE_PP_/SCE; 475 of 31410 endpoints miss

With ``scan_en`` free, the reset ports reach every register through the test-mode bypass in shift (a crossing
entry of scheme other for the shift modes now lists them), and ``scan_en``, timed against ``clk``, reached the
``apb_pclk`` chain through the 7.3 ns crossing bound. The same clone was then brought to 7a0f0c2 (bench of
282674a, the crossing entry, and a 39.78 ns bound from ``scan_en`` into ``apb_pclk``), which changes no file that
the flow reads, and ``signoff run ... --record`` ran on the same databases (03:34 to 03:56):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    15 of 15 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  sdc          41 of 43 items passed
           fail limits/shift: set_max_delay: 39.78 (at most 7.3)
           fail limits/shift_fresh: set_max_delay: 39.78 (at most 7.3)
   SIGNOFF FAIL gienah_fpr (not signed off): 27 passed; failed: sdc

The limits allow no bound above 7.3 ns. A second formulation, an input delay of ``scan_en`` against ``apb_pclk``
too with the launch against one clock into the other clock's registers cut by false paths, was judged in a
partial run (sdc, constrained, exceptions, slack): slack and sdc passed, and constrained failed, since the cut
leaves those crossings without a bound:

.. code-block:: text

   FAIL  constrained  31 of 33 items passed
           fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb_regs/apb_prdata[0]$_SDFF_PN0_/SCE,
           ... and 473 more; apb_pclk to clk: no bound on the paths to g_lane[0].u_lane/add_a_q[0]$_DFFE_PP_/SCE ...

So with one ``scan_en`` port for both shift clocks, timed against ``clk``, the 20 ns budget into the
``apb_pclk`` chain cannot be stated within the limits' 7.3 ns crossing bound. HEAD keeps the 39.78 ns bound of
7a0f0c2, on which the sign-off above ran, and the item is open.

=========================== ============ ============ ============ ============
worst slack (ns), 7a0f0c2   func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 +0.026       +0.498       +1.090       +1.462
hold, slow                  +0.112       +0.195       +0.112       +0.195
hold, typical               +0.098       +0.131       +0.098       +0.131
hold, fast                  +0.060       +0.083       +0.060       +0.083
=========================== ============ ============ ============ ============

The worst setup path runs from ``u_ref_dist/g_buffer.slot_read_q`` to ``u_ref_dist/word_start_count[1]``, the
path that trial T25 found into a far register of u_ref_dist on an early branch. The worst shift setup paths now
start at ``rst_n`` (the test-mode bypass). Power on the workload: 76.61 mW; total wire 5,369,400 um.

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 10,311 flops on the chains                   PASS
reset state           RTL and netlist                                        PASS
clock slew            every clock pin at or under 0.4 ns                     PASS
clock skew            0.788 ns on clk at slow aged (limit 0.6 ns), from      FAIL
                      ``g_lane[5]``'s ``cur_ref_q[19]`` to u_ref_dist's
                      ``g_buffer.ref_q[4][36]``; 0.743 ns fresh
macro clock leads     0.384 to 0.502 ns at slow aged (window 0.3 to 0.6)     PASS
trunk rule            569 nets, 4848 segments; 2 off rule, both on Metal2    FAIL
                      (2.94 and 1.68 um) on the nets between lane 0's
                      macro clock delay cells
TopMetal2 spacing     0 TopMetal2 shapes                                     PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

The skew comes from the branch-tap tree: the lanes' gated trees reach their registers at means of 1.86 to 2.39 ns
at slow aged, while the ungated taps were balanced to the latest gated tree (2.67 ns at the global-route
estimate), so the spread between an early lane and u_ref_dist's late branch exceeds the limit. The two trunk
segments come from the ECO's macro-lead step: it changed a delay cell of lane 0's macro clock, and the ECO routes
the freed nets of that cell like signal nets, without the trunk's climb to Metal4. Both need a flow change and a
new run: the first at the clock tree stage, the second in the ECO's route.

Views
-----

``make views FPR_VIEWS_AFTER=`` and ``make views-check`` ran in the clone on the ECO's database: every model,
mode and the GDS read back (PASS), and the trunk report failed with the same 2 segments off rule. They are no
hand-off views.
