=====================================================================
Closure run r10: the mirrored stepping's buffers, from an empty folder
=====================================================================

1 What r9 left
==============

Closure run r9 (runs/flow_closure_r9.rst) left the mirrored stepping's
symbol outputs short of setup: -6.650 ns at ss and -2.285 ns at tt, 2 of
120 endpoints at ss, sym_data[37] the worst, with no row in
signoff/pending, since closure run r5 met them.

The cause was read on the databases of this run's base (Section 4),
which equals r9's. In the base, sym_data[37] runs from its flop at
(497, 1311) um in the band through wire10662 at (713, 1115) and
wire10661 at (985, 547) to wire10660 at (1,378, 647) in the middle
channel, whose net carries the output buffer and 11 of the base's
antenna diodes beside it; sym_data[43] has the same shape (wire10657,
wire10656, wire10655, 12 diodes). These are the two bits that missed.
The stepping's trace from each output back to its flop moved every
buffer whose own net had two pins. It left wire10660 and wire10655,
whose nets carry the diodes, but moved the buffers ahead of them under
the new pins at x 2,223 um, each in its own row, so the signal ran east
to the pin column, down to y 555 um, back west to the buffer that
stayed and east again. Repair then buffered those long nets, and on r9
the global route took one of them round the die.

2 Change
========

Commit e6e38fd: the trace moves buffers only up to the first net that
has pins besides the chain's own, other logic or the base's antenna
diodes. That buffer and every buffer ahead of it stay where the base
placed them. Commit 0be393e corrects the comment to name both kinds of
pin; the code is e6e38fd's.

3 Trials on the rebuild's databases
===================================

Each ran eco/mirror.tcl up to the slack report after repair and
legalization, with the detailed route and the database write left out,
on a copy of a database of this run's base while the base's later
stages ran beside it: MG0 to MG2 on its 10_groute.odb without a base
SPEF, MD0 and MD2 on its 11_droute.odb with that stage's extracted
SPEF. None reproduced r9's miss, since the base's final database
(after the timing ECO and fill) was not yet built.

=========  =====================  ====================  ===============================
Trial      Database               Trace                 Symbol outputs, setup at ss
                                                        after repair and legalization
=========  =====================  ====================  ===============================
MG0        10_groute.odb          r9's (f7458aa)        +0.891 ns (78 buffers moved)
MG1        10_groute.odb          r9's, and new cells   +0.874 ns (not committed)
                                  set in free band
                                  sites
MG2        10_groute.odb          e6e38fd               +2.115 ns (74 buffers moved)
MD0        11_droute.odb, SPEF    r9's                  +2.882 ns
MD2        11_droute.odb, SPEF    e6e38fd               +2.657 ns
=========  =====================  ====================  ===============================

In MD2 the global route still took the net of wire10660 (net10648) from
the middle channel down to y 420 um, east along met1 to the die's east
edge and up it to the band (0.537 pF estimated), since the band's way
into its east end over u_smp_e1 is full; the slack stayed positive on
those estimates.

4 Run
=====

In a new checkout of commit f7458aa, with an empty build folder,
``make handoff`` built every base stage from synthesis to the hand-off
views. Commits e6e38fd and 0be393e landed during its detailed route; they
change only eco/mirror.tcl, which no base stage reads, so the base's
content stamps are those of f7458aa. ``make signoff SIGNOFF_ARGS=--record``
then ran at commit 0be393e in the same folder: it kept every base stage by
its stamp and ran the base's sign-off, the project's checks, the mirrored
stepping and the ECO's sign-off. The trials of Section 3 (one thread each)
and a CI rehearsal (one core, lowest priority) ran beside the base's route.
Times are those of each stage's output file, and of the logs for the
sign-off runs. From the empty folder to the end of the ECO's sign-off the
two targets took 276.8 minutes (4 hours 37 minutes); the detailed route
and the timing ECO stage's continued route took 174.4 minutes of it, on
14 threads.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
synthesis                                   1.2       1.2
floorplan, macros, pins, taps, grid         0.3       1.5
gplace                                      13.1      14.6
dplace                                      2.5       17.1
cts                                         7.0       24.1
groute                                      10.0      34.1
droute (iterations 0 to 9)                  116.8     150.9
extraction, slow and fast                   1.4       152.3
eco (continued route, iterations 0 to 9)    57.6      209.9
final, GDS                                  1.1       211.0
hand-off views and mode SDCs                7.2       218.2
base sign-off (beside the next row)         30.3      248.5
project checks and ECO (pins, repair,       22.6      240.8
route, fill, GDS, extraction, count)
ECO sign-off (after the base's)             28.3      276.8
==========================================  ========  ============

The detailed route's markers after each of its ten iterations, 110,301
to 5,352, are r8's, and those of the timing ECO stage's continued route,
5,885 to 3,147, are r9's (trial T2's), to the marker; so are the base's
sign-off figures (Section 5).

