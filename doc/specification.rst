Gienah-FPR specification
========================

Gienah-FPR is the fingerprint readout core of an in-display sensor
controller. It takes raw sample beats from the column AFEs, removes the reset
level by correlated double sampling (CDS), cancels display noise in each
column with a four-tap LMS filter driven by four reference electrodes, and
streams 16-bit pixels to the frame buffer. A display timing tracker and a
scan scheduler keep the row drives inside the panel's blanking. The block is
one flat level, ``gienah_fpr``, on IHP SG13G2 at 137 MHz, qualified for
AEC-Q100 Grade 2.

What is seen at the ports and registers is specified in the interface note
(Gienah-FPR interface). This note gives the structure, the pipeline, the
clocks and resets, the floorplan and the budgets behind them.

Units
-----

============== ============================================ ======== ========
module         function                                     plan     synth
============== ============================================ ======== ========
``afe_if``     beat capture at the south pins, beat and     600      277
               row counting, row command registers
``cds``        reset hold and signal-minus-reset for 12     500      2,020
               slots, folded into the first spine register
``ref_dist``   distribution to the lanes, column buffer     600      7,608
               below eight lanes, pair drop
``lms_lane``   residual, update, weight prefetch and        3,800    8,790
               write-back, with its ``weight_ram``          each     each
``pix_out``    pixel gather, packing, four-word FIFO,       1,200    8,147
               filler words, output register
``disp_track`` synchronizers, line and frame measurement,   800      2,856
               lock, window prediction
``scan_sched`` frame and row sequencing, timeouts, errors   900      516
``apb_regs``   APB4 registers, weight window, crossings,    1,500    3,645
               status snapshot, interrupt
total          at six lanes                                 about    78,137
                                                            37,000
============== ============================================ ======== ========

The synthesized counts are from the run ``place-l6`` (six lanes, hierarchy
kept, before scan and buffering). The placed count is 92,586 cells without
fill or tap cells. Most of the growth over the plan is in the lanes: each
holds about 870 flops (the plan counted 420) for its operand, product,
pending-update and write-back registers, and two 13x16 multipliers that map
to about 1,000 XOR and XNOR cells each, because the library has no full-adder
cell. Below eight lanes the column buffer (two pairs of 156 bits with their
issue state) and the pixel gather add about 13,000 cells. At eight lanes the
pixel gather holds pixels too, so that the lanes of a word may deliver in
different cycles, which adds about 400 flops to the count below.

The size rule sets ``LANES`` (6 to 8) to the value whose placed count comes
nearest 31,000 cells. Synthesis gave 78,890 cells at six lanes, 92,670 at
seven (the column buffer outweighs the saved lane) and 88,763 at eight, so
``LANES`` is 6. The throughput is then 1.5 pixels per cycle.

Data path
---------

A beat carries eight sensor columns and four references at 12 bits. Beats
alternate between reset and signal phase from each row command. The CDS unit
holds the reset beat and registers the 13-bit differences of all twelve slots
on the signal beat, so the subtract costs no extra cycle.

Sensor column ``c`` goes to lane ``c mod LANES``. Each lane has two 13x16
signed multipliers, shared in time. The four residual products of a column
take two cycles and its four update products two more, so at the full rate
(one column every four cycles per lane) both multipliers are busy in every
cycle. Residual products go first because they set the latency. The update
of a column waits for the multiplier cycles of the next window. Its word is
read again only in the next row of the same band, so the delay is harmless.

The product is 13x16 rather than 12x16 because the full 13-bit CDS
difference is kept. Clamping it to 12 bits would lose range for no gain in
area.

Each lane prefetches the weight word of its next column as soon as it starts
the current one, and the word of column 0 when the row opens. The SRAM port
serves the prefetch, the write-back and host accesses, in that order of
priority. At the full rate two of every four cycles are free for the host.

Pipeline and latency
--------------------

Latency is counted from the edge that samples the signal beat at the port to
the edge that completes the transfer of the last word carrying its pixels,
with ``pix_ready`` high. The limit is 12 cycles. At eight lanes:

==== =========================================== ======================
edge stage                                       place
==== =========================================== ======================
0    beat captured                               south edge
1    CDS difference in the spine register        spine, channel rows
2    lane input register                         channel
3, 4 residual products, two per cycle            lane
5    sum, round, subtract, saturate: the pixel   lane
6    word complete in its gather entry           output unit
7    FIFO write                                  output unit
8    output register, ``pix_valid`` high         east edge
9    word 0 transferred
10   word 1 transferred
==== =========================================== ======================

