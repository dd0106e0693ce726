=============================================
Unit spread and the middle channel's centre
=============================================

1 Spread at global placement
============================

The narrow segment-loop buses (run record 'Narrow segment-loop buses')
were meant to let the solver and the correlator lanes stay compact, so
that fewer of their own nets cross the centre of the middle channel.
``make placement-spread`` reads each unit's extent (5% to 95% of its
cells) and the signal nets whose pin box crosses each vertical line on
the global placement. Release 1.0 was placed again from commit f41a42d,
trial A from commit b734d75 (the narrow buses, committed flow) and trial
C from the same RTL with the clock pins over the west upper channel and
the north band's west half held to 0.48.

The units' extents in x are listed below, in um.

================  ==============  ==============  ==============
Unit              Release 1.0     Trial A         Trial C
================  ==============  ==============  ==============
u_solver          58 - 1,451      78 - 1,098      88 - 1,040
u_corr_lane0      343 - 976       190 - 856       197 - 857
u_corr_lane1      971 - 1,495     913 - 1,630     935 - 1,640
u_eq_lane0        577 - 2,306     886 - 2,035     1,137 - 2,025
u_eq_lane1        1,556 - 2,318   1,626 - 2,339   1,616 - 2,336
u_sequencer       406 - 1,495     536 - 1,536     550 - 1,572
================  ==============  ==============  ==============

The nets that cross each line are counted below by owner (a unit's own
nets, or top-level nets between units) and in all.

==================  =====  =====  =====  =====  =====  =====  =====
Owner, run          300    600    900    1,200  1,500  1,800  2,100
==================  =====  =====  =====  =====  =====  =====  =====
u_solver, 1.0       205    174    212    185    75     34     0
u_solver, A         255    233    251    82     33     0      0
u_corr_lane1, 1.0   0      0      42     276    98     0      0
u_corr_lane1, A     0      0      88     299    243    0      0
u_eq_lane0, 1.0     4      79     100    63     132    33     308
u_eq_lane0, A       0      1      83     171    197    261    62
top-level, 1.0      61     140    229    238    217    95     8
top-level, A        52     75     175    193    185    115    28
all, 1.0            442    769    914    940    682    468    571
all, A              586    743    857    914    808    691    339
all, C              615    849    840    955    989    661    420
==================  =====  =====  =====  =====  =====  =====  =====

The solver no longer crosses the centre (185 nets at x = 1,200 um
before, 82 after) and the top-level nets there fell from 238 to 193. The
freed width was taken by the equalizer lane 0 and the correlator lane 1,
whose own nets now cross x = 1,200 and 1,500 um, so the total at the
centre fell by 3% only. Every big unit holds 14,000 to 19,000 cells and
needs about 450 um of the channel's width, and the five of them fill the
channel's whole length, so each line crosses the inside of one or two
units whatever their order. No placement guides were written: the units
that still cross the centre do so because the channel is full, not
because a bus pulls them.

2 Global-route trials
=====================

Each trial was built from the synthesized netlist through the groute
stage on 4 threads and judged there, before any detailed route. The
column met3 gives the share of met3 tracks taken across the middle
channel at the worst of the lines x = 900 and 1,200 um (``make
route-cut``: guides that cross the gcell edge nearest to the line,
against the tracks left after the layer adjustment); met1 stayed at or
below 56% in every trial. check-clock is read on the global route's
parasitics. The clock trials CP1 and CP2 are those of the run record
'core_clk pin over an upper channel'.

========  =======  ========================  ============  =====  ========  ========  ===============
Trial     RTL      Clock pins, trunks        Overflow      met3   Setup ss  Hold ff   check-clock (ns)
                                             first/final          (ns)      (ns)
========  =======  ========================  ============  =====  ========  ========  ===============
1.0       1.0      over u_smp_o0 (r5)        295 / 274     83.5%  -1.137    -0.033    3.584 / 0.915
CP1       1.0      west channel, one foot    141 / 168     n/a    -2.047    -0.101    3.604 / 0.914
CP2       1.0      west channel, a channel   150 / 60      81.7%  -0.640    +0.020    3.353 / 0.646
                   for each half
A         1.1      over u_smp_o0             1,076 /       79.2%  -3.713    -0.266    4.025 / 1.086
                                             1,064
B         1.1      as CP1                    3,972 /       n/a    -8.271    n/a       n/a
                                             stopped              (before
                                                                  repair)
C         1.1      as CP2, band west half    3,685 /       79.7%  -3.082    -0.017    4.884 / 2.031
                   held to 0.48              4,464
