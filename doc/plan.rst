=============================================
cce Cochannel Channel Estimator Specification
=============================================

1 Design
========

The cce block estimates the channels of two terminals that share one return-link carrier. Each terminal sends a QPSK pilot superimposed on its data. The block estimates both complex gains from the pilots, decides the stronger user, reuses those decisions as extended pilots in later passes, and hands the stronger user's soft symbols and the weaker user's residual to the LDPC decoder. Four copies sit on the hub demodulator die, one per cochannel carrier pair. The block is built on sky130hd with seven sky130 SRAM macros and runs at 80 MHz.

A received symbol is modelled as

.. math::

   r = h_A (a_p p_A + a_d d_A) + h_B (a_p p_B + a_d d_B) + n

where p is a user's pilot symbol, d its data symbol, and a_p and a_d the pilot and data amplitudes selected by the power-split code. Every burst is processed in four passes over the stored samples, which are described in Section 4. Per 128-symbol segment the correlator lanes accumulate the cross-correlations c_A and c_B and the reference Gram matrix G. The solver forms the least-squares gains, picks the stronger user and forms its zero-forcing weight. Only the last pass drives the output ports.

The block is one flat level named ``cce``. The reference model in ``model/`` implements Sections 3 to 5 bit for bit and is the authority wherever this text and a waveform disagree.

2 Parameters
============

The main sizes are listed below.

=====================  =========  ==================================================
Parameter              Value      Derivation
=====================  =========  ==================================================
LANES                  2          one sample word (two symbols) read per cycle
Burst length           128-2,048  even; two ping-pong burst buffers
Segment length         128        symbols, 64 cycles at two lanes
Segments per burst     1-16       ceil(length / 128); the last may be partial
Core clock             80 MHz     12.5 ns
Ring clock             20 MHz     50 ns, asynchronous to the core clock
Burst processing       3,276      cycles for 2,048 symbols (Section 4.4)
Output FIFO depth      see 6.3    read-to-output latency plus two
Record FIFO depth      4          two records are ever in flight
=====================  =========  ==================================================

3 Number formats
================

All arithmetic is on two's complement integers. The shift ``x >>> k`` is an arithmetic right shift, which rounds toward minus infinity. ``sat_n(x)`` clamps x to the n-bit signed range. ``bitlen(x)`` is the number of bits of a non-negative integer (bitlen(0) = 0). A complex value is a pair (re, im) and ``conj`` negates im.

3.1 Symbols
-----------

A received sample is 8-bit signed I and Q. A pilot symbol is two bits. Bit 0 selects the sign of I and bit 1 the sign of Q, with 0 for positive. Its components are +45 or -45.

A decision is a 3-bit index k into the eight-point table below, whose points lie at k x 45 degrees on a radius of 64. QPSK decisions use the odd indices only. The pilot point with bits (0, 0) equals index 1, (1, 0) equals 3, (1, 1) equals 5 and (0, 1) equals 7.

===== ====== ====== ===== ====== ======
Index I      Q      Index I      Q
===== ====== ====== ===== ====== ======
0     64     0      4     -64    0
1     45     45     5     -45    -45
2     0      64     6     0      -64
3     -45    45     7     45     -45
===== ====== ====== ===== ====== ======

3.2 Power split
---------------

The 3-bit power-split code selects the pilot amplitude a_p and data amplitude a_d, both unsigned 8-bit, rounded from 128 sqrt(f) and 128 sqrt(1 - f) for the pilot power fraction f. The reset value of the code is 2.

====  ======  ====  ====
Code  f       a_p   a_d
====  ======  ====  ====
0     0.10    40    121
1     0.15    50    118
2     0.20    57    114
3     0.25    64    111
4     0.30    70    107
5     0.35    76    103
6     0.40    81    99
7     0.50    91    91
====  ======  ====  ====

3.3 References
--------------

