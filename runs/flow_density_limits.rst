==================================================
Density limits in the north band and upper channels
==================================================

1 Why
=====

Release run r1 (runs/flow_release.rst) reached the detailed router with
a final global route overflow of 3,521, where its first route, straight
after the tree, had 693. This record finds where the overflow lies and
what raised it, and gives the trials that followed. Every probe and
trial below started from r1's databases (commit 160483f, whose stage
scripts equal those of 59e0b80), unless a section names another database.

2 Where the overflow lies
=========================

The congestion report of r1's final global route, summed by region
(probe script over the report's gcells; the report counts 3,260 units):

===========================  ==============
Region                       Overflow units
===========================  ==============
upper row and its channels   2,546
north band                   465
middle channel               236
lower row and its channels   13
on gcells of capacity 0      2,663
===========================  ==============

The 200 x 100 um tiles with the most overflow all lie between x 1,200
and 1,800 um and y 800 and 1,300 um: the east upper channel (x 1,530 to
1,673 um), the east end of u_smp_o0 and the band above them. Most of the
overflow is on gcells over the covered macros, where met1 to met4 have
no capacity: nets pushed out of a full channel or band.

3 Densities by region
=====================

Cell area over row area in each region, on r1's global placement
(7_gplace.odb) and on its final global route database (10_groute.odb).
Regions: the two upper channels between the upper macros, the band's
halves west and east of x 1,188 um, the middle channel in four spans,
and the lower row's channels.

=====================  ===========  ================  ==================
Region                 Row area     r1 after gplace   r1 after groute
                       (um2)
=====================  ===========  ================  ==================
west upper channel     52,453       55.1%             68.3%
east upper channel     52,453       53.1%             62.5%
band, west half        97,068       47.3%             56.6%
band, east half        97,135       55.4%             75.7%
middle, x 0-320 um     111,769      28.3%             n/a
middle, x 600-1,200    218,427      55.7%             67.7%
middle, x 1,200-1,800  216,951      59.2%             67.1%
middle, x 1,800-2,377  198,521      55.9%             62.1%
lower channels         86,005       31.7%             41.6%
=====================  ===========  ================  ==================

What came into the band's east half after placement (cell area, um2):

=====================  ============  ===========
Kind                   after gplace  after groute
=====================  ============  ===========
u_out_format           30,497        30,773
u_eq_lane1             15,172        15,247
clock cells            120           14,150
u_eq_lane0             5,354         5,429
diodes                 0             2,560
repair buffers         25            1,246
port buffers           0             781
=====================  ============  ===========

The clock cells are 242 clkbuf_16 under clock gates, 190 clock gates of
the symbol queue's entries, 48 cloned clkbuf_16 and the trunk drivers
near the core_clk pin (x 1,186 um on the north edge).

The placer's limits: the west end of the middle channel (x 0 to 300 um),
given a maximum density of 0.45, placed at 28.3%. The global placer
scales a partial blockage's maximum density by its own target density
(0.45 x 0.65 = 29%).

4 What raised the overflow after the first route
================================================

Each probe ran one global route at 4 threads with the groute stage's
settings.

==========================================================  ========
Probe                                                       Overflow
==========================================================  ========
r1's tree database, first route (the groute stage's)        693
the same, after the stage's five antenna rounds             1,657
(7,435 diodes, 569 jumpers), routed again in full
the same with a ratio margin of 10% (4,832 diodes)          1,407
r1's final groute database as it stands (the stage's own    3,521
last route)
the same with its 7,435 diodes removed                      2,792
==========================================================  ========

The diodes add about 700 to 950 units, the repairs and their
legalization the rest. With the route at margin 0, check_antennas found
792 nets (1,022 pins) over the ratio on the first route, 711 of the
pin-layers on met3 side area, and most pins D inputs (384), buffer A
inputs (286) and clock gate GATE pins (148).

5 Trials
========

Each trial ran the committed gplace, dplace, cts and groute stages at 5
threads on r1's grid database (6_pdn.odb) with one change:

====  ====================================================  ===========  ===========  ==========
Run   Change                                                First route  Final route  Setup at
                                                            overflow     overflow     groute (ns)
====  ====================================================  ===========  ===========  ==========
r1    none (release run, 7 threads)                         693          3,521        -3.418
tA    global placement -routability_driven                  19,756       stopped      n/a
tB    band east half and both upper channels held to 48%,   253          225          -0.914
      west end to 45%, each limit divided by 0.65
tC    tB with -routability_driven                           4,844        stopped      n/a
tD    tB's tree database, antenna ratio margin 10%          253          272          -1.114
tE    tB with the band's west half also held to 48%         461          stopped      n/a
====  ====================================================  ===========  ===========  ==========

