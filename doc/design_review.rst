Passaic-LDM design review
=========================

The architecture was reviewed against the requirements before design work started, by working concrete cases through it (findings R1 to R13). The later changes to clocking and to the soft-bit buffer were reviewed the same way (cases S1 to S5). Cases P1 to P5 are faults found at the ports of release 1.1, each worked from the requirements, the specifications and the ISDB-T standard, and mended in the design. Each row gives the failing case, its severity, the fix now in the design and the run that checks it. The last column names the check, not its result, which is kept in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - checked by
   * - R1
     - Layer B goes from 12 segments 64QAM 3/4 to 6 segments 16QAM 1/2 at a sof. Swapped at once, the 360 values of B's last 120 carriers are read with the new lanes, offsets and pattern (540 wrong pairs), and a resized region of C can overwrite them.
     - serious
     - Changed by S2. The sof beat is held until every old layer has drained, and only then is the set swapped. This replaces the first fix, in which each ring kept the old geometry up to a recorded boundary.
     - +case=reconfig
   * - R2
     - One layer of 13 segments at 64QAM 7/8 takes 29,952 values in 4,992 cycles and at most 5,705 leave. With the previous 360-value tail, 24,607 values must be held against 24,576 (1,542 lane-ring words against 1,536), and ``in_ready`` stalls for tens of cycles.
     - serious
     - The staging words (write assembly and read-ahead, 288 values) count as capacity, reads start at once, and rings are sized in whole words only. To be checked again once S1 is fixed.
     - +case=extreme, which fails on any ``in_ready`` stall inside a symbol
   * - R3
     - Each layer's last 120 carriers complete only with the next symbol, so a workload of one symbol per channel never finishes (540 pairs of B and 160 of A stay behind).
     - moderate
     - Three symbols per channel with gaps for draining, the middle one measured. The model produces the same delayed stream.
     - +case=workload (``FIGURE symbol_cycles``)
   * - R4
     - A decoder-assignment or rate-mode packet writes no parameters, so no ``par_done`` comes back and ``in_ready`` stays low for good.
     - moderate
     - ``par_done`` is returned for every packet type once the packet has taken effect.
     - +case=traffic, each packet type mid-stream followed by a carrier
   * - R5
     - In partial reception sys_clk is stopped and a switch to full-seg arrives. The smp gate closes, the sys gate never opens and core_clk stops in all five muxes. A reset that selects sys_clk never releases.
     - serious
     - Muxes and sequencer reset to smp_clk. The sequencer raises ``sys_clk_req`` and moves ``clk_sel`` only after 16 consecutive sys_clk edges. Extended by S3 and S4.
     - +case=clock (switch with sys_clk stopped), +case=resets (reset in partial reception with sys_clk stopped)
   * - R6
     - A partial-to-full switch at phase a: the smp gate's last high phase ends at r + 15.38 ns and the sys gate opens at r + a + 17.39 ns, a low phase of a + 2.0 ns. It is under 4.3 ns for a below 2.3 ns, about a quarter of random phases.
     - serious
     - Each side reports its gate closed from a flop clocked on the falling edge of its source, after the gate has closed, and the other side synchronizes that flag. In scan shift the flop takes the rising edge.
     - switch simulation, 200 switches each way at random phase, a swept over the period
   * - R7
     - With relays on u_chan0's 2.1 mm link the ready loop is 5 cycles, so a depth-4 skid FIFO either never raises ready or runs at 0.8 pair per cycle.
     - serious
     - Credit link closed at the partition's output register, with a 3-cycle loop and no relay.
     - depth-4 and depth-12 benches (``LDM_SKID_DEPTH``), u_chan0 at full rate
   * - R8
     - ``in_ready`` is registered, so the edge after a packet's last byte still accepts a beat. If that beat is the sof carrier, no set is pending yet and the whole frame is sorted with the old set.
     - serious
     - The packet length comes from its header, ``in_ready`` falls at the edge that accepts the last byte, and the sorter holds a sof beat while a parameter write is outstanding.
     - +case=reconfig, a packet just before sof on every channel
   * - R9
     - A segment index of 13 to 15 reads an undefined map entry (X in simulation, an arbitrary layer in the netlist). That layer gets 4,609 carriers and slips its lanes and puncturing phase until the next sof.
     - moderate
     - Such carriers, and those of unused segments, are discarded and set ``chC_err``.
     - +case=traffic, with indices 13 to 15 and unused segments
   * - R10
     - With 30-bit and 32-bit configuration buses the south band under u_chan1 needs 239 nets against 168 to 250 tracks on Metal3 and Metal5 in 60 um.
     - serious
     - Byte-serial configuration and parameter links (70 nets per partition, 150 at the busiest point) and a 100 um band.
     - global route of passaic_ldm (overflow), floorplan check (band and channel widths)
   * - R11
     - The banks' supply pins are upright Metal4 stripes. Rotated by 90 degrees they run east-west, parallel to the Metal5 straps, which then cannot reach them.
     - serious
     - The banks stay R0 or MX, with Metal5 straps across their stripes in a macro grid.
     - signoff grid and macros at ldm_channel, floorplan check (macro orientation)
   * - R12
     - At 1.54 mm2 the partition reaches 55 to 57% once the tree and repair add 15 to 20% to the cells, and a 390 um centre column reaches 70 to 87%.
     - serious (centre column), moderate (partitions)
     - Partitions of 1.68 mm2 for 20% growth and a 600 um column, in a strip of about 6,460 x 1,295 um. The outline is corrected from the first synthesis.
     - first placement of ldm_channel (utilization), floorplan check
   * - R13
     - At the slow corner the banks need 0.96 to 1.05 ns of hold on A_DIN and A_BM and 0.76 to 0.85 ns on A_ADDR, about 0.7 ns more than a launching flop gives, on 411 inputs per partition.
     - moderate
     - The banks are clocked up to 0.8 ns early, reported apart from the register skew. Hold buffers cover the rest, with up to 800 delay cells budgeted.
     - signoff slack at ldm_channel (hold at both corners), insertion and skew script (banks' offset)
   * - S1
     - Layer A in segment 0, B in segments 1 to 6 and C in segments 7 to 12, all at 64QAM 7/8. Regions fixed for each layer's own peak need 25,327 values, while only about 20,800 are held at once, so ``in_ready`` stalls although the banks have room. Two layers at this rate fail the same way.
     - serious
     - Open. The rings stay in fixed regions per layer. A shared pool was worked through and not built: pages of P words waste up to 2P words a lane, which breaks the single-layer extreme case (2 to 4 words of margin), and one-word pages need about 17,000 flops of links. A third scheme, contiguous rings for single-layer sets and a pool of 8-word pages for multi-layer sets, removes the stall of both sets in the store model but adds about 3,500 cells and 400 flops, which take the partition past its area goal (design specification, Capacity of multi-layer sets). The interface specification promises no stall for every set whose peak fits its rings, and gives the rule.
     - unit bench of the layer store, +test=known (447 stall cycles a symbol, peak 20,622 values) and +test=two_layer (253 cycles, peak 23,104); both fail and are listed in signoff/pending
   * - S2
     - A new set resizes the rings at sof while the old layers still hold unread data, so carriers under the new set overwrite it.
     - serious
     - The sof beat is held until every old layer has drained, tails included. The rings are then resized and the set swapped (Passaic-LDM interface specification, Parameter-set swap).
     - +case=reconfig
   * - S3
     - The equalizer and the Viterbi pool switch with the block but take no part in its handshake, so the block can resume on the new clock while a neighbour still runs from the old one.
     - serious
     - Output ``nbr_clk_sel`` and input ``nbr_clk_ack[1:0]``. The switch ends, and ``sys_clk_req`` falls on a switch to partial, only when both acknowledges match.
     - +case=clock with a late acknowledge
   * - S4
     - sys_clk stops high while the sys gate's latch holds 1. core_clk then stays high through the OR, and reset cannot clear a plain latch, so the block cannot recover.
     - serious
     - The clearing clock gate ``ldm_clk_gate_clr`` (latch with asynchronous clear, then an AND), so reset forces both gated clocks low.
     - +case=clock (reset with sys_clk stopped high), switch simulation
   * - S5
     - Case analysis on the gate enables fixes each mode's mux, and with it removes the setup and hold checks from the enable flops to the gate latches.
     - serious
     - ``core_clk`` is a generated clock at each mux output with an explicit master, the unused source is cut at its gate's clock arc with a written reason, and the enables get no case analysis.
     - timing sign-off of each mode (signoff slack, setup and hold on the enable-to-latch paths); at placement (r07, full) both latches' D pins are timed, the sys_clk gate's against sys_clk and the idle smp_clk gate's against smp_clk
   * - P1
     - A 64QAM carrier at (448, -448) gives b2 to b5 of -7, which favours a transmitted 1, where the standard's Gray mapping puts 0 on the outer points. Every b2 to b5 of 16QAM and 64QAM had the wrong sign.
     - serious
     - The demapper's metrics are \|x\| - 128, \|x\| - 256 and \|256 - \|x\|\| - 128, in the RTL, the reference model and the interface table.
     - +case=swaps (every constellation point, signs checked against the mapping when the case is written)
   * - P2
     - Layer C at 16QAM 1/2 flushed with 89 carriers: lane 1 crosses into its padded word before it is stored, the landing word goes to lane 2, which waits for lane 1, and the channel hangs until reset.
     - serious
     - The scheduler fetches no word ahead for a crossing lane while a padded word of the layer is still to be stored under flush.
     - +case=swaps, the layer store's unit bench (+test=swap)
   * - P3
     - Channel 1 holds a scaling packet open for 20,000 cycles. Channel 0's packet and carriers wait for it, and wait for good if channel 1's source stops.
     - serious
     - The configuration decoder collects each channel's packet in a store of its own and serves complete packets in round-robin order. The barrier's bound is given in the interface specification.
     - +case=reconfig (another channel's packet held open, beats within their count plus 64 cycles)
   * - P4
     - A reset taken in full-seg drops ``nbr_clk_sel`` at once, and the ports open on smp_clk while a neighbour still runs from sys_clk.
     - serious
     - The ports stay closed after reset until both acknowledges report ``nbr_clk_sel``, and the sequencer takes a request only then. The chip may stop sys_clk only while ``sys_clk_req`` is low and both acknowledges are 0.
     - +case=resets and +case=clock with neighbours that keep their source through a reset and follow 1 to 3 us late
   * - P5
     - The four bits of the sys_clk detector's Gray count were bounded by the smp_clk period, so a sample could see a count that never existed.
     - moderate
     - The four paths are bounded by the sys_clk period less 1.6 ns, in ``full`` and ``partial``.
     - timing sign-off of the top in both modes