For each symbol and user the pilot reference is q = (a_p x p) >>> 6 per component, and for a decision with index k the data reference is t = (a_d x C(k)) >>> 6 per component, where C is the table of Section 3.1. Both are 9-bit signed. The strong user's reference is q + t when its decision is valid, and q otherwise. The weak user's reference is always q. The pilot strip and the rebuild in the equalizer use the same q and t, so the gains keep one meaning across passes.

4 Processing
============

4.1 Passes
----------

A burst is processed in four passes. Each pass reads its sample words in order, two symbols per cycle, with the even symbol of a word in lane 0.

=====  ==========  ============================  ====================  ===============
Pass   Segments    Strong-user reference         Decisions written     Outputs
=====  ==========  ============================  ====================  ===============
P1     all         pilot only                    decision store 0      none
P1R    0 and 1     none (no correlation)         decision store 0      none
P2     all         pilot plus store 0 decision   decision store 1      none
P3     all         pilot plus store 1 decision   none                  symbols, records
=====  ==========  ============================  ====================  ===============

P1, P2 and P3 correlate and solve every segment. P1R re-slices segments 0 and 1 with the weights that P1 solved for them, because P1 had no weight for those segments and would otherwise leave the first 256 symbols of every burst without decisions in P2. P1R does not correlate and produces no records.

4.2 Correlation
---------------

For every symbol of a segment and with references a (user A) and b (user B) from Section 3.3, the segment totals are

- c_A = sum conj(a) r and c_B = sum conj(b) r, 24-bit signed per component
- G11 = sum abs(a)^2 and G22 = sum abs(b)^2, 24-bit unsigned
- G12 = sum conj(a) b, 24-bit signed per component

No product bits are truncated, so the totals are exact. Positions past the burst's end are never read and therefore count in no total.

The strong user of a segment in P2 and P3 is the mask bit written with that segment's decisions in the previous pass (Section 4.6). The mask bit names the user whose symbols were sliced, which is not always the user that the same segment's own solve picks.

4.3 Solver
----------

The solver takes the totals of one segment and computes the steps below in order. Every intermediate is an exact integer.

1. kg = max(0, bitlen(max(G11, G22)) - 15). G11', G22' and both components of G12' are the totals shifted right by kg.
2. kc = max(0, bitlen(m) - 15), where m is the largest absolute value among the four components of c_A and c_B. c_A' and c_B' are shifted right by kc.
3. det = G11' G22' - abs(G12')^2, n_A = G22' c_A' - G12' c_B' and n_B = G11' c_B' - conj(G12') c_A'.
4. The segment fails the determinant floor when G11' = 0, G22' = 0, det <= 0 or 16 det < G11' G22' (a reference correlation above 15/16).
5. kd = bitlen(det) - 16 and d_n = det shifted right by kd (left where kd is negative), so that 2^15 <= d_n < 2^16. R = floor(2^31 / d_n).
6. With s = 18 + kg + kd - kc, each component of h_A = sat16(n_A R >>> s), and likewise h_B. A negative s shifts left. The gains are Q2.13.
7. P_A = abs(h_A)^2 and P_B = abs(h_B)^2. User B is stronger when P_B > P_A, so ties go to user A. h_s and P_s are the stronger user's.
8. The weight fails when P_s = 0. Otherwise kp = bitlen(P_s) - 16, p_n is P_s shifted to 2^15 <= p_n < 2^16 and R_p = floor(2^31 / p_n). With s_p = 8 + kp, w = (sat16(re(h_s) R_p >>> s_p), sat16(-im(h_s) R_p >>> s_p)). The weight is Q5.10 and equals 1/h_s.

A segment that fails the floor or the weight keeps the previous weight (Section 4.5) and its record is flagged. A weight set holds h_A, h_B, w, the strong-user bit and a valid bit. An invalid set has all gains and the weight at zero and the strong-user bit at 0.

4.4 Schedule
------------

A pass starts when all of the following hold. The rules keep the solver's single holding register from being overwritten and the decision memories from being read and written in one cycle.

