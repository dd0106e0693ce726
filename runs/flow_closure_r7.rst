=====================================================
Closure run r7: the mended RTL on release 1.0's plan
=====================================================

1 Run
=====

Commit 5a3cd35 holds release 1.0's RTL structure with the symbol queue's
push registered beside the queue and three mended defects (the skid
buffer's push and pop in one cycle, the judgement of a smp_first that
waits in the skid buffer, and the pilot memory's pins, which now change
only at clock edges under a core reset). Its flow is the committed one:
the frozen outline, the clock pins over the west upper channel with a
trunk for each half, jumpers and no diodes on the tree, and the timing
ECO stage that holds unchanged cells in place. The commit was cloned into
an empty folder and ``make signoff SIGNOFF_ARGS=--record`` was run once,
from synthesis to the sign-off of both revisions, without a stop. This
run is called r7. Two CI rehearsals, three sign-off runs of coverage and
mutants at two threads and the directed testbenches ran beside its global
and detailed routes, so its detailed route took longer than r5's. The
finish time of each stage below is the time of its output file.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
SRAM views, synthesis                       1.9       1.9
floorplan, macros, pins, taps, grid         0.4       2.3
gplace                                      17.5      19.8
dplace                                      2.7       22.5
cts                                         7.6       30.1
groute (CI beside it)                       14.6      44.7
droute (iterations 0 to 9, CI beside it)    144.4     189.1
extraction, slow and fast                   1.4       190.5
eco (hold repair and its route)             5.9       196.4
final, GDS                                  1.1       197.5
hand-off views and mode SDCs                6.7       204.2
base sign-off (beside the next row)         32.4      236.6
project checks and ECO (pins, repair,       27.0      231.2
route, fill, GDS, extraction, count)
ECO sign-off                                28.6      265.2
==========================================  ========  ============

2 Layout figures
================

Synthesis gives 87,060 cells (release 1.0: 86,844) and the floorplan
44.8% utilization outside the macros (45.0%) in the frozen outline.

=============================================  ================  ================
Figure                                         r7                r5
=============================================  ================  ================
Tree stage, sinks after balancing (estimates)  2.813-3.252 ns    2.705-3.050 ns
Tree stage, setup / hold at ss after repair    +0.033 / 0.178    -0.056 / 0.219
First / final global route overflow            112 / 166         295 / 274
Antenna diodes at global route                 8,353             8,076
Global route, setup at ss after repair         -0.920 ns         -1.137 ns
Router markers at the end of the droute stage  4,906 (iter. 9)   4,649 (iter. 9)
Timing ECO: extracted setup / hold at ss       -1.039 / 0.015    -0.937 / 0.106
Timing ECO: repair                             hold only         hold only
Timing ECO: cells changed, nets rerouted       37 / 74           42 / 84
Timing ECO: router markers after its route     5,008             4,786
=============================================  ================  ================

The detailed router's count after each iteration (DRT-0199) and its
time on 14 threads, with other jobs beside it:

=========  ========  =======  ========
Iteration  Markers   Minutes  r5
=========  ========  =======  ========
0          111,064   10.8     104,407
1          89,018    11.8     81,785
2          83,448    12.7     77,286
3          38,054    19.0     34,618
4          20,830    14.2     17,628
5          13,975    9.9      10,927
6          10,104    10.6     8,568
7          7,901     8.8      6,897
8          6,374     19.9     5,405
9          4,906     23.1     4,649
=========  ========  =======  ========

The global route overflowed less than r5's (166 against 274), but the
detailed route ran 5 to 20% above r5's at every iteration and stopped at
4,906 markers. They stand where r5's stood, in the middle of the middle
channel: 1,437 in x 750 to 1,050 um, y 600 to 812 um (r5 1,337), 2,195 in
x 1,000 to 1,300 um, y 400 to 650 um (r5 1,618), and 1,274 elsewhere,
nearly all within x 600 to 1,600 um and y 400 to 800 um.

3 Sign-off
==========

The base's sign-off ends SIGNOFF FAIL with routing, antenna, drc, lvs,
slack and electrical open and clocks failed by an item that no pending
row named:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 339 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.86114 ns (at most 0.5),
           u_out_format/u_est_queue/data[23]$_DFF_P_/CLK at 4.287, mean 3.426;
           60 of 162 port registers over

