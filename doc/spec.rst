Passaic-LDM design specification
================================

Passaic-LDM is the layer separator and soft demapper of a quad-channel ISDB-T demodulator. It is built in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C) and sits in a strip between the FFT and equalizer block and the Viterbi decoder pool. Each of its four channels takes one equalized carrier per cycle, sorts it into its layer (A, B or C), turns it into CSI-weighted 4-bit soft bits, undoes the bit interleaving in a shared soft-bit buffer and depunctures each layer into soft pairs. The twelve layer streams are then assigned to six decoders.

The block consists of one hardened channel partition, ``ldm_channel``, placed four times, and a top level, ``passaic_ldm``, which holds the clocks, the configuration decoder and the decoder crossbar. Everything seen at the block's ports is given in the Passaic-LDM interface specification, and this document does not repeat it.

The level names ``ldm_channel`` and ``passaic_ldm``, the modes ``full``, ``partial`` and ``shift``, and the SDC clocks ``sys_clk``, ``smp_clk``, ``scan_clk`` and ``core_clk`` are used by the sign-off limits and must be kept.

===========  ==========================================================  =======  ======================
level        contents                                                    planned  synthesized (logic)
===========  ==========================================================  =======  ======================
ldm_channel  ldm_sorter, ldm_demapper, ldm_layer_store, ldm_clk_mux      26,600   26,604, placed 4 times
passaic_ldm  ldm_clk_entry, ldm_clk_mux, ldm_clk_seq, 12 ldm_skid_fifo,  13,000   8,651
             ldm_allocator, ldm_cfg_dec
block        four partitions and the top                                 119,400  115,067
===========  ==========================================================  =======  ======================

The first plan gave the partition 16,000 cells and the block 77,000. The partition's plan now follows its
synthesis (see Cell count). The locked ceilings stay at twice the first plan (32,000 and 26,000).

Channel partition
-----------------

The partition is a single pipeline in the core_clk domain. A carrier passes the input register, the sorter, the demapper and the layer store, and leaves as soft pairs from one output register per layer. The units are described here in pipeline order.

Input register and sorter
~~~~~~~~~~~~~~~~~~~~~~~~~

``ldm_sorter`` registers every beat (10-bit I and Q, 6-bit CSI, 4-bit segment index, sof, cfg). In the next cycle it looks up the carrier's layer in the current parameter set and passes the carrier to the demapper with its layer and its sof mark. A carrier with a segment index above 12, or in a segment that no layer uses, is dropped there and sets ``err``.

Beats with cfg high are configuration bytes. They are forwarded to the top over the configuration link and never enter a layer. The sorter reads the payload length from the header byte, so it knows which beat is the packet's last. It drops ``in_ready`` at the edge that accepts that byte and raises it again only when the top returns ``par_done``, which the top does for every packet type (see Configuration decoder). A new parameter set or scale is therefore in place before the first carrier that follows its packet.

A sof beat that arrives while a set is pending starts the parameter-set swap (see Parameter-set swap below). The beat is held in the input register until the old layers have drained. The swap and the layer lookup in the new set then finish in one cycle, so the held carrier is the first one sorted with the new set.

The sorter holds the channel's parameter state:

==================  =====  =============================================  ===========================
register            width  contents                                       written by
==================  =====  =============================================  ===========================
current set         41     layer code of 13 segments, modulation and      swap
                           code rate of 3 layers (26 + 15 bits)
pending set         41     as the current set                             par link (TMCC packet)
pending             1      a pending set is waiting for sof               par link, cleared by swap
scale               8      soft-bit scale                                 par link (scaling packet)
err                 1      sticky discard flag                            sorter, cleared by reset
==================  =====  =============================================  ===========================

Reset values are those of the Passaic-LDM interface specification, Parameter sets.

Soft demapper
~~~~~~~~~~~~~

``ldm_demapper`` computes the lane metrics, multiplies them by CSI and scale, rounds and saturates to 4 bits, as defined in the Passaic-LDM interface specification, Soft demapping. Differential segments arrive already detected and are demapped as QPSK. The metric fits 10 bits signed, the product of CSI and scale is at most 63 x 255 = 16,065 (14 bits), and the full product fits 24 bits signed. The product of CSI and scale is formed once per carrier and shared by the six lanes.

The unit is pipelined over two or three stages, set by the timing of the first synthesis. The whole pipeline stalls when the layer store drops ``dm_ready``.

Layer store
~~~~~~~~~~~

``ldm_layer_store`` contains the soft-bit buffer (``ldm_softbuf`` with its three ``ldm_sram_512x64`` banks), the rate-matching scheduler (``ldm_scheduler``), the three depuncturers (``ldm_depuncture``), the output registers and their credit counters. All its ports are in the core_clk domain.

