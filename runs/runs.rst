Runs
====

Each row is one run of the flow on the full design at ``LANES = 6`` (place-l8 at eight lanes), slow corner aged unless noted. WNS and
TNS are setup, hold is the worst hold slack over both corners, overflow is the global router's, and the DRC
count is the detailed router's. Area is the cell area with macros, without fill.

======================== ================ ========== =========== ========== ========== ====== ======== ===========
run                      stage reached    RTL        WNS (ns)    TNS (ns)   hold (ns)  overfl DRC      area (um2)
======================== ================ ========== =========== ========== ========== ====== ======== ===========
place-l8                 placement        pre-d26168 -11.91      -29770     n/a        n/a    n/a      2,174,203
place-l6                 placement        2d882a3    -13.16      -24744     n/a        n/a    n/a      1,848,938
grid_metal5              power grid       0a3a106    n/a         n/a        n/a        n/a    n/a      n/a
place_repair_old_lane    placement repair 0a3a106    -2.51       -9572      n/a        n/a    n/a      1,870,595
clock_scripts_trial      clock tree       0a3a106    n/a         n/a        +0.05      n/a    n/a      1,979,586
place_scan_enable        placement repair d888097    -1.90       -9487      n/a        n/a    n/a      1,908,218
place-freeze             placement repair e5802bc    -0.80       -156       n/a        n/a    n/a      1,952,880
ci-freeze                placement repair 8c39cb9    -0.81       -125       n/a        n/a    n/a      1,950,949
place_restructured_lanes placement        d888097    -1.09       -269       n/a        n/a    n/a      1,908,218
clock_tree, first        clock tree       d888097    -1.92       -342       +0.04      n/a    n/a      2,026,096
clock_tree, balanced     clock tree       d888097    -1.81       -244       +0.02      n/a    n/a      1,995,406
groute_balanced_tree     global route     d888097    -2.79       -870       -0.03      0      n/a      2,038,536
route_first, 1st         detailed route   d888097    n/a         n/a        n/a        0      0        2,038,536
route_first, 2nd         GDS              d888097    -2.61       -381       -0.005     0      0        2,055,040
place_freeze_flow        placement repair e5802bc    -0.81       -125       n/a        n/a    n/a      1,950,949
place_fix                placement repair ab16827    -0.14       -1.17      n/a        n/a    n/a      1,966,905
groute_base, tree        clock tree       ab16827    -0.23       -3.87      +0.02      n/a    n/a      n/a
groute_base              global route     ab16827    -2.29       -196       -0.04      0      n/a      n/a
route_base               GDS              ab16827    -1.13       -112       n/a (104)  0      0        2,122,082
chan_trial               placement repair ab16827    -0.07       -0.51      n/a        n/a    n/a      n/a
chan_trial, tree         clock tree       ab16827    -1.28       -1.70      +0.02      n/a    n/a      n/a
chan_trial               global route     7d21871    -0.48       -105       +0.05      0      n/a      n/a
signoff_base             sign-off         ab16827    -1.743      -409       -0.117     n/a    n/a      2,122,082
chan_trial               GDS              ab16827    -0.19       -2.59      n/a (1)    0      0        2,097,444
eco_trials, 3rd          ECO, sign-off    ab16827    -0.367      -14.26     +0.005     0      0        n/a
eco_trials, 4th          ECO, sign-off    ab16827    -0.435      -8.33      +0.005     0      0        n/a
clean_pass               placement repair ab16827    -0.30       -7.88      n/a        n/a    n/a      2,018,013
clean_pass, tree         clock tree       ab16827    -1.06       -5.55      0.00       n/a    n/a      2,107,891
clean_pass               global route     ab16827    -0.67       -246       -0.00      0      n/a      2,144,999
clean_pass, base         GDS              ab16827    -0.27       -9.34      n/a (7)    0      0        2,160,620
clean_pass, ECO          GDS              ab16827    -0.39       -19.89     n/a (12)   0      0        2,162,962
clean_pass, sign-off     sign-off         ab16827    -0.756      -85.86     -0.039     n/a    10,492   2,162,962
closure_a                placement repair b4e462d    -0.38       -15.88     n/a        n/a    n/a      n/a
closure_a, tree          clock tree       b4e462d    -0.07       -0.49      +0.03      n/a    n/a      2,119,727
closure_a                global route     b4e462d    -0.74       -280.77    -0.01      0      n/a      n/a
closure_a, base          GDS              b4e462d    +0.01       0.00       n/a        0      0        2,172,683
closure_a, sign-off base sign-off         b4e462d    -0.246      -5.68      -0.027     n/a    0        2,172,683
closure_b                placement repair b4e462d    -0.38       -15.88     n/a        n/a    n/a      n/a
closure_b, base          GDS              b4e462d    +0.01       0.00       n/a        0      0        2,172,683
eco_hold, trial E        ECO, sign-off    b4e462d    -0.217      -1.42      met        n/a    0        n/a
closure_b, ECO           sign-off         b4e462d    -0.232      -1.07      +0.028     n/a    0        2,176,730
eco_hold, trial F        ECO, sign-off    b4e462d    -0.232      -1.07      +0.028     n/a    0        2,176,773
eco_hold, trial G2       ECO 2, sign-off  b4e462d    -0.153      -0.75      +0.028     n/a    0        2,177,033
closure_c, base          GDS              b4e462d    +0.01       0.00       n/a        0      0        2,172,683
eco_source, trial R2b    ECO 2, sign-off  b4e462d    -0.0705     -0.14      +0.028     n/a    0        2,177,495
closure_c, sign-off      ECO 2, sign-off  b4e462d    -0.0705     -0.14      +0.028     n/a    0        2,177,495
eco_source, trial R3     ECO 3, sign-off  b4e462d    +0.004      0.00       +0.028     n/a    0        2,177,566
release, base            GDS              b4e462d    +0.01       0.00       n/a        0      0        2,172,683
release, sign-off        ECO 2, sign-off  b4e462d    +0.013      0.00       +0.027     n/a    0        2,177,488
trunk_guides, T3b        detailed route   b4e462d    n/a         n/a        n/a        n/a    0        n/a
trunk_guides, T4         ECO 2, sign-off  b4e462d    +0.013      0.00       +0.032     n/a    0        n/a
trunk_first, T6          detailed route   b4e462d    n/a         n/a        n/a        n/a    0        n/a
trunk_first, T8          detailed route   b4e462d    n/a         n/a        n/a        n/a    0        n/a
trunk_first, T10         detailed route   b4e462d    n/a         n/a        n/a        0      0 (1017) n/a
trunk_first, T11         detailed route   b4e462d    n/a         n/a        n/a        0      0 (1020) n/a
trunk_first, T12         detailed route   b4e462d    n/a         n/a        n/a        0      0        n/a
trunk_first, T12b        detailed route   b4e462d    n/a         n/a        n/a        0      0 (0)    n/a
trunk_first, T13         ECO 1, ECO est.  b4e462d    +0.08       0.00       +0.02      n/a    0 (809)  n/a
release_1_1_a, base      GDS              b4e462d    n/a         n/a        n/a        0      0 (0)    n/a
release_1_1_a, sign-off  ECO 2, sign-off  b4e462d    +0.020      0.00       +0.026     n/a    137      2,177,517
trunk_first, T15         ECO 2, ECO est.  b4e462d    +0.08       0.00       +0.02      n/a    n/a      n/a
trunk_first, T16         detailed route   b4e462d    n/a         n/a        n/a        0      0 (0)    n/a
trunk_first, T17         detailed route   b4e462d    n/a         n/a        n/a        0      0 (0)    n/a
trunk_first, T18         ECO spacing step b4e462d    n/a         n/a        n/a        n/a    0        n/a
release_1_1_b, base      GDS              b4e462d    n/a         n/a        n/a        0      0 (0)    n/a
release_1_1_b, sign-off  ECO 2, sign-off  b4e462d    -0.043      -0.04      +0.028     n/a    0        2,177,718
release_1_1_c, sign-off  ECO 2, sign-off  b4e462d    -0.043      -0.04      +0.028     n/a    0        2,177,718
release_1_1_b, T19       ECO 3, sign-off  b4e462d    +0.030      0.00       +0.028     n/a    0        n/a
eco_estimate, T20        ECO 3, ECO est.  b4e462d    +0.03       0.00       +0.03      n/a    n/a      n/a
release_1_1, base        GDS              b4e462d    n/a         n/a        n/a        0      0 (0)    n/a
release_1_1, sign-off    ECO 3, sign-off  b4e462d    +0.030      0.00       +0.028     n/a    0        2,177,784
calibrated_a             placement repair b4e462d    -0.11       -2.63      n/a        n/a    n/a      n/a
calibrated_b, tree       clock tree       b4e462d    -0.11       -0.24      +0.08      n/a    n/a      2,117,709
calibrated_b             global route     b4e462d    -0.22       -0.76      +0.07      0      n/a      2,163,730
release_1_2_a, tree      clock tree       b4e462d    -0.11       -0.11      +0.09      n/a    n/a      2,120,322
release_1_2_a, grt       global route     b4e462d    -0.09       -0.43      +0.05      0      n/a      2,164,765
release_1_2_a, base      GDS              b4e462d    -0.05       -0.08      -0.02      0      0 (0)    2,171,834
release_1_2_a, sign-off  ECO 1, sign-off  b4e462d    +0.068      0.00       +0.046     n/a    0        2,175,229
eco_estimate, T22c       ECO 1, ECO est.  b4e462d    -0.08       -0.21      +0.06      n/a    n/a      n/a
tap_reach T24, tree      clock tree       b4e462d    -0.24       -1.25      +0.08      n/a    n/a      2,120,400
tap_reach T24            global route     b4e462d    -0.25       -1.72      +0.03      0      n/a      2,166,284
tap_branch T25, tree     clock tree       b4e462d    -0.11       -0.26      +0.08      n/a    n/a      n/a
tap_branch T25           global route     b4e462d    -0.19       -0.68      +0.05      0      n/a      n/a
release_1_2_b, tree      clock tree       8c3427d    -0.21       -3.70      +0.09      n/a    n/a      2,125,498
release_1_2_b, grt       global route     8c3427d    -0.31       -14.44     -0.14      0      n/a      2,183,055
release_1_2_b, base      GDS              8c3427d    -0.26       -6.88      -0.26      0      0 (0)    n/a
release_1_2_b, sign-off  ECO 1, sign-off  8c3427d    +0.026      0.00       +0.060     n/a    0        n/a
release_1_2_c, tree      clock tree       8c3427d    -0.02       -0.04      +0.09      n/a    n/a      n/a
release_1_2_c, grt 1     global route     8c3427d    -0.61       -24.44     -0.03      n/a    n/a      n/a
release_1_2_c, grt       global route     8c3427d    -0.52       -18.22     -0.02      0      n/a      2,182,265
release_1_2_c, base      GDS              8c3427d    -0.16       -3.54      -0.11      0      0 (0)    n/a
release_1_2_c, sign-off  ECO 1, sign-off  8c3427d    -0.011      -0.02      +0.056     n/a    0        n/a
T27, grt                 global route     8c3427d    -0.24       -6.61      -0.06      0      n/a      n/a
T27, sign-off            ECO 2, sign-off  8c3427d    +0.069      0.00       +0.061     n/a    0        n/a
release_1_2, tree        clock tree       8c3427d    -0.09       -0.10      +0.09      n/a    n/a      n/a
release_1_2, grt         global route     8c3427d    -0.24       -6.61      -0.02      0      n/a      2,181,962
release_1_2, base        GDS              8c3427d    -0.22       -3.26      -0.08      0      0 (0)    n/a
release_1_2, sign-off    ECO 2, sign-off  8c3427d    +0.073      0.00       +0.061     n/a    0        n/a
bench_71bc1e7, grt       global route     8c3427d    -0.24       -6.61      -0.02      0      n/a      n/a
bench_71bc1e7, route     detailed route   8c3427d    n/a         n/a        n/a        0      0        n/a
======================== ================ ========== =========== ========== ========== ====== ======== ===========

