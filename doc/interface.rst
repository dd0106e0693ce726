===========================
cce Interface Specification
===========================

1 Design
========

The cce block meets the rest of the hub demodulator at four interfaces. Samples arrive one symbol per core_clk cycle over a valid/ready port. The soft symbols of the stronger user and the residual of the weaker user leave over a second valid/ready port, four symbols per beat, and one 32-bit estimate record per segment leaves over a third. A byte-wide register ring on a separate clock, ring_clk, carries the configuration, the pilot loads and the status. The scan pins complete the port list.

This document specifies what can be seen at those pins and in the registers. The function behind them is defined in the cce Cochannel Channel Estimator Specification, called the specification below, and the reference model gives the expected beats and records bit for bit. Core ports are sampled and driven on the rising edge of core_clk, and ring ports on the rising edge of ring_clk.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. An output takes its reset value as soon as the reset of its domain is asserted. sym_data, sym_first, sym_last, sym_user and est_data have no reset and carry meaning only while their valid is high.

==============  ====  =====  ========  =====  ==========================================================
Port            Dir   Width  Clock     Reset  Description
==============  ====  =====  ========  =====  ==========================================================
core_clk        in    1                       core clock, 80 MHz
core_rst_n      in    1      async            core reset, active low
smp_valid       in    1      core_clk         a symbol is offered
smp_ready       out   1      core_clk  0      the block can take a symbol
smp_i           in    8      core_clk         in-phase sample, two's complement
smp_q           in    8      core_clk         quadrature sample, two's complement
smp_first       in    1      core_clk         first symbol of a burst
smp_last        in    1      core_clk         last symbol of a burst
smp_mod         in    1      core_clk         modulation of the burst, read with smp_first (0 QPSK, 1 8PSK)
sym_valid       out   1      core_clk  0      a beat is offered
sym_ready       in    1      core_clk         the receiver takes the beat, acting in the same cycle
sym_data        out   64     core_clk         two soft symbols and two residuals (Section 4.1)
sym_first       out   1      core_clk         first beat of a burst
sym_last        out   1      core_clk         last beat of a burst
sym_user        out   1      core_clk         strong user of the beat (0 for A, 1 for B)
est_valid       out   1      core_clk  0      a record is offered
est_ready       in    1      core_clk         the receiver takes the record, acting in the same cycle
est_data        out   32     core_clk         estimate record (Section 4.2)
ring_clk        in    1                       ring clock, 20 MHz, asynchronous to core_clk
ring_rst_n      in    1      async            ring reset, active low
ring_id         in    2      static           ring address of the block, strapped at the top level
ring_in_frame   in    1      ring_clk         a message byte is present on ring_in_data
ring_in_data    in    8      ring_clk         byte from the previous block on the ring
ring_out_frame  out   1      ring_clk  0      frame forwarded to the next block
ring_out_data   out   8      ring_clk  0x00   byte forwarded to the next block
scan_enable     in    1      static           scan shift enable, also opens the clock gates
scan_mode       in    1      static           scan mode, bypasses the reset synchronizers
scan_in         in    9      see text         scan chain inputs
scan_out        out   9      see text         scan chain outputs
==============  ====  =====  ========  =====  ==========================================================

Chains 0 to 7 (scan_in[7:0] and scan_out[7:0]) are clocked by core_clk and chain 8 by ring_clk. In functional mode scan_mode and scan_enable are held low and scan_out carries no meaning. The modes are defined in the specification (Section 8.3).

2.2 Timing budgets
------------------

The budgets below are the external delays in ns that the neighbors use, counted from the mean clock arrival at the port registers of the block. The minimum external delay is 0 ns at all ports. Each input is taken as driven by a sky130_fd_sc_hd__buf_2 and each output as loaded with 20 fF. The mirrored stepping moves the symbol pins to the east end of the north edge and tightens the budgets in its column, and it keeps every port's latency in cycles. In the mirrored stepping sym_ready is held to the 6.8 ns of the symbol outputs rather than 5.0 ns, because it comes back from the mirrored decoder over the same longer route.