5 Base
======

The base's sign-off ends SIGNOFF OPEN, as on r9, with the same count in
every failing item:
2,953 router markers, 657 shorts in the router's own check, 827 kit deck
markers, 194 LVS shorts, 406 antenna nets, setup at ss -2.310 ns on 28
endpoints into u_solver, hold +0.051 ns at ff, 628 slew and 83
capacitance pins over at ss. ``--record`` left the base's rows of
runs/signoff.csv unchanged. ``make check-clock`` reads 3.641 ns of
insertion and 0.840 ns of skew (limits 3.5 and 0.6), and check-floorplan,
check-scan and check-reset pass.

6 Mirrored stepping
===================

The stepping moved the 69 pins 625.60 um east and 74 buffers under them
(r9 78), kept the 68 symbol flops in place and changed 169 cells (50
added, 48 resized, 103 moved, none removed; limit 1,500; r9 192). With the
moved nets estimated on their global route and every other net on the
base's SPEF, the symbol outputs' worst setup at ss read +2.676 ns before
repair and +2.676 ns after repair and legalization. It rerouted
280 nets (r9 305); 14 got guides along the band and one, net10847, kept
its own, since a band guide would have crossed a macro. Its route of
three iterations went 9,009, 4,584 and 4,428 markers (r9 9,858, 4,585
and 4,476).

The ECO's sign-off ends SIGNOFF OPEN: routing, antenna, drc, lvs, slack
and electrical are open under rows of signoff/pending, renewed from r10,
and the other 24 checks pass, frozen and equiv among them. The symbol
outputs meet setup at every corner: +0.983 ns at ss, +2.935 ns at tt and
+3.733 ns at ff, the worst at sym_data[7]; sym_data[37] reads +1.321 ns
at ss in a timing outside the sign-off (openroad on the ECO's final
database with constraints/func_eco.sdc and its extracted slow SPEF, one
corner, which read +1.035 ns at sym_data[7]). The
worst setup at ss is the base's path into u_solver, -2.310 ns.

=============================================  =================  =================  ================
Figure (sign-off, cce_eco)                     r10                r9                 r5
=============================================  =================  =================  ================
Cells changed (added, resized, moved)          169 (50, 48, 103)  192 (68, 52, 108)  n/a
Router markers / kit deck markers              4,148 / 996        4,196 / 989        4,925 / 1,270
Router's own short check                       1,080              1,107              n/a
Setup at ss (func_eco), endpoints              -2.310 ns, 47      -2.323 ns, 51      -3.113 ns, 180
Symbol outputs' setup at ss / tt               +0.983 / +2.935    -6.650 / -2.285    +1.439 / pass
Hold, worst corner                             +0.051 ns (ff)     +0.051 ns (ff)     +0.039 ns (ff)
Port-register skew at ss                       0.384 ns, pass     0.380 ns, pass     0.313 ns
Clock pin slew at tt                           145.9 ps, pass     146.1 ps, pass     382.0 ps, 16 pins
Slew / capacitance pins over at ss             709 / 87           681 / 87           n/a
Antenna nets                                   437                430                438
LVS shorts / SRAM edge faults                  245 / 0            258 / 0            330 / 0
Cell area, power at ss                         723,643 um2,       724,113 um2,       n/a
                                               128.4 mW           128.4 mW
=============================================  =================  =================  ================

The worst slew at ss is u_sequencer/_1380_/B1 at 5.256 ns, on the base's
unfinished route; r9's worst, 8.58 ns at the repair buffer wire10885/A
behind the zig-zag chain, does not recur. The antenna count rose by 7 and
the slew count by 28 against r9; which nets they are was not read. ``--record`` renewed the cce_eco rows of runs/signoff.csv (setup
-2.310 ns against -6.650, wire 3,739,312 um against 3,763,010).

7 Not done
==========

- The markers of the stepping's route inside and at the edge of each
  macro were not counted; the sign-off's LVS count of SRAM edge faults
  is given above.
- The global route still sends some of the stepping's nets into the
  band's east end the long way, by the die's east edge (trial MD2);
  guides for them were not drawn, since r9m's band-row guides crowded the
  band (runs/flow_closure_r9.rst Section 7).
- Nothing else changed against r9: the base's open items (route,
  antenna, deck, LVS shorts, setup into u_solver, slew and capacitance,
  check-clock) stand as r9 left them.
