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
