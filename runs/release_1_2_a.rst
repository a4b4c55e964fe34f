Release 1.2, first clean run (release_1_2_a)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` with ``FPR_CPUS=8-14``, from a fresh clone of commit 8ecaea3 with an
empty build folder, eight threads on the seven cores 8 to 14, from 02:47 to 06:07. It is the first run of
release 1.2's flow: every estimate reads ``flow/parasitics_rc.tcl`` (runs/correlation.rst), the clock-tree and
global-route stages repair to 0.15 ns of setup and 0.10 ns of hold, the global-route stage repairs every violating
endpoint and mends slew and capacitance 10% below their limits, every register of a unit joins one clock tap,
and one ECO round ends the flow (0.11 ns setup and 0.06 ns hold). It is **not a release**: sign-off failed one
check, the clock-pin slew at the typical corner, on one pin.

A run of the same flow without the tap change (calibrated_b, 1825c94 with 10e14c2's margin fix, cores 0 to 7
from 02:47) reached the global-route estimate at -0.22 ns and was stopped there, before its detailed route,
since it missed the convergence target by more than this run (-0.09 ns). Its first attempt (calibrated_a, at
1825c94) had stopped at the floorplan check, with 56.1% placed utilization against 56%: ORFS's SLEW_MARGIN
and CAP_MARGIN, set for the global-route repair, had reached the placement stage's repair_design too
(10e14c2 keeps them to the global-route stage).

Stages
------

.. code-block:: text

   synthesis          1_2_yosys.v MD5 d1e05b7a3a96, as release 1.1's
   placement          3_4 area 2,025,791 um2 (release 1.1: 2,027,572); placed utilization 55.8%
   clock tree         8 taps, clk_tap_middle removed (no unit chose it); u_ref_dist's 937 registers on
                      clk_tap_a_spine, u_pix_out's 998 on clk_tap_a_east; latest tree 2.153 ns at the estimate
   global route       overflow 0; area 2,164,765 um2
   trunk first        467 trunk nets routed first on Metal4 and Metal5
   route stage        0 violations after 8 iterations, 22 min; "router markers left: 0 on held nets alone,
                      0 others"; total wire 5,211,949 um
   ECO round          before: worst slack max -0.05 / min -0.02, tns -0.08 (sign-off's parasitics of the base)
                      slew: 286 violations (20% margin), 164 resized, 121 repeaters in 133 nets
                      setup: 41 endpoints under 0.11 ns, 2 resized, 22 pin swaps, not all repaired
                      hold: 10 hold buffers; 0 hold delay cells stepped down
                      297 cells and 815 nets changed, 8 more nets lost their wires before the route (traced,
                      run eco_estimate T23); 42 diodes; 304 markers on held nets alone, 0 others
                      after the route, the ECO's own extraction at sign-off's scale: max +0.07, min +0.03
                      spacing step: 0 signal nets closer than twice the spacing

   base/4_cts.odb     45e106f377a9
   base/5_1_grt.odb   25406379b101
   base/5_route.odb   9f9d58e10073
   eco/6_final.odb    f8e7f96ba3a1

Stage estimates beside sign-off (setup at slow aged, worst slack and TNS; hold over both corners), each read by
the flow in its own session with ``flow/sdc/flow.sdc``:

=============================== ========================== ==========================
stage                           release 1.1 (release_1_1)  release_1_2_a
=============================== ========================== ==========================
placement, after repair         -0.38 ns, TNS -15.88       -0.33 ns, TNS -11.32
clock tree, after repair        -0.07 / +0.03 ns           -0.11 / +0.09 ns
global route, after repair      -0.74 / -0.01 ns           -0.09 / +0.05 ns
                                TNS -280.77                TNS -0.43
routed base, sign-off's         -0.26 / -0.02 ns           -0.05 / -0.02 ns
parasitics                      TNS -15.64                 TNS -0.08
ECO rounds, own estimate after  +0.08 / +0.02 ns (nominal  +0.07 / +0.03 ns (at
the route                       capacitance), each round   sign-off's scale)
sign-off, final                 +0.030 / +0.028 ns         +0.068 / +0.046 ns
=============================== ========================== ==========================

Sign-off
--------

.. code-block:: text

   FAIL  clocks       28 of 32 items passed
           fail slew/func/typ_1p20V_25C: 416.38 ps (at most 150), u_pix_out/ev_fill$_SDFF_PN0_/CLK; 1 of 10279 pins over
           (the same pin in func_fresh, shift and shift_fresh)
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF FAIL gienah_fpr (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt,
   levels, faults, record

Every other check passed: design, size, bench, structure, placement, equivalence, coverage, antenna, mutants,
gate-level simulation, crossings, parasitics, electrical, grid, power, slack, corners, RTL, macros, exceptions,
constraints, SDC, routing, IR, DRC, LVS and goals.

``ev_fill`` is a register of ``u_pix_out`` at (1275, 1134) um, 1,560 um from the tap that its unit joined
(``clk_tap_a_east``). The tree builder hung it straight on a branch net of that tap's tree
(``clknet_5_26__leaf_clk_tap_a_east_regs``, driven from (2351, 662) um, with four leaf buffers and a dummy load
on it). Before the change every register joined its nearest tap. A placement estimate of the clock tree stage's
database at the typical corner reads that pin at 0.584 ns, the next (``u_ref_dist/row_end_mark``) at 0.197 ns
and the third at 0.139 ns. Trial T24 (below) keeps a register on its unit's tap only within 800 um of it.

=========================== ============ ============ ============ ============
worst slack (ns)            func         func_fresh   shift        shift_fresh
=========================== ============ ============ ============ ============
setup, slow                 +0.068       +0.535       +0.933       +1.322
hold, slow                  +0.111       +0.164       +0.111       +0.164
hold, typical               +0.074       +0.107       +0.074       +0.107
hold, fast                  +0.046       +0.069       +0.046       +0.069
=========================== ============ ============ ============ ============

The worst setup path runs from ``g_lane[5].u_lane/lane_pix_valid`` to ``u_pix_out/fifo_data_q[3][56]``, from
a lane into the pixel output; the worst hold is ``g_lane[0].u_lane/u_ram/addr_q[2]`` into its SRAM's address
at the fast corner.

Targets of release 1.2
----------------------

=================================================== ==================== ======================================
target                                              release_1_2_a        verdict
=================================================== ==================== ======================================
setup at sign-off, func slow aged, at least +0.10   +0.068 ns            missed
hold at sign-off, every mode and corner, +0.05      +0.046 ns (fast)     missed by 4 ps
global-route estimate's worst within 0.10 of        -0.090 against       met (-0.042 ns)
sign-off on the routed base                         -0.047 ns
placement estimate on the routed base, worst        +0.001 against       met (+0.049 ns)
                                                    -0.047 ns
200 worst endpoints within 0.10 ns each             89 (global route),   missed
                                                    87 (placement)
global-route estimate at least -0.05 ns, hold met,  -0.09 ns, hold       missed (setup, and slew at the
no transition misses                                +0.05 ns             estimate, below)
routed base within 0.10 ns of the final result      -0.047 against       missed (0.115 ns apart)
                                                    +0.068 ns
one ECO round of under 100 changed cells            one round, 297       missed
=================================================== ==================== ======================================

The figures of the correlation rows come from runs/correlation_release_1_2.rst (the probe's stages on this
run's databases, func slow aged with the slow corner alone). At the global-route estimate of the stage's database,
re-routed in the probe's session, 16 pins exceeded the 0.8 ns transition limit (up to 1.00 ns on top-level
gates such as ``_359_`` and on an antenna diode's net), which the stage's repair_design had not seen: its
antenna repair came after it. The ECO's 297 cells are mostly its slew repair (285 of them), which aims 20%
below the limit where the global-route stage aims 10% below.

Own checks
----------

===================== ====================================================== ==========
check                 result                                                 verdict
===================== ====================================================== ==========
scan shift            8 chains, 10,279 flops on the chains                   PASS
reset state           RTL and netlist, 15 reads, 0 unknown                   PASS
clock slew            5 clock pins over 0.4 ns at slow in every mode, worst  FAIL
                      0.487 ns at ``u_pix_out/ev_fill``, the others the
                      inputs of leaf buffers on the same branch net
clock skew            0.605 ns on clk at slow aged (limit 0.6 ns), from      FAIL
                      ``g_lane[5]``'s ``u_ram/dout_q[20]`` at 1.663 ns to
                      ``g_lane[3]``'s ``host_addr_q[0]`` at 2.267 ns
insertion             2.380 ns at slow aged with the late derates (limit     PASS
                      2.7 ns)
macro clock leads     0.407 to 0.454 ns at slow aged (window 0.3 to 0.6 ns)  PASS
trunk rule            467 nets, 4458 segments (0 pin access), 10055 vias,    PASS
                      5955 patches; 0 off rule, 0 closer than twice the
                      spacing
TopMetal2 spacing     0 TopMetal2 shapes                                     PASS
placed layout         utilization 55.8%, no row across a macro               PASS
===================== ====================================================== ==========

``make signoff`` ended with ``own-checks: FAIL check-clock-slew check-clock-skew`` and a non-zero exit. Both
clock fails come from the tap change of 8ecaea3: the branch net that carries ``ev_fill`` gives the slew, and
the per-unit tap trees spread the arrivals (release 1.1: skew 0.294 ns, insertion 2.120 ns).

Trial T24 (clock tree and global route)
---------------------------------------

HEAD keeps a register on its unit's tap only within 800 um of it (``FPR_UNIT_TAP_REACH``). T24 ran the clock
tree stage (``do-cts``) of that flow on this run's ``3_place.odb``, in a scratch copy of its build folder, on
cores 0 to 7 from 05:58: 227 of u_pix_out's 998 registers and 42 of u_ref_dist's 937 went to their nearest
taps, and nine taps stayed in use.

A placement estimate of each clock tree stage's database at the typical corner, with the SDC of func, reads
the register clock pins (a proxy: sign-off reads the routed tree):

.. code-block:: text

   release_1_2_a 4_cts.odb   0.584 ns u_pix_out/ev_fill, 0.197 ns u_ref_dist/row_end_mark, 0.139 ns next
   T24 4_cts.odb             0.114 ns u_disp_track/u_sync_vsync/stage_q[2], 0.100 ns next

   T24 clock tree stage: worst slack max -0.24 / min +0.08, tns -1.25 (release_1_2_a: -0.11 / +0.09, -0.11);
   latest tap tree 2.103 ns at the estimate (release_1_2_a 2.153 ns)

The own clock skew check on the same two databases, with its tables written from a placement estimate at the
kit's platform values (``clock_tables.py --parasitics placement``, which reads the clock 0.43 ns late on
release 1.1's routed base, runs/correlation.rst), so as a comparison between the two only:

.. code-block:: text

   release_1_2_a 4_cts.odb   skew 1.164 ns, insertion 3.115 ns (routed and extracted: 0.605 and 2.380 ns)
   T24 4_cts.odb             skew 0.645 ns, insertion 2.670 ns

T24 then ran the global-route stage (``do-5_1_grt``, 06:31 to 06:50, without the trunk-first step):

.. code-block:: text

   T24 global route, before its repair: worst slack max -0.38 / min -0.01, tns -10.82
                     after its repair:  worst slack max -0.25 / min +0.03, tns -1.72
                     macro leads 0.445 to 0.508 ns after the last global route
   (release_1_2_a: -0.20 / -0.02, -5.46 before; -0.09 / +0.05, -0.43 after; calibrated_b, no tap change:
   -0.22 / +0.07, -0.76 after)

So the reach takes the long branch net away at the estimate and narrows the skew, but it gives back the setup
that the taps by unit had gained: at global route T24 reads -0.25 ns, near calibrated_b's -0.22 ns and 0.16 ns
below release_1_2_a's. The gain of 8ecaea3 came with the far registers on their unit's tap, whose long clock
wires the tree builder then left unbuffered. Whether sign-off's 150 ps and the own checks' skew limit pass with
the reach was not measured, since T24 did not route.

Views
-----

``make views FPR_VIEWS_AFTER= FPR_CPUS=0-7`` and ``make
views-check`` ran in the same clone on the ECO round's database (05:44 to 05:57) and passed, the trunk report
read back among them:

.. code-block:: text

   PASS trunk report: 467 trunk nets (451 on clk), 4458 segments, 0 pin access, 5955 patches, 10055 vias
        (as stated), 0 off rule; every trunk net is in the netlist
   insertion clk      min 1.404 ns  max 2.249 ns       (slow aged model)
   insertion clk      min 1.314 ns  max 2.119 ns       (slow fresh model)
   insertion clk      min 0.581 ns  max 1.069 ns       (fast fresh model)
   mean arrival clk   1.875 ns (flat, func, slow SPEF); worst slack max 0.068, min 0.111
   labels: 348 of 348 LEF pins matched, 348 labels in the GDS
   views-check: PASS

These views are not hand-off views, since the run is no release; the integration notes stay on release 1.1's.
