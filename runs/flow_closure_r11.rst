===================================================================
Closure run r11: buffers on detoured nets and diodes on the route
===================================================================

1 What r10 left
===============

Closure run r10 (runs/flow_closure_r10.rst) read two figures of the
base worse than closure run r5, the hand-off that the layout of the
mended RTL replaced: setup at ss in func -2.310 ns (r5 -0.943 ns) and
406 nets over the antenna ratio (r5 390). The mirrored stepping carried
the first, since its worst setup path at ss was the base's.

2 Causes
========

Both were read on r10's own databases, in its build folder, on which
the trials of Section 4 also ran.

Setup. Of r10's 28 failing endpoints at ss, 8 lie behind
u_solver/net4493 and 20 others miss by at most 0.507 ns (a timing of
r10's final database with constraints/func.sdc and its slow hand-off
SPEF, one corner, outside the sign-off). net4493 is driven by
u_solver/place4494, a buf_12 at (624, 685) um, and has five loads at
x 1,398 to 1,452 um and four (with u_solver/_23775_/A1) at x 1,828 to
1,862 um, both in the band. The groute stage's guides for it run from the
driver down to the die's south edge at y 7 to 13 um, east below the SRAMs
and back up into the band: 81 guides spanning x 13.8 to 1,863 um and y
6.9 to 745 um. The routed wire follows them: 4,351 um, 1,910 of them on
met1 along the south edge, 0.811 pF, and 2.24 ns of wire delay and
4.26 ns of slew at u_solver/ha_re[8]/D, whose setup time rises to
2.31 ns with that slew. The timing ECO stage picked the net and destroyed
its wires, but the incremental global route routes again only nets whose
pins change: its guides in 12_eco.odb were those of 10_groute.odb, so
the detailed route laid the same detour again. Probes on 11_droute.odb
showed this: moving the driver and back, swapping its master and back,
or disconnecting and connecting a pin left the guides unchanged, while a
buffer inserted on four of its loads gave it new guides within x 628 to
1,863 um and y 683 to 821 um.

Antenna. The base's route ended with markers, so no antenna round ran
on it (route_with_antennas in flow/setup.tcl), and the groute stage's
repair had judged the guides. check_antennas on 11_droute.odb read 405
nets and 526 pins over the ratio, 381 of the violations on met3 with the
limit of 400 that a gate without diffusion gets; one diode_2 beside such
a gate lifts the limit to about 2,770. 94 violations lie on gates whose
net already has diffusion, and the 20 nets into u_smp_o1's inputs read
ratios up to 15,132, which no one diode mends. 12 of the nets belong to
the core_clk tree, which the groute stage gives jumpers only.

3 Change
========

Commit 671b948, the eco stage (flow/eco.tcl, settings in flow/config.mk):

- Each net of a failing setup path at ss that has a load pin over
  REROUTE_SLEW_MIN (1.5 ns) and guides that reach more than
  SPLIT_DETOUR_MIN (100 um) beyond its pins gets a SPLIT_BUFFER_CELL
  (buf_4) at the centre of every group of loads more than SPLIT_SPAN
  (100 um) from its driver. The pin change gives the net, and the new
  nets, a new global route in the stage's incremental session.
- After that session, a diode_2 goes beside each violating gate pin of
  the base's route, on nets with no pin over ANTENNA_DIODE_RATIO_MAX
  (2,500), from the shortest net on its guides up to
  ANTENNA_DIODE_WIRE_MAX (12,000 um of guides in all); the core_clk
  tree's nets are left out. Only the diodes move in their legalization,
  and those nets lose their wires, so that the continued route routes
  them again inside their old guides.

4 Trials on r10's databases
===========================

Each ran flow/eco.tcl, or a copy that stops before the detailed route,
on r10's 11_droute.odb with its extracted SPEFs, on 6 threads (t3 on
8) beside this run's base route.

=====  =====================================  ==========================================
Trial  What                                   Result
=====  =====================================  ==========================================
g1     splits and 513 diodes in one           net4493's split nets round the die again
       incremental global route               (guides to x 2,377 and y 0 um); 123 of
                                              425 rerouted nets with guides over 100 um
                                              beyond their pins
