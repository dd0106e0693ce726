=====================================================================
Placement trials after r3: the ring's corner and the two other clusters
=====================================================================

1 Cause, read on closure run r3
===============================

Read on closure run r3's databases (commit ef9a9f0) with short probes:
cell area and pins per 50 um square of the middle channel at the groute
stage, and the droute stage's last marker report (5,677 markers, of
which 3,860 records carry a net and a box). Three clusters hold most of
them, and each lies over one unit's cells:

===========================  ========  ====================  =======================
Cluster (um)                 Records   Nets named            Cell area at groute
===========================  ========  ====================  =======================
x 0-150, y 400-550           962       u_ring 1,448 of       95-97% (50 um squares)
(the ring's corner)                    about 1,900
x 750-1,050, y 600-800       1,139     u_solver 2,113        64-89%
(under u_smp_o0's west end) 
x 1,000-1,300, y 400-650     1,252     u_corr_lane1 2,316    55-66%, 700-800 pins
(above the u_dec0/u_dec1                                     per 1,000 um2, as in
mouth)                                                       the rest of the channel
===========================  ========  ====================  =======================

Markers are met1 shorts first (609, 925 and 1,069 records) and met2
shorts. Global route reports no overflow in any of the three; its last
overflow lies along the north band's lower edge. The ring's corner is
the one cluster whose cell area explains it: the tree stage's hold
cells (939 on r3, ring_clk's hold uncertainty) stand beside the ring's
registers, which the placer puts into the corner next to the ring and
scan pins under the west end's 45% limit. The other two are not denser
than parts of the channel that routed clean.

The same route also makes the clock late: 278 of the 328 core_clk sinks
over 3.5 ns in r3's extracted slow SPEF are u_corr_lane1 registers
(project clock check with every sink's arrival written out, one probe).

2 Trials
========

Each trial ran the working tree's gplace, dplace, cts and groute stages
at 4 threads from r3's 6_pdn.odb (TB only the groute stage, from TA's
tree database), beside r3's resumed sign-off (/var/cache/s10 on this
machine, not committed). Reference r3 (the same flow without the
change): gplace middle channel 56.9%, dplace setup -0.20 ns, tree stage
setup / hold after repair +0.083 / 0.229 ns with 939 hold buffers,
first / final global route overflow 200 / 264, wire 4,912 mm, 6,648
diodes, setup at ss after the groute stage's repair and reroute
-1.134 ns.

=====  ===========================================  ==============  ==========  ===========  ==========
Trial  Change from r3                               Overflow first  Wire (mm)   Tree stage   Setup at
                                                    / final                     setup/hold   groute ss
=====  ===========================================  ==============  ==========  ===========  ==========
TA     the ring's corner (x 11-161, y 421.7-551.7)   269 / 203       4,907       +0.047 /     -3.395
       at 0.25, the rest of the west end at 0.45                                 0.214
TB     TA, and global route keeps 0.5 of met1 and   3,573 / n/a     5,150       as TA        n/a
       0.4 of met2 free over the other two
       clusters
TC     TA, and the other two clusters held to       373 / 347       5,177       -0.005 /     -2.007
       0.50 at placement                                                        0.277
=====  ===========================================  ==============  ==========  ===========  ==========

TA: the corner's 50 um squares read 41-76% at the groute stage (r3
95-97%); the strip along u_pilot's top edge east of it stays at 86-102%.
The tree stage inserted 929 hold buffers, the placement and tree
figures match r3's, and the global route's demand and overflow are
within what a small change moves here. Its setup after the groute
stage's repair and reroute is 2.3 ns worse than r3's, at one path
(the groute stage's report names u_dec0/u_macro/din0[28], 7.39 ns of
slew on its rerouted net, far from the corner); that net was not read
further, and the timing ECO stage repairs on the routed layout. It
also inserted 8,014 diodes against 6,648. Taken into closure run r4
(RING_CORNER_DENSITY = 0.25).

TB: region adjustments took 14,870 tracks from the first route and its
overflow rose to 3,573; stopped there. Rejected.

TC: the two boxes read 39-55% at the groute stage, but the placer
moved the clusters' cells outward and the global route's wire grew by
5.5% (5,177 against 4,907 mm) and its overflow to 373 / 347. Rejected.

3 Not done
==========

- None of the trials was routed in detail; closure run r4 is TA's
  detailed route.
- The two clusters other than the ring's corner have no cause found in
  cell or pin density; what the detailed router lacks there was not
  read further (for example per-layer global route usage by square).
