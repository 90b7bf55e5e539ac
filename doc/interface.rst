Passaic-LDM interface specification
===================================

Passaic-LDM takes one equalized data carrier per cycle from each of four tuners, sorts every carrier into its ISDB-T layer (A, B or C), turns it into CSI-weighted 4-bit soft bits, undoes the bit interleaving, and depunctures each layer into soft pairs for a pool of six Viterbi decoders. This document gives everything that is seen at the block's ports, in enough detail to build a checking testbench and a reference model from it. The internal structure is in the Passaic-LDM design specification.

Channel c (0 to 3) has one carrier input port `chC_*`. Its layers form the streams 3c (A), 3c + 1 (B) and 3c + 2 (C), twelve in all. Decoder port k (0 to 5) is `vdK_*`.

Ports
-----

All data ports are synchronous to `core_clk`, the block's internal clock. In full-seg reception `core_clk` is `sys_clk`, and in partial reception it is `smp_clk` (see Clock switch). The neighbours run from the same source, and `nbr_clk_sel` tells them which one that is.

============================  ======  =====  ==========================================================
port                          dir     width  meaning
============================  ======  =====  ==========================================================
sys_clk                       in      1      115 MHz system clock, may be stopped while sys_clk_req is low and nbr_clk_ack is 00
smp_clk                       in      1      32.508 MHz sample clock, always running
scan_clk                      in      1      25 MHz scan shift clock
rst_n                         in      1      asynchronous reset, active low
test_mode                     in      1      scan test; low in normal operation
scan_en                       in      1      scan shift enable
scan_in, scan_out             in/out  18     scan chains
sys_clk_req                   out     1      sys_clk is needed (smp_clk domain)
nbr_clk_sel                   out     1      source the neighbours must run from, 1 = sys_clk (smp_clk domain)
nbr_clk_ack                   in      2      source each neighbour runs from, 1 = sys_clk; bit 0 equalizer, bit 1 decoder pool (asynchronous)
chC_in_i, chC_in_q            in      10     carrier, two's complement
chC_in_csi                    in      6      channel state information, unsigned
chC_in_seg                    in      4      segment index, 0 to 12
chC_in_sof                    in      1      first carrier of a frame
chC_in_cfg                    in      1      the beat is a configuration byte, carried in chC_in_i[7:0]
chC_in_valid                  in      1      beat offered
chC_in_ready                  out     1      beat accepted at this edge if valid is high
chC_err                       out     1      sticky: a carrier was discarded
vdK_data                      out     8      soft pair, X in [3:0], Y in [7:4]
vdK_erase                     out     2      erasure flags, bit 0 for X, bit 1 for Y
vdK_stream                    out     4      stream of the pair, 0 to 11
vdK_sof                       out     1      the pair begins a frame of its stream
vdK_valid                     out     1      pair offered
vdK_ready                     in      1      pair accepted at this edge if valid is high
============================  ======  =====  ==========================================================

A transfer on a carrier or decoder port takes place at a rising edge of `core_clk` at which both valid and ready are high. The carrier side may raise and drop `chC_in_valid` at will. The block keeps `vdK_valid` high, with the pair unchanged, until the pair is taken, except at the start of a clock switch (see Clock switch against traffic).

Carriers
--------

A beat with `chC_in_cfg` low is a carrier. Its segment index selects the layer through the current parameter set of the channel. A carrier whose segment index is above 12, or whose segment is marked unused in the current set, is discarded and sets `chC_err`, which stays high until reset. Every other carrier is appended to the stream of its layer, and its index within that stream counts from 0 after reset and after every parameter-set swap.

`chC_err` is high at the latest after the second edge that follows the discarded carrier's acceptance. It rises later only while the beat accepted just before that carrier is still held at the channel's input. That beat can be held for these reasons:

- It is a carrier that the layers cannot take yet (see Bit deinterleaving), for example while a decoder holds its stream back or during a clock switch.
- It is a sof carrier that waits for a parameter-set swap.
- It is a configuration byte, and a clock switch is in progress.

A carrier that starts a parameter-set swap is itself held until the swap, and is judged by the new set.

`chC_in_sof` marks the first carrier of a frame. On every carrier beat with `chC_in_sof` high (discarded or not), each of the three layers of the channel marks its next carrier, which may be the beat itself, as the start of a frame.

