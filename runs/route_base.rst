Detailed route and GDS of the base database
===========================================

The database of the run groute_base was routed in detail, filled, reported and streamed to GDS by
``make finish`` (flow of commit b72815c, 8 threads). The ECO did not run in this pass.

The router cleared its markers in five passes (31,561, 6,960, 6,381, 112, 0). The antenna check then put in
26 diodes, and four more passes rerouted around them (374, 39, 27, 0), 47 minutes in all. Fill followed,
with 372,834 fill cells and no decap.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO ANT-0002] Found 0 net violations.
   Design area 2122082 um^2 58% utilization.

The flow's final report extracts the layout with the kit's RC rules and times the flow's SDC (aged, scan
enables free) at both corners:

======================================= ==================
figure                                  route_base
======================================= ==================
setup WNS / TNS                         -1.13 / -112.1 ns
setup violations                        461
hold violations                         104
max slew violations (data 0.8 ns)       597
max fanout / capacitance violations     10 / 1
router markers, antenna violations      0, 0
cell and macro area                     2,122,082 um2 (58%)
static drop, flow's analysis            VDD 2.38%, VSS 3.12%
======================================= ==================

The setup misses are the lane paths that cross the middle macro stack (run groute_base). The slew and hold
misses were left for the ECO, which did not run here; the sign-off run on this database (run signoff_base)
judges them in every mode.
