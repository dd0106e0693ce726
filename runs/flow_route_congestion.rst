Global route of the scan netlist
================================

1 Runs
------

Five global routes of the scan netlist were made, each after the clock
tree stage with its repair (flow/groute.tcl, ``-allow_congestion``). The
layer adjustments are the share of met1 to met4 that the router keeps
back. The results are listed below.

=====  ==========================================  ==========  ===========  ===========  ========================
Run    Change                                      Overflow    Wire (m)     Usage (%)    Slow setup WNS (ns)
=====  ==========================================  ==========  ===========  ===========  ========================
1      core from the synthesized area, adjustment  62,528      6.80         85.0         -13.931
       0.45/0.35/0.10/0.10, 50 extra iterations
2      as 1, adjustment 0.20/0.20/0.10/0.10,       75,892      6.75         74.5         -16.779
       20 extra iterations
3      core from the scan netlist's area, as 2     30,771      6.15         61.3         -7.911
4      as 3, no cell padding in global placement   17,625      6.07         60.8         -5.606
=====  ==========================================  ==========  ===========  ===========  ========================

The detailed placement of run 1 had a half-perimeter wirelength of 2.94 m.
The router's 6.8 m is 2.3 times that, because every net that cannot pass
through the middle channel is detoured. Run 1 also stopped in antenna
repair: the diodes for 1,771 estimated violations could not be legalized
in the output formatter's region (DPL-0036), so antenna repair moved to
the detailed route stage, on the real wires.

Run 2 kept less of met1 and met2 back. The router then loaded those two
layers harder and overflowed more. The adjustment was kept, since it is
the stock share and the detailed router needs that much for pin access.

