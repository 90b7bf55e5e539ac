Passaic-LDM integration notes
=============================

Passaic-LDM is a hard block of 7,210.56 x 1,455.30 um that sits in the strip between the FFT and equalizer block and the Viterbi decoder pool. Its ports and their behaviour are given in the Passaic-LDM interface specification, and its design in the Passaic-LDM design specification.

What the block needs from the chip
----------------------------------

**Clocks.**

* ``sys_clk``, 115 MHz (8.695 ns), from the system oscillator. It may stop, at either level, only as Oscillator control below allows.
* ``smp_clk``, 32.508 MHz (30.761 ns), asynchronous to sys_clk. It must run whenever the block is powered, through reset included, because the clock sequencer and the reset release run on it.
* ``scan_clk``, 25 MHz (40 ns), used only with ``test_mode`` high.

The constraints assume a 50% duty cycle on every clock pin. The block's clock muxes pass whole source phases, so a sys_clk high phase shorter than 4.3 ns (a duty cycle under 49.5%) would appear unchanged at core_clk.

**Oscillator control.** ``sys_clk_req`` (smp_clk domain) is high whenever the block needs sys_clk. After reset it is low and the block runs in partial reception. When it rises, the chip must start sys_clk. The block waits for 16 consecutive sys_clk edges before it switches and has no time-out, so a sys_clk that never starts leaves the block waiting on smp_clk until reset.

The chip may stop the oscillator only while ``sys_clk_req`` is low and both bits of ``nbr_clk_ack`` are 0. ``sys_clk_req`` alone is not enough, because a reset drops it at once while a neighbour may still run from sys_clk, and that neighbour's own glitch-free mux needs sys_clk edges to leave it. After a switch to partial reception both conditions hold together.

**Neighbours' switch handshake.** The equalizer and the Viterbi pool switch with the block, through ``nbr_clk_sel`` and ``nbr_clk_ack`` (see Clock switch as the neighbours see it).

**Reset.** ``rst_n`` is active low and may be asserted asynchronously. It must stay low for at least 4 smp_clk cycles (123 ns), which clears the two-stage synchronizers of every domain. sys_clk is not needed for reset or for leaving it: the block always leaves reset in partial reception on smp_clk, with ``sys_clk_req`` and ``nbr_clk_sel`` low, so a reset with sys_clk stopped recovers the block, a switch to full-seg that waits for a sys_clk that never starts included. The block releases each of its clock domains through its own synchronizer, so the chip may release ``rst_n`` at any time.

The neighbours need not be reset with the block. After the release every ``chC_in_ready`` and ``vdK_valid`` stays low until both bits of ``nbr_clk_ack`` report smp_clk, however late a neighbour follows ``nbr_clk_sel`` back, since the block has no time-out for it. A neighbour that still runs from sys_clk needs sys_clk to leave it (see Oscillator control). If sys_clk has stopped under such a neighbour, the ports open only once that neighbour reports smp_clk by other means, for example after its own reset. The timing of the acknowledges around a reset is given in the interface specification, Reset.

**Test.** ``test_mode`` and ``scan_en`` must be low in normal operation, where the functional constraints hold them at 0. With ``test_mode`` high, scan_clk clocks every register and the reset synchronizers are bypassed, so ``rst_n`` acts directly and must be held high during shift. See Scan below.

**Supply.** The block's supply pins are VDD and VSS on its TopMetal2 straps, 4 um wide at a 50 um pitch, running east-west over the whole block. Below them the top has TopMetal1 straps (4 um, 60 um pitch) and Metal1 rails, and each partition has its own TopMetal1 straps, which are its supply pins, with Metal5 straps over the banks. Signals route on Metal1 to Metal5 only, and TopMetal1 and TopMetal2 carry the grid. The block keeps its static IR drop within 3% per rail from its TopMetal2 straps (2% inside each partition and 1% at the top). The chip grid's own drop to the straps is outside this budget.

