Flops held by the register keep
===============================

Synthesis names every register bit after its RTL variable and then sets ``keep`` on every ``$_DFF_P_`` cell
(``setattr -set keep 1 {t:$_DFF_P_}`` in the canonicalization script). Right after canonicalization all 10,436
register bits of the design are ``$_DFF_P_`` cells, so every register of the RTL gets the keep. The specification
(section Sizing) gives the cost at six lanes as 10,303 flops against 9,485, 818 more. We reran both syntheses
to find out which flops the keep holds and why a plain synthesis removes them.

Runs
----

Both runs are at ``LANES = 6`` on commit 313802a, and once more on 55c236f, the commit that wrote the figures
into the specification:

.. code-block:: sh

   taskset -c 14 nice -n 10 python3 scripts/synth/keep_breakdown.py /var/cache/gienah/keep/final
   taskset -c 14 nice -n 10 python3 scripts/synth/keep_breakdown.py /var/cache/gienah/keep/at_55c236f --commit 55c236f

The script exports the commit with ``git archive``, builds the kit from it, and runs the flow's synthesis
(canonicalization and ``1_2_yosys.v``, not the database step) twice through the ORFS makefile with the
project's ``config.mk``. The plain run uses a copy of the canonicalization script without the ``setattr`` line
and so honours only the RTL's own ``(* keep *)``. Yosys runs with ``-g``, so opt_merge and opt_clean log every
cell that they remove. Flops are the instances of the library's ``ff`` cells in ``1_2_yosys.v`` (all are
``sg13g2_dfrbpq_1``). Every module of the hierarchical netlist is instanced once, so the counts per module add
up to the design's total.

Each flop in the keep netlist that the plain netlist lacks is looked up in the plain run's log. Auto-named
cells are matched through the Q net that the log prints. The script stops if a flop has no removal line, if a
log line it needs does not parse, or if the causes do not add up to the difference.

Results
-------

.. list-table::
   :header-rows: 1

   * - flops
     - specification
     - 313802a
     - 55c236f
   * - keep synthesis
     - 10,303
     - 10,303
     - 10,303
   * - plain synthesis
     - 9,485
     - 9,483
     - 9,483
   * - difference
     - 818
     - 820
     - 820

Both commits give the same breakdown, flop for flop. 822 flop names of the keep netlist are missing from the
plain one. Two of them are the same flop under another name: in the plain run ``frame_start_q`` and
``g_buffer.queued_data_q`` take a synchronous reset and the name of their output net. That leaves 820.

Every one of the 820 was removed by opt_merge as identical to another flop::

   Cell `\pa_sum_q[3]$_DFF_P_' is identical to cell `\upd_pa_sum_q[3]$_DFF_P_'.
     Redirecting output \Q: \pa_sum_q [3] = \adder_a [87]
     Removing $_DFF_P_ cell `\pa_sum_q[3]$_DFF_P_' from module `\lms_lane$gienah_fpr.g_lane[0].u_lane'.
   Cell `\g_buffer.queued_q$_DFF_P_' is identical to cell `\g_buffer.queued_data_q$_DFF_P_'.
     Redirecting output \Q: \g_buffer.queued_q = \g_buffer.queued_data_q
     Removing $_DFF_P_ cell `\g_buffer.queued_q$_DFF_P_' from module `\ref_dist$gienah_fpr.u_ref_dist'.

None of them reaches nothing or is constant, and opt_clean removed no flop in either run. Note that the keep
does not hold constant registers. opt_dff set 133 flops constant in the keep run (``pa_carry_q[0]`` and
``fetch_host_q[1]`` among them), and none of these is in the keep netlist.