=====================================================  ========  ===  ====  =================  =====
Ports                                                  Clock     Dir  func  mirrored stepping  shift
=====================================================  ========  ===  ====  =================  =====
smp_valid, smp_i, smp_q, smp_first, smp_last, smp_mod  core_clk  in   5.0   6.5                22.0
smp_ready                                              core_clk  out  5.0   5.0                22.0
sym_valid, sym_data, sym_first, sym_last, sym_user     core_clk  out  5.0   6.8                22.0
sym_ready                                              core_clk  in   5.0   6.8                22.0
est_valid, est_data                                    core_clk  out  5.6   5.6                22.0
est_ready                                              core_clk  in   5.6   5.6                22.0
ring_in_frame, ring_in_data                            ring_clk  in   22.0  22.0               22.0
ring_out_frame, ring_out_data                          ring_clk  out  22.0  22.0               22.0
=====================================================  ========  ===  ====  =================  =====

The func column applies at the clock rates of Section 2.1. In shift mode core_clk runs at the ring_clk rate. core_rst_n and ring_rst_n are asynchronous inputs, and ring_id, scan_mode and scan_enable are static in functional mode.

2.3 Integration rules
---------------------

Every data and valid port is registered at the block boundary. Only buffers stand between an input pin and its flip-flop, and an output pin is driven from a flip-flop through buffers alone. The exceptions are listed below.

- sym_ready and est_ready act combinationally. Each drives the load enable of its output register and the pop of its FIFO in the same cycle, because a sender that saw ready one cycle late would lose or repeat a beat. Their budgets in Section 2.2 cover that path.
- ring_in_frame and ring_in_data pass through the forwarding logic (header match, acknowledge bit and the byte 3 select) into the single ring register, so that a block adds one ring_clk cycle to the ring. ring_out_frame and ring_out_data come straight from that register.
- ring_id is a strap and feeds the header match directly. It must not change while ring_rst_n is high.
- core_rst_n and ring_rst_n go only to their reset synchronizers, and scan_enable and scan_mode go to the clock gates, the scan multiplexers and the reset bypass.

3 Sample input
==============

3.1 Transfers
-------------

A symbol transfers on a rising core_clk edge at which smp_valid and smp_ready are both high. The block looks at smp_valid and the other sample inputs only on such edges, so the sender may change them freely in between. The block takes at most one symbol per cycle, and each symbol that transfers is handled by the burst rules of Section 3.2.

smp_ready is driven straight from a register and the inputs are registered before they are examined, so smp_ready can fall up to two cycles after the condition that closes the port. A two-entry skid buffer keeps the symbols that transfer in those cycles, and they are handled like any other. No symbol transfers while smp_ready is low.

smp_ready is low in the cases below and high otherwise.

- The core is in reset (Section 7).
- The core copy of the configuration has not been loaded since the last core reset (Section 6.2).
- No burst is open and the core copy of CTRL.run is 0.
- No burst is open and neither burst buffer is free.
- A smp_first waits in the skid buffer for a burst buffer.

While a burst that has a burst buffer is open, smp_ready stays high whatever CTRL.run is, so a burst whose smp_first has transferred is received to its end.

3.2 Bursts
----------

A burst begins with a symbol that has smp_first high and ends with the next symbol that has smp_last high. Both flags may be high on one symbol. The modulation (smp_mod) and power-split code of the burst are taken when its smp_first transfers and hold for all its passes, and Section 6.2 gives the timing of the code against a SPLIT write. The symbols form sample words as the specification describes (Section 5).

The outcome of a burst depends on its length and framing, as listed below.

=========================================  ===============================================================
Condition                                  Outcome
=========================================  ===============================================================
Even length from 128 to 2,048              processed and counted in BURSTS
Length over 2,048                          first 2,048 symbols processed and the rest discarded, counted in BURSTS and CUTS, STATUS bit 3 set
Odd length, or fewer than 128 symbols      discarded, STATUS bit 4 set
smp_first while a burst is open            open burst discarded whatever its length, new burst started, STATUS bit 5 set
Symbol outside a burst without smp_first   taken and discarded, STATUS bit 5 set
=========================================  ===============================================================

