Channel heights for six lanes
=============================

The run groute_base found a third of lane 2 and most of lane 3 placed in channel B, across the middle macro
stack from their macros, and their nets routed over the macros on Metal5 (-2.29 ns at global route). At six
lanes, channel A is faced by four macros and channel B by two, while both channels were 390 um high.

The floorplan now takes one height for each channel (``FPR_CHANNEL_A_HEIGHT`` and ``FPR_CHANNEL_B_HEIGHT``),
560 um for channel A and 300 um for channel B, with the empty top macro row above channel B still free for
logic. The stack then fills the core's height, with the lower macros on its south edge. This run used the
flow of commit d8d94c8, in a clone with its own build folder, from synthesis to the GDS.

Placement
---------

============ ============ ============ ============ ============ ============ ============
lane         placed in A  across (B)   placed in A  across (B)   stack band   stack band
             groute_base  groute_base  chan_trial   chan_trial   groute_base  chan_trial
============ ============ ============ ============ ============ ============ ============
2            5,948        3,173        11,253       5            2,039        30
3            1,225        8,018        9,164        81           1,945        2,004
============ ============ ============ ============ ============ ============ ============

Lane 3's cells in the stack band lie in the spine beside the stack, not across it. Every other lane stays in
its channel. After setup repair, string removal and the second repair, placed WNS is -0.07 ns (TNS -0.51 ns)
against -0.14 ns in place_fix.

Clock tree and global route
---------------------------

The tree came out with WNS -1.28 ns and TNS -1.70 ns after its repair. The worst path then passed 40
single-fanout repair buffers in a row (5.8 ns), left by the tree stage's repair. The hook ahead of global
routing now removes the inner buffers of such strings and sizes gates again (WNS 0.00 ns there). A first
attempt did this in the hook after global routing, and the router crashed in ``GlobalRouter::removeNet``.

.. code-block:: text

   fpr: 65 buffers inside repair buffer strings
   worst slack max 0.00
   Total          2259607        729676           32.29%             0 /  0 /  0
   worst slack max -0.81
   [INFO RSZ-0032] Inserted 312 hold buffers.
   worst slack max -0.48
   worst slack min 0.05
   tns max -104.80

============================ =============== ===============
figure                       groute_base     chan_trial
============================ =============== ===============
capacity used                35.8%           32.3%
overflow                     0               0
WNS before repair            -2.37 ns        -0.81 ns
WNS / TNS after repair       -2.29 / -196 ns -0.48 / -105 ns
hold after repair            -0.04 ns        +0.05 ns
hold buffers                 746             312
============================ =============== ===============

``congestion_chan.png`` is its congestion map (3 full cells, none over). Three macro clocks came out of the
tree outside their early-tap window (lanes 1, 3 and 5 at 0.26, 0.15 and 0.10 ns), because the east taps carry
the balancing delay cells and the fallback takes the net just above the tap, which is still behind them.

Detailed route
--------------

The router cleared its markers in eight passes (26,990 down to 0). Two rounds of antenna repair put in 45
and 3 diodes, with four passes each after them, 42 minutes in all, and fill followed. The flow's final
report at slow aged, with the kit's RC:

.. code-block:: text

   wns max -0.19
   tns max -2.59
   max slew violation count 295
   max fanout violation count 20
   setup violation count 47
   hold violation count 1
   Design area 2097444 um^2 58% utilization.

=============================== ============= =============
figure (flow's final report)    route_base    chan_trial
=============================== ============= =============
setup WNS / TNS                 -1.13 / -112  -0.19 / -2.6
setup / hold violations         461 / 104     47 / 1
slew / fanout violations        597 / 10      295 / 20
cell and macro area             2,122,082 um2 2,097,444 um2
router markers, antennas        0, 0          0, 0
=============================== ============= =============

Sign-off's timing checks (``--only parasitics,corners,slack,electrical,clocks``) on this database:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.52221 ns (at least 0), g_lane[3].u_lane/upd_pa_sum_q[3]$_DFF_P_/Q to
        g_lane[3].u_lane/u_ram/din_q[47]$_SDFFE_PN0P_/D; 458 of 19431 endpoints miss, by 62.54 ns in all
   fail setup/func_fresh/slow_1p08V_125C: -0.026945 ns; 1 of 19431 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.32267 ns (at least 0), rst_n to u_apb_regs/apb_prdata[20]$_SDFF_PN0_/D
   fail hold/func/fast_1p32V_m40C: -0.001061 ns; 1 of 19414 endpoints miss
   fail slew/func/slow_1p08V_125C: 638 pins over; worst g_lane[3].u_lane/u_gate/u_icg/GATE 1.292 ns (at most 0.8)
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_clk_tap_a_spine_regs/X 16 (at most 8)
   PASS  corners      18 of 18 items passed, 305 s

Sign-off reads setup 0.33 ns worse than the flow's report, since it takes the extraction rules' maximum RC
(1.12 times the capacitance) at the slow corner. The worst paths are again the lanes' write-back into
``din_q``. The ``clocks`` check of that run had not finished when this record was written. The full sign-off run, the
own checks and the ECO did not run on this database.