A layer keeps every frame start among its newest 121 carriers and up to four older ones whose pair has not yet been emitted. A further one holds `chC_in_ready` low until one of them has left.

Differential segments arrive already detected and are demapped as QPSK.

Parameter sets
--------------

Each channel holds a current parameter set and may hold a pending one. A set gives each of the 13 segments a layer or marks it unused, and gives each layer a modulation and a code rate.

====  ===========  ==========  =========
code  segment      modulation  code rate
====  ===========  ==========  =========
0     layer A      QPSK        1/2
1     layer B      16QAM       2/3
2     layer C      64QAM       3/4
3     unused       64QAM       5/6
4                              7/8
5-7                            7/8
====  ===========  ==========  =========

Modulation code 3 is taken as 64QAM, and rate codes 5 to 7 as 7/8.

After reset the current set maps segment 0 to layer A and segments 1 to 12 to layer B, with layer A at QPSK 2/3, layer B at 64QAM 3/4 and layer C at QPSK 1/2 (unused), and no set is pending. The scale is 128.

Parameter-set swap
~~~~~~~~~~~~~~~~~~

A TMCC packet writes the pending set. The pending set becomes current at the next carrier beat with `chC_in_sof` high, and that carrier is the first to be sorted with the new set. Before the swap the block finishes every layer of the channel under the old set:

1. The sof beat is accepted and held, and `chC_in_ready` stays low.
2. Each layer emits all carriers that it has received, including the last 120, whose delayed lanes have not arrived. Such a missing lane is emitted as an erased soft bit (see Bit deinterleaving). A pair that the old stream leaves half filled is completed with an erased position. A pair that would hold no soft bit is not emitted.
3. Once every layer is empty up to and including its last pair, the new set is put in place, the carrier indices and the puncturing phase of all three layers restart at 0, and the held carrier is sorted.

The swap therefore never mixes old and new geometry, and no carrier under the new set can overwrite data of the old layers. A second TMCC packet that arrives while a set is pending replaces the pending set.

Soft demapping
--------------

Let x be `in_i` for the lanes b0, b2 and b4, and `in_q` for b1, b3 and b5, as a signed integer. The equalizer scales every constellation so that adjacent points lie 128 apart (QPSK at ±64, 16QAM at ±64 and ±192, 64QAM at ±64, ±192, ±320 and ±448). The metric m of each lane is:

==========  ====  ====  =============  =============  ========================  ========================
modulation  b0    b1    b2             b3             b4                        b5
==========  ====  ====  =============  =============  ========================  ========================
QPSK        I     Q
16QAM       I     Q     ``|I| - 128``  ``|Q| - 128``
64QAM       I     Q     ``|I| - 256``  ``|Q| - 256``  ``|256 - |I|| - 128``     ``|256 - |Q|| - 128``
==========  ====  ====  =============  =============  ========================  ========================

The soft bit is

    s = clamp( floor( (m × csi × scale + 32768) / 65536 ), -7, +7 )

where csi is `chC_in_csi` (0 to 63) and scale is the channel's scale (0 to 255). It is a 4-bit two's complement value, and -8 is never produced. A positive value favours a transmitted 0. The bit values of each constellation point are those of ARIB STD-B31, whose 16QAM and 64QAM mapping is that of ETSI EN 300 744.

Bit deinterleaving
------------------

The transmitter delays lane bk of each layer by dk carriers of that layer, and the block undoes it:

==========  ======================================
modulation  d0 ... d(M-1)
==========  ======================================
QPSK        120, 0
16QAM       120, 80, 40, 0
64QAM       120, 96, 72, 48, 24, 0
==========  ======================================

Output carrier j of a layer (j counted like the input index) takes lane bk from input carrier j + dk. Output carrier j is therefore complete once input carrier j + 120 has arrived, so the last 120 carriers of a symbol leave only with the next symbol or at a swap. At a swap, with N carriers received under the old set, output carriers 0 to N - 1 are emitted, and lane bk of output carrier j is erased where j + dk ≥ N. The lanes bk of input carriers 0 to dk - 1 after reset or a swap belong to no output carrier and are dropped.

