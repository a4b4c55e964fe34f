Gienah-FPR interface
====================

This note specifies what is seen at the ports and registers of ``gienah_fpr``.
It is complete enough to verify the block from, and the reference model
(``model/gienah_model.py``) follows it. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

The block has one parameter, ``LANES`` (6 to 8, default 6). Widths and figures
below are for any legal value unless a value is named.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise.

=================== ====== ===== ============ =================================================
port                dir    width clock        function
=================== ====== ===== ============ =================================================
``clk``             in     1                  core clock, 7.30 ns
``rst_n``           in     1     async        core reset, active low
``apb_pclk``        in     1                  APB clock, 25.0 ns, asynchronous to ``clk``
``apb_presetn``     in     1     async        APB reset, active low
``apb_psel``        in     1     apb_pclk     APB4 select
``apb_penable``     in     1     apb_pclk     APB4 enable
``apb_pwrite``      in     1     apb_pclk     APB4 write
``apb_paddr``       in     16    apb_pclk     byte address
``apb_pwdata``      in     32    apb_pclk     write data
``apb_pstrb``       in     4     apb_pclk     write byte strobes
``apb_pprot``       in     3     apb_pclk     ignored
``apb_prdata``      out    32    apb_pclk     read data
``apb_pready``      out    1     apb_pclk     transfer complete
``apb_pslverr``     out    1     apb_pclk     transfer error, valid with ``apb_pready``
``irq``             out    1     apb_pclk     interrupt, active high, level
``afe_valid``       in     1     clk          a sample beat is on ``afe_data``
``afe_data``        in     144   clk          beat: slot n in bits [12n+11:12n]
``afe_row_cmd``     out    16    clk          row drive command, valid with the strobe
``afe_row_strobe``  out    1     clk          one-cycle command strobe
``pix_valid``       out    1     clk          pixel word valid
``pix_data``        out    64    clk          four pixels, ``pix_data[16i+15:16i]`` is column 4q+i
``pix_ready``       in     1     clk          frame buffer accepts the word
``disp_hsync``      in     1     async        panel HSYNC, active high
``disp_vsync``      in     1     async        panel VSYNC, active high
``disp_de``         in     1     async        panel data enable, active high
``test_mode``       in     1     static       0 in function; 1 for scan test
``scan_en``         in     1     clk          scan shift enable (test only)
``scan_in``         in     8     clk          scan chain inputs (chain 7 on ``apb_pclk``)
``scan_out``        out    8     clk          scan chain outputs (0 in the RTL)
=================== ====== ===== ============ =================================================

Every output is driven straight from a register. ``test_mode`` and
``scan_en`` must be 0 in function.

AFE sample beats
----------------

A beat is captured on every ``clk`` edge with ``afe_valid`` high. Slots 0 to 7
are sensor columns, slots 8 to 11 the reference electrodes, each a 12-bit
unsigned ADC code. Beat 0 of a row is the first beat sampled after the edge
that samples ``afe_row_strobe``, so it may come at the next edge. A beat
sampled at or before that edge is an extra beat. Beat 0 is the reset phase,
beat 1 the signal phase, and so on, so beat ``k`` of a row belongs to pair
``p = k div 2`` and is a reset beat for even ``k``. Pair ``p`` carries sensor
columns ``8p`` to ``8p+7`` in slots 0 to 7. A row is 24 pairs (48 beats) and
192 columns.

Beats arriving while no row is open, or after the 48th beat of a row, are
ignored and counted as extra beats. ``afe_valid`` may be high in any cycle.
With ``LANES`` = 8 the lanes accept one pair every four cycles, so the AFE may
send a beat every second cycle. With fewer lanes the AFE paces beats at
``LANES/8`` of that rate: beat ``k`` of a row is sampled ``floor(16k / LANES)``
cycles after beat 0 (the paced schedule; at six lanes the gaps repeat as 2, 3,
3 cycles). Beats that come earlier than this schedule can fill the column
buffer and drop pairs (see Column buffer below).

Row commands
------------

``afe_row_cmd[7:0]`` is the row index and ``afe_row_cmd[15:8]`` the drive code
from ``CTRL.DRIVE``. The command is valid only in the cycle in which
``afe_row_strobe`` is high. Between strobes ``afe_row_cmd`` holds its last
value. A command is only issued while the display tracker predicts a blanking
window (see Display timing).

Data path arithmetic
--------------------

