=====================
cce Design Review
=====================

1 Scope
=======

The architecture plan was reviewed against the requirements before the RTL was written. Each finding below was shown with a concrete failing case. A second reading of the plan added findings S1 to S5. The table gives the fix that the specification now carries and the testbench run or flow run that covers it. Bench runs are named by their plusargs.

2 Findings
==========

The findings of the first review are listed below.

=====  ========  ===============================================  ===============================================  ===============================================
ID     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ===============================================
R1     serious   A ready input registered before use loses or     sym_ready and est_ready drive the output         bench test=stalls (every beat once, in order);
                 repeats a beat at each stall, or halves the      register's load enable and the FIFO pop          bench test=workload (burst_cycles); setup on
                 rate                                             directly                                         both ready paths in func and func_eco
R2     serious   One strobe switched the weight set for the       Every word carries its segment parity and        bench test=drift against the bit-exact model
                 whole lane, so about ten symbols per boundary    every stage picks its bank by it
                 were stripped and rebuilt with different sets
R3     serious   Counting s + 2 across passes equalized           Segments 0 and 1 of P2 and P3 use the same       bench test=drift (2 degrees per segment, 8PSK);
                 segments 0 and 1 with weights 14 segments        segment's weight from the previous pass          model accuracy test
                 away
R4     serious   A 1,921-symbol burst gave h at 1/128 of its      Positions past the end are never read; odd       bench test=lengths (128, 130, 1,921, 1,922,
                 value or a singular Gram matrix                  lengths are discarded; a determinant below the   2,048) and test=equalpow
                                                                  floor keeps the previous weight
R5     serious   Pilot writes gated by run alone land during      Pilot writes only while idle, else dropped       bench test=pilotwr
                 passes 2 and 3                                   with a sticky bit; STATUS has an idle bit
R6     serious   The synchronized ring reset cleared the core     The core copy is cleared synchronously after     bench test=ringreset; crossings check on the
                 copy through asynchronous pins and split its     synchronization                                  final netlist
                 bits
R7     serious   A pass-2 reference of p + d against a pass-1     Strong reference q + t, weak reference q, the    model test of the residual's strong-user term;
                 reference of ap p moved the gain's scale 26%     same q and t in the strip and rebuild            bench against the model
R8     serious   All logic in the middle channel reaches 74%      Units spread into every channel and the band;    placement run with region densities; global
                 after repair, which fails to route on met1-4     the middle channel's density is reported         route overflow
R9     minor     LANES = 3 misses the segment time and word       LANES = 2; three lanes only if the first count   first synthesis cell count in runs/
                 alignment                                        asks for it
R10    minor     A short pass gap reads and writes one            Passes start one cycle after the last decision   assertion in both SRAM wrappers on every bench
                 decision memory in one cycle                     write                                            run
R11    minor     No store of the stronger user per segment        A 16-bit mask beside each decision memory        bench test=equalpow
R12    minor     A record FIFO sized like the symbol FIFO         Record credits and a four-entry FIFO             bench test=stalls (est_ready low for several
                 holds 16 to 122 entries                                                                           segments)
R13    minor     The 45% figure was not the tools' measure        The measure is defined in the specification      CI floorplan check
                                                                  and measured by the project's script
R14    minor     Flush macros face port-1 pins to the core edge   A 10 um gap with no rows on those edges          floorplan check; routing
R15    minor     Hold padding for 1.5 ns uncertainty on the ring  Ring domain under 200 flip-flops and padding     hold at ff in func and shift; cell count
                 clock was not in the estimate                    counted in the estimate
=====  ========  ===============================================  ===============================================  ===============================================

The findings of the second reading are listed below with their outcome.

=====  ========  ===============================================  ===============================================  ===============================================
ID     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ===============================================
S1     serious   Segments 0 and 1 never used decisions, so the    Pass P1R re-slices segments 0 and 1 with their   model; bench test=workload (burst_cycles with
                 first 256 symbols of every burst carried a 3%    P1 weights before P2; the burst period stays     P1R)
                 gain error                                       under 3,350 cycles
S2     serious   The mask named the user chosen from the          The mask bit is the strong bit of the weight     model mask test; bench test=equalpow
                 segment's own solve, not the user sliced with    set that sliced the segment, written with the
                 the weight of segment s - 2                      decisions
S3     serious   A short last segment drained while the solver    A holding register; a pass starts only when it   bench test=lengths (130 and 1,026 symbols)
                 was busy and was lost, and its record credit     is empty and the first segments' solves are
                 was never returned                               complete
S4     serious   A ring reset during a pilot crossing cleared     Payload registers without reset, loaded only     bench test=pilotwr (ring reset mid-crossing)
                 the payload that the core then wrote             while no request is active
