Scan chains and the core clock tree
===================================

1 Scan
------

``scan_replace`` swaps every flop for its scan twin before global
placement (sdfxtp_1, sdfrbp_1, sdfstp_1 and sedfxbp_1), and
flow/scan_chains.tcl stitches the chains once the flops are placed. The
core_clk flops are ordered along a Hilbert curve over the core, taken as
two squares side by side, and cut into eight chains of equal length. The
ring_clk flops form chain 8. A chain whose curve order ends on a
synchronizer's first stage takes the last other flop as its end instead.
The tie cells and buffers that held scan_out low are removed.

The stitch takes 6 s. The stage log of the run below reads:

.. code-block:: text

   scan: chain 0 on core_clk, 1054 flops, ends at u_eq_lane1/burst_line\[25\]$_DFF_P_
   ...
   scan: chain 7 on core_clk, 1054 flops, ends at u_smp_o1/rd_data\[21\]$_DFF_P_
   scan: chain 8 on ring_clk, 164 flops, ends at u_ring_reset/stage2_q$_DFF_PN0_

``make check-floorplan`` now traces every chain from its scan input through
the SCD pins, across buffers, to its scan output. It passes on
7_gplace.odb with nine chains, every one of the 8,596 scan flops on a
chain and the core chains equal. On a copy in which one SCD pin of chain 3
was moved to scan_in[3], it failed as follows:

.. code-block:: text

   FAIL  scan: chain 3 stops at a fork of 2 chains after scan_in[3]
   FAIL  scan: 7542 of 8596 scan flops are on a chain
   FAIL  scan: core chain lengths differ by 1054 (at most 1)

tests/scan_shift simulates shift through every chain of a gate-level
netlist in Icarus with the PDK's functional cell models. On the stitched
netlist of this placement it passed all nine chains (129 bits checked on
each, 85 to 125 s). Its self-test swaps two SCD connections in chain 2,
ties one in chain 8 low and reverses part of chain 5's list, and each of
those fails. It has not run on a netlist from after the clock tree or
routing, which ``make signoff`` does.

2 Clock tree
------------

The first tree on the scan netlist, built by the tree builder on every
gated net as before, measured as follows (``make check-clock``, slow
corner, placement parasitics):

.. code-block:: text

   check_clock: insertion 5.420 ns (limit 3.50) at u_out_format/u_est_queue/g_entry\[3\].entry\[6\]$_DFF_P_/CLK
   check_clock: skew 1.583 ns (limit 0.60), earliest 3.837 ns at u_corr_lane1/ab_ri\[1\]$_DFF_P_/CLK

A trace of both paths showed two causes. Each clkbuf_16 stage costs 0.35
to 0.75 ns at ss, and the earliest register already passed the root buffer,
four trunk levels, a clock gate and three levels below it. The tree below a
gate is an H-tree of its own even for 30 registers, and the builder then
delays the small gates' branches with chains of delay buffers to match the
deep ones. The est_queue entry gates got three.

The clock gate stage therefore splits each gate into clones that drive one
compact group of registers directly. The groups come from halving the
gate's registers across their longer side until a group has at most
GATE_SINKS_MAX registers within GATE_SPAN_MAX um. Each clone is an
sdlclkp_4 at its group's centre with the gate's enable and scan enable,
and repair_design then buffers those nets. The tree builder runs on the
clock ports alone (``-clk_nets``), so that no gated net gets a tree below
its gate. The settings were judged on the tree alone, before repair, each
for the cause named in the table, which follows.

=====  ==========================================  ==============  =========  ============================================
Run    Change                                      Insertion (ns)  Skew (ns)  Finding
=====  ==========================================  ==============  =========  ============================================
e0     none (the stage as before)                  5.251           1.399      reproduces the stage's tree
e1     gates split at 128 sinks, sdlclkp_4,        5.461           1.774      split gates still get a tree of three levels
       gate clusters of 4 within 100 um
