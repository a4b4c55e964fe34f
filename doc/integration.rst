Integration notes
=================

``gienah_fpr`` is one flat hard block of 2,720.16 x 1,372.68 um with six LMS
lanes and six weight SRAMs. It sits between the column AFEs (south), the frame
buffer (east) and the host's APB (north). The behaviour at the ports is
specified in the interface note (Gienah-FPR interface), and the structure and
budgets in the specification.

Every figure below names the run it came from: the final database of the
release 1.2 run (``make signoff`` from a clean checkout, its flow at commit
e3dba1e, after two ECO rounds), which signed off with SIGNOFF PASS and passed
every own check, the clock trunk rule among them, and the read-back of its
views (run release_1_2). Where a figure comes from an earlier release, it
says so.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``,
and ``make views-check`` reads them back as we expect the chip flow to read
them.

============================= ==========================================================
file                          content
============================= ==========================================================
``gienah_fpr.gds``            routed layout with the kit's cells and the SRAM macros
``gienah_fpr.lef``            abstract: pins as placed, TopMetal1 supply pins,
                              obstructions on Metal1 to Metal5
``gienah_fpr.v``              final netlist with the scan chains and the antenna diodes,
                              without fill
``gienah_fpr_slow_aged.lib``  timing model, slow corner (1.08 V, 125 C), aged
``gienah_fpr_slow_fresh.lib`` timing model, slow corner, fresh
``gienah_fpr_fast_fresh.lib`` timing model, fast corner (1.32 V, -40 C), fresh
``gienah_fpr_typ.spef``       parasitics at nominal capacitance
``gienah_fpr_slow.spef``      parasitics with 12% more capacitance, for the slow corner
``gienah_fpr_fast.spef``      parasitics with 12% less capacitance, for the fast corner
``gienah_fpr_MODE.sdc``       constraints of func, func_fresh, shift and shift_fresh,
                              with the aging and OCV derates
``gienah_fpr_trunk.rpt``      layer, width and spacing of every clock trunk segment
============================= ==========================================================

Each timing model is written in an OpenROAD session of its own, because a
session with both corners loaded gives the fast model the slow clock-to-output.
The models carry no OCV derate, so the chip applies its own to them as to any
cell. The slow aged model has the 7% aging in its cell delays, and the fresh
models have none. Hold at the chip boundary is judged with the fresh models.
The models list ``VDD`` and ``VSS`` as plain input pins with no arcs. They
must be left unconnected in a timing netlist or tied to the supply nets.

The mode SDC files are flat. Their port delays refer to a register clock pin
inside the block (``-reference_pin``), so they only apply to a flat timing run
with the block's netlist and SPEF. At the chip level the Liberty models carry
the block.

Outline and pins
----------------

The block's origin is its lower left corner, and the outline is the GDS
boundary. All signal pins are 0.2 um wide and reach 1 um into the block from
its edge. Metal1 to Metal5 are obstructed over the whole outline, so the chip
routes no signal across the block below TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 20

   * - edge
     - layer
     - ports
     - position (um)
   * - south
     - Metal2
     - ``afe_valid``, ``afe_data[143:0]`` at 3.36 um pitch
     - x 1,089.6 to 1,573.4
   * - south
     - Metal2
     - ``afe_row_cmd[15:0]``, ``afe_row_strobe``
     - x 1,576.8 to 1,630.6
   * - north
     - Metal2
     - ``apb_pwdata``, ``apb_paddr``, ``apb_pstrb``, ``apb_pprot``, ``apb_pwrite``, ``apb_penable``, ``apb_psel``
     - x 1,165.9 to 1,330.1
   * - north
     - Metal2
     - ``rst_n``, ``clk``, ``apb_pclk``, ``apb_presetn``
     - x 1,350.7 to 1,379.0
   * - north
     - Metal2
     - ``apb_pready``, ``apb_pslverr``, ``irq``, ``apb_prdata``
     - x 1,390.1 to 1,488.0
   * - east
     - Metal3
     - ``pix_ready``, ``pix_valid``, ``pix_data[63:0]``
     - y 149.9 to 641.3
   * - east
     - Metal3
     - ``disp_hsync``, ``disp_vsync``, ``disp_de``
     - y 1,076.9 to 1,093.7
   * - west
     - Metal3
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 610.3 to 753.1

The capture and launch flops of the AFE pins sit right behind them. The AFE
budgets leave 4.75 ns of each 7.30 ns cycle outside the block, for the AFE's
own timing and the wire across the die.

Power
-----

