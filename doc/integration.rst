Passaic-LDM integration notes
=============================

Passaic-LDM is a hard block of about 6,460 x 1,295 um (estimate until the first synthesis corrects the outline) that sits in the strip between the FFT and equalizer block and the Viterbi decoder pool. Its ports and their behaviour are given in the Passaic-LDM interface specification, and its design in the Passaic-LDM design specification.

What the block needs from the chip
----------------------------------

**Clocks.**

* ``sys_clk``, 115 MHz (8.695 ns), from the system oscillator. It may stop, at either level, only while ``sys_clk_req`` is low.
* ``smp_clk``, 32.508 MHz (30.761 ns), asynchronous to sys_clk. It must run whenever the block is powered, through reset included, because the clock sequencer and the reset release run on it.
* ``scan_clk``, 25 MHz (40 ns), used only with ``test_mode`` high.

The constraints assume a 50% duty cycle on every clock pin. The block's clock muxes pass whole source phases, so a sys_clk high phase shorter than 4.3 ns (a duty cycle under 49.5%) would appear unchanged at core_clk.

**Oscillator control.** ``sys_clk_req`` (smp_clk domain) is high whenever the block needs sys_clk. After reset it is low and the block runs in partial reception. When it rises, the chip must start sys_clk. The block waits for 16 consecutive sys_clk edges before it switches and has no time-out, so a sys_clk that never starts leaves the block waiting on smp_clk until reset. After it falls, the chip may stop the oscillator.

**Neighbours' switch handshake.** The equalizer and the Viterbi pool must run from the source named by ``nbr_clk_sel`` (smp_clk domain, 1 = sys_clk). Each reports the source it runs from on its bit of ``nbr_clk_ack`` (bit 0 equalizer, bit 1 Viterbi pool, 1 = sys_clk), which the block synchronizes. A neighbour must not leave its current source before ``nbr_clk_sel`` moves and must report the new source only once it runs from it. The block finishes a switch only when both bits match ``nbr_clk_sel``, so a neighbour that never answers holds the block in the switch with every port idle. The rules are in the Passaic-LDM interface specification, Clock switch.

**Reset.** ``rst_n`` is active low and may be asserted asynchronously. It must stay low for at least 4 smp_clk cycles (123 ns). sys_clk is not needed for reset or for leaving it. The block releases each of its clock domains through its own synchronizer, so the chip may release ``rst_n`` at any time.

**Test.** ``test_mode`` and ``scan_en`` must be low in normal operation. With ``test_mode`` high, scan_clk clocks every register and the reset synchronizers are bypassed, so ``rst_n`` acts directly and must be held high during shift. ``scan_en`` high shifts the 18 chains (chains 0 to 15 in the partitions, four each, and chains 16 and 17 in the top).

**Supply.** The block's supply pins are VDD and VSS on its TopMetal2 straps. The block keeps its static IR drop within 3% from those straps (2% inside each partition and 1% at the top). The chip grid's own drop to the straps is outside this budget.

**Clock latency.** The ports are timed from the mean core_clk arrival at the port registers. The insertion delay from the clock pins is at most 5.1 ns in ``full`` and ``partial``, with the two modes within 0.4 ns, and the neighbours' budgets must assume that latency.

===================================  ========  ==================================================
insertion delay, slow corner         estimate  measured on the final layout (r11)
===================================  ========  ==================================================
full                                 3.3 ns    4.049 ns to the latest register
partial                              3.3 ns    4.042 ns to the latest register
===================================  ========  ==================================================

The figures come from the flat clock report on both levels' final netlists and extractions, from the block's
clock pins to every register clock pin. At the fast corner the latest register is at 1.94 ns. The estimate
left out the partition's clock gates and the length of the trunk along the 7.5 mm strip.

Pins
----

All pins lie on the two long edges.

=========================================================================  =====  ==============================================
pins                                                                       edge   position
=========================================================================  =====  ==============================================
``chC_in_*``, ``chC_in_ready``, ``chC_err``                                north  above partition c, channels 0 to 3 west to east
``sys_clk``, ``smp_clk``, ``scan_clk``, ``rst_n``                          north  middle
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``                      north  middle
``sys_clk_req``, ``nbr_clk_sel``, ``nbr_clk_ack``                          north  middle
``vdK_*``                                                                  south  centre column
=========================================================================  =====  ==============================================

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

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/handoff/``.

====================  ==============================================================
view                  contents
====================  ==============================================================
GDS                   the block, and the channel partition
LEF                   the block's abstract, pins and blockages
Liberty               the block's timing model, one file per sign-off corner (slow and fast)
netlist               the final Verilog netlist
SPEF                  parasitics of the final layout, one file per extraction corner
SDC                   one file per mode: full, partial, shift
====================  ==============================================================
