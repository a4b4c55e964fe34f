Placement on the restructured lanes: scan enable at the core period
===================================================================

The restructured lane RTL (commit d888097) was placed with the post-placement setup repair. The run was
stopped in that repair.

.. code-block:: text

   Instance count before 87498, after 98383
   Design area 1908218 um^2 55% utilization.
   worst slack max -7.01
   tns max -18479.25
   [INFO RSZ-0094] Found 11979 endpoints with setup violations.
        730* |      41 |     478 |       82 |      0 |    52 |    +0.1% |   -1.898 |    -1136.7 |    -9432.4 |  11979 | u_pix_out/gather_index_q\[4\]\[0\]$_DFFE_PP_/SCE
        820* |      60 |     478 |      102 |      0 |    52 |    +0.1% |   -1.899 |    -1136.7 |    -9486.9 |  11979 | u_pix_out/ev_fill$_SDFF_PN0_/D

Cause
-----

Repair spent over ten minutes at -1.90 ns on scan enable pins (SCE) of the pixel output and the lanes.
The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that the shift paths get hold repair, and so
it also times the enable tree from the west edge to every scan flop at 7.3 ns, behind an input delay of
3.65 ns. No sign-off mode of this run timed that path: the functional modes held ``scan_en`` low, and
shift and shift_fresh held it high. They now leave it free, at 40 ns with a 20 ns input delay.

Fix
---

``flow/sdc/flow.sdc`` gives paths from ``scan_en`` and ``test_mode`` three core periods for setup (18.0 ns
after input delay and uncertainty, against the 19.8 ns that shift and shift_fresh now give ``scan_en``) and
keeps their hold check at the launch edge.
The committed mode SDCs are unchanged. The next run starts from synthesis, because the flow SDC is an
input of that stage.

================ ========= ========= =====================
state            WNS (ns)  TNS (ns)  violating endpoints
================ ========= ========= =====================
before repair    -7.01     -18479    11979
after 820 iter.  -1.90     -9487     11979
================ ========= ========= =====================