``VDD`` and ``VSS`` are 18 TopMetal1 straps each, 6 um wide and about 1,350 um
long (y 10.7 to 1,361.4 um), at 150 um pitch per net with the two nets 75 um
apart.
The first ``VSS`` strap is at x 37.1 um and the first ``VDD`` strap at x
112.1 um. The abstract has no obstruction on TopMetal1, because the straps
are the block's only TopMetal1 shapes. TopMetal2 is left to the chip, and the
block draws nothing on it. The chip's TopMetal2 supply lines drop onto the
straps with TopVia2, and must keep the kit's TopMetal2 spacing (TM2.bR) among
themselves.

The specification allows a static drop of 3% per rail. The block's own limit
is the whole 3%, measured from its TopMetal1 pins to the cells. The
drops of the chip grid and of the block add, so the chip budget must hold the
chip grid's drop to the straps plus the block's share. On the workload test
of the release 1.2 run the block drew 76.32 mW at the typical corner, and its
own static drop was 1.76 mV (0.15%) on ``VDD`` and 2.31 mV (0.19%) on
``VSS``, which leaves most of its share unused.

Clocks and insertion delay
--------------------------

================= ============ ============ ============== ==============
mode              ``clk``      ``apb_pclk`` late cell      uncertainty
                                            derate         setup / hold
================= ============ ============ ============== ==============
func              7.30 ns      25.0 ns      1.1235 (aged)  0.22 / 0.05 ns
func_fresh        7.30 ns      25.0 ns      1.05           0.22 / 0.05 ns
shift             40.0 ns      40.0 ns      1.1235 (aged)  0.22 / 0.05 ns
shift_fresh       40.0 ns      40.0 ns      1.05           0.22 / 0.05 ns
================= ============ ============ ============== ==============

The early derate is 0.95 on cells and nets, and the late net derate 1.05, in
every mode. ``clk`` and ``apb_pclk`` are asynchronous to each other.

The clock tree is inside the block. The chip must balance the AFE's clock to
the mean arrival of ``clk`` at the block's registers, because every port
budget counts from that point. The timing models carry the earliest and latest
register arrival as their clock tree path arcs.

============ ================== ================== ================
corner       mean arrival,      earliest register  latest register
             release 1.2        (model)            (model)
============ ================== ================== ================
slow, aged   2.310 ns           1.857 ns           2.585 ns
slow, fresh  2.236 ns           1.741 ns           2.420 ns
fast, fresh  1.012 ns           0.794 ns           1.101 ns
============ ================== ================== ================

The mean arrivals come from the flat read-back of the release 1.2 run's views,
which also measured sign-off's setup slack (+0.073 ns at slow aged). The
model figures come from the same read-back and carry no OCV derate.
``apb_pclk`` arrives at 0.915 ns (slow, aged) and 0.399 ns (fast, fresh) on
the mean. Release 1.1's mean ``clk`` arrivals were 1.854, 1.795 and 0.818 ns:
from release 1.2 every tap's and lane's tree is padded to the latest one and
the registers of a unit share their unit's tap, which puts the mean later and
the spread inside the 0.6 ns skew limit.

Port budgets
------------

The outside delays below count from the mean arrival of the port's clock at
the block's registers, at every corner. Inputs are timed with an
``sg13g2_buf_4`` driver and the clocks with an ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1
   :widths: 50 14 20 10

   * - ports
     - clock
     - func and func_fresh, each way
     - load
   * - ``afe_valid``, ``afe_data``, ``afe_row_cmd``, ``afe_row_strobe``
     - ``clk``
     - 4.75 ns
     - 20 fF
   * - ``pix_ready``, ``pix_valid``, ``pix_data``
     - ``clk``
     - 2.90 ns
     - 10 fF
   * - APB inputs, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_pclk``
     - 12.5 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.65 ns
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_pclk``
     - 3.65 ns
     - 10 fF

``test_mode`` and ``scan_en`` are held at 0 in func and func_fresh and have no
budget there. In shift and shift_fresh every synchronous port has 20.0 ns each
way against its chain's clock. ``test_mode`` is held at 1 there and
``scan_en`` is free, so its paths to every scan flop and to the clock gates'
test enable are timed for setup, hold and clock gating against its 20.0 ns.
Every output is driven straight from a register.

Asynchronous inputs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - port
     - synchronizer
     - clock
   * - ``disp_hsync``, ``disp_vsync``, ``disp_de``
     - ``sync_cell``, three stages
     - ``clk``
   * - ``rst_n``
     - ``reset_sync``, two stages, in each domain
     - ``clk`` and ``apb_pclk``
   * - ``apb_presetn``
     - ``reset_sync``, two stages, in each domain
     - ``apb_pclk`` and ``clk``