- The solver's holding register is empty (Section 4.8).
- For P1R, P2 and P3, the solves of segments 0 and 1 of the previous correlating pass are complete.
- For P2 and P3, the last decision write of the previous pass has completed at least one cycle earlier.
- For P1, a full burst buffer is waiting.

Within P3 a segment's first read waits for a record credit, and every read waits for room in the output FIFO. For a 2,048-symbol burst with both outputs ready the passes take 1,024 + 128 + 1,024 + 1,024 read cycles and four gaps of 19 cycles, one before each pass. A gap is the equalizer latency of 11 cycles plus 8 cycles of read, pass load and decision write. The burst period is therefore 3,276 cycles against the goal of 3,350. Bursts of 512 symbols or more follow this schedule. Shorter bursts also wait for the solves of segments 0 and 1, so a burst of 128 symbols takes 412 cycles and one of 256 symbols 668 (measured at the ports by the sample-port testbench, make check-sample-port).

4.5 Weight timing
-----------------

Weights solved from segment s take effect from segment s + 2 of the same pass. Two weight banks are used by segment parity. Each sample word carries its segment parity down the lanes, and every equalizer stage picks its bank by that bit, because the strip, the combining multiplier and the rebuild use the weights at different depths.

- At the start of P1 both banks and both saved sets are invalid.
- At the start of P1R, P2 and P3, bank b is loaded from saved set b.
- A valid solve of segment s writes bank (s mod 2) when s + 2 is a segment of the burst.
- A valid solve of segment 0 or 1 in P1 or P2 writes saved set s. A solve that fails leaves banks and saved sets as they were.

Segments 0 and 1 of P1 therefore have no weight, and their decisions are flagged invalid until P1R rewrites them. Segments 0 and 1 of P2 and P3 use the weight solved for the same segment in the previous correlating pass.

4.6 Equalizer
-------------

For each symbol, with the weight set W of its segment's bank, the sample r, pilot references q_A and q_B, and the burst's a_d:

1. S = h_A q_A + h_B q_B (Q13) and y = sat13(((r << 13) - S) >>> 10), the pilot-stripped sample in Q3.
2. z = w y and z0 = sat10(z >>> 13). The soft symbol is sat8(z0).
3. The decision index k slices z0. For QPSK it is 1, 3, 5 or 7 by the signs of I and Q, where zero counts as positive. For 8PSK, with a = abs(re z0) and b = abs(im z0): when 128 b < 53 a the index is 0 (I >= 0) or 4, else when 128 a < 53 b it is 2 (Q >= 0) or 6, else the QPSK index.
4. t = (a_d C(k)) >>> 6 and the residual is sat8(((y << 10) - h_s t) >>> 13), where h_s is the gain of W's strong user.

The decision is stored as its index and W's valid bit. The segment's mask bit is W's strong-user bit, written together with the decisions. sym_user is the same bit, while a record's strong bit is the choice of that segment's own solve.

P1R re-slices only the segments that exist, so a one-segment burst re-slices segment 0 alone.

4.7 Accuracy
------------

The correlations are exact and all rounding is in the solver and equalizer. The model compares the solver's gains against a double-precision least-squares solution of the same segment totals in P1, P2 and P3. The error is the complex magnitude of each gain's error, and the bound is 1% of the larger exact gain's magnitude plus 2^-12 for every segment that passes the floor and whose exact gains lie inside the Q2.13 range. The model's accuracy test holds every case to it.

Two limits of the algorithm itself are known. The P1 estimate from pilots alone carries a relative error of about a_d / (a_p sqrt(128)), because the user's own data acts as noise, and hard decisions remove only part of it in each pass. 8PSK therefore needs the weak user well below the strong one or a high pilot fraction.