==================================  ========  ===================================================================
static IR drop, workload, typical   budget    measured (signoff, run r24)
==================================  ========  ===================================================================
partition                           2%        0.045%, supplies ideal at its TopMetal1 pins
top                                 1%        0.050%, fed over every TopMetal2 strap
==================================  ========  ===================================================================

The top's figure assumes a feed on every strap. A chip grid that reaches the straps at fewer points must be
checked with its real feed points.

**Clock latency.** The ports are timed from the mean core_clk arrival at the port registers. The insertion delay from the clock pins is at most 5.1 ns in ``full`` and ``partial``, with the two modes within 0.4 ns, and the neighbours' budgets must assume that latency. The figures below are those of run r24 (``make clock-report`` on both levels' final netlists and extractions, nominal RC, no derates), from the block's clock pin to every register clock pin. Insertion, the skew inside a partition (0.521 ns at slow) and the skew across the block are met.

=========  ======================  ======================  ========================  ==========================
mode       slow, earliest-latest   fast, earliest-latest   slow, skew across block   slow, mean of the top
=========  ======================  ======================  ========================  ==========================
full       3.421 to 4.046 ns       1.462 to 1.877 ns       0.626 ns (limit 0.8)      3.630 ns
partial    3.392 to 4.051 ns       1.450 to 1.889 ns       0.659 ns (limit 0.8)      3.601 ns
shift      3.371 to 3.920 ns       1.469 to 1.835 ns       0.549 ns                  3.583 ns
=========  ======================  ======================  ========================  ==========================

``full`` and ``partial`` differ by 0.005 ns at the latest register. The partitions' registers arrive 3.77 ns
(slow) on average and the top's 3.63 ns, although the top's tree balances its registers to the mean register
arrival that the partition's view writer measures. The port registers of the carrier inputs (in the partitions)
and of the decoder ports (in the top) thus differ by about 0.14 ns.

Pins
----

All pins lie on the two long edges. Budgets are the part of the period that the chip may use outside the block:
up to an input pin, or after an output pin, counted from the mean core_clk arrival at the port registers.
Drivers are taken as sg13g2_buf_4 (clocks sg13g2_buf_8) and loads as 20 fF.

======================================  ===  =====  =================  ============  ============  =====
pins                                    dir  edge   position           full          partial       shift
======================================  ===  =====  =================  ============  ============  =====
``chC_in_i/q/csi/seg/sof/cfg/valid``    in   north  above partition c  3.478 ns      12.304 ns     20 ns
``chC_in_ready``, ``chC_err``           out  north  above partition c  3.913 ns      13.842 ns     20 ns
``vdK_ready``                           in   south  centre column      3.478 ns      12.304 ns     20 ns
``vdK_data/erase/stream/sof/valid``     out  south  centre column      3.913 ns      13.842 ns     20 ns
``sys_clk``, ``smp_clk``, ``scan_clk``  in   north  middle             clock         clock         clock
``rst_n``                               in   north  middle             asynchronous  asynchronous  20 ns
``test_mode``, ``scan_en``              in   north  middle             held at 0     held at 0     20 ns
``scan_in``                             in   north  middle             3.478 ns      12.304 ns     20 ns
``scan_out``                            out  north  middle             3.913 ns      13.842 ns     20 ns
``sys_clk_req``, ``nbr_clk_sel``        out  north  middle             13.842 ns     13.842 ns     20 ns
``nbr_clk_ack``                         in   north  middle             asynchronous  asynchronous  20 ns
======================================  ===  =====  =================  ============  ============  =====

The periods are 8.695 ns in ``full``, 30.761 ns in ``partial`` and 40 ns in ``shift``. ``sys_clk_req`` and
``nbr_clk_sel`` leave from smp_clk registers, so their budget is 45% of the smp_clk period in both modes, and
logic on another clock must take them as asynchronous levels.

Constraints
-----------

The block is timed in three modes on one layout. Each mode has its own SDC.

=========  =============  ==========  ========  ==========================================================
mode       core_clk from  test_mode   scan_en   ports
=========  =============  ==========  ========  ==========================================================
full       sys_clk        0           0         inputs 40% and outputs 45% of 8.695 ns
partial    smp_clk        0           0         inputs 40% and outputs 45% of 30.761 ns
shift      scan_clk       1           free      every port 20 ns of 40 ns
=========  =============  ==========  ========  ==========================================================