An overlong burst is judged when its smp_last transfers, so a smp_first that comes first discards it with a framing error like any open burst. A stray symbol that carries smp_last outside a burst is a framing error like any other. Discarded bursts give no beats and no records. Processed bursts are output in the order in which their smp_first transferred.

4 Outputs
=========

4.1 Symbols
-----------

Each sample word of a processed burst gives one beat in the output pass P3 (specification Section 4.1), in order, so a burst of L processed symbols gives L/2 beats. Beat m carries symbols 2m and 2m + 1. sym_first marks beat 0 and sym_last beat L/2 - 1.

A beat transfers on a rising core_clk edge at which sym_valid and sym_ready are both high. sym_ready acts in the same cycle, so a new beat can follow at each edge while sym_ready is high. Once sym_valid is high it stays high, with sym_data, sym_first, sym_last and sym_user held, until the beat transfers. Only a core reset withdraws a beat (Section 7). sym_valid may be low between beats of one burst, and the receiver must accept such gaps.

The fields of sym_data are listed below. The low half carries the soft symbols of the strong user and the high half the residuals of the weak user, each as an 8-bit two's complement value. The soft symbol is sat8(z0) and the residual is formed as the specification describes (Section 4.6).

==============  ==============================================
Bits            Content
==============  ==============================================
7:0             soft symbol 2m, I
15:8            soft symbol 2m, Q
23:16           soft symbol 2m + 1, I
31:24           soft symbol 2m + 1, Q
39:32           residual 2m, I
47:40           residual 2m, Q
55:48           residual 2m + 1, I
63:56           residual 2m + 1, Q
==============  ==============================================

sym_user is the strong-user bit of the weight set that equalized the segment of the beat, which is 0 when that set is invalid. Both symbols of a beat lie in one segment.

4.2 Estimate records
--------------------

Each segment of a processed burst gives one record in P3, in segment order, so a burst of L symbols gives ceil(L/128) records. A record transfers by the rules of Section 4.1, with est_valid and est_ready in place of sym_valid and sym_ready. The fields are listed below and scaled as the specification describes (Section 6.3).

=====  ==============================================================
Bits   Field
=====  ==============================================================
31:28  segment index within the burst
27     strong user picked by the solve of the same segment (1 for B)
26     kept, set when the solve failed the determinant floor or the weight
25     first segment of the burst
24     last segment of the burst
23:18  h_A I
17:12  h_A Q
11:6   h_B I
5:0    h_B Q
=====  ==============================================================

A record whose kept bit is set has the strong bit and all gain fields at zero. The record of a segment is offered when its solve completes, so it may come before or after the last beat of that segment. Records and beats are not ordered against each other.

4.3 Back-pressure
-----------------

Back-pressure at either output does not lose, repeat or reorder a beat or a record, and the datapath itself does not stall. The sequencer issues a P3 read only when the output FIFO has room for all beats in flight, and it takes a record credit at the first read of each P3 segment (specification Section 6.3). The outcomes at the ports are listed below.

=======================  ===================================================================
Case                     Outcome
=======================  ===================================================================
sym_ready low            the output FIFO fills and P3 reads wait, and the next beat in order follows when sym_ready rises
est_ready low            P3 stops at the start of a segment once its record credits are spent, and within a segment est_ready does not stop the beats
Either low for long      the burst buffers fill behind P3, and smp_ready falls once no buffer is free for a new burst
=======================  ===================================================================

The record FIFO holds four records and the port register one more. Counting segments over the whole output stream, the first beat of segment s is therefore offered only after the record of segment s - 5 has transferred. With both ready inputs held high the block keeps the burst period of the specification (Section 4.4).

5 Register ring
===============

5.1 Messages
------------

The blocks of the ring are chained from ring_out to ring_in, and the ring master closes the loop. A block forwards every byte, framed or not, to ring_out one ring_clk cycle after it arrives. A message is four bytes on consecutive cycles with ring_in_frame high on each. The bytes are listed below.