Each path from these ports is bounded at 7.3 ns with clock latency ignored,
and has no hold check. The chip needs no timing relation to either clock. The
placement rules for the VSYNC edge against HSYNC are given in the interface
note (Display timing).

Resets
------

Both resets are synchronous inside the block and act on whole clock cycles.
Each must be held low for at least ``8 * T_clk + 4 * T_pclk`` (158.4 ns at the
nominal periods) with both clocks running. A reset asserted while a clock is
stopped takes effect only once that clock runs. By the fourth ``clk`` edge
after ``rst_n`` falls, ``pix_valid`` and ``afe_row_strobe`` are low, and by the
fourth ``apb_pclk`` edge after ``apb_presetn`` falls, ``apb_pready`` is low. A
row cut by a core reset delivers fewer than 48 words, so the frame buffer must
realign at the next ``afe_row_strobe``. ``test_mode`` bypasses both
synchronizers, so in test the reset ports act directly.

Test
----

``test_mode`` is static, 0 in function and 1 for scan test. Scan shift runs
at 40 ns on both clock ports, driven from one tester clock with the same edge
times, with ``test_mode`` and ``scan_en`` high, and the clock gates pass the
clock while ``scan_en`` is high. A capture cycle pulses ``clk`` or
``apb_pclk``, never both: paths from one domain's registers into the other's
are timed for setup at 40 ns and have no hold check in the shift modes. The chains were stitched
by location after placement (release 1.2 run):

===== ============ ======
chain clock        flops
===== ============ ======
0     ``clk``      1,405
1     ``clk``      1,406
2     ``clk``      1,405
3     ``clk``      1,405
4     ``clk``      1,405
5     ``clk``      1,406
6     ``clk``      1,405
7     ``apb_pclk`` 474
===== ============ ======

A full load therefore takes 1,406 shift cycles (56 us at 40 ns). No chain
mixes clocks, and the scan shift simulation on the final netlist of the release 1.2
run passed through all eight chains.

Pixel stream and row commands
-----------------------------

A pixel word moves on a ``clk`` edge with ``pix_valid`` and ``pix_ready``
both high. Once ``pix_valid`` is high it stays high, and ``pix_data`` stays
stable, until the transfer completes. Word ``q`` of a row carries columns
``4q`` to ``4q+3``, and every commanded row delivers exactly 48 words in
order. A lost word is replaced by the filler ``0x8000_8000_8000_8000``, which
only the FILL counter tells apart from saturated pixels. With ``pix_ready``
held high, the last word of a beat pair completes at most 12 cycles after its
signal beat is sampled. At six lanes the block delivers 1.5 pixels per cycle.
Back-pressure on ``pix_ready`` delays the next row command instead of losing
words, apart from the four-word FIFO overflow described in the interface
note.

A row command is valid only in the cycle in which ``afe_row_strobe`` is high.
``afe_row_cmd[7:0]`` is the row index and ``afe_row_cmd[15:8]`` the drive
code, and the command holds its value between strobes. Commands are issued
only inside the predicted blanking windows of the panel. After each command
the block expects the row's 48 beats, reset phase first. Beat 0 is the first
beat sampled after the edge that samples ``afe_row_strobe``, and a beat sampled
at or before that edge counts as an extra beat. At six lanes the
AFE must pace them so that beat ``k`` is sampled ``floor(16k / 6)`` cycles
after beat 0 (gaps of 2, 3 and 3 cycles). Earlier beats can fill the column
buffer and drop whole pairs. A row without its 48 beats ends after the
TIMEOUT setting, and the missing words become fillers.

Open items
----------

The release 1.2 run's database is signed off (SIGNOFF PASS), with every own
check passing. These items bear on integration:

* Release 1.1's views carry the RTL with the five port defects that release
  1.2 mends (specification, RTL freeze), among them beats sampled at or before
  the strobe's sampling edge taken as row beats, and at eight lanes a stream
  that can stop after a cancelled update. Use release 1.2's views.
* Setup has 0.073 ns to spare at func slow aged inside the block, and hold
  0.061 ns at the fast corner. The paths lie inside the block, so the
  models' port arcs do not show them.
* The clock trunk report among the views (``gienah_fpr_trunk.rpt``) lists
  578 trunk nets, 4,893 segments and 6,656 minimum-area patches, with 0 off
  the rule in layer, width or spacing.