With six or seven lanes one lane can take two columns of a pair, and its
second column starts four cycles after the first. The column buffer adds
waiting too, so below eight lanes the pixel gather writes a word to the FIFO
in the cycle its last pixel arrives, which saves the word-forming stage. On
the paced schedule (interface note, AFE sample beats) the largest latency is
then exactly 12 cycles at six and at seven lanes, with no cycle to spare, as
measured by the bench and by the column buffer unit test.

Clocks
------

========== ============ =========================== ======================
clock      port         period                      modes
========== ============ =========================== ======================
core       ``clk``      7.30 ns                     func, func_fresh
APB        ``apb_pclk`` 25.0 ns, asynchronous       func, func_fresh
scan shift both         40.0 ns                     shift, shift_fresh
========== ============ =========================== ======================

Timing uses 5% on-chip variation, early and late, on cells and nets. The
aged modes (func, shift) add the 7% aging derate to late cell delays on data,
clock and macros alike, for a late cell derate of 1.05 x 1.07 = 1.1235. The
fresh modes (func_fresh, shift_fresh) leave the aging out, so hold is met
both fresh and aged. Setup uncertainty is 0.22 ns and hold 0.05 ns. Maximum
transition is 0.8 ns on data nets and 0.4 ns on clock paths.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, one for each lane and
for the APB register bank. Their test enable is ``scan_en``, so the shift
clock always passes. The functional modes hold ``test_mode`` and ``scan_en`` at
0. Shift and shift_fresh hold ``test_mode`` at 1 and leave ``scan_en`` free, so
its paths to the scan flops and the clock gates are timed there against its
20 ns budget.

Resets
------

Each domain has its own reset, ``rst_n`` for the core and ``apb_presetn`` for
APB, and both reset synchronously. A reset port passes a ``reset_sync`` of two
flops in its own domain, and every register of the domain is cleared from its
output on a clock edge, so a macro, the AFE and the frame buffer always see a
whole operation or none. No flop has an asynchronous reset. Each reset port
also passes a ``reset_sync`` into the other domain. ``test_mode`` bypasses the
synchronizers.

This replaces the plan's asynchronous assertion, which could tear an SRAM
write or a row command when the reset edge came just before a clock edge (see
the design review, C1).

The minimum length of either reset, with both clocks running, is
``8 * T_clk + 4 * T_pclk``, 158.4 ns at the nominal periods. It is the sum of:

* two ``clk`` cycles for the core synchronizer and one clearing edge;
* up to three ``apb_pclk`` cycles for the APB side to see a core reset and
  drop its requests, and one more to register that;
* up to three ``clk`` cycles for the core to see the request low before it
  leaves reset, with two cycles of margin.

What a reset of one domain alone does, and the rule that no port takes a
transfer while its logic is in reset, are in the interface note (Resets).

Crossings
---------

All crossings between ``clk`` and ``apb_pclk`` are four-phase
request/acknowledge handshakes on levels. The request and acknowledge pass
two-stage synchronizers. Each payload is held in a register without reset,
stable from before the request rises until the acknowledge is seen. There
are three: settings from APB to the core, weight accesses (request with
address and data, acknowledge with read data), and the status snapshot from
the core to APB. The display inputs pass three-stage synchronizers. No scan
chain ends on a synchronizer's first stage.

In func and func_fresh every crossing path is bounded by a ``set_max_delay``
of one core period with clock latency ignored, and its hold check is removed.
The handshake makes the data stable for at least two cycles of the receiving
clock before it is sampled, which the bound of 7.3 ns keeps true. In shift and
shift_fresh the tester drives both clock ports with one shift clock, so paths
between the domains have the setup check of the 40 ns period. Capture pulses
one domain at a time, so a path from a register of one domain into the other
has no hold check there; ``scan_en``'s paths into either domain keep theirs.

Memories
--------