The soft-bit stream of a layer is b0, b1, ..., b(M-1) of output carrier 0, then of carrier 1, and so on. Every pair whose soft bits are all complete is emitted without waiting for further carriers, so a stream that stops leaves nothing behind but its last 120 carriers and the pair that they cut. A carrier counts here once it has entered its layer. While any layer of the channel has no room for a further carrier, or would take a fifth older frame start (see Carriers), no carrier enters any of the three layers. Carriers accepted meanwhile wait in the channel, and so do the pairs that they complete, even while the decoders of their layers are ready.

Depuncturing
------------

Each layer's soft-bit stream is cut into periods of its code rate's pattern and turned into pairs (X, Y). An erased position carries the value 0 with its erasure flag set.

=========  =============================  ===============================================================
code rate  transmitted order in a period   pairs emitted, E for an erased position
=========  =============================  ===============================================================
1/2        X1 Y1                          (X1, Y1)
2/3        X1 Y1 Y2                       (X1, Y1) (E, Y2)
3/4        X1 Y1 Y2 X3                    (X1, Y1) (E, Y2) (X3, E)
5/6        X1 Y1 Y2 X3 Y4 X5              (X1, Y1) (E, Y2) (X3, E) (E, Y4) (X5, E)
7/8        X1 Y1 Y2 Y3 Y4 X5 Y6 X7        (X1, Y1) (E, Y2) (E, Y3) (E, Y4) (X5, E) (E, Y6) (X7, E)
=========  =============================  ===============================================================

The pattern phase starts at the first soft bit after reset or a swap. A soft bit that was erased by the deinterleaver keeps its erasure flag in its pair. The pair that holds soft bit b0 of the output carrier whose index is that of a carrier marked as the start of a frame has `vdK_sof` high.

Configuration packets
---------------------

A beat with `chC_in_cfg` high carries one configuration byte in `chC_in_i[7:0]`. The other carrier fields are ignored. The first byte of a packet is its header, with the type in [7:4] and the number N of payload bytes that follow in [3:0]. The packet's beats need not be consecutive, and carriers between them are processed as usual.

====  ===================  ====  =====================================================================================
type  name                 N     payload
====  ===================  ====  =====================================================================================
1     TMCC parameter set   7     bytes 0 to 3: the layer codes of segments 0 to 12, two bits each, segment 0 in byte 0 [1:0], segment 4 in byte 1 [1:0], segment 12 in byte 3 [1:0]; bytes 4, 5, 6: layers A, B, C, modulation in [1:0] and code rate in [4:2]
2     scaling              1     the channel's scale, unsigned
3     rate mode            1     [0] = 1 for full-seg (sys_clk), 0 for partial reception (smp_clk)
4     decoder assignment   1-15  one byte per stream: stream in [7:4], decoder in [2:0] (6 and 7: none)
====  ===================  ====  =====================================================================================

A packet of any other type, with another length for types 1 to 3, or of type 4 with N = 0, is read to its end and has no effect. Bits marked in no row are ignored, and so is an entry whose stream number is above 11.

The configuration barrier orders packets against carriers. The edge that accepts a packet's last byte is the last edge at which `chC_in_ready` is high until the packet has taken effect, for every type:

- TMCC parameter set: the pending set is written. The swap follows at the next sof.
- Scaling: the new scale applies to every carrier accepted after the packet.
- Rate mode: the clock switch has finished (or was not needed).
- Decoder assignment: the entries are written as pending entries of the allocator's table.

Every channel's packet is collected apart from the others as its bytes arrive, so no channel's bytes or carriers wait for another channel's packet. Apart from a clock switch, a byte that is not the last of its packet never holds `chC_in_ready` low. It is taken like a carrier, and the carriers between the bytes of a packet enter at one per cycle while the buffer has room.

Complete packets take effect one at a time, in round-robin order of channel. Counted in `core_clk` cycles, the barrier of a packet with service time t holds `chC_in_ready` low for

- exactly 8 + t cycles after the edge that accepts the last byte, when no packet of another channel takes effect before it;
- at most 3 + t' cycles more for each packet of another channel that takes effect before it, where t' is that packet's service time. Each other channel has at most one such packet, and one that is already taking effect costs less.

==========================================  ==============================================================
packet                                      service time t (cycles)
==========================================  ==============================================================
TMCC parameter set                          8
scaling                                     2
decoder assignment                          the number of different streams 0 to 11 that its entries name
rate mode that asks for the other mode      the clock switch, which has no fixed length
any other packet                            0
==========================================  ==============================================================

