Sign-off of the first full pass
===============================

``signoff run signoff/gienah_fpr.toml -D variant=base`` judged the routed database of the run route_base
(before the ECO, which did not run) in all four modes and at the slow, typical and fast corners, with the
configuration of commit a332196 (unread APB inputs and the clock and reset crossings listed). The project's
own checks ran on the same database with the parasitics that sign-off extracted (``make own-checks`` with
the base files).

Results
-------

======================== ======== ==================================================================
check                    verdict  figure or cause
======================== ======== ==================================================================
lock, design, size       pass
bench, coverage          pass     99.11% lines, 98.75% branches
mutants                  pass
structure, crossings     pass     5 unread inputs and 6 crossing groups listed with reasons
equiv                    pass     final against synthesized netlist, scan held off
rtl                      fail     register names of unpacked arrays differ (see below)
gatesim                  fail     final netlist only: the bench's ``scan_out`` check (see below);
                                  20 of 20 when run again after the fix
power, ir                error    the workload failed on the final netlist for the same reason;
                                  both pass when run again after the bench fix (0.15% drop)
placement, macros        pass
grid, routing, antenna   pass
parasitics, corners      pass
sdc, constrained,        pass
exceptions, clocks
slack                    fail     13 of 60 items (below)
electrical               fail     every item: data slew, 2 capacitance and 4 fanout pins
DRC, LVS                 open     running when this record was written: 7 of the 9 DRC deck parts
                                  had ended with no marker after 80 minutes, two were still running,
                                  and the layout was extracted for LVS, but not yet compared
======================== ======== ==================================================================

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.7434 ns (at least 0), g_lane[2].u_lane/cur_follow_q$_DFF_P_/Q to
        g_lane[2].u_lane/cur_ref_q[35]$_DFFE_PP_/D; 1223 of 19432 endpoints miss, by 409.4 ns in all
   fail setup/func_fresh/slow_1p08V_125C: -1.1934 ns; 265 of 19432 endpoints miss
   fail setup/shift/slow_1p08V_125C: -0.41598 ns (at least 0), rst_n to
        g_lane[2].u_lane/g_source[1].from_host_q$_DFF_P_/D; 53 of 19435 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.11715 ns (at least 0), g_lane[3].u_lane/host_wdata_q[61]$_DFFE_PP_/Q to
        g_lane[3].u_lane/wn_word_q[54]$_DFFE_PP_/SCD; 89 of 19414 endpoints miss
   fail slew/func/slow_1p08V_125C: 1175 pins over; worst g_lane[2].u_lane/u_ram/_578_/B 3.9 ns (at most 0.8)
   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_apb_pclk_regs/X 16 (at most 8)

The setup misses are the lane paths across the middle macro stack (run groute_base), and the slew misses
sit on the same long nets. The worst hold misses end on scan data inputs (``SCD``) at the fast and typical
corners, by up to 0.12 ns, where the ECO's hold repair was meant to act. The fanout misses are the tree builder's
root buffers of two taps (16 loads against Liberty's 8).

The bench checked that ``scan_out`` stays 0 in function, which holds in the RTL but not in the final
netlist, where the chains drive it. Every final-netlist run of ``gatesim`` and the power workload failed
at 29 ns on that line. The check was removed (commit 7d21871), and ``--only gatesim,power,ir`` then ran on
its own and passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1328 s
        note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal1; VDD over its 18 pin shapes on TopMetal1
   PASS  gatesim      20 of 20 items passed, 1472 s
   figures: power_mw=71.343

The static drop is 1.75 mV (0.15%) at the workload's 71.3 mW, fed over the TopMetal1 pins. The flow's own
analysis gave 2.38% and 3.12% at 254 mW of default activity; its worst nodes lie on single Metal1 rails
between straps that have their via stacks, so its feed model is not the one sign-off uses, which we did not
trace further.

``rtl`` compares the final netlist with the RTL register by register. Registers of unpacked arrays come out
of synthesis under other names (``fetch_addr_q[0][0]`` to ``[23]`` for ``fetch_addr_q[1:3]``), so 1,530
registers of the netlist and 1,197 of the RTL have no partner, and the logic they feed could not be
proved. ``equiv`` between the final and the synthesized netlist passes, and the bench passes on the
synthesized netlist in ``gatesim``, so we take this for a naming gap of the synthesis script, not a
functional difference. It is not proved either way.

Own checks
----------

.. code-block:: text

   PASS scan shift
   PASS reset state
   PASS clock slew
   insertion, clk at slow aged with the late derates: 2.567 ns (limit 2.7 ns)
   func slow clk: skew 0.811 ns is over 0.6 ns
   func slow lane 0: macro clock leads by 0.007 ns, outside 0.3 to 0.6 ns
   FAIL clock skew and insertion: 14 problems
   442 trunk nets (423 on clk), 1308 leaf nets, 4937 wire segments, 473 of them pin access, 9171 vias, 731 off rule
   FAIL trunk rule: 731 problems
   PASS TopMetal2 spacing
   check_layout: 0 failed

The macro clocks lead their lanes by 0.007 to 0.54 ns after routing, against 0.30 to 0.57 ns estimated
after the tree, so five of six fall below the window. Lane 0's lead nearly vanishes once the lane's own
tree is extracted. The trunk rule is broken where the detailed router takes trunk nets down to Metal2 and
Metal3 outside pin access, and on the one net whose rule the global router dropped.

The hand-off views (``make views`` with the base files) were written: GDS, LEF, netlist, Liberty and SPEF
for the slow and fast corners, each corner in a session of its own, SDC for the four modes, and the trunk
report. The target then stops on the trunk rule's failure.