Global placement with ``-routability_driven`` was tried on run 1's
floorplan. The placer's own estimate could not reach its target and it
reverted to its least congested iteration:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 39737 (62.53%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.4645
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.3631

Its detailed placement had a worse setup slack (-0.40 ns, TNS -156.9 ns,
against -0.01 ns), so it was not routed further.

2 Diagnosis
-----------

Run 3 (the committed floorplan) is mapped below. The figures sum the
overflow in tiles of 250 x 250 um, north at the top, first in gcells with
capacity, then in gcells over the macros, where met1 to met4 have none.
The report lists 15,772 gcells.

.. code-block:: text

   capacity > 0                                           over the macros
   1000   0    0    0   40   15  148   52   12   0   0     0    5    1  555 1826 3697 1161   12  10   5
    750   0    0    0    0   35   19    0    0   0   0     0    0    2 1347 5692 3229  601    0   0   0
    500   0    0    0  201 1340  363    9    0   0   0     0    0    0    0    0    0    0    0   0   0
    250   0    2    9   90  327  109    6    2   2   0     0  341  607 1855 1127  731   34    0   1   0
      0   0    0   82  218  119   72   69    0   0   0     0    0  726 1842 1007  477  329    0   0   0

The overflow sits in the middle channel from x 750 to 1,500 um, and over
the macros directly above and below it, where the router has pushed the
wires that the channel could not take. The nets named most often are
u_corr_lane1's (17,332 mentions) and u_solver's (5,591). Both correlator
lanes, the solver and the equalizer lanes meet there: the correlators'
accumulators feed the solver and the solver's weights fan out to both
equalizer lanes. With 0.2 kept back the router's usage is 72% on met1 and
71% on met2 over the whole core, so the channel has no room to absorb the
local peak.

Sizing the core from the scan netlist's area added 10% to the area
outside the macros. Overflow fell by 59%, which shows how close to its
limit the wiring of this netlist is on four metal layers at the
specification's starting utilization.

Run 4 came from an attempt to spread the correlator and solver cells with
two, and then three, sites of instance padding. Both placements were
identical, so the global placer did not read that padding. What changed
against run 3 was the removal of the one-site padding that
``global_placement`` itself applied to every cell (``-pad_left``,
``-pad_right``). With it the placer saw a utilization of 79.9% and set its
target density to 0.80. Without it the placer saw 57.8% and a target of
0.58, and the one-site padding now applies to legalization alone. Run 4
also gave the better clock tree stage (setup WNS +0.043 ns and hold WNS
+0.049 ns after repair, against -0.248 and +0.050 ns). Its overflow is
still at the same place in the middle channel, led by u_corr_lane1's nets.

3 Next
------

Run 4, the committed setting, still overflows by 17,625 and is not
routable as it stands. Its detailed route, cut at three iterations as in
flow_first_signoff.rst, ended with 123,830 router markers against run 3's
173,212 (170,194, 137,958 and 123,830 after each iteration). Run 3's detailed route was started only to take the whole sign-off run on a GDS
of the full design (flow_first_signoff.rst). The fixes to try next are the
wiring of the correlator-to-solver interface and of the weight broadcast
in the RTL, a spread of the correlator and solver cells by a density
region or soft blockage (instance padding is not read by the global
placer), and the cell count of the equalizer lanes, which are three
times their estimate.

4 Core at 1.8:1
---------------

The diagnosis and the fence runs that came next are in
flow_placement_fences.rst. Their placer fences were dropped, and the
runs below keep the 1.8:1 core at 45%, which raises the middle channel
from 322 to 384 um. Each ran the committed stages from global placement
on. A repair of slew, setup and hold on the global route's parasitics
was tried in the global route stage of x1 and x2. Its repair_design had
not finished its first pass after 55 minutes on either, so the repair was
taken out of the stage again, and each figure below is the router's.

=====  ==========================================  ==========  ============  ===============  ==========================
Run    Change                                      Overflow    Placer HPWL   Middle channel   Tree stage, ss setup and
                                                               (m)           density          ff hold WNS (ns)
=====  ==========================================  ==========  ============  ===============  ==========================
x1     1.8:1, placer density 0.58 (its own         14,140      2.41          53.8%            +0.064, +0.046
       uniform minimum)
x2     as x1, placer density 0.65                  3,552       2.08          58.4%            -0.112, +0.048
x3     as x2, west 300 um of the middle channel    5,920       2.18          55.3%            -0.155, +0.050
       held to 45% in global placement
x4     as x3, north band 90 um instead of 70       178         2.23          55.4%            -0.034, +0.048
=====  ==========================================  ==========  ============  ===============  ==========================

At its uniform minimum the placer still filled the band and the lower
channels, and overflow stayed at 14,140. At 0.65 the connected cells
stayed together: of the lanes' and the solver's 79,700 cells, all but
about 9,200 lay in the middle channel, 6,900 of those in the two upper
channels that open onto it, and overflow fell to 3,552. Its map
(tiles of 250 um, as in Section 2) shows two places left:

.. code-block:: text

   capacity > 0, y 250 to 500 um:   x 0 to 250: 501 + 294    (u_ring, u_ring_cdc nets)
   capacity 0, over u_pilot:        x 0 to 250: 272 + 210 + 186 + 175
   capacity 0, over u_smp_o0's top: x 1,250 to 1,500: 555 + 168 (u_out_format queues)

The west end of the middle channel, beside the ring and scan pins, held
the ring, its crossings and the west end of the solver at 66% of its
area, and the router took the ring's own nets over u_pilot. The output
formatter's queues, which the legalizer holds in the north band, spilled
their wires over the top of the centre macro.

The two fixes were tried next, first alone and then together. The
partial blockage at the west end alone (x3) moved the overflow rather
than removing it: met2 overflow rose from 1,210 to 4,042. With the band
also made 90 um high (the upper row then sits 13.8 um lower, on the
6.9 um step of the macro top edge), x4's router ended at 178:

.. code-block:: text

   met1            329609        185187           56.18%             1 /  1 /  4
   met2            290373        157571           54.27%             0 /  1 / 30
   met3            253352        119058           46.99%             1 /  1 / 111
   met4            157266         41954           26.68%             1 /  1 / 33
   Total          1030600        503770           48.88%             3 /  4 / 178

x4's setting is the committed one. Its global route stage then stopped
in antenna repair, whose own reroute refuses any overflow:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair now runs with ``-allow_congestion``. Rerun so, the stage
ended after five rounds with 7,015 diodes and 532 jumpers, and with
setup WNS -3.801 ns (TNS -447.0 ns) at ss and hold WNS -0.165 ns at ff on
global route parasitics. The 178 left are not yet zero, and x4 has not
been detail-routed: its detailed route, and the timing repair that the
routed setup figure calls for, come next.