g2     splits in the session, diodes after    net4493 within x 628 to 1,856 um, down to
                                              y 414 um along the band's lower edge;
                                              net4365 direct; 1 of 33 nets over 100 um
t1     g2, diode nets' wires kept, full       3,094 markers (r10 3,147); net4493 path
       continued route                        +0.200 ns at ss, WNS -0.555 ns (20
                                              endpoints); 408 antenna nets: the route
                                              joined none of the 513 diodes
t2     all 393 diode nets rerouted,           95 antenna nets after iteration 0, but
       iteration 0 only                       17,823 markers (t1 5,847)
t3     as t2, full route, stopped after       17,823, 9,031, 8,831, 6,445, 5,600,
       iteration 7                            5,023, 4,614, 4,426 (t1 3,474 there)
g3     length bound 12,000 um                 67 diodes on 66 nets, 217 nets past the
                                              bound, 95 over the ratio bound
g4     g3 and no guide in x 600 to 1,600 um,  54 diodes on 51 nets; 171 nets left for
       y 400 to 800 um                        the box, 76 past the length bound
=====  =====================================  ==========================================

The slacks of t1 are those of openroad on its database with
constraints/func.sdc and the slow SPEF extracted from it (flow/extract.tcl),
one corner, outside the sign-off. Rerouting all diode nets (209 mm of
wire) cost about 1,000 markers at iteration 7 for 310 antenna nets
mended; the bound keeps 66 nets, the shortest, about 5% of that wire.

5 Run
=====

In a new checkout of commit 3af6186, with an empty build folder,
``make droute`` built every base stage from synthesis to the detailed
route (05:20 to 08:24), with trials t1 to t3 beside the route. The
route's markers after each of its ten iterations, 110,301 to 5,352, are
r10's to the marker. A first ``make signoff SIGNOFF_ARGS=--record`` at
commit 671b948 extracted the route and ran the timing ECO stage with
the 66 shortest diode nets; its continued route read 6,737, 5,762,
5,789, 5,258 and 4,818 markers after iterations 0 to 4 (t1 5,847, 5,408,
5,410, 4,907, 4,435), and it was stopped there. Commit 5cbac86 left out
the nets with a guide in the middle channel's centre, and
``make signoff SIGNOFF_ARGS=--record`` ran again at 5cbac86 in the same
folder (08:47 to 10:51), keeping the base stages and the extraction by
their content stamps. The timing ECO stage's log was later overwritten
when a mistaken ``make handoff-eco`` at commit 15747b3 in the same
folder began the stage again and was stopped before it wrote anything
else; the stage's figures below were read from that log during the run,
and its databases and reports are those of 5cbac86.

==========================================  ========  ============
Stage                                       Minutes   Total (min)
==========================================  ========  ============
synthesis                                   1.4       1.4
floorplan, macros, pins, taps, grid         0.3       1.7
gplace                                      12.8      14.5
dplace                                      2.3       16.8
cts                                         7.0       23.7
groute                                      11.8      35.5
droute (iterations 0 to 9, trials beside)   148.0     183.4
extraction, slow and fast                   1.1       184.5
eco (continued route, iterations 0 to 9)    54.8      239.3
final, GDS                                  1.6       240.9
hand-off views, base sign-off, project      67.2      308.1
checks, mirrored stepping, ECO sign-off
==========================================  ========  ============

The stopped first ECO run (about 19 minutes) is not in the table.

The timing ECO stage split u_solver/net4493 with two buffers (five
loads at (1,430, 737) um and eight at (1,841, 697) um) and
u_eq_lane0/net4365 with one (its 13 loads at (719, 1,129) um), left
net9244 (guides within 1 um of its pins), repaired hold with 12 buffers,
sized clock_trunk_5 and clock_trunk_6 again, and put 54 diodes on 51 of
the base route's 405 violating nets (12 core_clk tree nets, 95 over the
ratio bound, 171 with a guide in the box and 76 past the length bound
left out). Its continued route read 6,641, 5,767, 5,731, 4,995, 4,455,
4,113, 3,809, 3,506, 3,316 and 3,117 markers (r10 5,885 to 3,147), and
check_antennas read 363 nets at its end.

6 Base
======