The stronger user's symbol error rates after P3 are listed below for 2,048-symbol bursts at 30 dB SNR with the weak user 12 dB down. The SNR is the stronger user's mean received power, pilot and data, over the complex noise power, and both users' peak magnitudes sum to the 8-bit range. The channels are constant, with random phases, and the pilots are random. A symbol sliced with an invalid weight counts as an error. The rates were measured on the reference model, 1,200 bursts per point, by ``python3 model/error_rates.py --seed 1 --bursts 1200 qpsk:0 qpsk:1 qpsk:2 qpsk:3 8psk:2 8psk:6 8psk:7``.

==========  ====  ==================  ====================
Modulation  Code  Bursts with errors  Symbol error rate
==========  ====  ==================  ====================
QPSK        0     29                  1.3e-3
QPSK        1     3                   1.1e-4
QPSK        2     0                   none in 1,200 bursts
QPSK        3     0                   none in 1,200 bursts
8PSK        2     1,143               2.6%
8PSK        6     926                 0.56%
8PSK        7     839                 0.30%
==========  ====  ==================  ====================

The QPSK errors at codes 0 and 1 gather in a few bursts, so these two rates vary from seed to seed. With ``--seed 2 --bursts 1200 qpsk:0 qpsk:1 8psk:6 8psk:7`` the script gives 3.3e-3 (51 bursts with errors) and 2.1e-4 (2 bursts) for QPSK, and 0.54% and 0.30% for 8PSK.

Second, when the stronger user changes at segment f, P2 and P3 build the old user's reference from decisions sliced with the old user's weight, so the change reaches the output up to six segments late.

4.8 Segment loop transfers
--------------------------

The segment totals travel from the correlator lanes to the solver, and the weight sets from the solver to the equalizer lanes, each in one cycle. At the end of a segment both lanes load their drain registers with the eight totals and the tag (pass, segment, last segment of the burst) on the same edge, and lane 0 raises drain_valid for one cycle. The solver's holding register takes the sums of the two lanes' totals on the next edge, and the solve starts one edge later when no solve is running. A solve's weight set (valid, strong, h_A, h_B and w, 98 bits) goes to both equalizer lanes in one cycle with the bank select, and the selected bank loads it on the next edge. At a pass start the solver sends saved set 0 and then saved set 1 on consecutive edges.

The budgets below count edges of core_clk. The segment loop runs from the edge that loads a lane's drain registers for segment s to the edge that loads the bank for segment s + 2. Its deadline is 61 edges, because with two lanes and a full segment s + 1 the first word of segment s + 2 reaches the first equalizer stage that reads the bank 62 edges after that drain. The pass start runs from the edge that raises pass_load to the edge that loads bank 0, and the first word of the pass reads bank 0 one edge after the deadline of 7. The steps are listed below.

===================================  =====  ========
Step                                 Edges  Deadline
===================================  =====  ========
Drain to holding register            1
Holding register to solve start      1
Solve start to weight set sent       44
Weight set sent to bank load         1
Drain to bank load                   47     61
pass_load to bank 0 load             2      7
pass_load to bank 1 load             3
===================================  =====  ========

A solve's result and a pass load never meet on the weight bus, because a pass starts only after the holding register has emptied and the solves of segments 0 and 1 are complete, and the last two segments of a pass write no bank.

5 Bursts
========

A burst starts with smp_first and ends with smp_last. Its modulation is smp_mod with smp_first (0 for QPSK, 1 for 8PSK), and its power-split code is the one held by the core copy on the edge where smp_first transfers. A burst keeps both for all its passes.

=================================  ========================================================
Condition                          Outcome
=================================  ========================================================
Even length 128 to 2,048           processed
Length over 2,048                  cut at 2,048, processed, CUTS count and sticky bit set
Odd length or under 128            discarded, sticky length error set
smp_first inside an open burst     open burst discarded, new burst starts, framing error
Symbol outside any burst           accepted and discarded, framing error
=================================  ========================================================

A framing error is counted for each stray symbol and for each smp_first inside an open burst. A cut burst stays open until smp_last and the symbols past 2,048 are discarded without a further error. A burst still open when a core reset arrives is dropped.

