==========================================================
The two clusters left after r4: the channel's centre cut
==========================================================

1 Cause, read on closure run r4
===============================

Read on r4's databases (commit 11ac2c6) with short probes: the global
route guides of the groute stage, the cells of the droute stage, and the
droute stage's last marker report (3,966 markers). The two clusters that
r4 left lie side by side in the middle of the channel, x 750 to 1,300 um.

The guides show that the whole height of the channel is at its
horizontal capacity there. The table below counts the guides on the two
horizontal layers that cross a vertical line inside the middle channel
(y 420 to 812 um), against the tracks that the global route offers over
that height after its layer adjustments (met1 0.20, met3 0.10).

===========  ============  ============  =========================
Line x (um)  met1 guides   met3 guides   Where
===========  ============  ============  =========================
300          485           188           west end
900          733           509           cluster under u_smp_o0
1,100        764           483           both clusters
1,200        778           486           cluster above the mouth
1,500        606           303           east of the clusters
1,800        527           231           equalizer lanes (clean)
tracks       about 922     about 519
===========  ============  ============  =========================

met3 is at 90 to 98% of its tracks over all of x 900 to 1,200 um and met1
at about 80%, while met1 also gives the pin access of a channel at 60%
cell area. The global route still reports no overflow there, and so the
detailed router is left without room to move wires in a region about
500 um wide. At x 1,100 um the crossing nets are the units' own: 347 of
u_corr_lane1, 228 of u_solver, 87 of u_sequencer and 55 of u_eq_lane0,
and 149 top-level nets. The solver stretches from x 58 to 1,459 um in a
strip of 220 um (5% to 95% of its cells), and the correlator lane 1 from
969 to 1,495 um, so that both units' nets cross the centre.

The cells of the clusters are not denser than the channel elsewhere (64%
and 56% cell area). Inside the clusters a few complex masters stand in
far more markers than their number. The table lists the met1 and li1
markers that touch a cell of each master, over the whole design, against
its share of the cells.

==========  ============  ========  ==================
Master      Markers       Cells     Times its share
==========  ============  ========  ==================
a221oi_1    100           55        54.5
o221ai_1    61            48        38.1
o2111ai_1   35            30        34.9
o211ai_1    74            140       15.8
a22oi_1     57            113       15.1
a211oi_1    19            46        12.4
mux2i_1     39            141       8.3
nand3_2     26            110       7.1
nand2_1     1,113         28,612    1.2
inv_1       223           10,473    0.6
==========  ============  ========  ==================

On r4's detailed placement 2,873 of the 3,898 cells of the sixteen
masters at 2.5 times their share or more (with at least 15 markers each)
abut a neighbour. They stand in about a quarter of the cell contacts of
the met1 markers under u_smp_o0 and in 8% of those above the mouth, so
they are the smaller of the two causes.

2 Further detailed route iterations
===================================

The router was started again at 11 threads on r4's routed database
(11_droute.odb), to see whether more iterations would clear the
clusters. Its first three iterations keep routed nets, and after that
the count fell by 6 to 15% per iteration, about 3 minutes each:

==========  =====  =====  =====  =====  =====  =====
Iteration   0      2      3      4      5      6
==========  =====  =====  =====  =====  =====  =====
Markers     3,969  3,965  3,378  3,160  2,809  stopped
==========  =====  =====  =====  =====  =====  =====

After iteration 5, 808 records stood under u_smp_o0 (r4 1,274), 1,131
above the mouth (1,483) and 870 elsewhere (1,209). The run was stopped
there: at that rate the route would need tens of iterations, which
bears out the capacity reading above.

3 Changes
=========

- The sixteen masters get one free site at each side at every
  legalization (PIN_ACCESS_MASTERS in flow/config.mk). The global
  placer does not see the padding.
- The timing ECO repairs hold only when the base route ended with
  markers. On r3 and r4 its slew, capacitance and setup repair rested on
  detoured wires, and the reroute of its nets doubled the markers
  (3,966 to 8,658 on r4) and left sign-off setup at -3.635 and
  -17.375 ns, against -1.233 and -2.841 ns extracted before it. On r4
  the worst path ran through wire10051, a clkbuf_1 that the ECO's
  repair put at 1,398 by 800 um to drive u_eq_lane0/place5662 in the
  north band at 734 by 1,257 um, and that carried 1,272 fF after the
  reroute.

Trial TP ran the changed dplace, cts and groute stages at 4 threads from
r4's global placement (7_gplace.odb). The padding left none of the 3,898
cells abutting and moved the legalized wire by 0.3%:

=============================================  ================  ================
Figure                                         TP                r4
=============================================  ================  ================
Hard-master cells abutting a neighbour         0                 2,873
Legalized wire at dplace                       2,572 mm          2,565 mm
Tree stage, setup / hold at ss after repair    -0.056 / 0.219    +0.047 / 0.214
First / final global route overflow            295 / 274         269 / 203
Global route wire                              4,882 mm          4,907 mm
Antenna diodes                                 8,076             8,014
Setup at ss after the groute stage's repair    -1.137 ns         -3.395 ns
Hold at ff after the groute stage              -0.033 ns         +0.011 ns
=============================================  ================  ================

The hold miss at ff is left to the timing ECO's hold repair, which runs
on either kind of route.

A second trial, TK, built the tree from r4's detailed placement with at
most two taps for each trunk driver instead of three, to cut the trunk
wires' load (r4's latest core_clk sink reaches its tap through a trunk
net of 0.48 pF at 0.73 ns of slew on the extracted SPEF). It gave 21
trunk drivers instead of 19 and sinks at 2.747 to 3.098 ns after
balancing (r4 2.738 to 3.082 ns), so it was not taken.

Neither change adds horizontal tracks at the channel's centre. If the
route still stops there, the cause is the floorplan's: the middle
channel's height over x 900 to 1,200 um carries the nets of the units
that the placer has to put across it.

4 What the floorplan allows
==========================

The north band carries the rest of the horizontal traffic, and at the
centre it is full as well: at x 1,100 um its guides number 121 on met3
against about 109 tracks and 138 on met1 against about 193 (y 1,237 to
1,319 um). The upper row covers x 846.9 to 1,530.0 um and the lower row
x 571.3 to 1,051.1 and 1,121.5 to 1,601.3 um, so a net that crosses the
centre has only the middle channel (about 375 um between the halos) and
the band (about 82 um) to cross it in. A taller channel taken from the
band adds no height to that sum. No other arrangement of the same two
rows frees the centre either: the upper row's three 2 KB macros leave
285 um of gaps in its 2,335 um, so its middle macro covers x 989 to
1,387 um wherever it stands, and the lower row leaves 212 um of gaps, so
both rows cover at least 186 um of that span. More room
at the centre needs a different arrangement (macros in columns at the
ends, with a free path of full height through the middle) or units
placed so that fewer of their nets cross the centre.

5 Not done
==========

- The padding was not tried in a detailed route before the closure run
  that follows; its effect on the markers is that run's.
- The horizontal guide counts are guides per line, not the global
  route's own usage per gcell, which no command of the router writes.