For each pair the CDS difference of slot ``n`` is ``d_n = signal_n - reset_n``,
a 13-bit signed value (-4095 to 4095). The references of the pair are
``r_k = d_{8+k}``, ``k`` = 0 to 3. Sensor column ``c`` goes to lane
``c mod LANES`` as lane column ``j = c div LANES``. The lane reads the weight
word at address ``a = band * COLS + j``, with ``band = row[7:5]`` and
``COLS = ceil(192 / LANES)`` (24, 28 or 32). Bits ``[16k+15:16k]`` of the word
are weight ``w_k``, a 16-bit two's-complement value in Q2.14.

For the column value ``x = d_c``:

* prediction ``y = floor((w_0*r_0 + w_1*r_1 + w_2*r_2 + w_3*r_3 + 2^13) / 2^14)``
* pixel ``e = sat16(x - y)``, where ``sat16`` clamps to -32768 to 32767
* with ``CTRL.ADAPT`` set, each weight becomes
  ``w_k' = sat16(w_k + floor((e*r_k + 2^(s-1)) / 2^s))`` and the word is
  written back to the same address, where ``s = 8 + CTRL.STEP`` (8 to 23)

All products and sums are exact, so ``floor`` is an arithmetic right shift of
the exact sum. The pixel on the stream is ``e`` as a 16-bit two's-complement
value. A saturated pixel or weight is not flagged.

With ``CTRL.ADAPT`` clear the weights are only read.

Pixel stream
------------

Pixels leave in raster order, four to a 64-bit word. Word ``q`` of a row
(``q`` = 0 to 47) carries columns ``4q`` to ``4q+3``. Every row that is
commanded delivers exactly 48 words, in order, whatever is lost. A word whose
pixels were lost is sent as the filler word ``0x8000_8000_8000_8000`` in its
place. Losses are:

* a word that arrives at the output FIFO while it holds four words and none
  leaves in that cycle (``pix_ready`` held low); the output FIFO holds four
  words behind the output register;
* a pair dropped by the column buffer (both of its words);
* the pairs missing when a row ends early (row timeout, lock loss).

Filler words take no FIFO place. They are made at the output register, in
index order, when the word due next is missing and a later word of the row
is at the FIFO head, or the row has ended. So which words are lost depends
only on the arrivals and on ``pix_ready``. Each filler word counts once in
``ERRCNT0.FILL``. Note that a real pixel can
also saturate to 0x8000, so only the counter tells a filler from a pixel.

A transfer completes on a ``clk`` edge with ``pix_valid`` and ``pix_ready``
both high. ``pix_valid`` stays high and ``pix_data`` stays stable until the
transfer completes.

Latency
-------

Latency is counted from the ``clk`` edge that samples a signal beat at the
port to the edge that completes the transfer of the last word carrying its
pixels, with ``pix_ready`` held high. It is at most 12 cycles. With ``LANES``
= 8 it is 10 cycles for every pair, and the pair's first word is transferred
one cycle earlier. With fewer lanes it depends on the beat spacing, and the
bound of 12 holds whenever no gap between beats is shorter than the paced
schedule's gap at that beat (AFE sample beats). Bursts that keep the average
rate but come earlier than the schedule can take longer. The bound holds for
rows without dropped pairs. After a drop a lane may have to read a word that
it could not prefetch, and its pixels can then come up to four cycles later
until the next gap in the columns.

Column buffer
-------------

With ``LANES`` = 8 every pair is processed by all eight lanes at once, and a
pair whose signal beat comes less than four cycles after the signal beat of
the previous pair that was not dropped is dropped itself. With fewer lanes a column buffer of two pairs sits
between the CDS unit and the lanes. The lanes take columns in row order,
``LANES`` consecutive columns at a time, each lane at most one column every
four cycles. A column whose lane is free goes through without waiting. When a
pair completes and the buffer already holds two pairs, the whole new pair is
dropped: its eight pixels become two filler words, no lane updates from it,
and ``ERRCNT0.DROP`` counts it. The CDS phase is never affected by a drop.

Weight memory access from APB
-----------------------------

The weight window covers every word of every lane's SRAM:

    address = 0x8000 + lane * 0x800 + word * 8 + half * 4

with ``lane`` 0 to 7, ``word`` 0 to 255 and ``half`` 0 for bits [31:0] and 1
for bits [63:32]. Bits [1:0] of the address are ignored.

* A low-half write is kept in the staging register ``WSTAGE`` and completes at
  once (no wait state). It does not access the SRAM.
* A high-half write commits ``{apb_pwdata, WSTAGE}`` to its own word in one
  SRAM write. This also holds for a high-half write with no low-half write
  before it, which writes the current ``WSTAGE`` (zero after an APB reset).
  ``WSTAGE`` keeps its value after the commit.
