Branch taps for far registers (trial T25)
=========================================

Trial T25 ran the clock tree stage (``do-cts``) and the global-route stage (``do-5_1_grt``, without the
trunk-first step) of the branch-tap flow on release_1_2_a's ``3_place.odb`` (MD5 fa204c4f3159, which the
fresh-clone runs of ff802e6 and later also produce), in a scratch copy of that run's build folder, eight threads
on cores 0 to 7. It judged the change that ff802e6 made to ``flow/clock.tcl``: a register farther than 800 um
from its unit's tap joins a branch tap of that tap (a ``sg13g2_buf_16`` at the register nearest its group's
centre, driven from the unit's tap net, with its own tree) instead of its nearest tap (trial T24) or the tap's
own tree (release_1_2_a).

Clock tree stage
----------------

.. code-block:: text

   14 branch taps: u_pix_out 227 registers in 3 groups (5, 94, 128), u_ref_dist 42 in 4, u_cds 14, u_afe_if 7,
   u_disp_track 8, g_lane[3] 17, g_lane[2] 14 in 2, u_scan_sched 1; clk_tap_middle removed (no unit chose it)
   The tree builder counts a branch buffer's input as a macro sink of its tap net, so every tap with a branch
   gets a separate register tree (clk_tap_*_regs), as the taps with lane clock gates already had.
   latest tap tree 2.171 ns at the estimate; branch trees balanced to 2.13 to 2.25 ns
   worst slack max -0.11 / min +0.08, tns -0.26 (release_1_2_a: -0.11 / +0.09, -0.11; T24: -0.24 / +0.08, -1.25)

The same proxies as T24 (runs/release_1_2_a.rst), on the stage's database:

.. code-block:: text

   worst clock-pin slew, placement estimate at typical:  0.068 ns (release_1_2_a 0.584, T24 0.114)
   own skew check on placement-estimate tables (kit values): skew 0.846 ns, insertion 2.815 ns
                                                  (release_1_2_a 1.164 / 3.115, T24 0.645 / 2.670;
                                                   release_1_2_a routed and extracted: 0.605 / 2.380)

Global-route stage
------------------

Three attempts on the same clock-tree database:

.. code-block:: text

   a  ff802e6: a slew repair after the antenna repair stopped with [ERROR EST-0104] inconsistent parasitics
      state, after repair_antennas had inserted its diodes (10 slew misses at the limits before it).
      cab39da takes that repair out again.
   b  cab39da: worst slack max -0.11 / min +0.08, tns -0.46; but the clock balance stepped no tree: its
      one-digit name pattern found none of the delay cells, since insert_buffer appends a serial number to
      each name (tree_delay_clk_tap_b_spine_regs_023721). Trees ended up to 0.21 ns after the latest gated
      tree. 64c8e17 finds the cells by prefix, without the branch taps' cells.
   c  64c8e17: before the repair -0.37 / 0.00, tns -11.16 (release_1_2_a -0.20 / -0.02, -5.46);
      slew repair at 20%: 362 violations, 209 resized, 187 buffers (release_1_2_a at 10%: 127, 68, 75);
      setup repair: 322 endpoints, 447 resized, 330 pin swaps, -0.127 ns at its end; 266 hold buffers;
      balance: every tap and branch tree within 0.05 ns of the latest gated tree's mean (2.269 ns), no
      FLW-0963 warning; macro leads 0.489 to 0.612 ns
      after the last global route: worst slack max -0.19 / min +0.05, tns -0.68
      (release_1_2_a: -0.09 / +0.05, -0.43)

The worst path of attempt c at the global-route estimate (func, slow aged, read in its own session) runs from
``u_ref_dist/g_buffer.slot_read_q`` (tap clk_tap_a_spine, clock 2.281 ns) to
``u_ref_dist/word_start_count[1]``, a register of the branch clk_tap_a_spine_far_1 at (2252, 457) um, 1 mm
east of its unit (clock 1.948 ns at the early derate): 6.7 ns of logic and three wire repeaters on the last
net. The capture clock comes 0.33 ns before the launch clock, of which 0.11 ns come back as reconvergence
pessimism. The next endpoints are ``g_lane[3].u_lane/upd_e_q[1]`` (-0.10), u_ref_dist's word index registers 2
and 3 (-0.08, -0.06) and lane pixels into lanes 1 and 3 (-0.06, -0.04).

So the branch taps remove the long clock branch (clock-pin slew estimate 0.068 ns) and narrow the skew proxy
against release_1_2_a, but the balanced tree reads 0.10 ns worse at the global-route estimate than
release_1_2_a's, on a path into a far register of u_ref_dist whose branch clock is early. A release run of
this flow from a fresh clone of 64c8e17 reached the same global-route figures (-0.19 / +0.05 ns, TNS -0.68) and
the routed base, and ended with its session during the ECO round, before sign-off; none of its reports was kept,
so it has no record and no row.