A smp_first that finds no free burst buffer waits in the skid buffer (Section 6.1). A burst that ends in an error before it needs a buffer is judged at once instead. A single-symbol burst never waits, and a waiting smp_first is discarded when the next symbol transfers with smp_first (a framing error) or with smp_last (a two-symbol burst, a length error), so both errors reach STATUS at the transfer of the symbol that causes them.

The sample word of symbols 2m and 2m + 1 is {Q(2m+1), I(2m+1), Q(2m), I(2m)}, with I(2m) in bits 7:0. Word m goes to the even bank when m is even and to the odd bank otherwise, at address m >>> 1.

The pilot memory holds user A's pilots in words 0 to 127 and user B's in 128 to 255. Symbol k of a user is in word k >>> 4, bits 2(k mod 16) + 1 to 2(k mod 16). A decision memory holds symbol k in word k >>> 3, bits 4(k mod 8) + 3 to 4(k mod 8), with the index in the low three bits and the valid flag on top.

6 Ports
=======

6.1 Sample input
----------------

The sample port is a valid/ready receiver. A symbol transfers on a rising core_clk edge where smp_valid and smp_ready are both high. smp_ready comes straight from a register, so it falls up to two cycles after the condition that closes the port, and a two-entry skid buffer keeps the symbols that transfer in those cycles. The skid buffer can take in a symbol and pass one on in the same cycle, which happens when a burst buffer frees as a symbol transfers. No symbol transfers while smp_ready is low. smp_ready is low while the core is in reset, until the configuration has been loaded after a core reset, while no burst is open and CTRL.run is 0, while no burst buffer is free for a new burst, and while a smp_first waits in the skid buffer for a burst buffer. Once that burst has a buffer, smp_ready stays high to its end whatever CTRL.run is.

6.2 Symbol output
-----------------

Each P3 sample word gives one beat. A beat transfers on a rising edge where sym_valid and sym_ready are both high, and sym_ready acts in the same cycle. Each 16-bit field of sym_data carries I in its low byte and Q in its high byte.

===============  ======================================================
Bits             Content
===============  ======================================================
sym_data[15:0]   strong user's soft symbol, even symbol
sym_data[31:16]  strong user's soft symbol, odd symbol
sym_data[47:32]  weak user's residual, even symbol
sym_data[63:48]  weak user's residual, odd symbol
sym_first        first beat of the burst
sym_last         last beat of the burst
sym_user         strong user of the beat (0 for A)
===============  ======================================================

6.3 Estimate record
-------------------

Each P3 segment gives one 32-bit record when its solve completes, in segment order. Fields h are sat6(component >>> 9) of the Q2.13 gain, so one step is 1/16. A record whose solve failed has kept set and all gain fields and the strong bit at zero.

=========  ================================
Bits       Field
=========  ================================
31:28      segment index
27         strong user (1 for B)
26         kept (floor or weight failed)
25         first segment of the burst
24         last segment of the burst
23:18      h_A I
17:12      h_A Q
11:6       h_B I
5:0        h_B Q
=========  ================================

The output FIFO depth is the latency from a P3 read to the FIFO write plus two, and P3 reads are issued only with room for every beat in flight. The FIFO's push is registered beside the FIFO from the equalizer's last stage but one, so the write enables of its clock gates start at a local register and the write keeps its cycle. A record credit is taken at the first read of each P3 segment.

7 Register ring
===============

The ring carries byte messages on ring_clk, one register stage per block. A message is four bytes with ring_in_frame high on each: a header, an address, write data and read data. Every block forwards every byte with one ring_clk cycle of delay. The block whose ring_id equals the header's target answers by setting the header's acknowledge bit and replacing the fourth byte. A frame that falls before four bytes ends the message unanswered. A write takes effect on the edge that takes in the fourth byte, and a framed byte after the fourth starts a new message. The master counts a message as answered only when all four bytes return with the acknowledge bit set.

