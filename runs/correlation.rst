Estimates against sign-off (correlation)
========================================

Where the flow's parasitic estimates part from sign-off's extraction, read on release 1.1's own databases
(run release_1_1, build folder of its clone): ``base/5_1_grt.odb``, the routed base ``base/6_final.odb`` as
sign-off's parasitics stage exported it for the first ECO round (``signoff/eco_input/layout/final.odb``, the
routed base with fill), and sign-off's SPEF files of that database (``signoff/eco_input/parasitics``). No new
layout run was made for this study.

What was run
------------

``scripts/flow/correlation.tcl`` loads one database with the slow corner alone (a scene named slow, so that
an RC file's corner scaling applies), reads ``flow/sdc/func.sdc`` with ``SIGNOFF_MODE=func`` (aged) and takes
its parasitics from one source:

* extraction: sign-off's ``slow_1p08V_125C.spef`` of the routed base;
* placement: ``estimate_parasitics -placement`` on the routed base;
* global route: ``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` after the nets are routed globally
  again in the session (``global_route -congestion_iterations 30``, as the stage's repair does). Two things
  made that necessary. Routes rebuilt from the database's guides left clock pins unreached (EST-0026 on over
  200 clock nets), which the stage's own estimate does not. And the stage's last step routes the trunk nets in
  detail; the global router leaves a net with a wire unrouted and its estimate reads it as no wire at all
  (trunk capacitance 0 in a first probe), so the 457 wires are removed first. The estimate then read -0.739 ns,
  as the stage's own log did after its repair (``worst slack max -0.74``).

Each stage writes every signal and clock net's resistance (from the SPEF that the estimate writes, or
sign-off's), wire capacitance, and per-layer length and cut count (detailed wires, or the global route), each
setup endpoint's worst slack, and the worst path of each of sign-off's 200 worst endpoints of path group
``clk``. At the estimates the same 200 paths are also reported forced through extraction's pins, so each
path's difference splits into its clock arrivals (capture less launch, with the pessimism removed), its net
delays and its cell delays with the setup time, which change through slews and loads; the split adds up to
the slack difference within 2 ps on every path, or the tool stops. ``scripts/flow/correlation.py report``
reads the stages; its tables are runs/correlation_tables.rst and its picture runs/correlation.svg (setup
slack of the 200 worst endpoints, estimate against sign-off, for both estimates with the platform's and the
calibrated values; the dashed lines are the 0.10 ns band).

Two estimates were read with the platform's values (``setRC.tcl`` of the kit copy, with the cuts at 20 ohm
as the global-route stage sets them) and with the calibrated values of ``flow/parasitics_rc.tcl``. Six
probes changed one group of values at a time (C1 to C6 below). Sign-off reads -0.260 ns on the routed base.

Causes
------

Per micron, the platform's values against sign-off's extraction, at the slow corner (capacitance scaled by
1.12 as sign-off scales it). Extraction's figures are least-squares fits over the 106,255 signal nets of the
routed base, of wire capacitance against the detailed route's layer lengths and of resistance less 20 ohm a
cut against the same lengths; the resistance fit is exact (correlation 1.000, cuts 20.0 ohm when left free).

.. code-block:: text

   layer    R ohm/um platform / extracted     C fF/um platform / extracted (detailed) / fitted to global route
   Metal2   2.535 / 0.443                     0.189 / 0.166 / 0.121
   Metal3   1.543 / 0.441                     0.205 / 0.184 / 0.176
   Metal4   0.631 / 0.435                     0.186 / 0.180 / 0.176
   Metal5   0.684 / 0.439                     0.096 / 0.187 / 0.185
   cuts     2 ohm in the kit, 20 ohm in sign-off (the global-route stage already set 20)

Global route lengths against the detailed route: Metal2 1.784 times as long (2,347,641 against 1,315,641 um:
the router counts a pin's gcell on Metal2), Metal3 to Metal5 0.968 to 0.989; cuts 0.72 to 0.94 times as
many. Coupling: the coupling entries of sign-off's SPEF sum to 337 pF against 529 pF of grounded ones, and the
per-layer values fold their average in; the estimates have no coupling of their own.

Global route, worst setup slack (sign-off -0.260 ns on the routed base):

.. code-block:: text

   values                                        worst     to sign-off   200 worst within 0.10 ns
   platform (release 1.1's flow)                 -0.739    -0.479        106
   C1 layer resistance calibrated only           -0.716    -0.456        110
   C2 layer capacitance calibrated only          -0.339    -0.079        149
   C3 Metal2 capacitance only                    -0.347    -0.087         84
   C4 Metal2 to Metal4 capacitance, not Metal5   -0.209    +0.051         64
   C5 Metal5 capacitance only                    -0.925    -0.666         47
   calibrated (flow/parasitics_rc.tcl)           -0.321    -0.062        112

So of the 0.48 ns, the Metal2 capacitance taken over global route's long Metal2 explains 0.39 ns, Metal3 and
Metal4's capacitance 0.14 ns more, and Metal5's capacitance, a third of the extracted one in the platform's
values, hid 0.13 ns of it (C4 to C2); the layer resistance explains 0.02 ns (C1, and C2 to calibrated). Metal5
matters for single paths more than for the worst slack: with it left low (C3, C4) the long nets of the lanes'
update paths read optimistic, and only 64 to 84 of the 200 worst endpoints fall within 0.10 ns. The clock
arrivals at global route lay 0.07 to 0.10 ns after the routed tree's with the platform's values and 0.18 to
0.20 ns after with the calibrated ones, mostly in the trunk buffers' delay (0.118 ns of clock cells): the trunk
nets' capacitance reads 1.48 times the extracted one, since the double spacing halves their coupling and
per-layer values cannot tell them apart. Launch and capture move together, so the clock part of a path's
slack is -0.013 ns on average.

Placement, worst setup slack (sign-off -0.260 ns):

.. code-block:: text

   values                                        worst     to sign-off   200 worst within 0.10 ns
   platform                                      -0.884    -0.625          6
   C6a signal wire values calibrated only        -0.757    -0.498         19
   C6b clock wire values calibrated only         -0.418    -0.159        105
   calibrated                                    -0.356    -0.096         51

The placement estimate's capacitance was already close (1.00 to 1.03 of the extraction on signal nets). The
clock wire's resistance was the cause: 2.49 ohm/um against 0.90 fitted, so the trunk nets' delay read late
(launch arrivals 0.43 ns late on average, up to 0.73 ns), and that explains 0.47 of the 0.63 ns; the signal
wire values explain 0.13 ns.

What stays
----------

With the calibrated values both estimates give the worst setup slack within 0.10 ns of sign-off's (global
route -0.062 ns, placement -0.096 ns), and over all 20,058 register endpoints of ``clk`` their mean difference
is -0.019 and -0.025 ns. The 200 worst endpoints still spread: 112 and 51 of them within 0.10 ns, with a
standard deviation of 0.149 and 0.148 ns and a mean of +0.105 and +0.093 ns (the estimates optimistic). Most
of it is in the cell delays (mean +0.12 ns at global route, from -0.30 to +0.56 ns): single nets' capacitance
spreads around the per-layer values, over by 15% on single-load nets and under by 4% on nets of eight loads
or more, and on the worst outlier (lane 4's ``cur_w_q[58]``, +0.56 ns in its cells) a fanout buffer tree
carries nets of 60 to 235 fF whose extraction reads 6 to 46% above the estimate. Selection adds to the mean: the endpoints
that sign-off finds worst are those where extraction reads above the estimate. A per-layer model cannot remove
this part; the correlation target's 200-endpoint clause is not met on these databases.

Calibration
-----------

``flow/parasitics_rc.tcl`` is written by ``scripts/flow/correlation.py fit`` from the extraction, global-route
and placement stages above (platform values), and states its source run. Layers: capacitance against the
global route's lengths (so that the estimate reads the extraction's capacitance from the lengths it has),
resistance against the detailed route's lengths with the cuts at sign-off's resistance. Wires, for the
placement and clock-tree estimates: capacitance per micron of Steiner length through the origin, resistance as
the slope of a line whose intercept stands for each net's pin cuts (signal 1.24 ohm/um, clock 0.90 ohm/um).
Corners: capacitance times 1.12 and 0.88, the C_UNIT of sign-off's slow and fast SPEF files; resistance
unscaled, as sign-off's are. Placement, clock tree, global route and the ECO read it (LAYER_PARASITICS_FILE,
and the detailed placement step's hook, since the stock step sources the platform's file).

Probe files C1 to C6 sourced the platform's file and then set the changed values for the slow corner only;
they are not kept. The logger's messages stop in these sessions once the SDC is read, so the probes' logs
show no router output; their figures come from the files they wrote.