e2     as e1, split at 32 sinks                    5.104           1.392      the same
e3     split at 32 along the placement curve,      5.038           1.682      groups up to 857 x 1,161 um, gate delay
       tree on the clock ports only                                           up to 2.07 ns
e4     split by halving, 32 sinks in 150 um,       4.195           0.957      groups compact, gate delay 0.4 to 0.7 ns
       tree on the clock ports only
e5     as e4, 24 sinks in 100 um                   4.044           0.754      kept
e6     e5, register clusters of 30 in 120 um       4.056           1.291      SRAM pins early
e7     e4, register clusters of 30 in 120 um       4.195           1.043      no gain
e8     e5, gate clusters of 16 in 100 um           4.194           0.982      no gain
=====  ==========================================  ==============  =========  ============================================

The kept tree has 1,095 clock gates where the netlist has 67, and seven
clkbuf_16 levels above the gates. A hand-built trunk by location was also
tried on the same database: three to four levels of clkbuf_16 over groups
chosen by halving, a register buffer ahead of the ungated registers, and a
weak buffer ahead of each SRAM. It gave an insertion of 3.754 to 3.826 ns
and a skew of 1.089 to 1.147 ns, with the SRAM clock pins 0.3 ns early on
their falling edge and the registers spread over 0.85 ns. It was not kept.

With the full stage (repair included) the tree stage reported the
following on placement parasitics:

.. code-block:: text

   cts: after repair, slow setup wns -0.774 tns -3.665 hold wns 0.198 tns 0.000
   cts: after repair, fast setup wns 4.236 tns 0.000 hold wns 0.047 tns 0.000

Before any gate was split, the same repair ended at a slow setup WNS of
-1.535 ns, of which 1.13 ns was the skew between the sequencer's st_ad
register and the correlator's s1_t register.

Three more settings of the tree builder were tried later on the same
database, each with e5's split gates. The tree builder treats the clock
gates as macro sinks and, left to itself, clusters them in fours with a
diameter of up to 1,366 um:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.
   [INFO CTS-0016]     Fanout distribution for the current clock = 2:1, 4:332, ...
   [INFO CTS-0101]  Average sink wire length 2115.68 um

Tighter gate clusters were set with ``-macro_clustering_size`` and
``-macro_clustering_max_diameter``. The results are listed below.

=====  ==========================================  ==============  =========  ============================================
Run    Change                                      Insertion (ns)  Skew (ns)  Finding
=====  ==========================================  ==============  =========  ============================================
c1     e5, gate clusters of 8 in 80 um             4.155           0.976      226 leaf buffers, depth 5 to 6, no gain
c2     e5, gate clusters of 24 in 150 um           n/a             n/a        crash in SinkClustering::findBestMatching
                                                                              on ring_clk, which has 12 gate sinks;
                                                                              as two calls, core_clk first, the
                                                                              second stops on CTS-0065
c4     e5, gate clusters of 12 in 150 um           4.191           0.995      130 leaf buffers, no gain
c5     ring_clk tree first, then core_clk with     n/a             n/a        second call stops on CTS-0065 (LUT
       c2's clusters                                                          normalization)
c6     gates split at 16 sinks in 80 um            4.194           0.854      1,681 gates, deeper tree
=====  ==========================================  ==============  =========  ============================================

A clock path of e5 at ss shows where the time goes: the input and root
buffer take 0.43 ns, five clkbuf_16 levels 0.38 to 0.56 ns each, the
leaf buffer 0.43 ns and the sdlclkp_4 gate 0.52 ns. None of the
clustering settings removed a level, so e5 stays.

3 Open
------

Insertion (4.04 ns) and skew (0.754 ns) still miss 3.5 ns and 0.6 ns and
stand in signoff/pending. Both figures rest on placement parasitics and
on the typical-only SRAM views. The root buffer at the north edge reaches
the first trunk level around the centre macro, and each of the seven
levels above the gates costs 0.4 to 0.6 ns at ss, so the next step is a
shallower trunk that keeps the per-level load low, balanced after it is
built.