====  =========  ==================================================================
Byte  Bits       Content
====  =========  ==================================================================
0     7:6        operation (01 write, 10 read, 00 and 11 pass the block)
0     5:4        target, compared with ring_id
0     3          acknowledge
0     2:0        forwarded unchanged
1     7:0        register address
2     7:0        write data, forwarded unchanged in a read
3     7:0        read data, replaced by the block that answers
====  =========  ==================================================================

A block answers a message whose operation is a write or a read and whose target equals ring_id. The acknowledge bit on arrival is not examined. The block sets that bit as the header passes and replaces byte 3 with the register as it stands after the write, or with its value for a read. All other bytes pass unchanged. A write takes effect on the ring_clk edge that takes in byte 3, and a read returns the register as it stood just before that edge.

The framing rules are listed below.

- A framed byte on the cycle after a byte 3 is the header of a new message, so messages may follow each other without a gap.
- When ring_in_frame falls before byte 3, the message ends unanswered and a write in it has no effect. Its header has already left with the acknowledge bit set, so the master counts a message as answered only when all four bytes return.
- After a ring reset the block takes a header only once ring_in_frame has been low at one edge, so a message already in progress when the block leaves reset is passed on unanswered.

5.2 Example
-----------

The table below follows a write of 0x05 to SPLIT and a read of STATUS, sent back to back to a block strapped to ring_id 2. Edge n is the ring_clk edge at which the block samples ring_in, and the ring_out columns give what the block drives after that edge. The next block on the ring samples each byte one edge later.

====  =============  ============  ==============  =============  ==========================================
Edge  ring_in_frame  ring_in_data  ring_out_frame  ring_out_data  Block
====  =============  ============  ==============  =============  ==========================================
1     1              0x60          1               0x68           write for target 2, acknowledge set
2     1              0x02          1               0x02           SPLIT address taken
3     1              0x05          1               0x05           write data taken
4     1              0x00          1               0x05           SPLIT becomes 0x05, byte 3 carries it
5     1              0xA0          1               0xA8           read for target 2, acknowledge set
6     1              0x08          1               0x08           STATUS address taken
7     1              0x00          1               0x00           passed on
8     1              0x00          1               0x21           STATUS read shows idle and a framing error
9     0              0x00          0               0x00           ring idle
====  =============  ============  ==============  =============  ==========================================

The new SPLIT value reaches the core within the crossing time after edge 4 (Section 6.1). A block strapped to another ring_id passes all eight bytes unchanged, so a message that returns with its acknowledge bit clear has reached no block.

5.3 Register map
----------------

The registers are listed below. An RW register is written and read back. A write to an RO register is acknowledged, changes nothing and returns the current value in byte 3. Unused bits read 0 and ignore writes. A write to an address from 0x0B to 0xFF is ignored and a read returns 0x00, and both are acknowledged.

=======  ======  ======  ======  ================================================================
Address  Name    Access  Reset   Content
=======  ======  ======  ======  ================================================================
0x00     IDENT   RO      0xCE    block identity
0x01     CTRL    RW      0x00    bit 0 run, which opens the sample port for new bursts
0x02     SPLIT   RW      0x02    bits 2:0 power-split code (specification Section 3.2)
0x03     PADDR   RW      0x00    pilot word address, incremented modulo 256 by each word sent
0x04     PDATA0  RW      0x00    pilot word bits 7:0
0x05     PDATA1  RW      0x00    pilot word bits 15:8
0x06     PDATA2  RW      0x00    pilot word bits 23:16
0x07     PDATA3  RW      0x00    pilot word bits 31:24, a write sends the word to the core
0x08     STATUS  RO      0x01    status bits (Section 5.4), any write clears bits 1 to 5
0x09     BURSTS  RO      0x00    bursts processed to the end of P3, modulo 256
0x0A     CUTS    RO      0x00    overlong bursts cut, modulo 256
=======  ======  ======  ======  ================================================================

5.4 Status
----------

The STATUS bits are listed below. A sticky bit is set by its event and cleared by any write to STATUS or by a ring reset, and bits 1, 3, 4 and 5 are also cleared by a core reset. A live bit follows the state of the block. Bit 0 reads 1 after power-up, and after a ring reset alone it reads 0 until the bursts in flight have drained.