==========================  ===  =====  ==========================================================
port                        dir  width  meaning
==========================  ===  =====  ==========================================================
clk, rst_n                  in   1      core_clk and its synchronized reset
dm_valid                    in   1      a demapped carrier is offered
dm_ready                    out  1      the carrier is taken at this edge, driven from registers only
dm_layer                    in   2      0 A, 1 B, 2 C
dm_soft                     in   24     lane k (b0 to b5) in [4k+3:4k], unused lanes 0
dm_sof                      in   1      the carrier starts a frame of its layer
mod_a, mod_b, mod_c         in   2      current modulation, 0 QPSK, 1 16QAM, 2 64QAM
rate_a, rate_b, rate_c      in   3      current code rate, 0 to 4 for 1/2, 2/3, 3/4, 5/6, 7/8
nseg_a, nseg_b, nseg_c      in   4      segments of each layer in the current set, for region sizes
flush                       in   1      level, a sof is held with a set pending and the demapper is empty
flush_next                  in   1      the value of ``flush`` after this edge
drained                     out  1      level, every layer is empty and its last pair has left
swap                        in   1      one-cycle pulse while drained, the new set applies from the next cycle
quiesce                     in   1      level, launch nothing and accept nothing
quiesce_next                in   1      the value of ``quiesce`` after this edge (the partition's ``quiesce`` port)
out_L_data                  out  8      soft pair of layer L (a, b, c), X in [3:0], Y in [7:4]
out_L_erase                 out  2      erasure flags
out_L_sof                   out  1      the pair begins a frame
out_L_valid                 out  1      one-cycle launch
out_L_credit                in   1      one pulse per pop of the top's skid FIFO
==========================  ===  =====  ==========================================================

The modulation and rate inputs are already decoded and never carry an unused code. The partition's ``out_L_*`` ports connect straight to the layer store.

**Soft-bit buffer.** The three banks (``RM_IHPSG13_1P_512x64_c2_bm_bist``, 512 x 64, single port) are shared by the three layers. Words are lane-major, so one 64-bit word holds 16 consecutive soft bits of one constellation bit lane of one layer. Each lane of each layer has its own ring, sized at the swap from the layer's modulation and segment count. The bit-deinterleave delays (0 to 120 carriers per lane) are thus read offsets into the lane rings, and a carrier costs at most one write per lane per 16 carriers. One write-assembly word per lane collects the soft bits, and partial words (at a flush) are written with the bit mask. Read data are registered at the macro pins inside the wrapper, two edges after the request, before any logic.

**Scheduler.** ``ldm_scheduler`` keeps each layer's fill and credit, grants each bank's single port to writes or reads, and keeps a read word for each lane, the one being consumed, and a landing word for each layer, which fetches the next word of the lane that crosses next (or of a lane that waits for a word) while the read words are used, so that the read latency of two edges and the wait for the port never stall the output. A layer starts reading as soon as its first output carrier is complete.

Fetches are picked per layer. A lane whose read word is used up and whose next word is in its ring is served first. Otherwise the layer's landing word takes the next word of the lane whose read slot crosses into a new word next, and hands it over at that crossing. Under flush a lane can cross into its padded word before that word is stored, and the next crosser cannot cross until that lane has its word. While a padded word of the layer is still to be stored, the landing word is therefore not fetched ahead for a crosser. Outside flush this cannot occur. An output carrier is read only once the input carrier 120 places later has arrived for its lane 0, and every other lane has a delay of at most 96 carriers. The next word of such a lane, which reaches 16 carriers beyond its crossing, is therefore stored at least 8 carriers before the lane crosses into it. Lane 0 reads a word that is not yet stored from its assembly word.

Each lane ring keeps its empty and full flags in registers. A store adds one word to the ring and a fetch takes one, and both in one cycle leave it as it was. The flags are therefore set from the lane's pointers before the step, and whether a store fills the ring is found from the lane's own pointers, not from the store address. The next read pointer of a fetch is formed from the request registers after the lane is picked. The store and fetch picks, the bank arbitration and the enables of the soft buffer's words thus start from flops, and the pointers carry no wrap bit.

The word that a store takes is selected without the carrier's acceptance, so that ``quiesce`` and the ready logic stay off the 64-bit word select. Neither ``flush`` nor ``quiesce`` reaches the word, the store address or the bank enables in the same cycle. Each is taken by its next value, which the sorter (``flush_next``) and the partition's ``quiesce`` port give a cycle ahead:

* Each layer's store lane is one register, loaded with the lane of its padded word when ``flush_next`` is high and of its completed word otherwise. The lanes are picked from the write slots, dirty flags and ring flags after the edge. The word mux has its own copy of these registers (kept apart in synthesis).
* A padded store (``push_go``) is a register, set when ``flush_next`` is high and a padded word will be ready after the edge.
* ``dm_ready`` is a register that includes ``~quiesce_next`` and ``~flush_next``. The store's acceptance takes its own copy of it.
* The layer select is ``dm_layer`` plus a registered offset, which is zero outside flush and under flush turns ``dm_layer`` into the padded word's layer. This relies on ``dm_layer`` never changing at an edge after which ``flush`` is high. ``flush`` rises only when the demapper is empty, and while it is high ``dm_ready`` is low. The assertion ``layer_hold`` in ``ldm_layer_store`` checks it in the bench's runs (``make assertions``).

The bank of a store is taken from the selected ring pointer.

A bank's write data register loads whenever a lane with a ring in that bank holds a word at slot 15, which is formed a cycle ahead. This includes every store, and the bank reads the register only with a write, so the extra loads are not seen. A lane that stores starts a new word, so its pointer after the edge is the one of its next store.

Lane 0's read word takes a completed word only from its own lane (the assembly word and the soft bit that completes it), never through the layer select. Its load enable (``copy_ready``) is registered a cycle ahead and does not depend on the carrier's layer. It loads whenever lane 0 is at slot 15 and may bypass its ring, accepted or not. The read word becomes valid only when a carrier of that layer is accepted, and at that edge the stored word would have been the same, so the ports see no difference.

The soft bit at each lane's read slot is held in a 4-bit value register in ``ldm_softbuf``, which the depuncturer reads. The register is loaded a cycle ahead with the value at the slot after the edge: from the landing word when it moves in, from the read word when the slot moves on, and for lane 0, while it reads its assembly word, from that word or from ``dm_soft`` when the carrier brings the value itself. The read slot and the 16-way word select therefore end at these registers and no longer reach the depuncturers' output registers, and no cycle is added. Lane 0's offset into its assembly word (read slot less write slot) and the slot compares that pick its value are registered a cycle ahead in the scheduler, from the slots after the edge. The register differs from the word select only while its layer's depuncturer has received no carrier since the swap, when no pair can form.

The banks have ample access bandwidth. Writes need at most 6/16 of a word per cycle (one carrier of six lanes per cycle). Reads need at most 2/16 of a word per layer per cycle, because a layer leaves at most one pair, that is two soft bits at rate 1/2, per cycle. Even with every ring in one bank, the load is 6/16 + 3 x 2/16 = 0.75 accesses per cycle against one port.

**Depuncturers.** Each ``ldm_depuncture`` cuts its layer's soft-bit stream into pairs by the rate's pattern (Passaic-LDM interface specification, Depuncturing) and emits at most one pair per cycle into its output register. The output register launches only while its credit count is above zero, and it is the only stage that waits for credit.

Whether the two soft bits at the read side are complete (the lead over the lane's delay) is held in two registers, formed from the lane and the lead after the edge. Both outcomes of the launch are compared on the present lead and the launch picks one, so the 6-way delay select and its compare stay off the launch and the take signals. A swap clears them with the lead. The new set's delays arrive a cycle later, while the lead is still 0 and no bit can be complete.

Parameter-set swap
~~~~~~~~~~~~~~~~~~

A new set is applied only once the old layers are empty, so old and new geometry never share the buffer and the rings can be resized freely. The sequence is:

1. The sorter holds the sof beat, keeps ``in_ready`` low and waits until the demapper pipeline is empty. It then raises ``flush``.
2. Under ``flush`` the layer store emits every carrier it holds. The lanes of the last 120 carriers that have no delayed partner are emitted as erased soft bits, and a half-filled pair is completed with an erased position.
3. When every layer is empty and its last pair has left its output register, the layer store raises ``drained``.
4. The sorter pulses ``swap`` and copies the pending set into the current set. In the next cycle the layer store restarts carrier indices, ring regions and puncturing phase, and the held carrier is sorted with the new set.

The outcome at the ports is given in the Passaic-LDM interface specification, Parameter-set swap and Bit deinterleaving. Note that ``drained`` needs the top to take the last pairs, so a swap waits for the decoders. A stream mapped to no decoder is drained by the allocator and never holds it up.

Buffer capacity
~~~~~~~~~~~~~~~

The banks hold 3 x 512 x 64 / 4 = 24,576 soft values. A full-seg mode 3 symbol has 4,992 data carriers (13 segments of 384), which enter in 4,992 cycles. At the start of a symbol each layer holds the tail of the previous one. For 64QAM the lanes of its last 120 carriers with delays 120, 96, 72, 48, 24 and 0 have 0, 24, 48, 72, 96 and 120 values stored, 360 in all.

===================================  ===========  ============  =======  ===========
set                                  values in    values out    tail     peak
===================================  ===========  ============  =======  ===========
extreme, 13 segments 64QAM 7/8       29,952       5,705         360      24,607
workload, layer B (segments 1-12)    27,648       6,144         360      21,864
===================================  ===========  ============  =======  ===========

* In the extreme set a layer leaves at most one pair per cycle, and at rate 7/8 a pair takes 8/7 soft values, so 4,992 x 8/7 = 5,705 leave during the symbol. The peak is 29,952 + 360 - 5,705 = 24,607 values, 31 above the banks. The staging words outside the banks close the gap: the layer's six write-assembly words, six read words and one landing word hold 13 x 16 = 208 values. This holds only if reads start at once and no ring is rounded up beyond whole words. Counted per lane ring in whole words the set needs 1,542 words against 1,536 in the banks plus 13 staging words (1,549).
* In the workload set layer B takes 4,608 x 6 = 27,648 values and leaves at most 4/3 values per cycle. With segment 0 first in the symbol, B leaves during 4,608 cycles and peaks at 27,648 + 360 - 6,144 = 21,864 values at the end of the symbol, while A holds only its own 120-value tail (21,984 in all). With A's segment last, B leaves during the whole symbol (6,656 values out) and A holds about 310 values at the end, about 21,700 in all. Either way at least 2,590 values stay free.

Sets of two or three layers at high rates can stall ``in_ready`` within a symbol, although the banks have room. This is worked through under Capacity of multi-layer sets.

Capacity of multi-layer sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ldm_region`` lays out the eighteen lane rings at the swap in fixed regions. Each layer gets Q = floor(1536 x nseg / U) words per lane, where U is the sum of nseg x lanes over the layers, and lane k of the layer holds Q - 4 + step[k] words. A single layer therefore gets all 1,536 words. In a set of several layers the regions follow the input rates, while the need of each layer follows its position in the symbol. A layer fills while its segments arrive and then only drains, at one pair per cycle, so the layer whose segments come first peaks first and has mostly drained when the last one peaks. The total held stays well below the banks, but each fixed region has to hold its own layer's peak.

We size this with a cycle model of the store (``tests/layer_store/store_model.py``). It follows the write assembly, the ring fill, the read-ahead fetches and the registered acceptance of ``ldm_scheduler`` at word level, and the read order of ``ldm_depuncture`` at value level. Like the unit bench, it sends each symbol in segment order at one carrier per cycle, pops every skid FIFO every cycle and drains the layers between symbols, and it reports the third symbol. It was first run on the present fixed regions against the unit bench (RTL of 7f26c7b, skid depth 8, seed 1):

===================================================  ====================  ====================
set, third symbol                                    unit bench            model
===================================================  ====================  ====================
A segment 0, B 1-12, 64QAM 7/8 (``two_layer``)       253 stall cycles,     253 stall cycles,
                                                     23,104 values         23,102 values
A segment 0, B 1-6, C 7-12, 64QAM 7/8 (``known``)    447 stall cycles,     447 stall cycles,
                                                     20,622 values         20,618 values
13 segments 64QAM 7/8 (``extreme``)                  0, 24,609 values      0, 24,608 values
workload                                             0, 21,986 values      0, 21,985 values
===================================================  ====================  ====================

The stall cycles agree exactly. The bench reads its peak a few values higher because it counts a pair only once it has left the output register. The model leaves out the link reads of a page table (the next page of a lane is taken as known) and the flush. It also sends carriers in segment order only, since the Passaic-LDM interface specification does not fix the order.

**Three attempts.** The model gives these figures for the two open sets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - scheme
     - A 0, B 1-12 (two layers)
     - A 0, B 1-6, C 7-12
   * - 1. fixed regions by input rate (present RTL)
     - 253 stall cycles at the store, 253 at ``chC_in_ready``
     - 447 stall cycles at the store, 432 at ``chC_in_ready``
   * - 1a. fixed regions from each lane ring's own peak
     - 1,548 words of 1,536
     - 1,562 words of 1,536
   * - 2. one pool of P-word pages for every set
     - rejected: up to 2P words lost per lane, against 2 to 4 words of margin in the single-layer extreme set, and one-word pages need about 17,000 flops of links
     - as for two layers
   * - 3. contiguous rings for one layer, a pool of 8-word pages for two or three layers
     - 0 stall cycles, 188 of 192 pages
     - 0 stall cycles, 175 of 192 pages

The figures at ``chC_in_ready`` come from the block testbench (``make stall-78``), at skid depths 12 and 4 alike, with the same input as the store's: each symbol in segment order at one carrier per cycle, every stream on a decoder of its own that is always ready, the layers drained to their tails between symbols, and the third symbol counted. The figure is that symbol's cycles from its first carrier taken at the port to its last, less its 4,992 carriers, so it counts every cycle in which ``chC_in_ready`` was low while the symbol entered. Each stall of the store reaches the port one cycle later and lasts as long. The port's figure leaves out the store's stall on the symbol's last four carriers, which are still in the sorter's queue and the demapper when the port takes the last one. On the three-layer sets that stall is 15 cycles.

Regions from each lane ring's own peak were measured on unbounded rings, and they would also need the interface specification to fix the carrier order.

In the third scheme a single-layer set keeps the present regions, so the extreme set is unchanged (1,531 of 1,536 words at its peak, first stall 17 carriers after the symbol in the bench). A set of two or three layers builds every lane ring as a chain of 8-word pages taken from one pool of 192. A page is taken when a lane stores the first word into it and returned when the read side has fetched its last word, so each lane loses at most 14 words to its two part-used pages. Per split:

=========================================  ===============  ==================  ============  ============
set (third symbol)                         values held,     bank words or       stall cycles  stall cycles
                                           peak             pages, peak         scheme 3      fixed regions
=========================================  ===============  ==================  ============  ============
13 segments 64QAM 7/8 (contiguous)         24,608           1,531 words         0             0
workload, A QPSK 2/3, B 64QAM 3/4          21,985           176 of 192 pages    0             0
A 0, B 1-12, 64QAM 7/8                     23,102           188 of 192 pages    0             253
A 0, B 1-6, C 7-12, 64QAM 7/8              20,830           175 of 192 pages    0             447
A 0-11, B 12, 64QAM 7/8                    23,798           192 of 192 pages    320           253
=========================================  ===============  ==================  ============  ============

The two open sets and the workload enter without a stall, and the page counts do not move by more than one when the symbols are shifted by 0 to 15 carriers against the word boundaries. The scheme is not general, though. Of the 78 splits of the 13 segments into two or three layers in segment order, all at 64QAM 7/8, the fixed regions stall on every one (230 to 531 cycles at the store in the model, 215 to 516 at ``chC_in_ready`` in the block testbench, the most on 30 splits, among them A 0-10, B 11, C 12), and the pool of 8-word pages on 7 of them, all with a first layer of 9 to 12 segments. Such a set peaks close to the extreme one (24,530 values for A 0-11, B 12 when nothing stalls), which leaves no room for part-used pages. Pages of 4 words fail on 2 splits and pages of 2 words on none.

**Cost.** We synthesized two sketches of the page table alone with Yosys and the flow's speed script against the slow library (``tests/layer_store/page_pool_sketch.tcl``). One keeps the 192 links in flops, with one link read port shared by the lanes and the free list and two write ports. The other keeps the links in 24 reserved bank words (189 pages left), written with the bank's bit mask and read ahead into a next-page register per lane, and holds the free pages in a bitmap. The areas below count every flop as the scan flop ``sg13g2_sdfrbpq_1``, and the growth from synthesis to the routed layout is taken as that of the partition so far (514,117 um2 at the first synthesis against about 670,700 um2 placed in run r15, a factor of 1.3).

=====================================  ======  =====  ===============  ==============  ==================
page table                             cells   flops  area, synthesis  utilization on  die at 52%
                                                      (um2)            today's core
=====================================  ======  =====  ===============  ==============  ==================
none (run r15)                                                         54.6%           about 2.20 mm2
links in flops, 192 pages              12,595  1,759  218,300          68.4%           about 2.75 mm2
links in bank words, 189 pages         3,473   399    60,100           58.4%           about 2.35 mm2
=====================================  ======  =====  ===============  ==============  ==================

The die column keeps the partition's height of 1,179.36 um and widens the core until the cells fill 52% of it, against the locked goal of 2.24 mm2. The scheduler's page-aware pointers and the extra requester on the bank ports are not in the sketches and would add to both. With links in bank words the two-layer set has one page to spare, and 10 of the 78 splits stall.

**Timing.** Both sketches meet 115 MHz at the slow corner in OpenSTA, with their inputs driven by flops 0.5 ns after the edge and no wire load. The worst slack is 2.12 ns with links in flops (the opening lane's head page into the link table's write enables) and 2.72 ns with links in bank words. In the store, the page taken and the page returned come from the scheduler's store and fetch decisions, which end in the partition's worst path today (-0.899 ns in run r15, ``read_slot`` into the depuncturers). Both would have to be registered, and a lane then has to take its next page a cycle before its word completes. Timing can be met in this way, so it does not decide the matter.

**Conclusion.** The third scheme removes the stall of both open sets, but it does not fit the partition. The cheaper form adds about 3,500 cells and 400 flops, which would take the synthesized count to about 31,960 against the locked ceiling of 32,000 before the scheduler's own changes, and it would bring the die to about 2.35 mm2 at 52%, above the locked goal. The form with links in flops is more than three times larger. We have therefore not built it. The rings stay in fixed regions, the Passaic-LDM interface specification promises a symbol without a stall only for single-layer sets and the workload set, and ``store-two-layer-78`` and ``store-three-layer-78`` stay open with the figures above. A stall holds ``in_ready`` low and loses nothing.

The model and the sketches are run from ``tests/layer_store``:

* ``python3 store_model.py`` gives the fixed regions for the five sets above, ``--scheme hybrid --page 8 [--reserve 24] [--shifts 16]`` the third scheme, and ``--sweep 2/4`` one line for every split at 64QAM 7/8.
* ``TOP=page_pool_sketch OUT=folder yosys -c page_pool_sketch.tcl`` synthesizes a sketch (``page_pool_bank_sketch`` for the links in bank words), and ``sta page_pool_sketch_sta.tcl`` with the same variables times it.

Top level
---------

The top holds the clock entry, the top's own ``ldm_clk_mux`` (u_clk_mux) and the sequencer ``ldm_clk_seq`` (u_clk_seq), all described under Clocks and modes, and the stream and configuration logic below.

Skid FIFOs and credits
~~~~~~~~~~~~~~~~~~~~~~

Each of the twelve streams enters the top through its own ``ldm_skid_fifo``, ``ldm_pkg::SKID_DEPTH`` entries deep (4 to 12 accepted). We set it to 12, the depth that brings the top nearest its planned 13,000 cells: the flow's synthesis gives 7,336 cells at depth 8 (run r05) and 8,654 at depth 12 (run r06), and each entry across the twelve streams costs about 330 to 470 cells. The top stays below its estimate at every depth. The partition's output register holds a credit count that starts at ``SKID_DEPTH``, a launch spends one credit and every pop of the FIFO returns one registered credit pulse. The FIFO can therefore never overflow.

The credit loop is 3 cycles long:

==========  ======================================================
edge        event
==========  ======================================================
e           the FIFO pops an entry and sets its credit register
e + 1       the partition's credit counter counts the credit
e + 2       the output register launches a pair on that credit
e + 3       the FIFO writes the pair into the freed entry
==========  ======================================================

A stream runs at one pair per cycle when its depth covers the loop, and depth D gives min(1, D / 3) pairs per cycle. Every depth from 4 to 12 gives one pair per cycle. A relay stage in each direction would lengthen the loop to 5 cycles and bring depth 4 down to 0.8 pair per cycle, so this link has no relay. Both ends take the depth from ``ldm_pkg``, and since the hardened partition is built with the default, a change of depth needs a new partition.

Each FIFO entry moves the top by about 650 cells, so the top spans about 10,400 cells at depth 4 and about 15,600 at depth 12.

Output latency
~~~~~~~~~~~~~~

A pair leaves the partition's output register at edge 0, crosses up to 2.1 mm to its skid FIFO at the top, which writes it at edge 1, and passes arbitration and the crossbar into the decoder port stage at edge 2. The latency without contention is therefore 2 cycles against the 4 allowed. The spare 2 cycles cannot be spent on a relay, because of the credit loop above.

Allocator and crossbar
~~~~~~~~~~~~~~~~~~~~~~

``ldm_allocator`` holds a table that maps each stream (3c + layer) to a decoder or to none, with a pending entry per stream. Each decoder takes one pair per cycle from its assigned streams, in round-robin order of stream number. An unassigned stream is popped at one pair per cycle and its pairs are discarded. A pending entry takes effect at the stream's next sof pair. The outcome at the ports is given in the Passaic-LDM interface specification, Decoder allocation.

Each decoder port is a stage of two pair registers with read and write pointers and a count. A decoder is granted a pair while its count is below two, so the grant, the crossbar and the FIFO pops start from flops and never from ``vdK_ready``. That input reaches only the count, the read pointer and ``vdK_valid``, which are three registers and get no clock gate, since a port-timed input cannot meet the enable of a gate that sits early in the tree. The port outputs are the register at the read pointer, a 2:1 mux behind flops. While a decoder holds ready low the stage takes one more pair, and once ready returns it passes one pair a cycle without a gap.

===================  =======  ===========================================
register             width    contents
===================  =======  ===========================================
current table        12 x 3   decoder of each stream, 6 and 7 for none
pending table        12 x 3   entries written by decoder-assignment packets
pending flags        12       a pending entry waits for its stream's sof
round-robin pointer  6 x 4    last stream granted to each decoder
port stage           6 x 2    two pairs (15 bits each) with their stream
port pointers        6 x 4    read, write and a count of 0 to 2
===================  =======  ===========================================

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

``ldm_cfg_dec`` keeps a packet store for each partition and writes every configuration byte into its store as it arrives, so the four partitions' packets are collected side by side. It serves complete packets one at a time, in round-robin order of channel starting after the channel it served last. TMCC parameter sets and scaling go back to their own partition over the parameter link, decoder assignments go to the allocator's pending table, and a rate-mode packet starts a clock switch. A rate-mode packet that asks for the current mode is answered with ``par_done`` at once, without raising ``quiesce``. For every packet the decoder returns ``par_done`` to the sending partition once the packet has taken effect, and frees the store in the same cycle.

Each of the four stores holds:

================  ======  ====================================================================
register          width   contents
================  ======  ====================================================================
header            8       the packet's header byte
payload           7 x 8   payload bytes 0 to 6 (later bytes are not kept)
entries           12 x 4  a valid flag and a decoder for each stream, from a decoder-assignment packet
byte index        4       payload bytes received so far
open, complete    2       the header has arrived, the last byte has arrived
cfg_ready         1       the store has room
================  ======  ====================================================================

That is 119 flip-flops per store and 476 in all. An entry byte overwrites the entry of its stream, so a stream named twice in one packet keeps only its later entry. The decoder writes the valid entries to the allocator one per cycle in order of stream number, with ``table_write``, ``table_stream`` and ``table_decoder`` driven from registers, and the last one is in the pending table at the edge that sends ``par_done``.

We count the barrier from edge e, at which the partition accepts a packet's last byte, with the decoder idle:

==========  ==================================================================================
edge        event
==========  ==================================================================================
e           the last byte enters the partition's input queue, ``in_ready`` falls
e + 1       the byte leaves the queue on the configuration link
e + 2       the decoder's link register takes it
e + 3       the store marks its packet complete, ``cfg_ready`` falls
e + 4       the decoder selects the channel
e + 5       it decodes the header and starts the packet's service of t cycles
e + 6 + t   ``par_done`` is sent, the store is freed and ``cfg_ready`` rises
e + 7 + t   the partition captures ``par_done``
e + 8 + t   ``in_ready`` rises, so the next beat can be taken at e + 9 + t
==========  ==================================================================================

The service t is the parameter message (8 cycles for a TMCC set, 2 for a scale), one cycle per assignment entry written, or the clock switch, which begins with the ``QUIESCE_WAIT`` of 8 cycles, and 0 for every other packet. A packet of another channel that is served first adds its own selection, header cycle, service and ``par_done`` cycle, 3 + t' cycles. This gives the bounds of the Passaic-LDM interface specification, Configuration packets.

The decoder and the sequencer use a four-phase handshake: ``sw_req`` (core_clk level), ``sw_target`` (1 = full-seg, stable while ``sw_req`` is high) and ``sw_ack`` (smp_clk level), each synchronized by ``ldm_sync`` on the receiving side.

Partition-to-top links
----------------------

Every link between a partition and the top is registered at both ends and gets one full cycle. The partition's ports are:

========================  ======  =====  ============================================
port                      dir     width  use
========================  ======  =====  ============================================
sys_clk, smp_clk          in      1      clock trunks
clk_sel                   in      1      mux select from the sequencer (smp_clk)
clk_ack                   out     2      sys gate open, smp gate open
rst_n                     in      1      block reset
test_mode, scan_en        in      1      test
scan_in, scan_out         in/out  4      four chains
in_i, in_q                in      10     carrier from the block pins
in_csi                    in      6      channel state information
in_seg                    in      4      segment index
in_sof, in_cfg, in_valid  in      1      frame start, configuration byte, beat offered
in_ready                  out     1      beat accepted
err                       out     1      sticky discard flag to chC_err
cfg_data                  out     8      configuration bytes toward the top
cfg_last, cfg_valid       out     1      last byte of a packet, byte offered
cfg_ready                 in      1      byte taken by the top
par_data                  in      8      parameter bytes from the top
par_last, par_valid       in      1      last byte of a set, byte offered
par_done                  in      1      packet has taken effect
quiesce                   in      1      clock switch in progress
out_L_data                out     8      stream of layer L (a, b, c)
out_L_erase               out     2      erasure flags
out_L_sof, out_L_valid    out     1      frame start, one-cycle launch
out_L_credit              in      1      one pulse per FIFO pop
========================  ======  =====  ============================================

The configuration and parameter links are byte-serial to keep the south band narrow (see Floorplan). After ``quiesce`` rises, the decoder waits a fixed count of cycles, longer than the round trip of every link, before it requests the switch, so that nothing is in flight when the muxes move.

Link formats
~~~~~~~~~~~~

Every signal below leaves a register and is captured by a register at the far end, except ``clk_sel`` and ``clk_ack``, which are crossings. All of them reset to idle at both ends.

**Streams.** A pair leaves the partition's output register (``out_L_data``, ``out_L_erase``, ``out_L_sof``) with ``out_L_valid`` high for one cycle, and the skid FIFO of stream 3c + L (L = 0, 1, 2 for a, b, c) writes it at the next edge. There is no ready signal. The output register launches only on a credit, and ``out_L_credit`` is the FIFO's credit register, high for one cycle after every pop. The loop is given under Skid FIFOs and credits. The FIFO keeps its oldest pair in a head register, which counts as one of its ``SKID_DEPTH`` entries, so the arbiter reads the head from flops. A pair written into an empty FIFO goes straight to the head and can be popped at the next edge.

**Configuration link.** Every cycle with ``cfg_valid`` high carries one byte in ``cfg_data``, and ``cfg_last`` marks the last byte of a packet (the header itself when its length is 0). There is no holding of a byte across cycles.

* The partition sends a packet's header byte as soon as the byte reaches the head of its input queue.
* ``cfg_ready`` is a level, high while the partition's store in the decoder has room. It rises at the first edge after reset, falls when the store receives ``cfg_last`` and rises again with ``par_done``. The partition sends a payload byte only in a cycle after it has seen ``cfg_ready`` high in its input register.
* A partition holds at most one packet at a time (its barrier), so it has no byte to send while ``cfg_ready`` is low, and a store is never written while its packet waits or is served.
* While ``quiesce`` is high the partition sends nothing.

Every configuration byte therefore leaves the partition's two-entry input queue at the edge after it reaches the head, and holds up no carrier behind it, except under ``quiesce``.

**Parameter link.** ``par_data`` and ``par_last`` are shared by the four partitions, and ``par_valid`` and ``par_done`` are one per partition. The decoder sends a message only for a TMCC packet of length 7 and for a scaling packet of length 1. The message repeats the packet unchanged, header byte first, one byte per cycle in consecutive cycles, with ``par_last`` on the last byte.

====================  ===========================================================
message byte          use in the partition
====================  ===========================================================
0                     header, selects TMCC (0x17) or scaling (0x21)
1 to 4 (TMCC)         segment codes, written into the pending set
5 to 7 (TMCC)         modulation and code rate of layers A, B and C, decoded as
                      they are written (modulation 3 as 64QAM, rates 5 to 7 as 7/8)
1 (scaling)           the scale
====================  ===========================================================

The pending flag is set with ``par_last`` of a TMCC message. ``par_done`` is a one-cycle pulse, sent in the cycle after ``par_last``, or alone for the other packet types, once the packet has taken effect. The partition captures it at edge d, and ``in_ready`` is high again from edge d + 1.

A message is sent only after the packet's last byte has reached the decoder. Every beat ahead of that byte has then passed the sorter, and the barrier holds every beat behind it, so a message never meets a sof that is being held for a swap. For the same reason the scale changes only between the last carrier before the packet and the first after it, although the older carriers may still be in the demapper, because each carrier takes the scale with it from the sorter.

**Quiesce.** One register in the decoder drives ``quiesce`` to the four partitions and to the allocator. With quiesce raised at edge q:

=====  ===================================================================================
edge   event
=====  ===================================================================================
q      last FIFO pop at the top, so the last credit reaches a partition at q + 1
q + 1  partitions capture quiesce; last launch of a pair or a configuration byte;
       last transfer on a decoder port, after which ``vdK_valid`` is low
q + 2  last FIFO write and last configuration byte captured at the top; last carrier accepted
=====  ===================================================================================

The links are quiet from edge q + 2 on. The decoder raises ``sw_req`` ``QUIESCE_WAIT`` = 8 cycles after quiesce, and drops quiesce, drops ``sw_req`` and sends ``par_done`` in the cycle after it sees ``sw_ack`` high through its ``ldm_sync``. A following switch raises ``sw_req`` only after ``sw_ack`` has been seen low again. While quiesce is high each decoder port keeps its pair with ``vdK_valid`` low, and offers it again once quiesce falls. No FIFO is popped, so unassigned streams are not drained during the switch.

**Clock select and acknowledge.** ``clk_sel`` comes from the sequencer's register in the smp_clk domain and goes to the five muxes unregistered, since each mux synchronizes it into both of its sources. ``clk_ack[1:0]`` of each mux (bit 1 sys gate open, bit 0 smp gate open) comes from its gate-open flags and goes unregistered to the sequencer, which synchronizes each bit into smp_clk. In ``mux_ack[9:0]`` the top's own mux takes bits [1:0] and channel c bits [2c + 3:2c + 2].

Clocks and modes
----------------

===========  ==================================  ==============  =============================================
clock        source                              period          drives
===========  ==================================  ==============  =============================================
sys_clk      pad, may stop in partial reception  8.695 ns        core_clk in full, sys side of the muxes
smp_clk      pad, asynchronous, never stops      30.761 ns       core_clk in partial, sequencer in every mode
scan_clk     pad                                 40 ns           every register in shift
core_clk     glitch-free mux, five in the block  of its source   every datapath register
===========  ==================================  ==============  =============================================

=========  ==================  =========  ========  ==================================================
mode       core_clk from       test_mode  scan_en   timed
=========  ==================  =========  ========  ==================================================
full       sys_clk             0          0         functional paths at 8.695 ns, smp_clk logic at 30.761 ns
partial    smp_clk             0          0         functional paths at 30.761 ns, sys_clk logic at 8.695 ns
shift      scan_clk            1          free      shift and capture at 40 ns
=========  ==================  =========  ========  ==================================================

All three modes run on one layout. At the block's clock entry (``ldm_clk_entry``) two test muxes replace sys_clk and smp_clk by scan_clk when ``test_mode`` is high, so scan_clk runs on the same two trunks in shift mode. Every register, the mux synchronizers and the sequencer included, is on a scan chain.

Clock mux
~~~~~~~~~

Each ``ldm_clk_mux`` (one per partition, one at the top) gates each source with its own clearing clock gate, ORs the two gated clocks and ends in a test mux that selects the smp_clk input when ``test_mode`` is high. Each source side contains:

* a two-stage ``ldm_sync`` of ``clk_sel`` into that source's domain
* a two-stage ``ldm_sync`` of the other side's gate-open flag, reset to 1, so that neither gate opens until the other is seen closed
* the enable, which is high when this source is selected and the other gate is seen closed
* the gate ``ldm_clk_gate_clr``, a low-transparent latch with asynchronous clear (``sg13g2_dllrq_1``, D from the enable, GATE_N from the source clock, RESET_B from the side's reset) followed by ``sg13g2_and2_1`` of the source clock and the latch output
* a flop that reports the gate open, to the other side and as ``clk_ack``, clocked through an inverter (``ldm_clk_inv``) and a test mux (``ldm_clk_mux2``) on ``test_mode``, so that it samples on the falling edge of its source in ``full`` and ``partial`` and on the rising edge of scan_clk in ``shift``

The gate-open flag is taken on the falling edge, after the gate has closed, rather than from the enable. With the enable itself, a partial-to-full switch at phase a (the sys_clk edge a ns after the smp_clk edge that clears the smp enable) would leave a low phase of (a + 17.39) - 15.38 = a + 2.01 ns, under 4.3 ns for a below 2.3 ns. With the flag taken after the gate closes, the incoming side opens at least two of its own periods after the outgoing gate's last high phase ends, which is 17.39 ns into full and 61.5 ns into partial. Every high phase at a mux output is a whole high phase of its source, 4.35 ns for sys_clk at 50% duty cycle, which is 0.05 ns above the 4.3 ns bound of the Passaic-LDM interface specification, Clock switch. The bound therefore also rests on sys_clk's duty cycle at the pin.

The inverter and test mux put the flag's sample after the falling edge, never before it (about 0.18 ns at the slow corner before layout, where the AND's output falls after 0.10 ns). A later sample only widens the gaps above, because the other side still needs two of its own edges to see the flag. In ``shift`` the flag is an ordinary rising-edge scan register, so the scan_en and reset paths into it and its ``clk_ack`` outputs have the full 40 ns period instead of a half period.

Reset clears both latches, so both gated clocks are forced low whatever state the latches powered up in and whether or not the source runs, with sys_clk stopped high included. After reset the smp gate opens by itself once its side sees the sys gate closed, and the sys gate stays closed.

Constraints
~~~~~~~~~~~

Each mode's SDC defines ``core_clk`` as a generated clock at every mux output, with an explicit master (sys_clk in ``full``, smp_clk in ``partial``, scan_clk in ``shift``). In ``full`` and ``partial`` the unused source is stopped at its gate by disabling the clock arc of that gate's AND, with a written reason. In ``shift`` the final test mux, fixed by the case analysis on ``test_mode``, passes the trunk directly. The gate enables get no case analysis, so the setup and hold checks from the enable flops to the latches stay timed in every mode. Case analysis is used only on ``test_mode``, and on ``scan_en`` in ``full`` and ``partial``. In ``shift`` scan_en is left free, so that capture and shift are both timed at 40 ns.

The clock-domain crossings are:

* ``clk_sel`` into both domains of each mux, and each mux's gate-open flags between its two sides
* the five muxes' acknowledges and the two ``nbr_clk_ack`` bits into smp_clk
* the sys_clk detector's Gray-coded edge counter into smp_clk
* ``sw_req`` (with ``sw_target``, stable while it is high) into smp_clk, and ``sw_ack`` into core_clk
* the sequencer's ``ports_open`` into the top's core_clk
* the release of ``rst_n`` in every domain

Each has a ``set_max_delay`` of one destination period with ``-ignore_clock_latency`` and no hold check. No clock groups are used.

The detector's Gray count is bounded more tightly. Its four bits change at sys_clk rate, and a sample holds a count that existed only while the bits reach their synchronizers within one sys_clk period of each other. In ``full`` and ``partial`` these four paths therefore get a ``set_max_delay`` of 8.695 - 1.6 = 7.095 ns. The bound ignores clock latency, and 1.6 ns of it is kept for the clock arrivals at the four launching and the four capturing registers, up to the block's skew limit of 0.8 ns in each of the two trees. In ``shift`` both trunks carry scan_clk and there is no crossing.

Clock switch
------------

``ldm_clk_seq`` runs on smp_clk, the clock that never stops. It drives ``clk_sel`` to the five muxes, ``nbr_clk_sel`` to the equalizer and the Viterbi pool (the same level, 1 = sys_clk), and ``sys_clk_req``, which is low only while partial reception is in force. A switch to full-seg runs as follows:

1. The configuration decoder raises ``quiesce`` to the partitions and the top. Every ``in_ready`` and every ``vdK_valid`` falls and the partitions stop launching.
2. After the landing count, the decoder raises ``sw_req`` with ``sw_target`` high.
3. The sequencer raises ``sys_clk_req`` and waits until its detector has seen 16 consecutive sys_clk edges. The detector is a 4-bit Gray counter on sys_clk, synchronized into smp_clk, and its count restarts whenever an smp_clk cycle passes without a sys_clk edge.
4. It moves ``clk_sel`` and ``nbr_clk_sel`` to 1 and waits until all five muxes report the sys gate open and the smp gate closed, and both ``nbr_clk_ack`` bits (synchronized by ``ldm_sync``) equal ``nbr_clk_sel``.
5. It raises ``sw_ack``. The decoder, by then on sys_clk, sees it, drops ``quiesce``, returns ``par_done`` and drops ``sw_req``, and the sequencer drops ``sw_ack``.

A switch to partial reception moves ``clk_sel`` and ``nbr_clk_sel`` to 0 at once and waits for the same acknowledges. Only then does it drop ``sys_clk_req``, so sys_clk stops only after every mux and both neighbours have left it.

The ports are also closed whenever the acknowledges do not report ``clk_sel``, which matters after a reset, when the neighbours may still run from sys_clk:

* The sequencer registers the match of all twelve synchronized acknowledges as ``ports_open``, and takes a request from ``sw_req`` only while they match. No switch can then end on acknowledges left from before a reset.
* The top takes ``ports_open`` through an ``ldm_sync`` into core_clk, reset to closed, and ORs its inverse into the ``quiesce`` of the four partitions. Their ``in_ready`` and launches stay low until the neighbours report smp_clk. The allocator keeps the decoder's own ``quiesce``, because its FIFOs and port stages are empty after reset and fill only from accepted carriers.
* The acknowledge synchronizers reset to 0, which for the neighbours reads as a match with ``clk_sel`` = 0. The muxes' smp gate flags must read 1, so no match is seen before every synchronizer has sampled its pin.
* The partition's quiesce register takes the top's quiesce only at the first edge after reset, so the partition also holds its sorter for that edge.
* In test mode neither the closure nor that hold applies, so every ``in_ready`` rises at the first scan_clk edge after reset.

A reset drops ``sys_clk_req`` at once, so through a reset it is the chip's oscillator rule that keeps sys_clk running under a neighbour (Passaic-LDM integration notes, Oscillator control).

No data are lost, because all state is held while a mux output is stopped, and nothing moves across an interface while the muxes or the neighbours are on different sources.

Special cases:

* A switch to full-seg while sys_clk stays stopped waits in step 3 with quiesce held and the block on smp_clk. A reset recovers it.
* A neighbour that acknowledges late holds the switch in step 4.
* A reset in the middle of a switch returns every mux and the sequencer to smp_clk, with ``nbr_clk_sel`` and ``sys_clk_req`` low. The ports stay closed until both neighbours report smp_clk.

Resets
------

The block has one reset pin, ``rst_n``. It is asserted asynchronously in every domain and released through a two-stage ``ldm_rst_sync`` in each domain (sys_clk, smp_clk and each of the five core_clk domains). In test mode the synchronizers are bypassed. There is no way to reset one domain alone from the pins.

Because assertion is asynchronous, every register is cleared as soon as ``rst_n`` is low, whether or not its clock runs. The gate latches are cleared with them, so every core_clk is held low. The reset must last at least 4 smp_clk cycles (4 x 30.761 = 123 ns, Passaic-LDM interface specification, Reset), which is far longer than the reset net needs across the strip. sys_clk is not needed to leave reset.

After ``rst_n`` rises the domains leave reset in order:

1. The smp_clk domains (sequencer and the smp side of each mux) two smp_clk edges later. The sys_clk domains follow two sys_clk edges after the rise, or when sys_clk starts.
2. Each mux's smp side sees the sys gate closed, its enable rises and core_clk starts from smp_clk.
3. Each core_clk domain two core_clk edges later. The five core_clk domains may leave reset one cycle apart.

While a domain is in reset, no port behind it accepts or offers a transfer. The links between partition and top need no further guard against the one-cycle spread. Every valid, ready and credit signal on them resets to idle at both ends, the partition's credit count resets to match an empty FIFO, and a layer's first pair needs 121 carriers after reset.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is sized so that it reaches 52% utilization after the clock tree and repair have added 20% to the cells. Utilization counts the banks as placed area. From the first estimate of 0.351 mm2 of standard cells and three banks of 784.48 x 191.34 um (0.450 mm2):

    (0.351 x 1.2 + 0.450) / 0.52 = 1.68 mm2

We take 1,445 x 1,165 um (1.683 mm2). The height holds the stack of three banks (574 um) with the north, middle and south bands, and the width holds the 784 um banks with about 600 um beside them for the north-south traffic. The outline is corrected from the first synthesis:

======================================  =================================
first synthesis of ldm_channel          value
======================================  =================================
cells                                   26,665 (ABC buffers removed, run r07)
standard-cell area                      514,117 um2 (registers as scan flops)
outline for 52% after 20% growth        1,763.04 x 1,164.24 um core (2.05 mm2), runs r10 to r15
outline for 52% after 31% growth        1,677.12 x 1,288.98 um core (2.16 mm2), from r17
======================================  =================================

The growth of 31% is the cell area measured from synthesis to the final layout of run r15 (514,226 to 670,085 um2). From run r17 on, the height is derived from the 5:1 strip and the width from the area, as the physical notes describe; the table below is the first estimate.

Strip
~~~~~

The partitions run west to east in channel order, u_chan1 and u_chan3 mirrored (MY). Between u_chan1 and u_chan2 a centre column of 600 um holds all top logic. The pair channels u_chan0 | u_chan1 and u_chan2 | u_chan3 are 40 um wide, the limit for plain channels.

==========================  =================================
item                        x range (um)
==========================  =================================
u_chan0                     0 to 1,445
pair channel                1,445 to 1,485
u_chan1 (MY)                1,485 to 2,930
centre column               2,930 to 3,530
u_chan2                     3,530 to 4,975
pair channel                4,975 to 5,015
u_chan3 (MY)                5,015 to 6,460
==========================  =================================

* Width: 4 x 1,445 + 2 x 40 + 600 = 6,460 um.
* Height: south band 100 um, partitions 1,165 um, north band 30 um, 1,295 um in all.
* The ratio is 6,460 / 1,295 = 4.99, the 5:1 strip, and the block is 8.37 mm2.
* The top's 13,000 cells at the partition's mean cell area (21.9 um2) take 0.285 mm2, 0.342 mm2 after 20% growth, which is 49% of the 600 x 1,165 um column (59% at depth 12).

The first layouts (runs r06 and r07) keep the height and the bands but are wider, because the partition came out at about 26,700 cells against 16,000. In r07 its die is 1,773.12 x 1,179.36 um, the top's 8,654 cells at skid depth 12 take a centre column of 348.48 um, and the block's core is 7,521.12 x 1,311.66 um, a ratio of 5.7 rather than 5. A 5:1 strip at this area needs partitions of about 1,626 x 1,254 um; that change of outline is open.

The column holds the clock entry, muxes and sequencer near the north, the configuration decoder in the middle, and the skid FIFOs, allocator and port registers near the south. The column's centre (3,230 um) is the middle of the strip, and both pair channels lie 1,765 um from it.

Bands
~~~~~

The north band (30 um) holds the input port buffers and the clock trunks. The south band (100 um) carries the buses of u_chan0 and u_chan1 (and of u_chan3 and u_chan2) to the centre column. Only repeaters and port buffers are placed in it.

================================================================  =====
south band nets per partition                                     nets
================================================================  =====
streams, 3 x (8 + 2 + 1 + 1 + 1)                                  39
configuration out (cfg_data, cfg_last, cfg_valid, cfg_ready)      11
parameters back (par_data, par_last, par_valid, par_done)         11
quiesce                                                           1
scan chains in and out                                            8
total                                                             70
================================================================  =====

At its busiest point, between u_chan1 and the column, the band carries both partitions' nets and the shared rst_n, test_mode and scan_en, 2 x 70 + 3 = 143 nets. We size it for 150, which leaves room for the link formats. The band runs east-west on Metal3 and Metal5, whose horizontal tracks are 0.48 um apart, so 150 nets need 75 tracks per layer, 36 um of raw tracks. About a third of the tracks are lost to the power via stacks and the global router's adjustment (168 usable of 250 tracks in 60 um), which brings this to 36 / 0.67 = 54 um, about half the band. The other 46 um hold 12 repeater rows of 3.78 um.

Pins
~~~~

* Carrier pins of channel c lie on the north edge above partition c, with ``chC_err`` beside them.
* Clock, reset, scan, ``sys_clk_req``, ``nbr_clk_sel`` and ``nbr_clk_ack`` pins lie mid-north.
* The decoder ports lie on the south edge of the centre column.

The partition has its carrier inputs and ``err`` on its north edge, and its streams, configuration, parameters, test and reset pins on its south edge. Its clock pins, with ``clk_sel`` and ``clk_ack``, sit on the east edge near the north corner, so that after mirroring each pair of partitions takes its clocks from the top of its shared channel.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The three banks are stacked on the west side (east in the mirrored copies) and are never rotated. Bank 0 (MX) faces the north band, and banks 1 (R0) and 2 (MX) face a middle band between them. Their supply pins are upright Metal4 stripes, which only a horizontal Metal5 strap can cross. The sorter, demapper and write assembly lie in the north band, bank control and read capture at each pin edge, and the depuncturers and output registers in the south band. The banks block Metal1 to Metal4 across 784 um of the width, so the north-south traffic runs in the free part of about 600 um beside them.

Clock structure
---------------

The sys_clk and smp_clk trunks leave the clock entry mid-north as a matched pair and run along the north band to the tops of the two pair channels. The trunk is built by script as an H-tree, so the four partitions' clock pins are equidistant, and the top's own mux gets a delay-matched branch. Each mux drives its own tree, and in shift mode scan_clk uses the same trunks and trees.

The banks are clocked early by a planned offset of up to 0.8 ns, taken from the tree ahead of the register leaves. This offset is reported apart from the register skew. Functional clock gating of the datapath registers is inferred in synthesis (``sg13g2_slgcp_1``, with its scan enable pin on ``scan_en``, so that the gates open while the chains shift and keep their functional enables in capture), and the clock muxes hold the only clock gates in the RTL.

=======================================  ==================
insertion, slow corner (estimate)        ns
=======================================  ==================
clock entry and test mux                 0.3
trunk                                    0.8
partition pin to mux                     0.3
mux                                      0.6
tree                                     1.3
total                                    3.3
=======================================  ==================

The estimate of 3.3 ns leaves 1.8 ns against the 5.1 ns limit. The two modes take the same trunks and differ only in the entry mux input and the gate cells of each mux, so they should lie well within 0.4 ns of each other. Skew is held to 0.6 ns inside a partition and 0.8 ns across the block.

Power
-----

* Partitions: Metal1 rails, horizontal Metal5 straps (crossing the banks' Metal4 supply stripes in a macro grid) and TopMetal1 straps, with the supply pins on TopMetal1.
* Top: the same grid in the centre column and the bands, and TopMetal2 straps over the whole block that reach the partitions' TopMetal1 pins.
* No TopMetal2 line wider than 5 um runs beside another for more than 50 um closer than 5 um (the kit's TM2.bR), straps and rings included.
* Signals route on Metal1 to Metal5 at both levels.

The static IR drop is held within 3% per rail. The drops of the two levels add, since a cell in a partition sees the top's drop down to the partition's pins plus the partition's own. We share the limit as 2% inside the partition and 1% at the top. The larger share goes to the partition, whose grid has to reach around the banks on thinner metal.

Budgets
-------

**Cells.** The first plan was 16,000 per partition and 13,000 at the top, 4 x 16,000 + 13,000 = 77,000. The partition synthesizes to 26,604 logic cells (see Cell count), so the plan is now 4 x 26,600 + 13,000 = 119,400, about 115,000 with the top at its synthesized 8,651. The locked ceilings stay at twice the first plan.

**SRAM read.** Clock to A_DOUT is 6.4 to 6.6 ns at the slow corner, 6.6 x 1.05 = 6.93 ns with the 5% derate, against 8.695 - 0.261 = 8.434 ns after setup uncertainty. This leaves 1.5 ns for the capture register at the pins, plus the banks' early clock.

**SRAM hold.** At the slow corner the banks need 0.96 to 1.05 ns of hold on A_DIN and A_BM and 0.76 to 0.85 ns on A_ADDR. A launching flop gives about 0.35 ns (clock to Q), so with 0.05 ns of hold uncertainty the worst input is 1.05 + 0.05 - 0.35 = 0.75 ns short. The banks' early clock of up to 0.8 ns covers it, and hold buffers cover the rest. We budget up to 800 delay cells per partition for the 411 bank inputs (3 x (64 + 64 + 9)). The early clock costs the write and control paths into the banks up to 0.8 ns of their 8.434 ns.

**Long haul.** u_chan0 and u_chan3 lie about 2.1 mm from the centre column, about 1 ns buffered on Metal3 to Metal5, within the one cycle each link gets.

**Ports.** In ``full`` and ``partial`` every input takes 40% of its clock's period and every output 45%, and in ``shift`` every port 20 ns, all from the mean core_clk arrival at the port registers. Drivers are ``sg13g2_buf_4`` (clocks ``sg13g2_buf_8``) and loads 20 fF. In ``full`` this leaves 8.434 - 3.478 = 4.96 ns from an input pin to its register, which for ``vdK_ready`` ends at the port stage's count and pointer, and 8.434 - 3.913 = 4.52 ns from a port register through the stage's output mux to its output pin.

**Electrical limits.** Every net is held to 0.3 pF, the limit of the kit's unit-drive cells, in every mode and at every corner. The kit's transition limit of 2.5 ns is where its delay tables end, and it lets a unit cell drive a long net unrepaired (an o21ai_1 at 1.70 ns into 113 fF on the worst setup path of run r19). We hold data nets to 1.5 ns. The repair before routing works to 80% of that, 1.2 ns, and routing raised the load of nine in ten nets over 150 fF by at most 1.3 times over the global-route estimate in r19, so a net repaired to 1.2 ns lands near 1.5 ns. The clock tree is held to 1.0 ns. A slow clock edge moves the registers behind it with the corner and the load, and so adds to skew, while the tree's own buffers stayed under 0.3 ns at the slow corner in r19. The limit is set by the long nets ahead of the clock muxes and the banks: the top's test mux input read 0.858 ns in r19, and bank 0's clock buffer 0.553 ns on the 359 fF net of clkbuf_leaf_0. OpenSTA's slew check does not apply a clock-path limit, so sign-off holds clock pins to 1.5 ns only, and the clock report measures every pin of the tree against 1.0 ns in every mode at both corners (make clock-report).

**Clock.** See Clock structure: 3.3 ns estimated against 5.1 ns.

**IR drop.** 2% in the partition and 1% at the top, 3% in all.

Cell count
----------

The partition synthesizes to 26,604 logic cells against the 16,000 of the first plan. The count below comes from
the synthesized netlist of run r15, which was made in run r13 at commit 62506e8 with the RTL frozen at 7f26c7b.
Synthesis keeps each module of more than 2,000 cells as its own (SYNTH_HIERARCHICAL, SYNTH_MINIMUM_KEEP_SIZE), so
the sorter, the clock mux, the reset synchronizers and the layer store's own glue are merged into the partition's
top module. Logic cells leave out ABC's buffers, which the floorplan removes, and the 16 tie cells and the three
banks, as signoff's size check does.

=====================================  ==============================  =======  ===========  ======  =====  ======
unit                                   modules                         cells    ABC buffers  logic   flops  gates
=====================================  ==============================  =======  ===========  ======  =====  ======
input register, sorter, clock mux      ldm_channel (own cells)         784      17           765     250    13
soft demapper                          ldm_demapper                    4,143    184          3,958   138    3
soft-bit buffer                        ldm_softbuf, 3 ldm_sram_512x64  10,039   623          9,405   2,856  48
rate-matching scheduler                ldm_scheduler, ldm_region       8,918    811          8,105   1,113  108
depuncturers                           3 ldm_depuncture                4,601    227          4,371   708    21
partition                                                              28,485   1,862        26,604  5,065  193
=====================================  ==============================  =======  ===========  ======  =====  ======

Cells counts every instance, ties and banks included. Flops are flip-flops, gates the inferred clock gates, and the
two latches of the clock mux come on top (5,067 registers in all). The buffer and the scheduler hold two thirds of
the logic. The buffer's 18 read words of 64 bits (1,152 flip-flops) and its write assembly (1,092) are the staging
that counts toward capacity (design review R2), and each depuncturer keeps a 121-bit window of carriers and
four 14-bit sof positions. None of this was in the first estimate, which counted the datapath alone.

After the tree, repair and the hold ECO the final layout of run r15 holds 35,792 cells per partition and 12,820
at the top (signoff, r15). The partition's outline was sized from the synthesized count (see Partition outline),
which is why the strip is 5.7:1 rather than 5:1.

Verification
------------

A Python reference model takes the testbench's carrier streams and gives the expected pairs of every stream. The self-checking top-level testbench runs:

* the workload, three full-seg mode 3 symbols on each channel, with gaps long enough for the layers to drain, every decoder ready, the four B streams on a decoder each and the four A streams sharing two. It prints ``FIGURE symbol_cycles N``, the input cycles of the middle symbol on the slowest channel, and gives the activity for power.
* partial reception, three symbols of the centre segment on each channel from reset, at one carrier per smp_clk cycle with sys_clk stopped once ``sys_clk_req`` is low. It is run for the power in ``partial`` only, and is not one of the bench's sign-off runs.
* the extreme single-layer set on every layer of every channel, two symbols each, which fails on any ``in_ready`` stall inside a symbol.
* reconfiguration, clock switch, reset and traffic runs, a capture-mode run at ``scan_clk`` (resets that land on credit pulses, then skid FIFOs filled to their depth, then a switch to full-seg and back, which the scan clock on both trunks lets complete), and the skid run at depth 12 and, as a second bench, at depth 4 (``LDM_SKID_DEPTH``) with u_chan0 at full rate.
* the swaps run: a carrier on every 16QAM and 64QAM constellation point at several CSI values and scales, whose expected soft bits the case generator checks against the sign of the Gray mapping before it writes them, then parameter-set swaps that flush layers of 89 and 90 carriers at 16QAM 1/2, and a sweep of flushes at, one past and two past each lane's first word boundary for every modulation and rate, with all three layers flushing together.
* the reconfiguration run also holds another channel's packet open for thousands of cycles while a channel sends a whole packet and its carriers, which must enter within their beat count plus 64 cycles, and the reset runs keep both neighbours on their source through each reset and let them follow ``nbr_clk_sel`` 1 to 3 us late.

``make stall-78`` runs the same testbench outside sign-off on every two- and three-layer split at 64QAM 7/8 and prints each split's stall at ``chC_in_ready`` (see Capacity of multi-layer sets).

The layer store also has a unit bench (tests/layer_store), whose two- and three-layer 64QAM 7/8 runs fail and are listed as open.

The project's own scripts measure insertion, skew and the mode difference, the banks' clock offset, flat timing across the hierarchy, the mux-output phases over 200 random-phase switches each way, the scan shift through all 18 chains, four-state control outputs after reset, the reset run judged from the power-up reset's release with the simulator's edges from X, the reset-free geometry step proved harmless, utilization and channel widths, TM2.bR spacing, and latency. The runs that check each review finding are listed in the Passaic-LDM design review.