D         1.1      as CP2 (committed flow)   3,389 /       83.7%  -7.842    -0.117    4.912 / 2.202
                                             3,803
========  =======  ========================  ============  =====  ========  ========  ===============

Trial 1.0 is release 1.0's flow (commit f41a42d) on this machine and
repeats r5's global route to the last digit. The narrow buses lowered the
centre's met3 share from 83.5% to 79.2% (trial A), but every trial with
them overflowed more than release 1.0, and none meets the criteria for a
detailed route (no overflow, no centre line over about 80% of its met1 or
met3 tracks, setup at ss within about 5% of the period).

3 Where the new overflow stands
===============================

The groute stage's congestion report places the overflow by gcell. In
trial A, 502 of the 1,064 units stand in gcells without capacity over the
macros, most over the north band's centre above u_smp_o0 (x 1,000 to
1,300 um, 154 units in one 100 um square) and at the mouths of both
upper channels; the nets named most often are u_eq_lane0's and
top-level nets. The solver, no longer held by the lanes' drains, filled
the west half of the north band (x 0 to 560 um) and the top of the
middle channel's west half, and u_eq_lane0 took the top of the centre and
the band above it, so that the symbol queue's wide nets and the lane's
own nets meet in the band over u_smp_o0. The worst setup paths end at
the symbol queue's data registers there (u_sym_queue/data[45], -3.71
ns), not on the new read beats.

With the clock pins over the west upper channel (B, C) the first global
route overflowed by 3,700 to 4,000. In B the overflow stands over
u_smp_o0 and the band's centre (1,451 of 1,946 units in the first
route's report over macros, u_eq_lane0 and symbol-queue nets). Holding
the band's west half to 0.48 (C) pushed the solver back into the channel,
whose cells then spilled into the lower channels (u_eq_lane1 with 537
cells in the u_dec0/u_dec1 channel against 37 in A, u_corr_lane0 with
1,647 in the west lower channel against 1,146), and 3,924 of its 4,464
units stand over the lower macros. The tree followed the congestion: on
C's global route the latest sink is 4.884 ns from the pin.

The committed flow (D) places the units as A did (u_eq_lane0 865 to
2,041 um, the solver 88 to 1,095 um, 925 nets across x = 1,200 um) and
overflows over u_smp_o0 and the band's centre and at both upper channels'
mouths (2,965 of its 3,803 units over macros), where the west channel now
also brings the clock root down and the east channel the east half's
root wire.

The clock pin over the west upper channel with a trunk for each half
(CP2) works on release 1.0's placement: overflow 60, insertion 3.353 ns
and skew 0.646 ns on the global route, setup -0.640 ns at ss.

4 Detailed route of CP2
=======================

CP2's global route (release 1.0's netlist, overflow 60) was the only one
near the criteria, so its detailed route was started as a trial, on 6
threads beside the other trials (the stage's own setting is 14). It was
stopped after iteration 3, about three hours in. The router's count after
each iteration (DRT-0199) against r5's and r6's is listed below.

=========  ============  ========  ========
Iteration  CP2           r5        r6
=========  ============  ========  ========
0          104,109       104,407   103,500
1          81,913        81,785    79,830
2          76,952        77,286    77,936
3          34,088        34,618    35,419
=========  ============  ========  ========

Up to iteration 3 the route follows r5's and r6's within 4%, so the
clock pins and trunks do not change what the centre leaves to the
detailed router.

5 What limits the centre
========================

The middle channel holds all five big units end to end. A line through
its centre crosses the inside of one or two of them, and about 900 nets
cross it whatever the units' order (914 to 989 in the trials, 940 in
release 1.0). The narrow buses removed the solver's 185 nets from the
centre, and the equalizer and correlator lanes took their place. The
north band and the lower channels, the only other room, fill at once when
logic moves there. A routable centre needs fewer cells in the channel:
either smaller lanes (the correlator lanes hold 14,000 cells each and the
equalizer lanes 19,000, while the plan's estimate for the whole block was
36,000; the truncation of low-order product bits that the requirements
allow for the correlator lanes is one way), or a unit that leaves the
channel as a whole, with an outline that gives it room.

6 Not checked
=============

- No placement guides were built. The units that cross the centre do so
  because the channel is full, as Section 1 shows, and guides would only
  exchange one unit's interior for another's.
- Trial B was stopped after its first global route, and its figures are
  those of that route before repair. Trials A to D were not routed in
  detail.
- Pin-access guides of cells beside a line are not counted by make
  route-cut, so its shares are lower than the guide counts of the run
  record 'The two clusters left after r4: the channel's centre cut',
  which counted every guide box that touches the line.