.. list-table::
   :header-rows: 1

   * - module
     - register
     - kind
     - merged into
     - instances
     - flops
   * - lms_lane
     - ``pa_sum_q``
     - copy with RTL keep
     - ``upd_pa_sum_q``
     - 6
     - 168
   * - lms_lane
     - ``pb_sum_q``
     - copy with RTL keep
     - ``upd_pb_sum_q``
     - 6
     - 168
   * - lms_lane
     - ``pa_carry_q``
     - copy with RTL keep
     - ``upd_pa_carry_q``
     - 6
     - 144
   * - lms_lane
     - ``pb_carry_q``
     - copy with RTL keep
     - ``upd_pb_carry_q``
     - 6
     - 144
   * - ref_dist
     - ``g_buffer.queued_q``
     - copy with RTL keep
     - ``g_buffer.queued_data_q``
     - 1
     - 1
   * - lms_lane
     - ``pa_sum_q``, ``pb_sum_q``
     - bits of one register
     - same register
     - 6
     - 24
   * - lms_lane
     - ``pa_carry_q``, ``pb_carry_q``
     - bits of one register
     - same register
     - 6
     - 12
   * - lms_lane
     - ``upd_e_q``
     - equal registers
     - ``lane_pix_q``
     - 6
     - 90
   * - lms_lane
     - ``lane_pix_q``
     - equal registers
     - ``upd_e_q``
     - 6
     - 6
   * - lms_lane
     - ``cur_addr_q``
     - equal registers
     - ``cur_j_q``
     - 6
     - 30
   * - lms_lane
     - ``queue_j_q``
     - equal registers
     - ``queue_addr_q``
     - 6
     - 24
   * - lms_lane
     - ``queue_addr_q``
     - equal registers
     - ``queue_j_q``
     - 6
     - 6
   * - cds
     - ``group_q``, ``lane_q``
     - equal registers
     - ``lane_q``, ``group_q``
     - 1
     - 2
   * - disp_track
     - ``frame_begin_q``
     - equal registers
     - ``frame_start_q``
     - 1
     - 1

By kind:

- 625 are copies that the RTL means. The RTL writes them as a separate process with ``(* keep *)``, and the
  plain synthesis keeps that copy but folds the unmarked original into it. A plain netlist thus has one
  register driving both the residual subtractors and the update adders, which is what the copy is there to
  avoid. The RTL's own keep is not enough without the flow's.
- 36 are equal bits of one product register (``pa_sum_q[30:29]``, ``pb_sum_q[30:29]``, ``pa_carry_q[30]`` and
  ``pb_carry_q[30]``), which synthesis finds equal to a lower bit of the same register.
- 159 are registers that the RTL does not mark as copies but that load the same value. ``upd_e_q`` and
  ``lane_pix_q`` both load ``pixel_d`` under the same enable. The five low bits of ``cur_addr_q`` and
  ``queue_addr_q`` equal ``cur_j_q`` and ``queue_j_q``. Both load ``col_addr``, which is
  ``row_base_q + col_j``, and synthesis finds its low bits equal to ``col_j``. At six lanes ``group_q[1]`` equals ``lane_q[2]`` and ``lane_q[1]`` equals ``group_q[0]`` in cds.

Failure check
-------------

With a copy of the 313802a scratch folder and the plain run's ``1_2_yosys.log`` cut to its first 200,000 of
420,687 lines, ``--reuse`` stops with exit status 1::

   keep_breakdown: .../plain/1_2_yosys.log does not end with yosys's 'End of script.' line, the run is incomplete

A log without one ``Redirecting output`` line stops at that line, and a log without one whole opt_merge entry
stops with ``no plain-log event removes lms_lane$gienah_fpr.g_lane[5].u_lane/\pa_sum_q[26]$_DFF_P_``.

Not checked
-----------

- The specification's plain figure of 9,485 was not reproduced. No run record holds the run behind it, and
  the 2 flops between it and our 9,483 are not explained.
- Only six lanes were run. The cds equalities depend on ``LANES``.
- We assume that ``-g`` changes only the log. The keep count matches the specification, but no run without
  ``-g`` was compared.
- The area share and the timing effect of dropping the keep were not evaluated, and neither was a failing
  synthesis run.