Stopped runs are listed with their last figures. From route_base on, the RTL column gives the RTL's commit,
and the records name the flow's commit where it differs. The signoff_base row is the command's own timing
(slow aged setup, worst hold over all corners and modes). The routed figures are the flow's final report, with RC
extracted by the kit's rules, both corners loaded. place-l8 ran on the RTL just before commit d26168b, which was not committed at the time of the run. The records are in this folder under the run's name. The eco_trials rows are sign-off's slack on the ECO's output for chan_trial, and the clean_pass sign-off row gives sign-off's own timing and its DRC marker count, where the other rows count the detailed router's markers. From closure_a on, the
placement and global-route figures carry sign-off's capacitance factor and the LEF's via resistance, so they
read worse than earlier rows for the same layout quality. Other records of this pass: timing_study,
clock_tables_fix, netlist_reset_x, eco_hold, lanes78 and views_readback. closure_b ran ``make signoff`` from a clean clone: its base
stages match closure_a's databases, so its placement and base rows repeat closure_a's figures. The sign-off
rows for eco_hold trial E and closure_b's ECO give sign-off's own slack and DRC marker count; trial E's
database had 53 open nets, and closure_b's ECO failed the antenna check on 6 nets. Trials F and G2 ran the
final ECO script by hand on closure_b's routed base, G2 as a second round on F's database; their sign-off
rows passed the antenna check. closure_c ran ``make signoff``
from a clean clone of 38161b6: every stage came from that commit, and its base databases equal closure_b's
(MD5), so its base row repeats closure_b's. Trials R2b and R3 (run eco_source) ran the ECO by hand on the same
base, R2b as the second round of 38161b6's script (with closure_c's figures) and R3 as a third round
with the slow-driver step of 3d0f222. The release run
ran ``make signoff`` from a clean clone of 313802a, with the slow-driver step in both ECO rounds; its base
databases equal closure_c's (MD5), and its sign-off verdict was SIGNOFF PASS. trunk_guides T3b routed
closure_c's global route again with the trunk guides cut to the pins and gave 235 trunk segments off rule
against 850; T4 took the route stage's database with the cut (242) through both ECO rounds and sign-off by
hand. trunk_first T6, T8 and T10 routed release 1.0's global route again with the trunk nets routed first
(198, 560 and 0 trunk segments off layer or width; T10 18 off the double spacing), and T11 did so with
88bfbc3's route (0 off layer or width, the same 18 off the spacing); the T10 and T11 DRC columns give the
markers left outside the held trunk nets, and in brackets those on the held nets alone. T12 and T12b ran
0d20b1f's and 376e928's route stage on T11's global route, with the trunk held before the router reads the
design: both routes ended with 0 markers; T12 then stopped in the stage's antenna loop, and T12b, without it,
gave 0 trunk segments off rule. T13 took T12b's base through both ECO rounds by hand (stopped in the second
round's route; the row gives its first round at the ECO's own estimate, and in brackets the markers left on
held nets alone). release_1_1_a ran ``make signoff``
from a clean clone of 376e928: timing passed, but routing, DRC and LVS failed on the trunk's via stacks (the
DRC column gives sign-off's 137 routing markers), so it is no release. T15 ran b4e7b61's ECO rounds, with the spacing step, on
release_1_1_a's base (0 trunk segments off rule after the second round), and T16 the route stage with held
vias copied as metal rectangles (0 router markers, but 206 in the router's own check over the result, as many
as on release_1_1_a's base). T17 ran 518a16a's route stage, whose held copies carry the router's minimum-area
patches, on T11's global route (0 markers, and none between two nets in the router's own check), and T18 the
ECO spacing step of 828312d on release_1_1_a's first-round database (296 nets rerouted, after which the
router's check finds no marker between two nets). release_1_1_b and release_1_1_c ran ``make signoff`` from
clean clones of 518a16a and 828312d: routing, DRC, LVS and the trunk rule passed, and both failed setup at one
endpoint by 0.043 ns; their databases are equal, so their rows are too. T19 ran a third ECO round by hand on
that database, in a scratch clone at 828312d, and sign-off passed every check on it but the record comparison.
eco_estimate T20 ran the same round with the ECO's result extracted at sign-off's capacitance scale (the same
database as T19; the row gives the ECO's own estimate, which now equals sign-off's), and T21 traced the nets
that change before the ECO's route in release_1_1_b's second round (no row: it stops before the route).
release_1_1 ran ``make signoff`` from a clean clone of cbeb65c, with the third ECO round: its databases equal
release_1_1_b's up to the second round and T19's after the third (MD5), its sign-off verdict was SIGNOFF PASS
with every own check passing, the trunk rule at 0 off rule, and it is release 1.1.
correlation (no row) read release_1_1's own databases with the flow's estimates (runs/correlation.rst) and wrote
flow/parasitics_rc.tcl; its probes C1 to C6 changed one group of values at a time. calibrated_a ran ``make
signoff`` from a clean clone of 1825c94 (the calibrated estimates, the margins and one ECO round) and stopped at
the floorplan check with 56.1% placed utilization, since ORFS's SLEW_MARGIN and CAP_MARGIN reached the
placement stage's repair too; calibrated_b ran 10e14c2, which keeps them to the global-route stage, and was
stopped after the global route, before detailed routing, at -0.22 ns. release_1_2_a ran ``make signoff`` from a
clean clone of 8ecaea3, which adds the clock taps by unit: SIGNOFF FAIL on the clock-pin slew of one register
at the typical corner, the own checks' clock slew and skew failing too, every other check passing; its base row
gives sign-off's parasitics of the routed base as the ECO read them, and its DRC column the router's markers.
eco_estimate T22 ran the ECO round without its design_is_routed override on release_1_1's base (T22c to its
end; the row gives the ECO's own estimate after its route), and T23 traced the nets that change before the
route in release_1_2_a's round (no row). T24 ran the clock tree and global-route stages of dfcdfad's tap reach on
release_1_2_a's placement (runs/release_1_2_a.rst). T25 ran the clock tree and
global-route stages of ff802e6's branch taps on release_1_2_a's placement (runs/tap_branch.rst). release_1_2_b ran
``make signoff`` from a clean clone of 8c3427d, the RTL with the five port mends: its base row gives sign-off's
parasitics of the routed base as the ECO read them, and its sign-off row sign-off's timing at 7a0f0c2 on the same
databases (SIGNOFF FAIL on the shift modes' constraint limit; own checks fail on clock skew and the trunk rule). release_1_2_c
ran ``make signoff`` in a clean clone of 668c6d7 (gated trees balanced, shift modes timed as one synchronous
system), whose first global-route stage (grt 1) was stopped and redone at db24a4b (runs/release_1_2_c.rst); its
sign-off row is SIGNOFF FAIL on setup at one path pair and the slew of one net, with skew 0.330 ns, the trunk rule
met and insertion 2.756 ns over the 2.7 ns limit. T27 ran
the clock tree stage and all after it of b0fff4f on release_1_2_c's placement (not a clean run); its sign-off row
passed every check but the record comparison, and every own check. release_1_2 ran ``make signoff`` in a clean
clone of b0fff4f whose global-route stage was redone at b02fcbd and at e3dba1e (runs/release_1_2.rst); its
sign-off row is SIGNOFF PASS with every own check passing, the release 1.2. bench_71bc1e7 ran ``make signoff`` in a clean
clone of 71bc1e7, which changes only the bench after release 1.2; its synthesized netlist and placement had the
hashes of release_1_2's, its global-route figures are release_1_2's, and it was stopped in the routed base's final report, before the ECO rounds,
for the session's time, so sign-off did not run.
