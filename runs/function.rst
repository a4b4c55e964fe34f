Function checks
===============

``signoff run signoff/gienah_fpr.toml --only lock,design,bench,mutants,coverage``
at five points. Run function-5, on the RTL with the five port mends, is the
one the README quotes.

========== ======== ====== ================ ================ ===============
run        commit   bench  mutants, all     mutants, control coverage
========== ======== ====== ================ ================ ===============
function-1 138c61b  pass   27 of 30         16 of 20         98.96%, 98.57%
function-2 d888097  pass   24 of 30 (fail)  16 of 20         pass
function-3 6938b04  pass   26 of 30         15 of 20         99.10%, 98.75%
function-4 (below)  pass   27 of 30         15 of 20         99.11%, 98.75%
function-5 282674a  pass   26 of 30         15 of 20         99.12%, 98.77%
========== ======== ====== ================ ================ ===============

Coverage is lines, then branches. The lane restructure of d888097 added a
fast-start and queue logic that the bench did not reach, and function-2 failed
the bar of 26. Longer jittered rows in the backpressure run, with the AFE
answering at the first edge after the strobe, reached the lane's
start-from-read and queued-start paths and killed two survivors:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 458 s

Survivors left in function-3, with the reason each stays:

* ``lms_lane`` ``~arrive_queue`` in ``fast_ok_d`` (three mutants): it changes
  only the cycle after a column queues, and ``ref_dist`` keeps one lane's
  columns at least four cycles apart, so no column sees the wrong flag.
* ``lms_lane`` ``wn_valid_q`` stuck at 1: a lane never sees the same word
  address twice in a row, and each row's first read overwrites the register
  before the first column, so a stale entry never matches.
* ``lms_lane`` ``grant_row`` never granted: the first word is then fetched a
  cycle later by the pending-row read, which a paced row still meets; rows
  whose first pair comes earlier than paced start later, and the
  specification bounds latency only for paced rows.
* ``lms_lane`` ``protect_wn`` term inverted: no legal traffic found lands a
  different word in such a cycle; if one did, the word would be read again.
* ``lms_lane`` ``upd_pending_q`` never clears: it repeats the last write-back
  with the same values; only SRAM port occupancy changes.
* ``pix_out`` pop at ``out_index_q == 48``: that state is never reached,
  because the row marker closes the row before word 47 loads (coverage shows
  those lines unreached).
* ``apb_regs`` ``core_rst_apb_n`` in ``weight_done`` (killed in function-4):
  a weight read acknowledged in the same edge as a core reset. The bench now
  checks that a failed weight read returns 0 and leaves WHOLD unchanged, and
  the core reset run sweeps the reset edge over 12 offsets around a read's
  acknowledge, 8 of which reach the APB side in one edge.

The bar is met with no mutant to spare. Two weaknesses of the bench's
scoreboard were found on the way and are not fixed: a dropped pair whose
column met a pending host write is restored to the word from before the host
write, and a host write that starts after a pair's signal beat but still
meets its column in the buffer is not treated as racing it. Neither arises in
the current runs, which send no host traffic during jittered rows.

Run function-4 is the same command after the timing changes of the run
place_fix and the bench's WHOLD check. The survivors are those of function-3
less the ``apb_regs`` one. One lead for ``upd_pending_q`` was not tried: a
repeated write-back that slips between a new column's two update steps would
write a word that mixes the new high half with the old low half for two
cycles, which a host read in that gap could see.

Run function-5 is the same command at 282674a, with the mends of the beat
window, the row timeout, the held lock, the per-row ADAPT and STEP and the
eight-lane pixel gather, and the bench's runs row_edges and frame_settings.
Its survivors are the nine of function-4: the three ``~arrive_queue`` terms,
``wn_valid_q``, ``grant_row``, ``protect_wn``, ``upd_pending_q`` and the
``pix_out`` pop at ``out_index_q == 48``, for the reasons above. One more
mutant of the draw was proved equivalent and one was set aside, so the bar of
26 is met with none to spare. One mutant of the draw lies in a mended line
(``run_q == 4'd0`` stuck at 1 in the tracker's ``run_broken``) and was caught;
no survivor lies in a mended line.