======  ====================================================================
Byte    Content
======  ====================================================================
0       [7:6] operation (01 write, 10 read, others pass), [5:4] target, [3] acknowledge, [2:0] reserved, forwarded unchanged
1       register address
2       write data
3       read data: the register after the write, or its value for a read
======  ====================================================================

The registers are listed below. A write to an unused or read-only address is ignored and a read of an unused one returns zero, both acknowledged.

=======  ========  ======  =====================================================
Address  Name      Reset   Content
=======  ========  ======  =====================================================
0x00     IDENT     0xCE    block identity, read-only
0x01     CTRL      0x00    bit 0 run
0x02     SPLIT     0x02    bits 2:0 power-split code
0x03     PADDR     0x00    pilot word address
0x04-07  PDATA0-3  0x00    pilot word bytes, PDATA0 in bits 7:0
0x08     STATUS    see     read as below, any write clears every sticky bit
0x09     BURSTS    0x00    bursts completed, modulo 256
0x0A     CUTS      0x00    bursts cut at 2,048 symbols, modulo 256
=======  ========  ======  =====================================================

A write to PDATA3 sends the word {PDATA3, PDATA2, PDATA1, PDATA0} to pilot word PADDR and then increments PADDR, also when the core later drops the word. When the previous pilot write is still crossing, the new one is dropped, PADDR keeps its value and STATUS bit 2 is set.

======  ==============================================================
Bit     STATUS
======  ==============================================================
0       idle: run is 0, no burst open or stored, pipeline, FIFOs and port registers empty
1       pilot write dropped because the core was not idle (sticky)
2       pilot write dropped because the crossing was busy (sticky)
3       a burst was cut at 2,048 symbols (sticky)
4       a burst had an odd length or fewer than 128 symbols (sticky)
5       framing error (sticky)
6       pilot write crossing busy
7       0
======  ==============================================================

The core copy of CTRL and SPLIT is refreshed continuously over a four-phase handshake, so a write reaches the core within 12 ring_clk cycles. Every other crossing, including status and counts, settles within the same bound. A pilot write is accepted only when the core is idle as seen in the core domain when the write arrives, and is otherwise dropped with STATUS bit 1. The pilot memory keeps its contents through a core reset, so the registers that drive its pins (write enable, read enable and addresses) change only at clock edges, also under a core reset, and a write whose write enable has risen completes at its own address. The core side of the request's synchronizer takes no core reset, and the word and address are captured at every request's arrival, whether the word is then written or dropped. The pilot address and data cross in ring-side registers that have no reset and load only while no request is active, so a ring reset during a crossing either lets the write complete intact or cancels it.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The two clocks are listed below.

=========  ===========  ==========  ==========================================
Clock      Functional   Shift       Sinks
=========  ===========  ==========  ==========================================
core_clk   12.5 ns      50 ns       core flip-flops and the seven SRAMs
ring_clk   50 ns        50 ns       ring registers and the ring side of the crossing
=========  ===========  ==========  ==========================================

Every crossing goes through a two-flip-flop synchronizer or a handshake qualified by one. Both clocks must run while a reset is released.

8.2 Resets
----------

Each reset asserts asynchronously and releases through a reset synchronizer of its own clock, which scan_mode bypasses. Each must be held low for at least four ring_clk periods (200 ns), which covers the reset synchronizers and the slower clock of both handshakes. Both clocks must run for the whole minimum length. A core reset clears STATUS bits 1, 3, 4 and 5, which live in the core domain, and keeps the others.

=============================  =============================================================
Reset                          Effect
=============================  =============================================================
core_rst_n alone               clears the core datapath and drops any burst in flight, buffered or being output; the core configuration returns to its reset values and is reloaded from the ring before smp_ready rises; a ring request pending at the time completes after the reset ends
ring_rst_n alone               returns the ring registers to their reset values; the core copy of the configuration is cleared synchronously once the reset has been synchronized into the core domain, never through asynchronous reset pins; bursts in flight keep the configuration they latched
both together                  both effects; the block starts as from power-up
=============================  =============================================================

