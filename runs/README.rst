Flow runs
=========

1 Design
--------

The cce block is built by the project's own OpenROAD stages after an
OpenROAD-flow-scripts synthesis: ``make synth``, ``make floorplan`` (outline,
SRAM rows, pins, taps and grid), ``make place`` (scan flops, global
placement and the scan chains), ``make dplace`` (port buffers, repair,
detailed placement and the timing reports under build/flow/reports),
``make cts`` (clock gates split by region, clock trees and repair),
``make groute`` (global route, repair on its parasitics, antenna
diodes), ``make droute`` (detailed route and antenna repair), ``make eco``
(extraction of the routed wires, one corner a session, and a timing ECO
that reroutes only the nets it touches),
``make final`` (fill, final database, DEF, netlist and GDS) and
``make handoff`` (GDS, netlist, abstract LEF, Liberty and SPEF for each
view corner, and SDC for each mode).
``make check-floorplan`` and ``make check-flow`` hold the placed database
to the floorplan and scan targets and to the flow gate, ``make check-clock``
holds the tree to its insertion and skew limits, and ``make check-scan``
shifts through every chain of the final netlist. ``make signoff`` runs the
whole sign-off and these checks. Each stage reruns only when the content
of its inputs or settings changes.

2 Runs
------

The following table lists the runs that decided something, with the slack
of mode func at ss_100C_1v60 on ideal clocks and placement parasitics.
Hold is the ff_n40C_1v95 figure before the clock tree and its repair.
The cts and groute rows are timed on propagated clocks with the flow SDC
(func with the scan pins free): cts after its repair on placement
parasitics, groute on global route parasitics, with hold at the worse
corner; a "first route" or "first" row gives only the overflow of the groute stage's
first global route, before its repairs. The droute row is timed on its global route guides, and the
sign-off row is the command's, on extracted parasitics (the mirrored
stepping's rows give the setup slack of its symbol outputs in mode
func_eco). DRC is the
router's marker count on the droute row and the kit deck's on the
sign-off row. The rows from "Scan" on come from commits c002cfe, 41ae85c
and 0f06a56. Area is
the standard-cell area of the synthesized netlist. Overflow is the global
router's total.
The synth row gives the core_clk slack of the unplaced netlist.
The rows from "Repair at groute" on come from the flow of commits 6acc6ca
to 2f64014 (flow_route_repair.rst names each run's scripts); x6's droute
row gives the router's count after iteration 28 of a route that had not
ended, with no timing. tB's droute row gives the router's count after iteration 2 of a route
that was stopped there.

============================  =========  ========  ========  =========  ========  =======  ==========  =========================
Run                           Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)  Record
============================  =========  ========  ========  =========  ========  =======  ==========  =========================
Placeholder netlist           dplace     0.076     0.000     -1.304     n/a       n/a      246,669     flow_gate_supplies.rst
Placeholder netlist           floorplan  n/a       n/a       n/a        n/a       n/a      246,669     flow_macro_grid.rst
Damaged database              check      n/a       n/a       n/a        n/a       n/a      n/a         check_floorplan_bad.rst
RTL, first snapshot           dplace     0.090     0.000     -1.338     n/a       n/a      649,824     flow_first_rtl.rst
RTL, symbol port fence        dplace     0.265     0.000     -1.310     n/a       n/a      650,021     flow_symbol_flops.rst
RTL, repair margins           dplace     0.326     0.000     -1.310     n/a       n/a      650,021     flow_symbol_flops.rst
RTL, clock tree               cts        0.080     0.000     0.049      n/a       n/a      650,021     flow_cts_groute.rst
RTL, global route, stopped    groute     -15.219   -271.127  -0.387     22,410    n/a      650,021     flow_cts_groute.rst
RTL, generic ABC pass         synth      3.690     n/a       n/a        n/a       n/a      560,541     synth_mapping.rst
RTL, generic ABC pass         dplace     0.130     0.000     -1.280     n/a       n/a      560,176     flow_generic_abc.rst
Scan, first tree              cts        -1.535    -29.478   0.036      n/a       n/a      560,176     flow_scan_clock.rst
Scan, adjustment 0.45/0.35    groute     -13.931   -1050.1   -0.946     62,528    n/a      560,176     flow_route_congestion.rst
Scan, gates split             cts        -0.774    -3.665    0.047      n/a       n/a      560,176     flow_scan_clock.rst
Scan, adjustment 0.20         groute     -16.779   -2145.2   -0.302     75,892    n/a      560,176     flow_route_congestion.rst
Scan, routability, flow SDC   dplace     -0.40     -156.86   n/a        n/a       n/a      560,176     flow_route_congestion.rst
Scan-sized core               dplace     -0.243    -0.986    -1.323     n/a       n/a      560,176     flow_route_congestion.rst
Scan-sized core               cts        -0.248    -1.920    0.050      n/a       n/a      560,176     flow_route_congestion.rst
Core 1.8:1, density 0.58      groute     n/a       n/a       n/a        14,140    n/a      560,176     flow_route_congestion.rst
Core 1.8:1, density 0.65      groute     n/a       n/a       n/a        3,552     n/a      560,176     flow_route_congestion.rst
Band 90 um, west blockage     groute     -3.801    -446.95   -0.165     178       n/a      560,176     flow_route_congestion.rst
Scan-sized core               groute     -7.911    -2147.7   -0.246     30,771    n/a      560,176     flow_route_congestion.rst
Scan-sized core               droute     -7.911    -2147.7   -0.246     n/a       173,212  560,176     flow_first_signoff.rst
Scan-sized core               sign-off   -10.773   n/a       -0.404     n/a       52,990   560,176     flow_first_signoff.rst
No placer padding             cts        0.043     0.000     0.049      n/a       n/a      560,176     flow_route_congestion.rst
No placer padding             groute     -5.606    -1277.8   -0.338     17,625    n/a      560,176     flow_route_congestion.rst
No placer padding             droute     n/a       n/a       n/a        n/a       123,830  560,176     flow_route_congestion.rst
Repair at groute (x6)         groute     -0.724    -44.294   -0.146     178       n/a      560,176     flow_route_repair.rst
Antennas before repair (x8)   groute     -0.447    -13.102   -0.129     178       n/a      560,176     flow_route_repair.rst
8-register gates, stopped     groute     -14.677   -2065.4   -2.636     15,811    n/a      560,176     flow_route_repair.rst
Buffer under gates (c9)       cts        0.062     0.000     0.048      n/a       n/a      560,176     flow_route_repair.rst
Buffer under gates (x9)       groute     -1.075    -9.000    -0.015     942       n/a      560,176     flow_route_repair.rst
Inner-net registers (c12)     cts        0.053     0.000     0.048      n/a       n/a      560,176     flow_route_repair.rst
Inner-net registers (x10)     groute     -0.581    -13.265   -0.108     1,078     n/a      560,176     flow_route_repair.rst
Repair at groute (x6)         droute     n/a       n/a       n/a        n/a       49       560,176     flow_route_repair.rst
Covered macros (x11)          groute     -0.125    -6.896    0.051      277       n/a      560,176     flow_groute_causes.rst
Planned tree, rebuilt (x15)   groute     -3.379    -193.70   -0.531     4,228     n/a      560,176     flow_full_rebuild.rst
Pins in order (x16)           cts        -0.185    -0.679    0.050      n/a       n/a      560,176     flow_full_rebuild.rst
Pins in order (x16)           groute     -2.434    -31.326   -0.338     1,087     n/a      560,176     flow_full_rebuild.rst
Pins in order, cut (x16)      droute     -0.971    -16.300   -1.159     3,625     230,222  560,176     flow_full_rebuild.rst
Fence group, first route      groute     n/a       n/a       n/a        113,438   n/a      560,176     flow_symbol_fence.rst
Flops moved in (t3)           cts        -0.040    -0.096    0.052      n/a       n/a      560,176     flow_symbol_fence.rst
Flops moved in, first route   groute     n/a       n/a       n/a        12,080    n/a      560,176     flow_symbol_fence.rst
48 sinks a gate (t4)          cts        0.030     0.000     0.053      n/a       n/a      560,176     flow_symbol_fence.rst
48 sinks, first route         groute     n/a       n/a       n/a        11,881    n/a      560,176     flow_symbol_fence.rst
Release (r1)                  cts        -0.159    -0.578    0.050      n/a       n/a      560,176     flow_release.rst
Release (r1)                  groute     -3.418    -1213.1   -0.199     3,521     n/a      560,176     flow_release.rst
Release, cut (r1)             droute     -2.963    -57.704   -0.559     3,521     98,131   560,176     flow_release.rst
Release, timing ECO (r1)      sign-off   -6.590    n/a       -0.028     n/a       21,206   560,176     flow_release.rst
Release, mirrored (r1)        sign-off   -10.474   n/a       -0.045     n/a       26,101   560,176     flow_release.rst
Routability, first (tA)       groute     n/a       n/a       n/a        19,756    n/a      560,176     flow_density_limits.rst
Density limits (tB)           cts        0.069     0.000     0.045      n/a       n/a      560,176     flow_density_limits.rst
Density limits (tB)           groute     -0.914    -1.997    -0.020     225       n/a      560,176     flow_density_limits.rst
Limits, routab., first (tC)   groute     n/a       n/a       n/a        4,844     n/a      560,176     flow_density_limits.rst
Limits, margin 10% (tD)       groute     -1.114    -4.586    0.034      272       n/a      560,176     flow_density_limits.rst
Band west too, first (tE)     groute     n/a       n/a       n/a        461       n/a      560,176     flow_density_limits.rst
Density limits, stopped (tB)  droute     n/a       n/a       n/a        225       83,201   560,176     flow_density_limits.rst
Closure (r2)                  cts        0.069     0.000     0.045      n/a       n/a      560,176     flow_closure_r2.rst
Closure (r2)                  groute     -0.914    -1.997    -0.020     225       n/a      560,176     flow_closure_r2.rst
Closure, ten iterations (r2)  droute     -0.914    -1.997    -0.020     225       5,934    560,176     flow_closure_r2.rst
Closure, timing ECO (r2)      sign-off   -8.592    n/a       0.047      n/a       2,754    560,176     flow_closure_r2.rst
Closure, mirrored (r2)        sign-off   -0.859    n/a       -1.589     n/a       2,964    560,176     flow_closure_r2.rst
Edge strips, first (T1)       groute     n/a       n/a       n/a        19,207    n/a      560,176     flow_ring_hold.rst
Strips, mouths, first (T2)    groute     n/a       n/a       n/a        28,344    n/a      560,176     flow_ring_hold.rst
West end 0.32 (T3)            groute     -1.316    -80.503   -0.197     361       n/a      560,176     flow_ring_hold.rst
Ring hold, gplace (T4)        groute     -5.243    -138.790  -1.154     4,681     n/a      560,176     flow_ring_hold.rst
Group buffer sizes (T5)       cts        0.083     0.000     0.045      n/a       n/a      560,176     flow_ring_hold.rst
Group buffer sizes (T5)       groute     -1.134    -12.148   -0.046     264       n/a      560,176     flow_ring_hold.rst
T4 and T5 (T6)                groute     -4.135    -93.144   -0.014     5,199     n/a      560,176     flow_ring_hold.rst
Ring hold kept, first (T7)    groute     n/a       n/a       n/a        6,111     n/a      560,176     flow_ring_hold.rst
Closure (r3)                  cts        0.083     0.000     0.045      n/a       n/a      560,176     flow_closure_r3.rst
Closure (r3)                  groute     -1.134    -12.148   -0.046     264       n/a      560,176     flow_closure_r3.rst
Closure, ten iterations (r3)  droute     -1.134    -45.142   -0.006     264       5,677    560,176     flow_closure_r3.rst
Ring corner 0.25 (TA)         cts        0.047     0.000     0.025      n/a       n/a      560,176     flow_ring_corner.rst
Ring corner 0.25 (TA)         groute     -3.395    -14.256   0.011      203       n/a      560,176     flow_ring_corner.rst
TA, route regions (TB)        first      n/a       n/a       n/a        3,573     n/a      560,176     flow_ring_corner.rst
TA, cluster limits (TC)       cts        -0.005    -0.011    0.042      n/a       n/a      560,176     flow_ring_corner.rst
TA, cluster limits (TC)       groute     -2.007    -17.640   -0.366     347       n/a      560,176     flow_ring_corner.rst
Closure, timing ECO (r3)      sign-off   -3.635    n/a       0.046      n/a       2,340    560,176     flow_closure_r3.rst
Closure, mirrored (r3)        sign-off   -0.450    n/a       0.046      n/a       2,423    560,176     flow_closure_r3.rst
Closure (r4)                  cts        0.047     0.000     0.025      n/a       n/a      560,176     flow_closure_r4.rst
Closure (r4)                  groute     -3.395    -14.256   0.011      203       n/a      560,176     flow_closure_r4.rst
Closure, ten iterations (r4)  droute     -3.395    -8.680    0.011      203       3,966    560,176     flow_closure_r4.rst
Closure, timing ECO (r4)      sign-off   -17.375   n/a       0.043      n/a       1,869    560,176     flow_closure_r4.rst
Closure, mirrored (r4)        sign-off   1.746     n/a       0.039      n/a       1,955    560,176     flow_closure_r4.rst
Hard-cell padding (TP)        cts        -0.056    -0.558    0.030      n/a       n/a      560,176     flow_route_cut.rst
Hard-cell padding (TP)        groute     -1.137    -4.999    -0.033     274       n/a      560,176     flow_route_cut.rst
Closure (r5)                  cts        -0.056    -0.558    0.030      n/a       n/a      560,176     flow_closure_r5.rst
Closure (r5)                  groute     -1.137    -4.999    -0.033     274       n/a      560,176     flow_closure_r5.rst
Closure, ten iterations (r5)  droute     -1.137    -4.531    -0.033     274       4,649    560,176     flow_closure_r5.rst
Closure, timing ECO (r5)      sign-off   -0.943    n/a       0.039      n/a       1,179    560,176     flow_closure_r5.rst
Closure, mirrored (r5)        sign-off   1.439     n/a       0.039      n/a       1,270    560,176     flow_closure_r5.rst
Groute balance (TG)           groute     -0.574    -1.436    0.001      257       n/a      560,176     flow_clock_groute.rst
Gates as a level (TG2)        groute     -0.289    -2.532    -0.070     243       n/a      560,176     flow_clock_groute.rst
Balance on final (TG3)        groute     -1.087    -10.183   -0.215     274       n/a      560,176     flow_clock_groute.rst
Final, full route (TG4)       groute     -1.091    -6.417    -0.148     207       n/a      560,176     flow_clock_groute.rst
Committed order (TG5)         groute     -0.490    -19.204   -0.002     175       n/a      560,176     flow_clock_groute.rst
Second balance (TG6)          groute     -0.912    -23.522   -0.039     252       n/a      560,176     flow_clock_groute.rst
Centre limit 50% (TD)         cts        -0.487    -2.926    0.051      n/a       n/a      560,176     flow_clock_groute.rst
Closure (r6)                  cts        -0.056    -0.558    0.030      n/a       n/a      560,176     flow_closure_r6.rst
Closure (r6)                  groute     -0.490    -19.204   -0.002     175       n/a      560,176     flow_closure_r6.rst
Closure, ten iterations (r6)  droute     -0.490    -13.225   -0.010     175       3,677    560,176     flow_closure_r6.rst
Closure, timing ECO (r6)      sign-off   -1.599    n/a       n/a        n/a       1,344    560,176     flow_closure_r6.rst
Clock pin west (CP1)          cts        0.049     0.000     0.051      n/a       n/a      560,176     flow_clock_pin.rst
Clock pin west (CP1)          groute     -2.047    -26.487   -0.101     168       n/a      560,176     flow_clock_pin.rst
A channel each half (CP2)     cts        0.050     0.000     0.049      n/a       n/a      560,176     flow_clock_pin.rst
A channel each half (CP2)     groute     -0.640    -11.667   0.020      60        n/a      560,176     flow_clock_pin.rst
Release 1.0 again (1.0)       groute     -1.137    -4.999    -0.033     274       n/a      560,176     flow_unit_spread.rst
Narrow buses (A)              cts        0.005     0.000     0.031      n/a       n/a      569,661     flow_unit_spread.rst
Narrow buses (A)              groute     -3.713    -348.449  -0.266     1,064     n/a      569,661     flow_unit_spread.rst
Buses, pin as CP1 (B)         groute     -8.271    -694.039  -0.627     3,972     n/a      569,661     flow_unit_spread.rst
Buses, CP2, band 0.48 (C)     cts        -0.061    -0.485    0.051      n/a       n/a      569,661     flow_unit_spread.rst
Buses, CP2, band 0.48 (C)     groute     -3.082    -395.425  -0.017     4,464     n/a      569,661     flow_unit_spread.rst
Committed flow (D)            cts        -0.077    -0.081    0.051      n/a       n/a      569,661     flow_unit_spread.rst
Committed flow (D)            groute     -7.842    -276.850  -0.117     3,803     n/a      569,661     flow_unit_spread.rst
Closure (r7)                  cts        0.033     0.000     0.046      n/a       n/a      557,038     flow_closure_r7.rst
Closure (r7)                  groute     -0.920    -5.074    -0.066     166       n/a      557,038     flow_closure_r7.rst
Closure, ten iterations (r7)  droute     -0.920    -5.074    -0.066     166       4,906    557,038     flow_closure_r7.rst
Closure, timing ECO (r7)      sign-off   -1.046    n/a       0.038      n/a       1,351    557,038     flow_closure_r7.rst
Closure, mirrored (r7)        sign-off   0.151     n/a       0.028      n/a       1,580    557,038     flow_closure_r7.rst
Relay, trial CR1              groute     -0.765    -6.357    0.030      119       n/a      557,038     flow_closure_r8.rst
Relay, groute balance (CR2)   groute     -1.027    -5.795    -0.056     95        n/a      557,038     flow_closure_r8.rst
Closure (r8)                  cts        0.031     0.000     0.048      n/a       n/a      557,038     flow_closure_r8.rst
Closure (r8)                  groute     -0.765    -6.357    0.030      119       n/a      557,038     flow_closure_r8.rst
Closure, ten iterations (r8)  droute     -0.765    -6.357    0.030      119       5,352    557,038     flow_closure_r8.rst
Closure, timing ECO (r8)      sign-off   -2.518    n/a       0.050      n/a       1,350    557,038     flow_closure_r8.rst
Closure, mirrored (r8)        sign-off   -0.224    n/a       0.049      n/a       1,166    557,038     flow_closure_r8.rst
Closure, eco route (r9)       eco        -2.514    -186.021  0.094      n/a       3,147    557,038     flow_closure_r9.rst
Closure, timing ECO (r9)      sign-off   -2.310    n/a       0.051      n/a       827      557,038     flow_closure_r9.rst
Closure, mirrored (r9)        sign-off   -6.650    n/a       0.051      n/a       989      557,038     flow_closure_r9.rst
Mirror trial MR7 (r9m)        sign-off   -1.479    n/a       0.051      n/a       1,498    557,038     flow_closure_r9.rst
Closure, timing ECO (r10)     sign-off   -2.310    n/a       0.051      n/a       827      557,038     flow_closure_r10.rst
Closure, mirrored (r10)       sign-off   0.983     n/a       0.051      n/a       996      557,038     flow_closure_r10.rst
Closure, eco trial t1 (r10)   eco        -0.555    n/a       n/a        n/a       3,094    557,038     flow_closure_r11.rst
Closure, timing ECO (r11)     sign-off   -0.582    n/a       0.050      n/a       961      557,038     flow_closure_r11.rst
Closure, mirrored (r11)       sign-off   0.734     n/a       0.050      n/a       1,148    557,038     flow_closure_r11.rst
============================  =========  ========  ========  =========  ========  =======  ==========  =========================