===  ======  ======================================================================
Bit  Type    Set while or when
===  ======  ======================================================================
0    live    the core is idle, which means that its copy of CTRL.run is 0, no transferred symbol is waiting, no burst is open or stored, and the output FIFOs and port registers are empty. It reads 0 while the core is in reset.
1    sticky  a pilot write was dropped because the core was not idle when it arrived
2    sticky  a pilot write was dropped because the previous one was still crossing
3    sticky  an overlong burst was cut (Section 3.2)
4    sticky  a burst was discarded for its length (Section 3.2)
5    sticky  a framing error occurred (Section 3.2)
6    live    a pilot write is crossing
7    none    reads 0
===  ======  ======================================================================

An event reaches STATUS and CUTS within the crossing time after the edge that causes it, which is the transfer of the offending symbol (smp_last for a cut or a length error) or byte 3 of the pilot write for bit 1. BURSTS has counted a burst within the crossing time after its last beat and its last record have both transferred. Bits 2 and 6 change on the edge that takes in byte 3 of the PDATA3 write. Byte 3 of a write to STATUS shows bits 1 to 5 clear. The clear reaches every sticky bit within the crossing time, so a read in that time may still show a bit that was set before the write. A count or bit read as it changes returns the old or the new value.

5.5 Pilot loading
-----------------

The pilot memory holds the pilot sequences of both users in the layout of the specification (Section 5). It is written one 32-bit word at a time through PADDR and PDATA0 to PDATA3, and it cannot be read back. A write to PDATA3 captures the word {PDATA3, PDATA2, PDATA1, PDATA0} and the address in PADDR, sends them to the core and increments PADDR, so a load of consecutive words needs one PADDR write followed by four data writes per word. PADDR also increments for a word that the core then drops, but not for a PDATA3 write dropped because the crossing was busy. Byte 3 of the PDATA3 write returns the written byte and says nothing about the outcome, which STATUS reports.

The core writes the word only when it is idle as seen in the core domain at the moment the request arrives. STATUS bit 6 is high from the PDATA3 write until the crossing has finished, which takes at most the crossing time, and a further PDATA3 write in that time is dropped. The four messages of one word take longer than the crossing time, so a load that writes PDATA0 to PDATA3 in turn is not dropped for this reason. The pilot memory has no reset and keeps its contents through either reset. After power-up it holds no defined values and must be loaded before the first burst.

A load follows the steps below.

1. Write CTRL.run to 0 and read STATUS until bit 0 is 1. From then on the core stays idle until run is set again.
2. Write STATUS to clear the sticky bits, then write PADDR and the words.
3. Read STATUS, check that bits 1 and 2 are clear, and write CTRL.run to 1.

6 Crossings
===========

6.1 Crossing time
-----------------

Each transfer of state between core_clk and ring_clk goes through a two-flip-flop synchronizer or a handshake qualified by one. The crossing time, 12 ring_clk cycles (600 ns), bounds all such transfers in this document. It covers a full four-phase handshake in both directions with one extra destination cycle at every synchronizer.

6.2 Configuration
-----------------

The core works from a copy of CTRL.run and SPLIT. A four-phase handshake refreshes the copy continuously, and all its bits are taken in one core_clk cycle, so the copy always holds a value that the ring registers have held and not a mix of two. A write to CTRL or SPLIT reaches the core copy within the crossing time after the edge that takes in its byte 3. After a core reset, the copy is loaded again within the crossing time after the core leaves reset, and smp_ready waits for it.

A burst takes SPLIT from the core copy at the edge where its smp_first transfers, and keeps that code for all four passes, also when its smp_first waits in the skid buffer. The outcome of a SPLIT write against a burst start is listed below, where W is the ring_clk edge that takes in byte 3 of the write.

=======================================  ===============================================
smp_first transfers                      Code used by the burst
=======================================  ===============================================
before W                                 old code
within the crossing time after W         old or new code (order free), one code for the whole burst
later                                    new code
=======================================  ===============================================

CTRL.run closes the sample port to new bursts (Section 3.1) and takes part in the idle state, and it has no other effect. Clearing it stops no open or stored burst, and setting it opens the sample port within the crossing time. A ring reset acts on the core copy like a write of the reset values at the moment ring_rst_n falls.