* A low-half read fetches the whole 64-bit word, returns bits [31:0] and keeps
  bits [63:32] in the hold register ``WHOLD``.
* A high-half read returns ``WHOLD`` at once, whatever its address, without an
  SRAM access. ``WHOLD`` is zero after an APB reset.

SRAM accesses (high-half writes and low-half reads) hold ``apb_pready`` low
until the core has made the access. This takes 4 to 6 wait states at ``clk``
periods of 7.3 to 10 ns and ``apb_pclk`` periods of 25 to 50 ns, with and
without row traffic, and at the nominal periods 5 without row traffic and 5
or 6 with it. An SRAM access that
follows the one before it with no idle ``apb_pclk`` cycle waits longer: 6 wait
states at the nominal periods and 8 at a ``clk`` period of 10 ns. A weight write of either
half needs ``apb_pstrb`` = 0xF. With other strobes it completes at once with
``apb_pslverr`` and changes nothing. An access of either half to a lane at or
above ``LANES`` completes at once with ``apb_pslverr``, reads 0 and changes
nothing, including WSTAGE and WHOLD. This check comes before the rules above.

Host against LMS on one word:

* LMS reads and writes take priority for the SRAM port. A host access waits
  for a free cycle, which comes at least twice in every four cycles.
* A host write to a word whose LMS update is in flight (from the cycle the
  lane starts the column until its write-back) cancels that update: the
  host's whole word stands. The column's pixel uses the weights from before
  the host write.
* A host write to a word that the lane has only prefetched replaces the
  lane's copy, so the column uses the host's word and updates it.
* A host read of such a word returns either the whole word from before the
  update or the whole word after it; which one is free. It never returns a
  mix of halves, because the 64 bits are read in one SRAM access.
* The two halves of one word can never mix with an LMS update, because a
  write commits all 64 bits in one SRAM write and a read fetches all 64 bits
  in one SRAM read.

Registers
---------

Registers are 32 bits at word addresses, and bits [1:0] of the address are
ignored. Register writes take effect with byte strobes (``apb_pstrb``). Register accesses complete without wait states. An
access to an address not listed (below 0x8000) completes with ``apb_pslverr``,
reads 0 and changes nothing. Bits outside the listed fields read 0, and writes
to them are ignored, as are writes to read-only fields.

====== ========== ====== ======================================================
offset name       access fields
====== ========== ====== ======================================================
0x000  ID         RO     [31:8] 0x465052, [7:0] ``LANES``
0x004  CTRL       RW     [0] ENABLE, [1] ADAPT, [11:8] STEP, [23:16] DRIVE
0x008  SCAN       RW     [7:0] LAST_ROW, [31:16] TIMEOUT
0x00C  TRACK      RW     [7:0] GUARD, [11:8] LOCK_LINES, [15:12] TOL
0x010  IRQ_EN     RW     [8:0] enables for the STATUS sticky bits [8:0]
0x014  STATUS     RO/W1C [8:0] sticky events, [16] LOCKED, [17] BUSY
0x018  LINE       RO     [15:0] line period, [31:16] DE length (cycles)
0x01C  FRAME      RO     [15:0] lines per frame, [31:16] first active line
0x020  ERRCNT0    RO     [15:0] FILL, [31:16] DROP
0x024  ERRCNT1    RO     [7:0] EARLY, [15:8] TIMEOUT, [23:16] EXTRA, [31:24] LOCKLOSS
0x028  PROGRESS   RO     [7:0] current row, [23:8] frames done
====== ========== ====== ======================================================

The current row in PROGRESS is 0 from each frame start and steps by one when
a row ends by its 48th beat or its timeout, except after row LAST_ROW.

Reset values: CTRL 0x0000_0400 (disabled, adaptation off, STEP 4), SCAN
0x0400_00FF (LAST_ROW 255, TIMEOUT 1024), TRACK 0x0000_2410 (GUARD 16,
LOCK_LINES 4, TOL 2), IRQ_EN 0, STATUS 0. After an APB reset the read-only registers read 0 until the first status
snapshot. After a core reset alone they show the core's reset values (zero
counters) from the first snapshot after the core leaves reset.

STATUS sticky bits, each set when its event occurs in the core and cleared by
writing 1:

=== ========== =====================================================
bit name       event
=== ========== =====================================================
0   FRAME      a sensor frame completed (last row ended)
1   FILL       a filler word was sent
2   DROP       the column buffer dropped a pair
3   EARLY      the panel's DE rose inside a predicted window
4   TIMEOUT    a row ended without its 48 beats
5   EXTRA      an extra beat arrived (AFE sample beats)
6   LOCKLOSS   display lock was lost while a frame was in progress
7   LOCK       display lock was gained
8   CORERST    the core was reset (seen from the APB side)
=== ========== =====================================================