Without a clock switch the barrier therefore lasts at most 8 + 12 + 3 × (3 + 12) = 65 cycles. If a carrier ahead of the last byte in the channel is held by a full soft-bit buffer, the count starts when that carrier moves on.

The entries of a decoder-assignment packet are written only after its last byte has been accepted, one per cycle in order of stream number, and the last of them before the barrier is released. When two entries of one packet name the same stream, only the later one is written. A pair with sof high that is still in the block when its stream's entry is written takes the new entry, even if it comes from a carrier accepted before the packet.

Decoder allocation
------------------

A table maps each stream to one decoder or to none. After reset it maps the B stream of channel c to decoder c, the A streams of channels 0 and 1 to decoder 4, those of channels 2 and 3 to decoder 5, and the C streams to none.

- Each decoder takes one pair per cycle from its assigned streams. When several of them have a pair ready, it serves them in round-robin order of stream number, starting after the stream it served last. The interleaving of streams on one decoder is otherwise free, and no pair is lost or repeated.
- A stream that is mapped to no decoder is drained at one pair per cycle and its pairs are discarded, so that it never stalls its channel.
- A pending entry for a stream takes effect at the stream's next pair with sof high, which is the first pair to go the new way. Earlier pairs still follow the old entry. The pairs of a stream keep their order on each decoder. After a change of entry, the new decoder may receive the new frame before the old one has taken the last pairs of the previous frame (at most two).
- A stream whose decoder holds `vdK_ready` low backs up into its channel, and in the end the channel's `chC_in_ready` falls. Nothing is dropped.

With no contention and `vdK_ready` high, a pair reaches its decoder port at most 4 cycles after it leaves its partition's output register.

Throughput and buffering
------------------------

Each channel accepts one carrier per cycle as long as its soft-bit buffer has room, and each stream leaves at up to one pair per cycle. A full-seg mode 3 symbol has 4,992 data carriers.

At every parameter-set swap, and at reset, the channel shares its buffer among the used layers. Layer L, with n segments and M bit lanes (2 for QPSK, 4 for 16QAM, 6 for 64QAM), gets

    W = floor( 1536 × n / U ),  where U is the sum of n × M over the used layers,

words per lane. That is room for a backlog of R = 16 × W + 56 carriers, where the backlog of a layer is the number of its accepted carriers whose output carrier has not been emitted in full.

The peak backlog P of each layer in a symbol is found by stepping through the symbol's carriers in their order, one a cycle. Every used layer starts the symbol with a backlog of 120, the previous symbol's last carriers. In each cycle the carrier's layer gains 1, and every layer whose backlog is above 120 emits v / M output carriers, without going below 120. Here v is the number of soft values a pair takes on average at the layer's code rate: 2, 3/2, 4/3, 6/5 and 8/7 for 1/2, 2/3, 3/4, 5/6 and 7/8. P is the largest backlog after a cycle's gain, before its emission.

`chC_in_ready` stays high through a whole symbol entered at one carrier per cycle, when at the symbol's start the buffer holds at most the previous symbol's last 120 carriers of each layer, each stream of the channel has a decoder of its own or none, every decoder is ready, and at most one beat of the symbol has `chC_in_sof` high, for:

- every set in which P ≤ R for every used layer;
- every set in which one layer holds all used segments, up to 13 segments of 64QAM 7/8, whose peak of 4,161 carriers lies 9 above R;
- the set of the workload (layer A, segment 0, QPSK 2/3; layer B, segments 1 to 12, 64QAM 3/4) with the reset decoder table.

For example, layer A in segment 0 at 64QAM 7/8 and layer B in segments 1 to 12 at 16QAM give U = 54 and, for A, W = 28, R = 504 and P = 431, so the input does not stall. With B at 64QAM as well, U = 78, W = 19 and R = 360 for A, and a symbol of that set can see `chC_in_ready` fall.

A layer leaves at most one pair per cycle, so a symbol of 13 segments at 64QAM 7/8 takes 26,208 cycles to leave. A source that sends symbols back to back at a higher rate, or a set outside the list above, can see `chC_in_ready` fall, and nothing is lost.

Clock switch
------------

The block leaves reset in partial reception, clocked from `smp_clk`, with `sys_clk_req` low and `nbr_clk_sel` low. A rate-mode packet requests the other mode; one that asks for the current mode has no further effect.