7 Resets
========

Each reset asserts asynchronously and releases through a two-flip-flop synchronizer on its own clock, which scan_mode bypasses. A domain acts from the third rising edge of its clock after its reset pin rises, or from the fourth when the release falls close to an edge. Each reset must be held low for at least the minimum length of the specification (Section 8.2), and both clocks must run for that time and during the release. While a domain is in reset none of its ports accepts or offers a transfer. The ring master must hold ring_in_frame low while ring_rst_n is low and up to the fourth edge after it rises, and a header taken at the fifth edge is answered.

The effect of each reset alone, also in mid-traffic, is listed below.

==========================  ===========================================================  ===========================================================
Item                        core_rst_n alone                                             ring_rst_n alone
==========================  ===========================================================  ===========================================================
Sample input                smp_ready low, open and stored bursts dropped                port stays open for an open burst, then closes because run returns to 0
Bursts in flight            dropped with their remaining beats and records               completed with the code they took
Symbol and record outputs   sym_valid and est_valid fall at once and a beat or record    unaffected
                            on offer is withdrawn
Ring port                   unaffected, messages are answered during the reset           ring_out_frame low, a message in progress is cut
Registers IDENT to PDATA3   kept                                                         reset values
STATUS, BURSTS, CUTS        bits 1, 3, 4 and 5 cleared and the rest kept. A burst        cleared, events during the reset are not recorded
                            dropped before the end of its P3 is not counted, and one
                            dropped after it may be. A count event within the crossing
                            time before the reset may or may not be recorded
Core copy of CTRL, SPLIT    reset values, then loaded again from the ring registers      reset values
Pilot write crossing        completes after the reset, written whole or dropped with     written whole or not at all (order free)
                            STATUS bit 1 (order free)
Pilot memory                kept                                                         kept
==========================  ===========================================================  ===========================================================

After a core reset alone the block resumes by itself, because the ring still holds CTRL.run and SPLIT. The first beat and the first record offered belong to a burst whose smp_first transferred after the reset. Symbols of a burst cut short by the reset that arrive later without smp_first are framing errors. After a ring reset alone, software must write SPLIT and CTRL again before new bursts are taken. An event within the crossing time after the ring domain leaves reset may or may not be recorded.

When the two resets overlap, in either order and for any length of overlap, both effects apply and the block starts as from power-up, apart from the pilot memory, which keeps its contents.

8 Requests that meet
====================

The cases in which two requests meet on one address or resource are listed below with their outcome. Where an outcome is marked free, either order is correct and a testbench must accept both. Back-pressure is covered in Section 4.3, the configuration against a burst start in Section 6.2 and the resets in Section 7.

=================================================  ======================================================================
Case                                               Outcome
=================================================  ======================================================================
Pilot write while the core is not idle             dropped and STATUS bit 1 set, with the pilot memory and all outputs unchanged and PADDR incremented
PDATA3 write while STATUS bit 6 is high            dropped and STATUS bit 2 set, with no request sent and PADDR unchanged
PADDR or PDATA0 to PDATA2 write during a crossing  the crossing keeps the word and address it captured, and the writes prepare the next word
Pilot write, then at once a write setting run      the pilot request reaches the core first and is written if the core was idle, so the order on the ring is kept
Write clearing run, then at once a pilot write     written if run has reached the core and the core is idle when the request arrives, and otherwise dropped with STATUS bit 1 (order free)
CTRL or SPLIT write with bursts in flight          the bursts keep their code, and only later bursts see the change
run cleared with a burst open or stored            the open burst is received to its end, and the stored bursts are processed and output
STATUS write against a sticky event                free for an event within the crossing time on either side of byte 3 of the write, and a later event sets its bit again
smp_first while no burst buffer is free            the symbols that transfer before smp_ready falls are held in the skid buffer, and the burst continues when a buffer frees. A burst that they end or discard needs no buffer and is judged when its offending symbol transfers
Two ring messages                                  cannot meet, because the ring passes one byte per cycle in order
=================================================  ======================================================================
