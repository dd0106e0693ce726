===========================================================================
Placement trials after r2: macro-edge limits, the ring's hold cells, group buffers
===========================================================================

1 Where r2's last markers came from
===================================

Read on closure run r2's databases (commit 5bd33b4) with short
single-thread probes of cell area by 25 um and 75 um squares, by unit
and by stage (groute, gplace, dplace and cts stage outputs).

The ring's corner. At gplace the square x 0 to 300 um, y 425 to 550 um
held about 45% (the west end's limit); at the groute stage its squares
stood at 90-107%. The cts stage added 8,100 um2 there, 6,727 um2 of it
dlygate4sd3_1 hold cells (3,794 named in u_ring, 1,752 hold*, 1,181 in
u_ring_cdc) and 1,384 um2 of clock cells; the groute stage added
961 um2 of diodes. The cts stage's repair inserted 908 hold buffers
for 487 endpoints (fast hold before repair -1.407 ns). ring_clk's 1.5 ns
uncertainty applies to hold as to setup (cce Integration Notes, Section
3.1), about four delay cells on each ring path at ff, so the cells are
required; the ring's registers sit in a strip x 0 to 275 um,
y 425 to 525 um at 35-55% each, and the delay cells went beside them.

The middle channel's macro edges. The strip above the lower row
(x 11 to 1,672 um, y 429 to 470 um) went from about 39,000 um2 of cells
at gplace to 50,000 um2 at groute (clock +5,700, hold cells, diodes
+1,361); the strip under the upper row (y 770 to 806 um) from 20,700 to
about 27,000 um2 (clock +3,400, diodes +1,449). Squares along both
edges read 82-97% at the groute stage. The droute stage's last marker
report (5,934) holds 1,768 markers in x 0 to 200 um, y 400 to 600 um and
about 3,200 in x 800 to 1,300 um, y 400 to 800 um, between u_dec0,
u_dec1 and u_smp_o0.

The clock cells. The tree stage's cells were 1,418 clkbuf_16, 43
clkbuf_8, 205 clkbuf_4 and 14 delay buffers, with 1,122 sdlclkp_4
gates: about 35,500 um2 of clkbuf_16, most of them buffers under a
gate that drives eight registers or fewer.

2 Trials
========

Each trial started from r2's 6_pdn.odb and ran the gplace, dplace,
cts and groute stages of the working tree at 5 threads, three side by
side (/var/cache/s9 on this machine, not committed). Reference r2:
first / final global route overflow 253 / 225, groute setup at ss after
repair -0.914 ns, 7,093 diodes.

=====  =====================================================  ==============  ==========  =========
Trial  Change from r2                                         Overflow first  Setup at    Tree stage
                                                              / final         groute ss   setup ss
=====  =====================================================  ==============  ==========  =========
T1     west end 0.32; strips 40 um deep along each macro      19,207 / n/a    n/a         -0.267
       edge of the middle channel at 0.50
T2     as T1, and boxes over the three mouths of the lower    28,344 / n/a    n/a         -0.162
       row (30 um each side, 170 um high) at 0.45
T3     west end 0.32 only                                     421 / 361       -1.316      -0.024
T4     ring hold repair at gplace on ideal clocks, then an    2,192 / 4,681   -5.243      -0.708
       incremental timing-driven placement pass
T5     group buffers sized for area (GROUP_BUFFER_SIZING)     200 / 264       -1.134      +0.083
T6     T4 and T5                                              2,309 / 5,199   -4.135      -0.611
T7     T6 with the new hold cells dont_touch through the      see section 3
       incremental pass
=====  =====================================================  ==============  ==========  =========

T1 and T2: the groute stage stopped at the diodes' legalization
(DPL-0036, 44 and 38 cells). The limits moved the cells that they
pushed out of the middle channel into the lower row's vertical
channels (21,907 -> 34,305 um2 on T1), the north band (85,382 ->
103,777 um2) and, 1,346 um2, the strip between the lower row and the
south edge; global route then crossed the lower macros, 6,649 overflow
units on met1 and 9,388 on met2. Rejected.

T3: the ring's corner spread, but 7,000 um2 went into the north band and
the lower row's channels, and global route overflowed more than r2.
Rejected.

T4 and T6: the gplace stage's repair inserted 869 hold buffers for 449
endpoints (ideal clocks, -1.343 ns before), but the incremental pass
first ran no placement at all (GPL-0156, every cell placed), and once
the new cells were unplaced, the timing-driven pass removed 857 of them:
12 dlygate4sd3_1 were left at 7_gplace.odb, and the tree stage again
inserted 862 (T4) and 857 (T6). The pass also moved the placement
enough that the tree stage's setup and global route fell well behind
r2. Rejected as run; T7 holds the cells with dont_touch.

T5: the sizing gave 985 of the 1,308 group buffers clkbuf_4, 256
clkbuf_8 and 67 clkbuf_16; the tree's cells became 140 clkbuf_16, 333
clkbuf_8 and 1,173 clkbuf_4, about 20,000 um2 less. The sinks before
balancing stood at 2.136-3.088 ns and after it 2.686-3.074 ns (r2
2.702-3.046 ns). First overflow 200 against 253, final 264 against
225, 6,648 diodes against 7,093: within what a small change moves at
this stage, with less cell area in the channels. Taken into closure run
r3 (GROUP_BUFFER_SIZING = 1).

3 T7
====

With the new cells held by dont_touch, 842 dlygate4sd3_1 stood in the
8_dplace.odb of T7, and the ring's corner (x 0 to 400 um, y 425 to
825 um, 25 um squares) read 29-57% with them, 74% at most along the
lower macros' edge, against 90-107% at r2's groute stage. The tree
stage then needed only 50 hold buffers for 38 endpoints (r2: 908 for
487). But the incremental placement pass cost the rest of the design:
the tree stage's setup at ss before repair was -5.565 ns (TNS
-13,188 ns; r2 -0.885 and -310), -0.617 ns after repair (r2 +0.069),
and the first global route overflowed by 6,111. The trial was stopped
there. The hold cells, once placed by the placer, do what they should;
a second placement pass does not serve. RING_HOLD_AT_PLACE stays 0.

A single-thread probe repaired the ring's hold paths on r2's 6_pdn.odb
before any placement (scan flops swapped, core_clk captures set aside,
ideal clocks): 284 endpoints at -1.43 ns, and the repair inserted 12
buffers and stopped (RSZ-0064), so the cells cannot go in ahead of
placement either. The next attempt inserts them between the placer's
initial placement (global_placement -skip_nesterov_place) and its one
Nesterov pass (-skip_initial_place).