The input figure is the part of the period that the chip may use up to the block's input pin, and the output figure the part left to the chip after the block's output pin. Every mode defines ``core_clk`` as a generated clock at each of the block's five mux outputs. Every timing exception has its reason written in the SDC. The main ones are the cut of the unused source at its clock gate and the bounds on the block's clock-domain crossings. ``sys_clk_req`` and ``nbr_clk_sel`` leave from smp_clk registers and must be taken as asynchronous levels by any logic on another clock. ``nbr_clk_ack`` is an asynchronous input.

Clock switch as the neighbours see it
-------------------------------------

The sequencer runs on smp_clk. A rate-mode packet starts a switch, and the steps and their order are given in
the Passaic-LDM interface specification, Clock switch. What the neighbours see and must do:

=================  ===========================================================================================
signal             behaviour and duty
=================  ===========================================================================================
``sys_clk_req``    rises at the start of a switch to full-seg. The chip must start sys_clk. The block moves
                   only after it has seen 16 consecutive sys_clk edges, and has no time-out. It falls after
                   a switch to partial has finished, after which sys_clk may stop.
``nbr_clk_sel``    moves to the new source (1 = sys_clk) once every port of the block is idle. Each neighbour
                   must then move its own clock to that source, glitch-free, and must not move before it.
``nbr_clk_ack``    bit 0 equalizer, bit 1 decoder pool. Each neighbour reports the source it runs from, and
                   changes its bit only once it runs from the new source. The block finishes the switch when
                   both bits and its five muxes match ``nbr_clk_sel``. A bit that never follows holds the block
                   in the switch with every port idle until reset.
=================  ===========================================================================================

During the switch every ``chC_in_ready`` and ``vdK_valid`` is low, and a pair offered at its start is withdrawn
and offered again afterwards. The neighbours need not stop their own traffic, since none is accepted.

Scan
----

Scan test uses ``scan_clk`` at 25 MHz (40 ns), with ``test_mode`` high throughout and ``rst_n`` held high during shift.
The entry muxes put scan_clk on both clock trunks, and every clock mux passes it.

1. Shift: ``scan_en`` high. Each scan_clk edge moves every chain by one bit, from ``scan_in[i]`` to
   ``scan_out[i]``.
2. Capture: ``scan_en`` low for one or more scan_clk edges. The block runs its function as in partial
   reception, at scan_clk. The clock gates keep their functional enables.
3. Unload while the next pattern shifts in.

A falling-edge register between two rising-edge ones shifts as a shadow of the register before it, so the shift
depth of a chain is its count of rising-edge registers. The lengths below are those of run r24's final netlists,
as ``make scan-shift-block`` flushed them. The clock mux's gate-open flags shift on the rising edge in scan test,
so every register of a chain counts.

=========================================  ===========  =============================================
chains                                     shift depth  registers
=========================================  ===========  =============================================
4c (first of partition c)                  1,302        1,302, with the clock mux's two flags
4c + 1 to 4c + 3                           1,287        1,287
16                                         1,394        1,394, with the top mux's two flags
17                                         1,324        1,324
=========================================  ===========  =============================================

A full load takes 1,394 scan_clk cycles, 55.8 us. Shift mode meets setup and hold in sign-off at both levels and in flat timing.

Status
------

Release 1.2 is the layout of run r24. Sign-off passes at both levels (``SIGNOFF PASS``), in run r24's
``make signoff`` and in ``signoff run --release`` on its layouts, and run r24 gives:

==========================================  ====================  ===========================================
item                                        limit                 run r24
==========================================  ====================  ===========================================
setup, full, slow                           0                     +0.041 ns partition, +0.151 ns top
setup, partial and shift                    0                     met at both levels
hold, every mode and corner                 0                     met (+0.080 ns partition, +0.081 ns top),
                                                                  flat timing meets setup and hold
