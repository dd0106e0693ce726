==================================================
core_clk pin over an upper channel
==================================================

1 Cause
=======

On closure run r5 the core_clk pin stood on the north edge at x 1,186.57
um, above the upper row's middle macro u_smp_o0 (x 846.9 to 1,530.0 um).
The root buffers and every trunk driver stood at the pin, so each trunk
into the middle channel went round the macro, at least 340 um further
than the tree stage estimated. clock_trunk_6_net carried 0.262 pF of wire
at the tree stage and 0.537 pF on the extracted route, with 55 antenna
diodes from the groute stage, and the latest sinks hung below it
("core_clk tree balanced again on the global route", Section 1). On the global route's parasitics
r5 read 3.584 ns of insertion and 0.915 ns of skew, against limits of 3.5
and 0.6 ns.

2 Change
========

The changes are listed below.

===========================  ==================================================================
File                         Change
===========================  ==================================================================
flow/pins.tcl                core_clk and core_rst_n over the west upper channel, midway
                             between the last sample pin and u_smp_o0 (x 818.57 and 822.25 um)
flow/cts.tcl                 root buffers and the band's trunk drivers at the pin; the lower
                             core's trunk drivers 15 um below the upper row, at the foot of
                             the upper channel nearer their taps (x 818.6 and 1,601.3 um)
flow/groute.tcl              the core_clk tree's nets take jumpers and no diodes, take
                             jumpers again on the final route, and are checked there
scripts/check_clock.tcl      a database with a global route and no SPEF is timed on the
                             global route's parasitics
scripts/check_floorplan.tcl  core_clk and core_rst_n must stand over an upper channel
===========================  ==================================================================

The group order on the north edge is unchanged (samples, clock and reset,
symbols, record), and the east end stays free. The cts stage stops if the
pin stands over an upper macro. The antenna repair skips special nets, so
the groute stage marks the tree's 2,606 to 2,608 nets special for its
diode pass and clears them after it. The new check-floorplan item fails
on the pins database of the old floorplan (core_clk at x 1,186.6 over
u_smp_o0) and passes on the new one.

3 Trials
========

Both trials built the current RTL at 4 threads. The synthesized netlist
is the same file as that of the base build of the same commit. Trial CP1
ran floorplan to groute with every lower-core trunk driver at the west
channel's foot (commit 67edfdc). Trial CP2 ran the cts and groute stages
again from CP1's detailed placement, in a second build folder, with a
channel for each half (commit e794824). r5's figures come from its own
records, and its placement, tree and global route were repeated exactly
by trial TP at 4 threads. The groute figures are ``make check-clock
CLOCK_DB=build/flow/10_groute.odb`` and the stage's last lines. Hold is
the fast corner's.

==========================================  ===============  ===============  ===============
Figure                                      r5               CP1              CP2
==========================================  ===============  ===============  ===============
Tree stage, balanced sinks (ns)             2.705-3.050      2.775-3.129      2.834-3.179
Tree stage, setup at ss after repair (ns)   -0.056           +0.049           +0.050
Global route, insertion (ns)                3.584            3.604            3.353
Global route, skew (ns)                     0.915            0.914            0.646
Global route, SRAM clock pins (ns)          n/a              2.717-3.044      2.838-3.144
Global route, setup at ss (ns)              -1.137           -2.047           -0.640
Global route, hold at ff (ns)               -0.033           -0.101           +0.020
First / final overflow                      295 / 274        141 / 168        150 / 60
Antenna diodes at global route              8,076            7,258            7,592
Diodes on core_clk tree nets                197 on 39 nets   0                0
Tree nets over the antenna ratio            n/a              10 (12 pins)     15 (17 pins)
==========================================  ===============  ===============  ===============

r5's 197 diodes on clock nets were counted on its final database. The
trunk nets that grew most from the tree stage to the global route are
given below (wire capacitance at ss, placement estimate against the
global route's).

======  ==========================  ======  =====================  ==========  ===========
Trial   Net                         Loads   Driver at (um)         Tree stage  Global
                                                                   (pF)        route (pF)
======  ==========================  ======  =====================  ==========  ===========
CP1     clock_trunk_13_net          1 tap   (828, 797)             0.324       0.639
CP1     clock_trunk_11_net          2 taps  (816, 800)             0.225       0.380
CP1     clock_trunk_12_net          1 tap   (819, 805)             0.211       0.279
CP2     clock_trunk_6_net (band)    1 tap   (816, 1,316)           0.153       0.223
CP2     clock_trunk_14_net (band)   2 taps  (816, 1,311)           0.261       0.283
CP2     core_clk_root_east_net      7       (826, 1,311)           0.283       0.254
======  ==========================  ======  =====================  ==========  ===========

In CP1 no trunk went round u_smp_o0, but the trunks to the east end
crossed the centre of the middle channel from x 819 um. The global route
took clock_trunk_13_net to clock_tap_16 at (2,204, 661) um through the
lower channels and along the south edge (guides from x 538 to 2,208 um,
down to y 21 um). Its driver then reached 0.971 ns of slew, and the
latest sinks, u_eq_lane1/product_im_re_*, came at 3.604 ns:

.. code-block:: text

   core_clk_root_east  clkbuf_16  0.450 ns   at 0.586
   clock_trunk_13      clkbuf_16  0.919 ns   at 1.505   slew 0.971, 0.647 pF
   clock_tap_16        clkbuf_16  0.967 ns   at 2.472

In CP2 the east root wire runs along the band to the east channel, and
taps east of x 1,210 um hang on drivers at that channel's foot. No
lower-core trunk grew by more than 0.002 pF on the global route, and the
largest growth is on the band's trunks. The latest sinks are the
symbol queue's registers in the north band (3.353 ns), and the earliest
u_corr_lane0/aa_ii[5] (2.707 ns). Insertion is within its limit, and the
skew misses by 0.046 ns. CP2's setup, hold and overflow are also better
than r5's. The worst setup path in CP1 (u_eq_lane0/eq_res_i[2], -2.047
ns) has 13.5 ns of data path and 0.355 ns of clock skew against it.

With jumpers alone, 10 (CP1) and 15 (CP2) tree nets remain over the
rule's ratio on the final global route. Each violation is on met3 side
area, and in CP2 seven of the nets are trunks. The final route found 27
and 22 tree nets over the ratio with ANTENNA_MARGIN, and jumpers went on
6 and 1 of them. The installed repair_antennas has -jumper_only and
-diode_only but no net selection, so the groute stage keeps the tree
apart by marking its nets special.

The stages took 20.3 minutes (gplace), 3.5 (dplace), 11.4 (cts) and
13.3 (groute) in CP1, and 12.7 (cts) and 12.4 (groute) in CP2.

4 Not checked
=============

- Neither trial was routed in detail or extracted, so the limits have not
  been measured where they apply. A balance read on one global route has
  held on the next only to about 0.2 ns ("core_clk tree balanced again on the global route",
  Section 3).
- The 15 tree nets over the antenna ratio are unrepaired, and how the
  detailed route's own wires and antenna rounds treat them is not known.
- Only the total overflow of the band was read, not the band's tiles
  where the east root wire runs.
- The mirrored stepping's pin table still comes from r2's ECO database
  and gives the old clock pin positions. The stepping was not run.
- Neither trial was repeated, and the east channel's foot was not tried
  for the pin itself.
