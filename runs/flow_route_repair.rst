Timing Repair at Global Route, and the Timing ECO
=================================================

1 Starting point
----------------

Run x4 (flow_route_congestion.rst, section 4) reached a global route
overflow of 178 on the committed floorplan, with setup at -3.801 ns and
hold at -0.165 ns on the global route's parasitics. The clock tree stage
before it had met setup (-0.034 ns at ss, within the 0.05 ns margin) on
placement parasitics. All runs below start from x4's clock tree database.

2 Diagnosis
-----------

A probe read x4's global route database with the flow SDC and reported
the violating endpoints at ss (757 of them, setup and recovery). The
worst are in u_eq_lane1 and on scan_enable:

.. code-block:: text

   EP -3.801 u_eq_lane1/decision[0]$_SDFF_PN1_/Q -> u_eq_lane1/rebuild_fix_re[16]$_DFF_P_/D
   EP -2.144 scan_enable -> u_corr_lane0/u_s3_gate/u_cell_region43/SCE

The first path loses its time in one buffer:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
                                          placement parasitics
     10    0.235  1.018  0.894  5.480 ^  u_eq_lane1/place5833/X (buf_4)
                                          global route parasitics
     10    1.068  4.420  2.374  7.576 ^  u_eq_lane1/place5833/X (buf_4)

The same net carries 0.235 pF on the placement estimate and 1.068 pF on
the global route: detours around the busiest tiles give it about four
times the estimated wire. The scan_enable tree has a buf_2
(rebuffer7885) driving 0.416 pF with 3.1 ns of slew. The stage had no
repair after global route (an earlier repair_design there, on a layout
that overflowed by 30,771, had not finished in 55 minutes).

3 Repair on the global route
----------------------------

On x4's database, repair_timing -setup alone took 59 seconds and brought
setup from -3.801 to -0.035 ns (the rest is the recovery of
u_ring_cdc/u_idle_sync, driven by scan_mode). repair_design on the
result took 19 seconds (298 slew, 57 capacitance and 5 fanout
violations, 251 buffers). The groute stage therefore now runs, after
global route: repair_design, repair_timing -setup, repair_timing -hold,
each followed by legalization and an incremental global route of the
touched nets, and then antenna repair as before.

=====================================  ===========  ===========  ==========  ==========
Run x6 (committed groute stage)        setup ss     TNS ss       hold ss     hold ff
=====================================  ===========  ===========  ==========  ==========
Before repair                          -2.197       -282.087     -0.669      -0.385
After repair and antenna diodes        -0.724       -44.294      -0.043      -0.146
=====================================  ===========  ===========  ==========  ==========

The before-repair figures differ from x4's because x4's were taken after
its antenna diodes. Setup repair ended at +0.023 ns with 7 endpoints
inside the margin; hold repair fixed 290 endpoints but for 3, and stopped
with RSZ-0064 at u_smp_e0/rd_data[14]$_DFF_P_/SCD (-0.099 ns). The 5,885
antenna diodes (3,409, 1,187, 608, 414 and 267 in five rounds, 32 nets
left) were inserted after the repair and cost 0.7 ns of setup. Overflow
stayed at 178.

Run x8 put the antenna repair ahead of the timing repair: setup -0.447 ns
(TNS -13.102) and hold -0.129 ns at ff, against x6's -0.724 and -0.146.
The committed stage keeps x6's order, since x6 is the layout that was
detail-routed; the difference is left to the timing ECO.

4 Trials not kept
-----------------

- Clock gate groups of at most 8 registers within 40 um (run c7, against
  24 within 100): the clock pins over 150 ps of slew at tt on placement
  parasitics fell from 3,633 of 8,596 to 2, but the gates went from 978
  to 2,468 and global route overflowed by 15,811 (usage 57.2% against
  48.9%); its groute stage (run x7) was stopped after the first slack
  report, -14.677 ns at ss before repair. Groups of 12 within 50 um (c8): 1,950 gates, 50 pins over.
  Insertion and skew at ss on placement parasitics: c7 4.163 and 0.857
  ns, c8 4.192 and 0.893 ns, both over 3.5 and 0.6.
- Layer adjustments of 0.45, 0.35, 0.10 and 0.10 (against 0.20, 0.20,
  0.10, 0.10) on x6's clock tree database: overflow 25,108.

- A clkbuf_16 under each of the 1,045 gates, groups unchanged (run c9,
  kept): 2 register clock pins over 150 ps at tt on placement parasitics
  (worst 0.331 ns), insertion 4.254 ns and skew 0.946 ns at ss against
  x4's 4.200 and 1.125, setup +0.062 ns after the stage's repair. Global
  route alone on it overflowed by 258 without the SDC; the groute stage,
  which reads the SDC and so keeps the 1,045 new leaf nets on met3 and
  met4 as clock nets, overflowed by 942 (run x9). After x9's repair and
  3,170 + 1,249 + 551 + 283 + 225 antenna diodes: setup -1.075 ns (TNS
  -9.000) at ss, hold -0.015 ns at ss and +0.022 ns at ff. x9 has not
  been detail-routed.