clock insertion, full and partial           5.1 ns, 0.4 apart     4.046 and 4.051 ns, met
register skew in a partition, across block  0.6 ns, 0.8 ns        0.521 and 0.659 ns, met
partition port skew in shift                1.2 ns                met in sign-off
bank clock offset                           0 to 0.8 ns early     0.587 to 0.676 ns (slow), 0.150 to
                                                                  0.280 ns (fast), met
capacitance, transition, fanout             300 fF, 1.5 ns, 8     no pin over at either level, clock tree
                                            (clock tree 1.0 ns)   0.543 ns, met
static IR drop                              3% per rail           0.045% and 0.050%, met
mux output phases                           4.3 ns                4.347 ns shortest, met
four-state reset                                                  passes on the final netlist
DRC and LVS                                 clean                 pass at both levels, the banks' seam has no
                                                                  M2.b marker
utilization, strip ratio                    52%, 5:1              50.7% partition, 5.0000:1, met
die area goals                              2.24 and 10.6 mm2     2.227 and 10.494 mm2, met
mutants                                     85%                   90.0% partition, 96.7% top, met
==========================================  ====================  ===========================================

The project's own open items (the layer store's stall on multi-layer sets at 64QAM 7/8 among them) stand in
``signoff/pending`` with their figures.

Power
-----

Power comes from signoff's power check on the final netlist, with its extracted parasitics, at the typical corner.
In ``full`` the activity is that of the testbench's workload run (three full-seg mode 3 symbols on each channel).
In ``partial`` it is that of the partial-reception run: from reset, three symbols of the centre segment on each
channel at one carrier per smp_clk cycle, with the reset parameter set and decoder table, and sys_clk stopped
once ``sys_clk_req`` is low. The per-pin activity comes from a zero-delay simulation, so glitches are left out.
The top counts each partition with the partition's own figure in the same mode.

==============================  =========  =========  ==================================================
level                           full       partial    source
==============================  =========  =========  ==================================================
partition                       14.50 mW   3.84 mW    signoff, r24; partial by ``make power-partial``
of which clock                  7.72 mW    2.09 mW
block                           72.24 mW   19.15 mW   signoff, r24; partial by ``make power-partial``
of which the top's own clock    7.42 mW    2.13 mW
==============================  =========  =========  ==================================================

Both runs send one carrier per core_clk cycle through each symbol, the block's full input rate. A broadcast
delivers its carriers more slowly, so its power lies below these figures, by less in ``partial``, where the
clock tree takes more than half of the partition's figure.

Hand-off views
--------------

``make views`` builds the views from the final layout of each level (flow variant ``eco``) into
``build/views/``, after the ECO stage. ``make signoff`` builds them first. Each view has a target of its own.

========================================  ==================  ===========================================================
file                                      target              contents
========================================  ==================  ===========================================================
passaic_ldm.gds, ldm_channel.gds          make views-gds      the block with its partitions and banks merged, and the
                                                              partition with its banks; each is checked for those cells
passaic_ldm.lef, ldm_channel.lef          make views-lef      abstract of each level, pins and blockages
LEVEL_slow.lib, _typ.lib, _fast.lib       make views-liberty  timing model of each level, one session per corner, with
                                                              arcs against both sys_clk and smp_clk
LEVEL.v, LEVEL_physical.v                 make views-netlist  final netlist, without and with fill, decap and antenna
                                                              cells and supply pins
LEVEL_max.spef, _nominal.spef, _min.spef  make views-spef     extraction with the kit's rules; max and min scale the
                                                              capacitance by 1.12 and 0.88
LEVEL_full.sdc, _partial.sdc, _shift.sdc  make views-sdc      the committed mode SDCs, with the register of each port
                                                              budget written in (chosen on the layout at the slow corner)
========================================  ==================  ===========================================================

The block's timing model is written with both source clocks reaching the registers, so the chip's SDC picks the
arcs of its mode. The slow model reads the max extraction, the typical the nominal and the fast the min.
``make views-bad`` shows the GDS check failing on a block streamed with an empty partition and no banks.