1. Every `chC_in_ready` and every `vdK_valid` falls, and the block lets all traffic between its partitions and its top land.
2. For a switch to full-seg, `sys_clk_req` rises, and the block waits until it has seen 16 consecutive `sys_clk` edges. The edges are counted through a synchronizer, so the count may include edges from up to two `smp_clk` cycles before `sys_clk_req` rises. The block then moves its five internal clock muxes and `nbr_clk_sel` to `sys_clk`.
3. For a switch to partial reception, it moves the muxes and `nbr_clk_sel` to `smp_clk`.
4. It waits until all five muxes and both bits of `nbr_clk_ack` report the new source. After a switch to partial reception, `sys_clk_req` then falls, so `sys_clk` may stop.
5. The ports resume on the new clock, and the packet's barrier is released.

No `core_clk` high or low phase is shorter than 4.3 ns. A switch to full-seg while `sys_clk` stays stopped waits at step 2 for good, with every port idle and the block clocked from `smp_clk`, and a reset recovers it. A neighbour must not leave its current source before `nbr_clk_sel` moves, and must report the new source only once it runs from it.

Clock switch against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No carrier or pair is lost or repeated across a switch. A pair that a decoder port offers when the switch starts is withdrawn (`vdK_valid` falls without a transfer) and is offered again, unchanged, as the port's first pair after the switch.

Reset
-----

`rst_n` resets the whole block, every clock domain at once. It is asserted asynchronously and must stay low for at least 4 `smp_clk` cycles (123 ns). The block does not need `sys_clk` to leave reset. While `rst_n` is low, `sys_clk_req`, `nbr_clk_sel` and `chC_err` are low, and every `chC_in_ready` and `vdK_valid` is low. After reset the block runs in partial reception with the default parameter set, scale and allocator table, and with empty buffers. A reset in mid-traffic discards every carrier and pair in the block.

The neighbours need not follow the reset at once. A neighbour that ran from `sys_clk` may go on doing so after the release, until it has followed `nbr_clk_sel` back to `smp_clk`. The block has left reset once both bits of `nbr_clk_ack` report `smp_clk` (0). Until then every `chC_in_ready` and `vdK_valid` stays low, however long that takes, since the block has no time-out for it. The first beat accepted after reset is a new beat offered at or after the edge at which `chC_in_ready` first rises.

The block can read `nbr_clk_ack` as early as the third `smp_clk` edge after `rst_n` rises. A neighbour that runs from `sys_clk` at that edge must already report it, even if its move to `sys_clk` came just before the reset, or the ports can open while it still runs from `sys_clk`.

Scan
----

With `test_mode` high, `scan_clk` clocks every register, and `scan_en` high shifts the chains. Chain i runs from `scan_in[i]` to `scan_out[i]`. Chains 0 to 15 lie in the partitions (four each, chain 4c to 4c + 3 in channel c) and chains 16 and 17 in the top. With `test_mode` high and `scan_en` low (capture), the block runs its normal function from `scan_clk`: every clock mux passes its smp_clk input, which the block's entry has replaced by `scan_clk`, so the block behaves as in partial reception at the scan clock. The reset synchronizers are bypassed, so `rst_n` acts on every register at once, assertion and release alike. The ports do not wait for `nbr_clk_ack` in scan test, and every `chC_in_ready` rises at the first rising `scan_clk` edge after `rst_n` rises, whatever the block was doing when the reset came. Outside scan test, `test_mode` and `scan_en` are low and `scan_out` has no meaning.

Requests that meet
------------------

=============================================  ========================================================================
requests                                       outcome
=============================================  ========================================================================
writes and reads of one buffer bank            arbitrated inside the channel; the order is free and not seen at the ports, other than as throughput
two or more streams on one decoder             round-robin by stream number; the pairs of each stream keep their order
packets from several channels                  served one at a time, order free; each channel's barrier holds until its own packet has taken effect
packet and carriers on one channel             carriers before the packet's last byte are sorted with the old set; after it, the barrier holds them
TMCC packet and sof                            the pending set is swapped in at the next sof, after the old layers have drained
two TMCC packets before a sof                  the second replaces the first
decoder assignment and a stream's traffic      the new entry applies from the stream's next sof pair
clock switch and traffic                       ports idle during the switch; nothing is lost, an offered pair is offered again
reset and traffic                              everything in flight is discarded; ports idle until the block has left reset
=============================================  ========================================================================