- Registers on inner tree nets (run c12, kept): the tree builder had left
  295 registers on 31 nets that also drive tree buffers, so those
  registers were clocked a level early. Moved to the nearest leaf net with
  at most 24 pins, on c9's tree: no register clock pin over 150 ps at tt
  on placement parasitics (worst 0.133 ns), skew 0.946 -> 0.658 ns,
  insertion 4.254 ns unchanged, setup +0.053 ns after the stage's repair.
  Moved to the nearest leaf with no cap (c10), 36 pins were over 150 ps
  (worst 0.173 ns). Given leaf buffers of their own by insert_buffer (c11),
  only 3 of the 34 buffers were left in the stage's database and one pin
  stayed at 0.334 ns; that form was dropped without finding why.

- A buffer level under each of the 104 leaf nets that clock registers
  directly, on c12's tree (run c14, not kept): insertion 4.434 ns and skew
  0.841 ns, both worse, since the earliest sinks were gated registers
  (u_corr_lane1/s3_nseg_m1[1] at 3.594 ns) and the latest an ungated one.
- Global route of c12's tree by the committed groute stage (run x10):
  overflow 1,078, setup -2.597 ns before repair and -0.581 ns (TNS
  -13.265) after it and the antenna diodes, hold -0.108 ns at ff. With the clock nets
  allowed on met1 to met4 instead of met3 and met4, global route alone
  overflowed by 887. Neither has been detail-routed.

The two register pins over 150 ps in c7 and c9 sit on a level-4 net of the
register tree (clknet_4_1_0_core_clk_regs, 0.32 pF), where the tree
builder hung a flop beside 16 buffers, one of them 574 um away.

5 Timing ECO
------------

flow/extract.tcl writes the routed wires' parasitics, one corner a
session (maximum rules for slow, minimum for fast), and flow/eco.tcl
reads both, repairs slew, capacitance, setup and hold, legalizes only
the new and changed cells (every other cell is locked for the
legalizer), removes the wires of every net that touches them, and routes
those again (incremental global route, then detailed route and antenna
rounds). Its mechanics were run up to the detailed route on the routed
database of the older layout (30,771 overflow, slow SPEF from its
hand-off for both corners): setup -6.785 -> -2.471 ns and hold -0.469 ->
+0.050 ns at ff on the changed nets' estimates, 2,004 cells new or
changed, 4,248 nets to route again, and the incremental global route
ended. The detailed route of an ECO has not yet been run.

Hold misses that repair_timing leaves get a delay cell
(dlygate4sd3_1) at the load pin, where setup has at least 2 ns to spare.
On x6's global route database with hold repair skipped, the misses were
all scan links (Q to SCD) between registers on far apart clock leaves,
worst -0.146 ns at ff (u_sample_buffer/skid_head[15] to
u_eq_lane0/tag_line[58]); 38 delay cells brought hold to +0.001 ns at ff
and +0.226 ns at ss, setup unchanged. insert_buffer on a single load pin
crashed in the legalizer (SIGFPE in Opendp::pointOffMacro) until a
detailed_placement had run in the session, and the paths of
find_timing_paths are read out before the first insertion, which ends
their validity (a segmentation fault otherwise).

6 Detailed route of x6
----------------------

x6's global route database (the committed groute stage of commit 6acc6ca,
with the clock tree of x4) went to the droute stage on 11 threads with
the committed 64 iterations. The router's count after each iteration and
the iteration's time were:

=========  ==========  ========  =========  ==========  ========  =========  ==========  ========
Iteration  Violations  Minutes   Iteration  Violations  Minutes   Iteration  Violations  Minutes
=========  ==========  ========  =========  ==========  ========  =========  ==========  ========
0          112,209     10.7      10         1,766       13.8      20         132         7.1
1          89,395      11.6      11         1,019       11.0      21         99          6.1
2          83,993      10.5      12         757         16.9      22         62          1.9
3          37,845      15.4      13         559         14.8      23         62          10.6
4          19,302      9.8       14         478         13.5      24         59          1.4
5          12,396      6.8       15         412         10.8      25         59          2.0
6          8,330       5.0       16         313         11.4      26         58          2.0
7          6,445       5.0       17         373         6.2       27         49          2.3
8          4,936       7.8       18         205         11.2      28         49          2.5
9          3,840       11.2      19         177         11.2
=========  ==========  ========  =========  ==========  ========  =========  ==========  ========

After iteration 0, met1 carried 1.40 m of the 3.72 m of wire and most of
the shorts (65,108 of 81,153). The 412 left after iteration 15 were all
on met1 to met3 (met1: 160 spacing, 203 shorts). From iteration 9 to 21 an
iteration took 6 to 17 minutes while using about two of the 11 threads,
so a few hard regions set its length; from iteration 22 on, most took
about two minutes. The count rose once (iteration 17)
and fell by 10 to 40 percent an iteration down to about 60, then by a
few an iteration. The 49 left after iteration 28 are met1 spacing (19)
and shorts (27) and met2 spacing (2) and a short (1). The route was
still running in iteration 29, four and a half hours in, when this record
was written, so nothing after it (antenna rounds, extraction, ECO, fill,
GDS, sign-off) has been run on x6.