Trial B's row gives its first global route before repair, where it was stopped.

The eco route row of r9 gives the timing ECO stage's timing on the extracted route before its changes and the router's markers after its continued route (trial T2, whose database r9 keeps); r9m is r9's mirrored stepping run again at commit 340d347 (trial MR7), since reverted. r10 rebuilt r9's base from an empty folder with the same figures and laid out the mirrored stepping with its mended trace (commit e6e38fd). Trial t1 ran the timing ECO stage of commit 671b948 with its diode nets' wires kept on r10's routed database; its row gives the worst setup at ss of openroad on its extracted slow SPEF with constraints/func.sdc and the router's markers after its continued route. r11 rebuilt the base from an empty folder and ran the timing ECO stage of commit 5cbac86; its rows give the mirrored stepping's symbol outputs' setup, as r10's do.

The placeholder netlist had the block's ports and the seven SRAM wrappers
with arithmetic in place of the units. It served the flow before the RTL
landed and is not part of the repository.

3 Picture
---------

cce_routed.png shows the routed metal of closure run r11 (its final GDS,
drawn by ``make layout-image``), whose detailed route stopped
after ten iterations at 5,352 router markers and, continued by the timing
ECO stage, ten more at 3,117, with met1 in blue, met2 in
pink, met3 in green and met4 in amber. The macros are covered, so the
router keeps its wires off them but for the faults of the unfinished
route, and the upper channels carry the dense vertical traffic between
the middle channel and the north band. cce_place.png shows the
detailed placement of trial D, the committed flow at commit 46ae0c3 with
the narrow segment-loop buses (the dplace stage's database, drawn by
``make flow-image``'s scripts): the SRAM rows, the north band, the upper
and lower channels and the middle channel, with the cells of each unit in
their own colour. The solver (purple) fills the top of the channel's west
half and the band's west half, the correlator lanes (dark and light red)
the bottom of the channel's west half and centre, the equalizer lanes
(dark and light blue) the channel's east half and the band over
u_smp_o0, where the global route overflows, and the output formatter
(green) the rest of the band (run record 'Unit spread and the middle
channel's centre').
