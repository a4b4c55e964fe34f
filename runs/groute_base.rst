Clock tree and global route of the place_fix database
=====================================================

The database of the run place_fix went through the clock tree and global routing in the committed flow
(``make cts groute``, 8 threads).

Clock tree
----------

The tree balancing put three to five delay cells ahead of each ungated tap tree, and every macro clock came
out inside its early-tap window:

.. code-block:: text

   fpr: tree clk_tap_a_east of 954 registers from 1.947 to 2.550 ns after 4 delay cells, latest tree 2.516 ns
   fpr: lane 0 macro clock leads 949 registers by 0.306 ns after 1 buffers
   fpr: lane 2 macro clock leads 949 registers by 0.524 ns after 3 buffers
   fpr: 442 trunk nets on the double-width rule
   worst slack max -0.23
   worst slack min 0.02

Global route
------------

The first route had no overflow (35.8% of the capacity used), but setup read 2.1 ns worse than after the tree:

.. code-block:: text

   Total          2262508        809457           35.78%             0 /  0 /  0
   worst slack max -2.37
   worst slack min -0.34
   [INFO RSZ-0032] Inserted 746 hold buffers.
   worst slack max -2.29
   worst slack min -0.04
   tns max -196.08

The worst paths run inside lane 2 through nets of 0.2 to 0.27 pF with a fanout of one or eight. One of them
joins two cells 360 um apart across the middle macro stack (y = 509 and 867 um), and its route guides take
1,138 um of Metal5, since the macros block Metal1 to Metal4. Placement timing sees the straight line, so it
missed this. A count of the lane cells by region of the placed database shows the cause:

============ ============ ============ =============
lane         channel A    stack band   channel B
============ ============ ============ =============
0, 1         10,849       342          5
2            5,948        2,020        3,173
3            1,225        1,945        8,018
4, 5         28           4            11,097
============ ============ ============ =============

Lanes 2 and 3 face channel A but a third of lane 2 and most of lane 3 were placed in channel B. At six
lanes, channel A is faced by four macros and channel B by two, with the empty top macro row as further room
above it, yet both channels are 390 um high. Channel A is too full at the placement density, and the placer
moves the overflow across the stack.

The repair after global routing used a full second route rather than an incremental one: in a trial on the
earlier RTL, the incremental route after 501 hold buffers stopped with GRT-0116. The second route had no
overflow, and no antenna violation was left. The global router dropped the trunk rule on one net to reduce
congestion (``GRT-0273`` on ``clknet_5_22__leaf_g_lane[3].u_lane/lane_clk``, a net that drives only clock
buffers behind the lane 3 clock gate).

``congestion_base.png`` is the map after repair (5 full cells, none over). We routed this database in
detail to complete a full pass, although setup is far from met; the channel heights are tried in the run
chan_trial.