While a domain is in reset none of its ports accepts or offers a transfer: smp_ready, sym_valid and est_valid are low during a core reset, and ring_out_frame is low during a ring reset.

8.3 Modes
---------

The two modes are set by the scan pins.

=====  =========  ===========  ============================================
Mode   scan_mode  scan_enable  Notes
=====  =========  ===========  ============================================
func   0          0            both clocks asynchronous
shift  1          1            both clocks at 20 MHz, clock gates open
=====  =========  ===========  ============================================

Full scan uses eight core_clk chains on scan_in[7:0] and one ring_clk chain on scan_in[8]. The core chains are of equal length and are stitched in placement order, so each covers one region of the core. No chain ends on a synchronizer's first stage. Clock gates are sky130_fd_sc_hd__sdlclkp cells with SCE on scan_enable. The layout splits each gate into copies that each drive one compact group of at most 24 registers, so that no gated net needs a tree below its gate. A clock buffer under each copy drives its group, sized to the smallest of clkbuf_4, clkbuf_8 and clkbuf_16 that keeps 0.20 ns of slew at ss.

9 Floorplan
===========

Utilization is the synthesized standard-cell area over the core area less the macro footprints. Every flop is counted at the area of its scan twin, because scan flops replace the plain ones before placement, so the placed netlist starts at this utilization. The core is 1.8:1 with its long side north and was sized at 45% by this measure for the netlist of the RTL freeze. Its outline (core 2,355.20 by 1,308.32 um, die 2,376.96 by 1,330.08 um) is fixed since. The lower row needs 2,324 um of width with its 60 um channels, and a core of 1.8:1 is 2,355 um wide, so the area that a 2:1 core would put into the vertical channels goes to the middle channel, which is 370 um high instead of 322 um. The macros form two rows with their port-0 pins facing a middle channel that holds the lanes, solver, sequencer and memory interface registers. The upper row, below a north band for the port registers and output FIFOs, holds u_smp_e0, u_smp_o0 and u_smp_e1 with port 0 facing south. The lower row, on the south edge, holds u_pilot, u_dec0, u_dec1 and u_smp_o1 with port 0 facing north. A macro stands 10 um off any core edge that its port-1 pins face. The north band is 90 um high, so that the output formatter's queues route inside it rather than over the upper macros.

Global placement runs at a target density of 0.65. At the placer's own uniform minimum (0.58) the lanes spread into the band and the lower channels, and their nets crossed the SRAMs between the pieces. A partial blockage holds the west 300 um of the middle channel, beside the ring and scan pins, to 45% during global placement, because the ring, its crossings and the solver's west end otherwise packed that corner to 66%. Further partial blockages hold the east half of the north band and both upper channels to 48% during global placement: the clock gates and their buffers, the port buffers, the repairs and the antenna diodes that come after placement raised the band's east half from 55% to 76% on release run r1, and the global route's overflow gathered over the macros beside the full band and channels. The placer scales a blockage's maximum density by its own target density, so the flow divides each limit by 0.65 to make it the density placed.

The sample, symbol and record pins lie on the north edge in that order from the west, with core_clk and core_rst_n between the samples and the symbols. The clock and reset pins stand over the west upper channel, midway between the last sample pin and u_smp_o0. Over u_smp_o0, where they stood before, every trunk of the core_clk tree into the middle channel had to go round the macro, at least 340 um further. The trunk drivers of the lower core stand at the foot of the upper channel nearer their taps, so that one root wire runs from the pin straight down the west channel and the other along the band and straight down the east channel. The east end of the north edge is kept free for the symbol bus of the mirrored stepping. Ring and scan pins lie on the west edge. Signals use met1 to met4, and met5 carries the block's supply straps.