``irq`` is high while any sticky bit is set whose ``IRQ_EN`` bit is set.

Counters wrap. The APB side sees the core's status by a snapshot that is
renewed at least every 16 ``apb_pclk`` cycles, so a register read shows the
core's state of up to 16 ``apb_pclk`` cycles plus the synchronizer delay
before. A sticky bit is set by the first snapshot that shows its counter
changed (FRAME by the frame count, LOCK by LOCKED rising). An event in the
same cycle as a write of 1 to its bit leaves the bit set. While the APB side sees the core in reset, its copy of the previous
snapshot is cleared with the core's counters, so a core reset sets no sticky
bit but CORERST. The first snapshot after an APB reset only primes the
comparison, so events between the last
snapshot before that reset and the first after it set no sticky bit (the
counters still count them). CORERST is set while the APB side sees the core in
reset, so it reads 1 after power-up when ``rst_n`` is released after
``apb_presetn``.

Settings and the frame-start shadow
-----------------------------------

The core works on copies of CTRL, SCAN and TRACK. All three travel together
in one payload, sampled when the request rises. A write marks the settings
for sending, and a write during a transfer is sent by the next transfer, so
the core always ends with the latest values, within 10 ``apb_pclk`` cycles
plus 12 ``clk`` cycles (about 340 ns) of the last write. A value that is
overwritten within that time may never reach the core. The core then uses:

* ENABLE at the next row boundary (a rising ENABLE starts the scheduler; a
  falling one stops it after the current row ends);
* GUARD, LOCK_LINES and TOL at once;
* ADAPT, STEP, DRIVE, LAST_ROW and TIMEOUT from a shadow taken at each frame
  start, so a frame never runs on mixed settings. A write during a frame
  takes effect at the next frame.

A register write that meets a frame start in the core takes effect either at
that frame or at the next one; which one is free.

Display timing
--------------

``disp_hsync``, ``disp_vsync`` and ``disp_de`` pass three-stage synchronizers.
A line starts at each rising edge of HSYNC. VSYNC is taken as a level in the
first six cycles of each line, counted from the synchronized HSYNC rise. A
display frame starts in the first of these cycles that finds VSYNC high,
provided VSYNC was low at the end of the same six cycles in the line before,
and that line is line 0 of the frame. Because only the level is used, the
frame start, the line count and the first active line do not depend on which
synchronizer resolves first. At the ports, a VSYNC that rises at most 5 cycles
after the HSYNC rise, or before it but at least 8 cycles after the HSYNC rise
of the line before, opens the frame at that line. A VSYNC that rises 8 or more
cycles after the HSYNC rise opens it at the next line. Between 5 and 8 cycles
after it the line is not defined, so a panel must not place its VSYNC rise
there. VSYNC must stay high for at least one line, and if line 0 carries DE,
DE must rise at least 7 cycles after HSYNC. The frame start reaches the
scheduler within six cycles of the later of the two edges. After a reset or a
loss of HSYNC, a VSYNC that is already high in the first line opens a frame. For each line the tracker measures the line period (cycles
between HSYNC rises) and, for lines with DE, the position of the DE rise and
fall relative to the line start. For each frame it counts the lines, the first
line with DE (counted from line 0 of the frame) and the number
of lines with DE.

Lock is declared when LOCK_LINES consecutive line periods each differ by at
most TOL cycles from the one before, and the last two frames had the same
line count and the same first active line. The first period of a run is not
compared, so after one changed line lock returns at the LOCK_LINES-th HSYNC
rise after that line ends (the second for LOCK_LINES 1). Lock is lost when a
line period differs by more than TOL, when a frame differs in either count, or when no
HSYNC rise comes for two line periods.

A line is predicted active when its index lies in the measured active lines
of the frame. The predicted blanking window is open while the tracker is
locked and the cycle is more than GUARD cycles from every predicted DE
interval, in the previous line, this line and the next. It is also closed in
the first cycle of each line. Lines of vertical
blanking are open throughout, except that the window closes GUARD cycles
before the predicted first DE of the frame. If DE rises while the window is
open, the window closes at once for the rest of the line and EARLY counts.
The window lags the ports by the synchronizers (four to five cycles), and a
command reaches ``afe_row_strobe`` two cycles after the window cycle that
allowed it, so GUARD must exceed the wanted margin before DE by seven cycles.
A frame without DE reads 0xFFFF as its first active line. With LOCK_LINES 0
only the frame condition applies. With a line period of 32768 cycles or more
a lost HSYNC is not detected, because the position counter is 16 bits.

