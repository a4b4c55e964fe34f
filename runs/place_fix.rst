Placement after the timing changes to the frozen RTL
====================================================

The placed database of the frozen RTL (run ci-freeze) missed the placement goal of -0.37 ns at slow aged by
0.44 ns. Its worst paths, read with ``make timing-place``, fell in two groups:

.. code-block:: text

   worst slack max -0.81
   u_ref_dist -> u_ref_dist          134     -0.812        -24.2
   g_lane[4].u_lane -> g_lane[4].u_lane  62     -0.660        -20.1
   u_cds -> u_ref_dist                24     -0.619         -7.5

* In the column buffer, ``queued_q`` drives the 156-bit head data selects and the issue decision, so 0.5 ns
  of fanout buffers sit at the start of every issue path, and the arriving pair's lane and lane column come
  from a division of ``cds_pair`` by ``LANES`` inside the path.
* In each lane, the product registers drive both the residual subtractors and the update adders (0.18 pF,
  0.76 ns clock-to-output), and the write-back path then runs through a 28-bit adder, the step shifter, a
  21-bit adder, the saturation and the DIN select into ``din_q``.

RTL changes
-----------

None of them changes behaviour at the ports. The specification lists them under RTL freeze.

* ``cds`` registers ``(8 * pair) mod LANES`` and ``(8 * pair) / LANES`` with the pair index.
* ``ref_dist`` gives its head data selects their own copy of the queue flag.
* ``lms_lane`` gives its update adders their own copy of the product registers.
* The saturation of the four updated weights moves behind the DIN register into ``weight_ram``. A_DIN has a
  setup time of -0.94 ns at the slow corner, so the saturation costs the write path nothing, and it adds
  delay toward the pin's 1.05 ns hold time.

The function checks passed at both steps (run function-4 below): bench 10 of 10, mutants 27 of 30 and 15 of
20 in control, coverage 99.11% of lines and 98.75% of branches.

Buffer strings
--------------

The first placement with the first three changes (before the saturation moved) reached -0.80 ns. Its worst
path began at the column buffer's queue flag and passed 34 single-fanout ``rebuffer`` cells in a row, 3.9 ns
of buffers in a 7.3 ns path:

.. code-block:: text

     1    0.003    0.034    0.156    1.763 v u_ref_dist/rebuffer22310/X (sg13g2_buf_1)
   ...
     1    0.003    0.032    0.109    5.323 v u_ref_dist/rebuffer22279/X (sg13g2_buf_1)
                                    -0.803   slack (VIOLATED)

Removing every buffer of such strings made timing worse (-1.37 ns), since the first buffer of a string
shields a critical driver from the string's loads. ``place_repair.tcl`` now removes only the buffers inside
a string, keeps its first and last, and runs a second setup repair without new buffers after legalization.
On that database the second pass gave -0.70 ns against -0.80 ns (scratch trials, same placement).

Result
------

=============================== ============= =============
figure                          ci-freeze     place_fix
=============================== ============= =============
synthesized cells               86,970        86,663
placed cells (no fill)          100,993       102,033
utilization after repair        53.8%         54%
WNS after first repair          -0.81 ns      -0.34 ns
WNS after string removal        n/a           -0.15 ns
TNS                             -125.0 ns     -1.17 ns
violating endpoints             about 500     52
=============================== ============= =============

``make timing-place`` on the result:

.. code-block:: text

   worst slack max -0.14
   tns max -1.17
   g_lane[3].u_lane -> g_lane[3].u_lane       3     -0.145         -0.2
   g_lane[4].u_lane -> g_lane[4].u_lane       5     -0.097         -0.2
   g_lane[0].u_lane -> g_lane[0].u_lane      15     -0.068         -0.3

The remaining misses end on ``din_q`` and the product copies. The picture is ``place_fix.png``.