tA and tC: the placer's routability mode could not reach its target,
reverted to its least congested iteration and inflated the cells by 25%
(tA) and 20% (tC)::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.2053
    [INFO GPL-1012] Total routability artificial inflation: 170132.55 (+24.84%)

Their first routes overflowed by 19,756 (58.9% of the tracks in demand)
and 4,844, and both were stopped there.

tB placed the regions at 40.3% (west channel), 37.1% (east channel),
40.1% (band east) and 42.2% (west end), with the placer's wire almost
unchanged (2,535 mm legalized against r1's 2,527 mm). After the groute
stage the band's east half stood at 54.3% (r1 75.7%) and the channels at
48.4% and 39.4%; the band's west half rose to 67.0% (r1 56.6%) and the
middle spans to 64.7%, 69.0% and 62.7%. The tree stage ended at +0.069 ns
of setup at ss after repair (r1 -0.159 ns). The first route overflowed
by 253 with 47.75% of the tracks in demand (r1 49.26%), and the final one
by 225, almost all of the congestion report's remainder in the band over
u_smp_o0. The stage inserted 7,093 diodes, and its repair left -0.914 ns
(TNS -1.997 ns) at ss, against r1's -3.418 ns (TNS -1,213 ns).

tD repaired tB's first route at a ratio margin of 10%: 4,411 diodes in
place of 7,093, the same first route, a final route of 272 and -1.114 ns
after repair. Fewer diodes did not lower the final overflow, and the
margin stays at 30%.

tE also held the band's west half to 48%, where tB's final overflow lay;
the first route overflowed by 461 with 50.63% in demand, so the west half
stays unlimited.

The committed flow takes tB's limits (BAND_EAST_DENSITY and
UPPER_CHANNEL_DENSITY of 0.48, BAND_WEST_DENSITY of 1, meaning none),
and divides WEST_END_DENSITY by the target density too.

6 Detailed route of tB
======================

tB's global route database was routed by the droute stage at 8 threads
while closure run r2 was built, and stopped after iteration 2, when
r2 (which repeated tB's placement and global route exactly:
253 and 225 overflow, -0.914 ns) reached the same stage. The router's
counts (DRT-0199) against x16's on 14 threads (runs/flow_full_rebuild.rst):

=========  ================  =============  ==================
Iteration  tB markers        tB minutes     x16 markers
=========  ================  =============  ==================
0          112,091           13.5           128,479
1          87,544            15.2           99,159
2          83,201            13.2           94,358
=========  ================  =============  ==================

The marker report written after iteration 2 lists 20,301 markers, 87% of
them in the middle channel: met1 shorts 8,727, met1 spacing 7,471, met2
spacing 1,579, met2 shorts 1,016 and met3 spacing 948. The busiest
200 x 100 um tiles are at x 1,000 to 1,200 um, y 500 to 600 um (1,315),
x 0 to 200 um, y 400 to 500 um (895, the west end above u_pilot's pin
row) and x 1,000 to 1,200 um, y 400 to 500 um (880, above u_dec0 and
u_dec1's pin rows), then the tiles from x 400 to 1,200 um across the
channel. The global route's overflow is gone from these places; what
remains is met1 pin access in a channel that stands at 63% to 69% after
the groute stage's repairs and diodes.

7 met1 adjustment at global route
================================

With the markers on met1, two probes routed closure run r2's tree
database (the same as tB's) once at 1 thread with a larger met1
adjustment. Demand per layer in the stage's own first route (0.20,
0.20, 0.10, 0.10): met1 55.1%, met2 52.7%, met3 46.4%, met4 25.7%.

===========================  ===========  ==========================
met1 to met4 adjustments     First route  Demand, met1 / met3
                             overflow
===========================  ===========  ==========================
0.20 0.20 0.10 0.10 (flow)   253          55.1% / 46.4%
0.30 0.20 0.10 0.10          469          61.8% / 52.1%
0.40 0.25 0.10 0.10          7,318        n/a
===========================  ===========  ==========================

The horizontal layers carry the middle channel's east-west traffic, and
taking met1 tracks away moves it onto met3, which then overflows; the
adjustments stay as they are.

8 Not done
==========

- tB's placement was judged at global route only; its detailed route
  is the trial in Section 6 and closure run r2 (runs/flow_closure_r2.rst).
- The band's east half holds 242 clkbuf_16 under clock gates that drive
  at most 24 registers each; a smaller buffer was not tried, since the
  tree's slew and insertion would change with it.