=============================================  ================  ================
Figure (sign-off, base)                        r7                r5
=============================================  ================  ================
Router markers                                 4,700             4,454
Router's own short check                       1,021 shorts      957 shorts
Kit deck markers                               1,351             1,179
LVS shorts                                     275               268
Antenna nets                                   404               390
Setup at ss (func), endpoints                  -1.046 ns, 56     -0.943 ns, 153
Setup at tt (func)                             +3.263 ns         +2.848 ns
Hold, worst corner                             +0.038 ns (ff)    +0.039 ns (ff)
Clock pin slew at tt                           149.5 ps, pass    148.7 ps, pass
Port-register skew at ss                       0.861 ns          0.317 ns
Slew / capacitance pins over at ss             752 / 80          632 / 90
Cell area                                      724,041 um2       716,855 um2
Power at ss (workload), static drop            128.6 mW, 0.47%   128.0 mW, 0.46%
make check-clock (extracted, ss)               4.508 / 1.667 ns  3.734 / 0.932 ns
SRAM clock pins                                2.967-3.553 ns    2.834-3.169 ns
check-floorplan, check-scan                    pass              pass
check-reset                                    fail (see below)  pass
=============================================  ================  ================

The worst setup path now runs inside u_eq_lane0, from ref_scale[3] to
strip_prod_im[24]; r5's worst path, from u_eq_lane0 into the enables of
the symbol queue's clock gates, is gone with the registered push.

The clock misses have one cause. The east half of the tree hangs below
clock_trunk_14, a clkbuf_16 at the root (x 816 um) whose net runs along
the north band to clock_tap_26 at x 1,667 um. On the extracted slow SPEF
that net carries 0.771 pF at 1.155 ns of slew, so the trunk takes 1.22
ns and the tap behind it 1.09 ns. The record FIFO's leaves lie below
that tap, so its registers arrive at 4.29 to 4.51 ns: the
latest sinks of check-clock (u_out_format/u_est_queue/g_entry[3] at 4.508
ns) and the port registers that break the port-register skew at ss (tt
and ff pass). The tree stage's balancing, on placement parasitics, saw
this branch at 3.25 ns.

check-reset failed on r7's commit because the port 0 conflict assertion
of cce_sram_256x32 fired at the first clock edge, where the pilot
memory's controls, which now clear at clock edges, are still unknown.
The assertion is judged only out of reset from commit cc55214, which
changes no synthesized logic, and ``make check-reset`` passes there (1
passed, 0 failed). The coverage and mutant figures of this run come from
the locked bench alone: 99.2% of lines and 97.7% of branches, 30 of 30
and 17 of 20 mutants; the skid-buffer bench added to the configuration
after it catches the three survivors (tests/skid_bench).

4 Mirrored stepping
===================

The mirrored stepping changed 181 cells (61 added, 52 resized, 109
moved; limit 1,500; r5 161) and rerouted 293 nets, and its route ended
at 6,920 markers after three iterations over the base's unfinished
route. Its sign-off ends SIGNOFF OPEN with routing, antenna, drc, lvs,
slack, clocks and electrical open; frozen and equiv pass.

=============================================  =================  ================
Figure (sign-off, cce_eco)                     r7                 r5
=============================================  =================  ================
Router markers / kit deck markers              6,558 / 1,580      4,925 / 1,270
Setup at ss (func_eco), endpoints              -1.498 ns, 86      -3.113 ns, 180
Symbol outputs' setup at ss                    +0.151 ns          +1.439 ns
Hold, worst corner                             +0.028 ns (ff)     +0.039 ns (ff)
Port-register skew at ss                       0.912 ns           0.313 ns
Clock pin slew at tt                           160.9 ps, 17 pins  382.0 ps, 16 pins
Antenna nets                                   442                438
LVS shorts / SRAM edge faults                  350 / 250          330 / 0
=============================================  =================  ================

Its worst setup path starts at sym_ready, which the mirrored stepping
holds to 6.8 ns, and ends at u_out_format/u_sym_queue/count[4]. Its port
skew is the base's, and its clock slew misses sit on the symbol queue's
leaf nets, which its route over the unfinished base left with faults.
The 250 SRAM edge faults are wires of its reroute that touch the inner
met1 of the upper row's east sample macro.

5 Not done
==========

- No detailed route converged; every layout figure above comes from a
  route stopped after ten iterations.
- clock_trunk_14's net was not buffered or rerouted, and the tree was not
  balanced again on routed parasitics.
- No second layout with the clock pins of release 1.0 was made to
  compare.
