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