Scan scheduler
--------------

With ENABLE set and lock held, the scheduler waits for a display frame start,
takes the settings shadow and scans rows 0 to LAST_ROW. For each row it issues
one command at the first cycle in which the window is open, then expects the
row's 48 beats. A row ends at its 48th beat, or when it times out (TIMEOUT
counts, the missing words become fillers). TIMEOUT counts from the edge S that
samples ``afe_row_strobe``. A 48th beat sampled by edge S + TIMEOUT - 4
completes the row, and one sampled from S + TIMEOUT on is too late. Between
the two either outcome is free, and the counters follow the outcome. A
TIMEOUT of 0 acts as 1. The next command
waits for the next open window cycle after the row has ended and every word
of the rows before it has been transferred on the pixel stream. So the
frame buffer's back-pressure delays the next row rather than losing its
words. The frame ends
after row LAST_ROW, and FRAME counts. A sensor frame may span several
display frames.

If lock is lost during a sensor frame, the current row ends at once (its
missing words become fillers), LOCKLOSS counts and the scheduler waits for
lock and a new frame start. A cleared ENABLE stops the scheduler after the
current row. The sensor frame then ends (BUSY 0, FRAME not counted unless
that row was LAST_ROW), and once ENABLE is set again the next frame start with
lock begins a new sensor frame from row 0. BUSY reads 1 while a sensor
frame is in progress.

Resets
------

Both domains reset synchronously. ``rst_n`` and ``apb_presetn`` each pass a
two-stage synchronizer in their own domain, and every register of that domain
is cleared from its output on a clock edge. So a reset takes effect on whole
clock cycles: an SRAM, the AFE and the frame buffer see a whole operation or
none. Each reset port also passes a synchronizer into the other domain.

Minimum reset length, for ``rst_n`` and ``apb_presetn`` alike, with both
clocks running: ``8 * T_clk + 4 * T_pclk`` (158.4 ns at the nominal periods).
This covers the own domain's synchronizer (2 cycles) and one clearing edge,
the other domain's synchronizer, and one round trip of each handshake.

A core reset alone (``rst_n``):

* clears the pipeline, lanes, column buffer, output FIFO, tracker, scheduler,
  counters and the core's copies of the settings (to their reset values);
* leaves SRAM contents and every APB register unchanged;
* a weight access in flight completes with ``apb_pslverr``, and the SRAM
  word is either written whole or left unchanged; an access whose
  acknowledge reached the APB side before it saw the reset completes
  normally; weight accesses made while the core is in reset complete at once
  with ``apb_pslverr``; a weight read that completes with ``apb_pslverr``
  returns 0 and leaves WHOLD unchanged;
* sets STATUS.CORERST, and after the core reset ends the APB side passes all
  settings to the core again, so the core runs on the programmed values.
  No weight request made before the reset is replayed after it.

An APB reset alone (``apb_presetn``):

* returns every APB register, WSTAGE and WHOLD to its reset value, so ENABLE
  is 0 and the scheduler stops after the current row;
* while it is asserted, the core's copies of the settings take their reset
  values, and the core ends any weight access in flight without a reply; the
  SRAM word is either written whole or left unchanged.

No port accepts a transfer while the logic behind it is in reset. The
synchronizer adds two clock edges, or three when its first flop resolves
late, and the clearing edge follows:

* by the fourth ``clk`` edge after ``rst_n`` falls, ``pix_valid`` and
  ``afe_row_strobe`` are 0, and AFE beats are ignored (not counted as EXTRA)
  until the third or fourth ``clk`` edge after ``rst_n`` rises, from which
  beats are taken normally; a pixel transfer or strobe before that is whole;
* by the fourth ``apb_pclk`` edge after ``apb_presetn`` falls, ``apb_pready``
  is 0; a transfer completed before that is whole.

A row cut by a core reset delivers fewer than 48 words. The frame buffer must
realign at the next ``afe_row_strobe``, or be reset with ``rst_n``.

The first register access after an APB reset ends is served normally. A transfer whose setup phase comes in the
first two ``apb_pclk`` cycles after ``apb_presetn`` rises is served from its
access phase once the synchronized reset has released, so it completes with
one or two wait states. This is the only case in which a register access has
wait states.

Test
----

``test_mode`` bypasses both reset synchronizers, so the reset ports act
directly, and scan shift runs on ``clk`` and ``apb_pclk`` at 40 ns with
``scan_en`` high. There are eight chains, seven on ``clk`` and one on
``apb_pclk`` (``scan_in[7]``, ``scan_out[7]``). The clock gates pass the clock
while ``scan_en`` is high.