S5     serious   After a core reset alone the core copy was at    The configuration is refreshed continuously;     bench test=cfgreload
                 its defaults while the ring still read run = 1   smp_ready waits for the first transfer
=====  ========  ===============================================  ===============================================  ===============================================

3 Macro arrangement
===================

The closure runs on the committed floorplan stopped their detailed route with markers in the middle of the middle channel, where every horizontal net that crosses the centre has only the channel and the north band to cross it in (runs/flow_route_cut.rst). Other arrangements of the seven macros inside the locked die area (2,376.96 by 1,330.08 um) were checked against the requirements and the macro sizes (2 KB: 683.1 by 416.54 um, 1 KB: 479.78 by 397.5 um) before any was built. Channels between macros whose port-0 pins face each other or a channel are at least 60 um, the lower row stands 10 um off the south edge, and the north band is part of the height. None of them gives the centre more height than the present arrangement.

=====  ========  ===============================================  ===============================================  ===============================================
ID     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ===============================================
M1     serious   Macros in columns at the west and east ends,     Not built: it does not fit the locked outline    Arithmetic from the LEF sizes and the locked
                 with a free path of full height through the                                                       die area; runs/flow_route_cut.rst section 4
                 middle: a column of three 2 KB macros needs 3 x
                 416.54 um and two port-0 channels of 60 um,
                 1,369.6 um against a core height of 1,308.32
                 um. With two 2 KB macros in each end column the
                 middle keeps about 950 um of width: the three 1
                 KB macros need 1,559 um in one row, and stacked
                 there two of them cover 795 um of the centre's
                 height again.
M2     serious   One contiguous logic region against the north    Not built: no gain at the centre                 Arithmetic as M1
                 pin edge, with both macro rows at the south
                 edge: the rows, their shared port-0 channel of
                 at least 60 um and the 10 um edge gap take 903
                 um of height, and the region keeps about 397
                 um, less than the middle channel and band now
                 give a line through the centre (about 452 um).
M3     serious   Another split of the macros between two rows:    The present split and order stand; the centre's  Arithmetic as M1; closure runs r4 and r5
                 the lower row's four macros take 2,122.4 of the  horizontal capacity is the outline's limit       (marker clusters at x 750 to 1,300 um)
                 2,335.2 um between the edge gaps; a 1 KB macro
                 moved up makes the upper row 2,529.1 um long,
                 and a 2 KB macro swapped with a 1 KB one leaves
                 the lower row 9.4 um for three channels. Every
                 line from x 700 to 1,670 um crosses one macro
                 of each row, which leaves at most about 468 um
                 of height free anywhere in the centre.
M4     minor     Macros turned by 90 degrees: two rows of turned  Not used: orientations stay R0, MX, MY and R180  Arithmetic as M1; power grid plan
                 2 KB macros need 1,366.2 um of height, and the                                                    (specification, Power)
                 macros' met4 supply pins then run east to west,
                 parallel to the block's met5 straps, which
                 cannot cross them to connect.
=====  ========  ===============================================  ===============================================  ===============================================

4 Routability rework
====================

The narrow buses were built for the trials of release 1.1 and have been taken out of the RTL again, so the findings on them apply to no RTL on the main line, and Section 4.8 of the specification now describes release 1.0's one-cycle transfers. The flow keeps the clock and reset pins, trunks and jumpers of R19.

Release 1.0's detailed route stops in the middle of the middle channel, where most of the crossing nets belong to the units themselves and the solver and correlator lane 1 stretch across the centre (run record 'The two clusters left after r4: the channel's centre cut'). The rework narrows the drain and weight buses, measures the units' spread at global placement and moves the clock pin. Its plan was reviewed against the requirements and the cycle schedule before the RTL was written. Findings R16 to R21 come from the review of the rework's outline, and N1 to N5 from the review of the detailed design in Section 4.8 of the specification, whose first draft they corrected.

=====  ========  ===============================================  ===============================================  ===============================================
ID     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ===============================================
R16    serious   A 130-symbol burst: segment 1 (2 symbols)        Two drain register sets per lane, selected by    cce_solver assertions on overwrites and read
                 drains one cycle after segment 0, so a single    segment parity; the solver reads the older       order; bench test=lengths (130, 1,026 and 1,922
                 drain register per lane is overwritten while a   waiting set first.                               symbols); with one set the overwrite assertion
                 narrow bus still reads segment 0's totals; the                                                    fails on test=lengths (run record 'Narrow
                 solve mixes two segments, or solved0 and                                                          segment-loop buses')
                 solved1 never rise.