The base's sign-off ends SIGNOFF FAIL: lvs fails, and routing, antenna,
drc, slack and electrical are open under rows of signoff/pending.

=============================================  =================  =================  ================
Figure (sign-off, cce)                         r11                r10                r5
=============================================  =================  =================  ================
Setup at ss (func), endpoints                  -0.582 ns, 22      -2.310 ns, 28      -0.943 ns, 153
Hold, worst corner                             +0.050 ns (ff)     +0.051 ns (ff)     n/a
Antenna nets                                   363                406                390
Router markers / router's own shorts           2,950 / 629        2,953 / 657        4,454 / 957
Kit deck markers                               961                827                1,179
LVS shorts / SRAM edge faults                  176 / 359          194 / 0            268 / 0
Slew / capacitance pins over at ss             599 / 88           628 / 83           632 / n/a
make check-clock, insertion / skew             3.642 / 0.841 ns   3.641 / 0.840 ns   3.734 / 0.932 ns
Port-register skew at ss / clock slew at tt    0.382 ns / 146.0   0.382 ns / 146.0   0.317 ns / n/a
Cell area, power at ss                         722,333 um2,       722,175 um2,       n/a
                                               128.2 mW           128.2 mW
=============================================  =================  =================  ================

The worst setup path at ss runs from u_corr_lane1/s2_a_im[6] to
u_corr_lane1/ab_ii[15]; u_solver/net4493's path meets setup. The 359
SRAM edge faults are u_smp_o1's: the diode for its wmask0[3] (net121, a
tie-high net from u_smp_o1/u_macro_122) stood at the macro's origin and
was legalized at (1,664, 27) um below its lower left corner, and the
continued route took net121 on met1 up through the macro from y 32 to
400 um to reach it; the router check's met3 and met4 faults there are
net121's too. The deck's m1.7 count rose from 10 to 75 and m1.2 from 622
to 698; where those markers stand against the rerouted nets was not
read. check-floorplan, check-scan and check-reset pass; check-clock
fails its limits.

7 Mirrored stepping
===================

The stepping changed 172 cells (53 added, 49 resized, 104 moved, none
removed; r10 169), and its route left 4,406 markers. Its sign-off ends
SIGNOFF FAIL on the base's lvs faults; frozen and equiv pass.

=============================================  =================  =================  ================
Figure (sign-off, cce_eco)                     r11                r10                r5
=============================================  =================  =================  ================
Setup at ss (func_eco), endpoints              -0.943 ns, 42      -2.310 ns, 47      -3.113 ns, 180
Symbol outputs' setup at ss / tt               +0.734 / +2.887    +0.983 / +2.935    +1.439 / pass
Hold, worst corner                             +0.050 ns (ff)     +0.051 ns (ff)     +0.039 ns (ff)
Antenna nets                                   387                437                438
Router markers / router's own shorts           4,167 / 1,086      4,148 / 1,080      4,925 / n/a
Kit deck markers                               1,148              996                1,270
LVS shorts / SRAM edge faults                  227 / 359          245 / 0            330 / 0
Slew / capacitance pins over at ss             653 / 92           709 / 87           n/a
Port-register skew at ss / clock slew at tt    0.375 ns / 146.2   0.384 ns / 145.9   0.313 / 382.0
=============================================  =================  =================  ================

The worst setup path at ss runs from the input sym_ready to
u_out_format/u_sym_queue/count[4], a path that r10's -2.310 ns hid; the
base's path into u_corr_lane1 also misses.

8 Not done
==========

- Commit 15747b3 sets each diode at its gate pin; it was checked only by
  a probe up to the diodes' legalization on r10's 11_droute.odb (net121's
  diode at (1,781, 473) um beside its tie cell), and has not been laid
  out or signed off.
- The regressions against r10 (deck markers, capacitance pins, the
  mirrored stepping's router markers and shorts, check-clock by 1 ps,
  hold by 1 ps) were not traced to their nets.
- ``make handoff-eco`` and ``make pin-tables`` were not run on r11.
- 95 violating nets lie over the ratio that one diode mends, among them
  the 20 into u_smp_o1's inputs; they get no diode.
- The 22 base endpoints that miss at ss get no repair: the stage repairs
  hold only over an unfinished route.