There is one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` per lane, 784.48 x 118.78 um,
with every signal pin on Metal2 along one long edge (the south edge as drawn).
``weight_ram`` ties the bit mask to all ones, the BIST inputs inactive and
``A_DLY`` to 1.

The read path binds. Clock-to-DOUT is 5.29 ns at the slow corner with a 0.35
ns clock edge, or 5.94 ns aged. DOUT is captured in flops placed along the pin
edge, with no logic in front:

    7.30 - 5.94 - 0.22 - 0.34 (scan flop setup) = 0.80 ns

plus the macro's early clock tap. The macro's inputs have long hold times
(A_DIN 1.05 ns slow and 0.41 ns fast, A_ADDR 0.85 and 0.34 ns). Each macro's
clock pin is therefore taken from an earlier tap, 0.3 to 0.6 ns ahead of its
lane's registers. This useful skew is checked on its own window, apart from
the register skew, and adds as much to the read margin. Hold repair on the
remaining input pins is budgeted at about 600 delay cells.

The DIN register holds four unsaturated 21-bit weights, and the saturation to
16 bits lies between it and ``A_DIN``. The setup time of ``A_DIN`` is negative
(-0.94 ns at the slow corner), so the saturation costs the write path nothing,
and its delay counts toward the pin's hold time. A host word enters that
register sign-extended, which saturation leaves unchanged.

Budgets at the slow corner, aged
--------------------------------

================= ==========================================================
path              budget
================= ==========================================================
AFE input         7.30 - 4.75 - 0.22 = 2.33 ns from pin to capture setup
AFE output        2.33 ns for clock-to-Q, buffer and wire
pixel stream      7.30 - 2.90 - 0.22 = 4.18 ns each way
APB               25.0 - 12.5 - 0.22 = 12.28 ns each way
SRAM read         0.80 ns plus the early tap
lane product      7.30 / 1.1235 = 6.50 ns of unaged delay per stage, less
                  clock-to-Q, setup and uncertainty
================= ==========================================================

On-chip variation costs about 0.17 ns for each nanosecond of clock path that a
launch and a capture register do not share. Paths are kept inside one channel
or spine region, and the lanes' copies of the settings sit at the taps.

Floorplan
---------

The outline is a rectangle about twice as wide as tall, sized for 53%
utilization (cells and macros over the core). The plan's first estimate was
about 650,000 um2 of cells and 745,000 um2 of macros, a core near 2,300 x
1,150 um. At six lanes the first placement has 1.29 mm2 of cells and six
macros of 0.093 mm2 each, and a core of 2,630 x 1,312 um (ratio 2.01) gives
53.6% after detailed placement (run ``place-l6``).

Metal1 to Metal4 are blocked over the macros, so the logic lives in a central
spine and in two channels between macro pairs:

* Two macro columns, west and east, leave a spine of about 600 um.
* From south to north each column has a macro with its pins facing north,
  channel A, a macro with its pins facing south, then a second such group with
  channel B. The middle two macros sit back to back.
* Each channel holds the lanes whose macros face it. At six lanes, channel A
  is faced by four macros (lanes 0 to 3) and channel B by the two upper
  macros (lanes 4 and 5); the band above channel B holds logic only.
  Channel A is therefore 560 um high and channel B 300 um, which fills the
  core's height; with equal channels of 390 um the placer moved a third of
  lane 2 and most of lane 3 across the stack (run groute_base). A lane's residual and
  update logic lies along its macro's pin edge, with the reference bus along
  the channel centre.
* The spine holds, from south to north, ``afe_if`` and ``cds`` at the AFE
  pins, ``scan_sched`` and ``disp_track``, the ``ref_dist`` taps at the
  channel rows, the pixel gather, and ``apb_regs`` at the APB pins.
* AFE pins sit at the south end of the spine, with their capture and launch
  flops beside them. ``pix_*`` pins are on the east edge at the height of
  channel A, with the output FIFO at that channel's east end. ``disp_*`` pins
  are at channel B's east end, with their synchronizers. APB, clocks and
  resets are on the north edge, test pins on the west.

No standard cell row may cross a macro, since a row's Metal1 rails would
touch the macro's own Metal1. Every row ends 2.3 um (four sites and the
rounding to the site grid) clear of each macro. The tap stage's row cutter
leaves the six lowest rows whole across the two macros on the core's south
edge, so a hook after it splits those rows with the same clearance, and the
placement check fails on any row that crosses a macro.

The floorplan stage places tie cells under the macro pins that they drive,
inside the macro footprints, until global placement moves them. The power
grid check at the floorplan therefore leaves unplaced and unlegalized cells
out, and the check after detailed placement takes every cell.

Power grid
----------

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps form the
grid. The block's supply pins are on TopMetal1, and the block draws nothing
on TopMetal2, which stays with the chip's supply. Metal5 stripes cross each
macro's Metal4 supply pins. Static IR drop is at most 3% on each rail. In a
hierarchy the limit is shared between the levels, since their drops add.
This block is one level, and the chip budget above it is the integrator's.

Clock tree
----------

The ``clk`` root is at the north centre. Its trunk runs down the spine on
Metal4 and branches along each channel on Metal5. Every trunk net, from the
root to the last buffer ahead of the leaf level, uses a non-default rule of
double width and double spacing on Metal4 and Metal5 only. Leaf nets use the
default rule. The limits are 2.7 ns of insertion delay, 0.6 ns of skew and
0.4 ns of clock transition at every corner and mode.

Insertion is measured at the slow corner, aged, from the clock port to the
latest register clock pin. Skew is the spread of arrivals over one clock's
register clock pins at one corner and aging state, without the on-chip
variation split, which timing carries. Each macro clock must lead the mean
arrival of its lane's registers by 0.3 to 0.6 ns at the slow corner, aged, on
extracted parasitics. At the fast corner the leads are smaller (0.11 to
0.27 ns on clean_pass's routed base), and hold at the macro inputs there
rests on delay cells, which timing checks. Port registers on one clock stay within
300 ps of their mean arrival.

A trunk segment below Metal4 counts as pin access when it is at most 2.0 um
long and lands on a pin of its net. Every other trunk segment must
be on Metal4 or Metal5 at double width, with no shape of another net on its
layer closer than twice the layer's minimum spacing. The trunk report applies
this rule. The router's minimum-area patches at a trunk via count with their
via, and on Metal4 and Metal5 they keep the same spacing.

The flow routes the trunk nets first and by themselves, at the end of the
global-route stage, with the signal layers limited to Metal4 and Metal5, so
that below Metal4 each trunk net has only the via stack over its pins. The
route stage then holds them as fixed shapes, their minimum-area patches
included, grown on Metal4 and Metal5 by the layer's spacing, while it routes
every other net, and its router reads the
design only after the hold (run trunk_first). After each ECO round, a step of
its own routes again every signal net that came closer to a trunk wire than
twice the spacing, or that a marker of the round's route names, with every
other net held in the same way. Release 1.1 ran three ECO rounds, each on the
previous one's result and sign-off's parasitics of it; from release 1.2 two
rounds run, on a routed base that the stages before detailed routing repaired
to margin.

Each register on ``clk`` joins a tap buffer of the trunk. Up to release 1.1
each joined its nearest tap. From release 1.2 every register of one unit (the
first part of its instance name) joins the tap nearest the centroid of its
unit's registers, so that a path inside the unit shares its tap's clock path
and its derate pessimism is removed. A register within 800 um of that tap
joins it directly. The registers farther out, grouped by the tap nearest to
each, join a branch tap: a buffer of the trunk's size at the register nearest
the group's centre, driven from the unit's tap net, with a tree of its own,
balanced like a tap's. Without the branch, a far register hung on a long
unbuffered branch net of its tap's tree (run release_1_2_a); on its nearest
tap instead, its paths into the unit crossed taps again (trial T24). A tap
that no unit chooses is removed.

The tree builder's root buffers may not drive more than 8 loads, the Liberty
limit, so a root with more has its loads split by position into groups of
at most 8, each with a buffer of its own. Each
macro clock is aimed at a lead of 0.45 to 0.6 ns when the tree is built,
because routing has taken up to 0.3 ns off the estimated leads. A macro whose
tap is too late takes its clock from the spine net, ahead of the tap buffer
and its balancing delay cells, and delay cells in front of its pin bring the
lead back into the window.

The placement estimate puts the gated lane trees about 0.5 ns later than
routing does (routed base of run clean_pass: gated trees at 1.9 to 2.0 ns
mean, the delay-padded tap trees at 2.3 to 2.46 ns), so the balance is
repeated on global-route parasitics. When the tree is built, each tap's
register tree and each lane's gated tree get delay cells in front of their
root buffer or clock gate until their mean arrival lies within 0.05 ns of the
latest tree's; a tree that close gets none. At global route every balancing
cell first goes to a buffer, the bottom of a ladder of a buffer and the three
delay gates; the latest mean arrival that a tree then has is the target, and
the trees step up, one cell one step at a time with the parasitics estimated
again after each pass, until each lies within 0.05 ns of it. A step that
takes a tree more than 0.05 ns over the target is taken back. Each macro's
delay cells are stepped on a ladder of their own until each macro lead lies
in 0.42 to 0.6 ns, since the leads fall 0.05 to 0.10 ns from there to the
routed base. A lead that is still short with no delay cell left takes its driver
one clock stage up, past the balancing cells. This estimate takes the vias at
20 ohm a cut, as the LEF and the extraction do, where the platform's estimate
has 2 ohm. Tree means and leads are reported again after the last global
route, and the own checks judge them on extracted parasitics.
From release 1.2 all the flow's estimates take the calibrated values of the
section Routing and ECO.

Scan
----

Scan flops go in before placement. Eight chains are stitched by location after
placement, seven on ``clk`` and one on ``apb_pclk``, none mixing clocks and
none ending on a synchronizer's first stage. Scan ports stand in the RTL, with
``scan_out`` tied low until stitching. Since the chains are stitched after the
flow has buffered its ports, stitching gives each ``scan_in`` and
``scan_out`` port its own buffer, as every other switching port has.

Routing and ECO
---------------

Signal nets are routed on Metal2 to Metal5, and clock nets on Metal4 and
Metal5 at global routing. The detailed router takes its settings from one
hook, which the route stage and the ECO both source, so that a rerouted net
meets the rules of the first route.

The ECO works on the routed database with sign-off's parasitics. In order,
it repairs slew with new repeaters of ``sg13g2_buf_4`` or larger aiming 20%
below the limit, with no margin on capacitance, puts an ``sg13g2_buf_4``
beside each logic gate whose output slew on sign-off's parasitics is still
over 0.72 ns, steps each macro's clock
delay cells until the macro leads its lane's registers by 0.35 to 0.55 ns,
steps hold delay cells on paths that miss setup down their ladder while hold
keeps its margin, repairs setup by sizing and then by buffering, and repairs
hold. It repairs antennas on the
changed nets' global routes before it routes them, and once more after the
route where the routed wires still break the rule. While it routes, every
routed net that it did not change is held as a special net whose shapes copy
its wire, and only the changed nets and the nets whose wires cross a changed
cell are routed; a held net gets its own wire and route guides back
afterwards. The ECO stops if a net is left without a wire. The detailed router
reads an existing wire at the layer's default width, so the double width clock
nets had been ripped and rerouted, and left open, when the whole design was
routed again. The ECO fails if the shapes of any wire outside its own nets
have changed.

For the length of its repair the ECO answers repair_timing's question whether
the design is routed with no, so that the nets it changes are estimated from
placement while every other net keeps sign-off's parasitics. Without that,
OpenROAD (26Q2) estimates each changed net by a wire load model, that is with
no wire (EST-0027), and reads its own result as met: on release 1.1's routed
base it read +0.02 ns, and the routed result -0.08 ns (trials T22b and T22c
in run eco_estimate).

Sign-off extracts each corner once and scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The flow's wire estimates at placement and
global routing take the same factors, so that its repairs see the loads that
sign-off times, and so does the ECO's extraction of its result, from which it
reports its timing after the route.

From release 1.2 every estimate of the flow (placement, clock tree, global
route, the ECO's changed nets) reads one file of wire and cut resistance and
capacitance, generated from sign-off's extraction of a routed base: per layer
against the global route's lengths for capacitance and against the detailed
route's lengths for resistance, per micron of Steiner length for the placement
estimate of signal and clock nets, and the cuts at sign-off's resistance. The
platform's values had Metal5's capacitance at a third of the extracted value,
each layer's resistance 1.4 to 5.8 times the extracted one, and the cuts at
2 ohm. The clock-tree and global-route stages repair setup to 0.15 ns and hold
to 0.10 ns. The global-route stage repairs slew to 20% below its limit, the
ECO's margin, and capacitance to 10% below its limit. The ECO repairs setup to
0.11 ns and hold to 0.06 ns.

Release targets
---------------

These targets are not sign-off limits; the README's target table gives the
measured figures. Release 1.2:

* Sign-off on the final database: setup at least +0.10 ns at func slow aged,
  and hold at least +0.05 ns in every mode at every corner.
* Correlation: the global-route estimate of the database that detailed
  routing starts from, and the placement estimate read on the routed base,
  each give the worst setup slack of func slow aged within 0.10 ns of
  sign-off on the routed base, and the 200 worst endpoints within 0.10 ns
  each.
* Convergence: detailed routing starts from a global-route estimate of at
  least -0.05 ns at func slow aged, with hold met and no transition misses at
  the global-route estimate. The routed base before any ECO reads within
  0.10 ns of the final result at sign-off. One ECO round, of under 100
  changed cells, ends it.
* Everything release 1.1 meets stays met: SIGNOFF PASS, the trunk rule at 0
  off rule in layer, width and spacing, clock skew at most 0.6 ns, insertion
  at most 2.7 ns, macro leads in 0.3 to 0.6 ns, clock slew at most 0.4 ns at
  every corner, data slew at most 0.8 ns, IR drop, DRC and LVS clean, routing
  overflow 0, the die area of the frozen outline, placed utilization inside
  the floorplan check's 50 to 56%, latency 12 cycles and 1.5 pixels per cycle.

Sizing
------

``LANES`` (6 to 8, default 6) sets the lane count, the macro count and the
throughput, ``LANES/4`` pixels per cycle. It is set after the first full-size
placement, so that the placed cell count comes nearest 31,000.

Synthesis keeps every register of the RTL under its RTL name, and maps the
small unpacked arrays to one register per element. At six lanes the keep
gives 10,303 flops against 9,483 for a plain synthesis that honours only the
RTL's own keep attributes, 820 more (run keep_breakdown). Every one of them is
a flop that opt_merge would fold into an equal one:

* 625 are the copies that the RTL keeps for timing, the lanes' product
  copies for the update adders and the column buffer's queue data select.
  The RTL's own keep holds such a copy but lets the original be folded into
  it, so one register would again drive both loads.
* 36 are the top bits of the product registers, which equal a lower bit.
* 159 are equal registers that the RTL does not mark as copies: the lanes'
  pixel and update error registers, the five low column address bits that
  equal the lane column, and two bits of the CDS pair's lane and group.

The keep holds no constant register, since opt_dff still removes those.
Because it would also hold registers that reach nothing, the RTL has none:
the column buffer's band and row-begin registers, which only fed three
outputs that the top left open, were removed (4 flops at six and seven
lanes, 4 at eight).

RTL freeze
----------

The RTL is frozen at commit e5802bc. Later RTL changes need a reason from a
timing or sign-off report, a review finding or a failing test, and are
recorded in the run records. Those made so far come from the placed timing of
the frozen RTL (runs ci-freeze and place_fix) and change no behaviour at the
ports:

* the CDS stage registers the first lane and lane column of each pair with
  its index, so the column buffer's issue logic has no division by ``LANES``;
* the column buffer's head data selects take their own copy of the queue
  flag;
* each lane's update adders read their own copy of the product registers;
* the update sums are saturated behind the DIN register (see Memories);
* the column buffer's ``col_band``, ``row_begin`` and ``row_band`` outputs and
  their registers are removed, since the top left them open and the keep of
  every register had kept them in the netlist;
* the column buffer's lane column registers (``j_q``, and ``pair_q`` at
  eight lanes) are cleared in reset. After synthesis a lane's SRAM address
  logic reads ``col_j`` on paths that rejoin, so while it was unknown a host
  access in the netlist wrote and read an unknown address (own reset check on
  the netlist of run clean_pass: ``apb_prdata`` unknown on the first reads of
  0x8000 and 0x8004).

Five later changes mend behaviour at the ports that broke the interface note,
each found by a failing case and tested by the bench (runs ``row_edges`` and
``frame_settings``):

* beats are taken from the edge after the one at which the AFE samples
  ``afe_row_strobe`` (``afe_if``), so an earlier beat is an extra beat;
* a 48th beat taken in the timer's last cycle completes its row without a
  timeout (``scan_sched``);
* a declared lock is held until a changed line period or frame, or a lost
  HSYNC, so a raised ``LOCK_LINES`` governs only the next declaration
  (``disp_track``);
* each lane latches ADAPT and STEP when its row begins (``lms_lane``), so the
  last columns of a row never take the next frame's settings;
* at eight lanes each pixel is kept in its word's gather entry as it arrives
  (``pix_out``), so lanes of one word may deliver in different cycles.

The outline for 53% utilization (cells and macros over the core) is a core of
2,700 x 1,350 um (ratio 2.0) inside a die of 2,720.16 x 1,372.68 um, that is
3,733,909 um2 of die area. It is derived from the placement of the frozen RTL
(run ``place-freeze``, 1.953 mm2 of cells and macros after setup repair), and
the placement in that outline measured 50.6% after global placement and
53.8% after setup repair and detailed placement (run ``ci-freeze``).