R17    serious   The segment loop has 61 edges from the drain to  Two totals a beat, with the first beat taken     cce_solver assertion at edge 61 on every bench
                 the bank load and release 1.0 uses 47; one       where the whole drain was taken before, so the   run; with the result held 13 more edges the
                 component a cycle, a 16-bit weight bus and a     solve keeps its edges; the weight set in two     bench passes bit for bit, with 14 the assertion
                 copy stage take all the spare edges, and one     49-bit beats; the loop takes 48 edges.           fails (run record 'Narrow segment-loop buses')
                 more stage strips the first word of segment s +
                 2 with the weights of s - 2.
R18    serious   At a pass start bank 0 must be loaded within 7   Saved set 0 first in two 49-bit beats; bank 0    cce_solver assertion at edge 7 on every bench
                 edges of pass_load; both saved sets sent in      loads 3 edges after pass_load and bank 1 after   run; delayed by 4 edges the bench passes, by 5
                 turn over a 16-bit bus take 7 beats and the      5.                                               the assertion fails (run record 'Narrow
                 first beat of P3 and P1R uses P2's segment-12                                                     segment-loop buses')
                 set.
R19    serious   The core_clk pin stands above the upper row's    Clock and reset pins over the west upper         Global-route trials CP1 and CP2 (run record
                 middle macro, so every trunk to the middle       channel, each half's trunks down its own upper   'core_clk pin over an upper channel'): 3.353 ns
                 channel detours at least 340 um round it;        channel, jumpers instead of diodes on the tree.  and 0.646 ns on release 1.0's global route;
                 routing the clock first keeps the detour.                                                         with the release 1.1 RTL trials B to D (run
                                                                                                                   record 'Unit spread and the middle channel's
                                                                                                                   centre'); make check-clock on a routed,
                                                                                                                   extracted layout not yet run
R20    serious   Unit regions built from the macro ports cover    Narrow buses first and the units' extents        make placement-spread before and after (run
                 the sites that the 224 SRAM capture flops need   measured at global placement; guides only where  record 'Unit spread and the middle channel's
                 within 100 um of dout0, and run e1's fences      a unit still stretches, every cell keeping a     centre'): the solver left the centre and no
                 locked other cells out and scattered the top-    home and the capture flops outside all regions.  guides were built, since the units that cross
                 level cells (184 without a site).                                                                 it fill the channel
R21    minor     The weight set is 98 bits, not 97; the 80% gate  98 bits (valid, strong, h_A, h_B, w) in two      Specification Section 4.8; make route-cut on
                 named met3 only while met1 stands at 83% at x    beats of 49; the global-route gate reads met1    every trial (run record 'Unit spread and the
                 1,100 um; trunks without diodes need another     and met3; the tree's nets take jumpers.          middle channel's centre'); check_antennas on
                 antenna fix.                                                                                      the global route (15 tree nets over the ratio
                                                                                                                   on CP2)
N1     minor     The first budget table counted the solve as 45   Table taken from the RTL: 47 edges in release    cce_solver loop assertion (R17)
                 edges from its start to the weight set sent and  1.0, 48 now, deadline 61.
                 the loop as 48 edges; the RTL gives 44 and 47,
                 and an assertion taken from the table would
                 fire on every segment.
N2     minor     With all four beats read before the solve        The solve starts on the second beat and the      Port comparison: every bench run gives the same
                 starts, every solve starts 4 edges later; each   correlation totals are scaled in step 2, so      smp_ready, symbol, record and ring values in
                 pass boundary that waits for a solve moves by 4  every solve starts and ends on its release 1.0   every cycle as release 1.0 (run record 'Narrow
                 cycles, so bursts of 128 to 256 symbols and      edge.                                            segment-loop buses')
                 bursts with a last segment of 2 to 86 symbols
                 come out later (130 symbols: 545 to 557 cycles
                 a burst).
N3     minor     The read-start rule did not exclude a read in    A read takes its first beat only with no read    cce_solver assertions on the beat order and
                 progress, and during the beats the holding       in progress and the holding register empty.      overwrites; bench test=lengths
                 register reads empty; for 130 symbols segment
                 1's read would start in the middle of segment
                 0's.
N4     minor     No locked case has a last segment of 3 to 7      None in the locked testbench; the assertions     Not covered by a bench case; listed as a gap
                 words (134 to 142 symbols), where a drain meets  guard those cycles.                              (run record 'Narrow segment-loop buses')
                 the third or fourth beat or a solve start; the
                 lengths case has last segments of 1, 2 and 64
                 words only.
N5     minor     The drain tag needs the last segment's index,    The tag (pass, segment, last segment index, 10   bench test=lengths; cce_solver bank-write rule
                 not a flag, because the bank write compares s +  bits) comes from lane 0 with beat 0.             unchanged
                 2 with it; the first draft did not say how the
                 tag reaches the solver.
=====  ========  ===============================================  ===============================================  ===============================================
