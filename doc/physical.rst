Passaic-LDM physical flow and constraints
=========================================

Floorplan sizes
---------------

The block is a 5:1 strip of core width over core height. Its width is four partition dies, two pair channels
of 40 um and the centre column, and its height the partition die and the two bands, in whole rows of 3.78 um.
The partition's height is therefore chosen for the strip, and its width for the area.

The partition's core holds the cells, with every register counted at its scan twin's area and ABC's buffers
left out, grown by the tree, repair and ECO, plus the three banks, at 52% utilization:

    core area = (cell area x 1.29 + 450,307 um2) / 0.52

The growth is measured: run r18's final layout holds 709,683 um2 of cells against 535,694 um2 at its floorplan
(1.325). Of that, 98,839 um2 is clock tree, 83,038 um2 of it the builder's buf_16 buffers, 1,476 of them in the
small gated trees (``make cell-area``). The gated trees are now built again with a buf_4 at each leaf (see Clock
trees), which saves about 31,000 um2, so the growth comes to 1.267, and 1.29 leaves 2%. Counted in cells the
growth is only 37% (38,393 against 28,112), since the added buffers and delay cells are small, so the area ratio
is the one that sizes the core.

The PRE_FLOORPLAN hook then takes the first height in whole rows at which the block is no wider than 5:1. For
that it estimates the centre column from the top's cells at run r15's floorplan (198,020 um2), grown by 1.27
(251,637 um2 in the column of r15's final layout) at 52% over the block's height. The width is the core area
over that height, rounded up to the 0.48 um site. The die adds 4.80 um in x and 7.56 um in y on each side.
Both hooks print their figures into the floorplan log ("Partition: ..." and "Top: ...").

The top's hook sizes the strip from the top's own cells. The centre column must hold them, grown by 1.27, at
52% over the full height H, so with the partitions' width P (four dies and two channels) the strip asks for

    5 H = P + (cell area x 1.27 / 0.52) / H

whose positive root, rounded up to whole rows, is the core height, unless the bands' needs beside the
partition die ask for more. The width is five times the height, rounded up to the site, and the column is what
the partitions and channels leave of it. The north band keeps its need, BAND_NORTH (30.24 um: the sys_clk and
smp_clk trunks on its second and fifth rows and the input port buffers), and the south band takes the rest. The
south band's need is the bus it carries beside the centre column: both partitions' south-edge pins (2 x 73
nets) on the horizontal tracks of Metal3 and Metal5 (0.42 um apart, adjustments 0.5 and 0.15 at global
routing), 3.21 tracks per um, so 45.5 um, or 49.14 um in whole rows. The repeaters sit in the rows under those
wires (run r18: 54,354 um2 of cells in its south band, under 8% of it).

In run r18 the block was 151.20 um taller than the partition die: the south band of 102.06 um and the north band
of 30.24 um, both fixed, one row of 3.78 um that the north band took because the column came out short, and the
die margins (2 x 7.56 um). With the bands sized from need the top's cells bind instead: the same partition gives
a root of 1,453.4 um, 385 rows (1,455.30 um), so the block keeps r18's size, with a south band of 105.84 um
against 49.14 um needed. scripts/check_floorplan holds the top's core to the ratio within one site of width
(0.48 um, 0.0003 in the ratio), the only rounding that the grid allows, and the column to 52%.

A partition die at its goal sets the block. Kept at r18's height (1,319.22 um), it is 1,697.76 um wide, and the
root is 1,445.00 um, 383 rows (1,447.74 um). The block is then 7,248.48 x 1,462.86 um, 10,603,511 um2, still
3,511 um2 over its goal, because the partition's height followed the old south band of 102.06 um. The
partition's floorplan now reads a south band of 68.04 um (BAND_SOUTH, 18 rows, the 13 rows of need and 5 spare),
so its die comes out taller and narrower for the same area. With the growth of 1.29 and r18's floorplan
estimate, the hooks' arithmetic gives a partition die of 1,673.76 x 1,334.34 um (2,233,365 um2) and a block of about
10,330,000 um2. These figures take the top's cells of run r18 (209,422 um2).

Run r17 (a floorplan trial) gave the first sizes, from the netlist of run r15. Run r18 built them from the RTL
after the changes of 29894ea and afbec01, which added 1,482 cells to the partition.

==========  ===========  ==========================  ==========================  ==========================
level       run          core (um)                   die (um)                    die area, goal (um2)
==========  ===========  ==========================  ==========================  ==========================
partition   r17          1,677.12 x 1,288.98         1,686.72 x 1,304.10         2,199,652 of 2,240,000
partition   r18          1,699.20 x 1,304.10         1,708.80 x 1,319.22         2,254,283 of 2,240,000
block       r17          7,182.24 x 1,436.40         7,191.84 x 1,451.52         10,439,100 of 10,600,000
block       r18          7,276.80 x 1,455.30         7,286.40 x 1,470.42         10,714,068 of 10,600,000
partition   r19          1,668.00 x 1,315.44         1,677.60 x 1,330.56         2,232,147 of 2,240,000
block       r19          7,163.52 x 1,432.62         7,173.12 x 1,447.74         10,384,813 of 10,600,000
partition   r24          1,664.16 x 1,315.44         1,673.76 x 1,330.56         2,227,038 of 2,240,000
block       r24          7,200.96 x 1,440.18         7,210.56 x 1,455.30         10,493,528 of 10,600,000
==========  ===========  ==========================  ==========================  ==========================

- r17: the partition's core is 2,161,774 um2 for 2,161,430 needed, and holds 35,008 cells at 51.5% after
  global routing, which left no overflow. The centre column is 355.36 um wide against 336.69 um needed.
- r18: the partition's final layout holds 38,393 cells at 52.3% of its core, the tree, repairs and both ECO
  passes included (growth 1.32 over the floorplan's 535,694 um2, against the 1.31 allowed). The centre
  column is 361.60 um wide against 351.45 um needed and uses 51.2%. Both die-area goals are missed (open in
  the pending list). A partition die at the goal has a core of about 2,202,000 um2, which holds 1,145,000 um2
  at 52%, so the final cells (709,683 um2) must shrink by about 15,000 um2 (2%) to meet both the goal and
  the utilization.
- r19: the partition's final layout holds 38,994 cells, 672,001 um2 (growth 1.256 over the floorplan's
  535,230 um2, against the 1.29 allowed), at 51.1% of its core. The gated trees' buf_4 leaves took the clock
  tree from 98,839 to 68,526 um2. The centre column is 373 um wide and uses 49.8%. Both die-area goals are met.
- r24: the partition's final layout holds 38,006 cells, 658,598 um2, at 50.7% of its core. The top's
  configuration decoder now collects each channel's packet (476 more flip-flops), so the top synthesizes to
  11,444 cells. The hook widened the centre column to 425.92 um (418.38 um needed), which uses 51.9%, and the
  strip to 5.0000:1. Both die-area goals are met.

Bank stack
----------

The three banks (784.48 x 191.34 um) stand on the west edge of the partition's core. Bank 0 (MX) faces the
north band, and banks 1 (R0) and 2 (MX) face each other across the middle band. The height beside the banks
is shared between the bands in whole rows as in run r15: 34% north, 29% middle and the rest south.

Banks 0 and 1 meet at their top edges, where each bank's own Metal2 stands 0.025 um inside its outline.
Abutted they left 0.05 um of Metal2 space, against 0.21 um for M2.b and up to 0.60 um for M2.f. That gave 5,160
M2.b markers in a flat DRC of the top (run r11, about 1,290 per partition), which sign-off does not see
because it reads the banks as black boxes. One row (3.78 um) is left between them. It also lies inside the
banks' 6 um row halo, so no cell is placed in it.

======================  ==============  ============================================================
band                    height (um)     holds
======================  ==============  ============================================================
north band              241.92          sorter, demapper and write assembly, at bank 0's pins
bank 0, seam, bank 1    386.46          one row between the banks
middle band             207.90          bank control and read capture of banks 1 and 2
bank 2                  191.34
south band              261.36          depuncturers and output registers
======================  ==============  ============================================================

The south band west of the banks' east end faces no bank, and its cells reach the middle band only around
that end, since Metal2 to Metal4 are blocked over the banks. With the registered word selects the placer put
registers of the middle band's logic there, and the first global route of trials t1 and t2 stopped with
GRT-0116. On t1's tree 30 rounds left 2,415 overflow and 100 rounds 2,028, most of it in GCells over the banks
with no capacity, on 71 nets between the bands (r19's tree: none). A placement
blockage therefore keeps the south band clear from the core's west edge to three quarters of the bank width
(588 um). The same trial with the blockage (t3) routed globally without overflow (326,005 of 1,330,619 tracks
used, 24.5%).

`make bank-seam` streams the partition's placed database with the cells' and banks' GDS and runs the kit's
Metal2 to Metal5 deck on it (scripts/bank_seam). It fails on any M2.b marker that touches the seam.
`make bank-seam-final` reads the final GDS instead, and `make bank-seam-bad` moves bank 1 up against bank 0,
which must leave markers. In run r17 the seam had no M2.b marker, and the abutted banks had
1,288, all in the seam.

Partition port budgets
----------------------

The block's budgets count from the mean core_clk arrival at the port registers: inputs 40% and outputs 45% of
the period in full and partial, 20 ns in shift. The partition's own budgets derive from them.

======================================  ========  ========  ======================================================
ports                                   input     output    reason
======================================  ========  ========  ======================================================
in_*, in_ready, err                     45%       50%       under the block's north pins, 5% for the north band
cfg_*, par_*, quiesce, out_*            35%       65%       up to 2.1 mm of south band to the skid FIFOs and the
                                                            configuration decoder, about 1 ns buffered
test_mode, scan_en, scan_in, scan_out   40%       45%       the block's own figures in full and partial
every port in shift                     22 ns     22 ns     the block's 20 ns plus 2 ns across the top
clk_sel, clk_ack, rst_n                 bounded   bounded   asynchronous: set_max_delay of one capturing period
======================================  ========  ========  ======================================================

For a link to the top, the top needs clock-to-output of its launching register (0.5 ns), the south band wire
(1.0 ns) and 5% derate, about 1.6 ns, against 35% (3.04 ns in full). For a partition output the top needs the
wire, the FIFO's write logic and its setup, about 2.0 ns, against 65% (5.65 ns); inside the partition the
output register at the pin needs under 1 ns of the remaining 2.78 ns. Both margins absorb the 0.8 ns of skew
allowed across the block.

The wire across the top came out as assumed. In the flat timing of run r15 (full, slow corner, nominal RC,
early delays of the hold report), u_chan0's layer A out_data[1] leaves its output buffer at 4.291 ns and reaches
the D pin of the skid FIFO entry g_stream[0].u_fifo.entry[92] at 5.267 ns: 0.98 ns through three sg13g2_buf_8
repeaters and a fanout buffer, about 1.08 ns with the late derate. The register's clock-to-output and the port
buffer add 0.60 ns. The links toward the partition (credits, par_*, quiesce) were not measured apart.

Clocking in the constraints
---------------------------

- core_clk is a -combinational generated clock at the test mux output (u_clk_mux.u_test_mux.u_mux2/X), so its
  latency follows only the AND, OR and mux arcs and not the gate latches.
- In full the smp gate's AND loses its A to X arc (set_disable_timing), in partial the sys gate's. The latch and
  enable flops of the closed gate stay timed against their own clock.
- The OR of the two gated clocks gets set_disable_inferred_clock_gating. Without it the timer infers a gating
  check between the two unrelated clocks at the OR, and a clock-pair set_max_delay then removes it, which the
  crossing audit reports as an unbounded crossing.
- Crossings are bounded by clock pairs (full: {sys_clk, core_clk} against smp_clk; partial: {smp_clk, core_clk}
  against sys_clk), each at one capturing period with -ignore_clock_latency, plus set_false_path -hold. The
  reset and the asynchronous ports are bounded the same way. There are no clock groups.
- The flow times with the full SDC and LDM_SCAN_EN_FREE=1, which leaves scan_en free, so that the shift paths
  get hold repair. test_mode stays at 0 in the flow.
- The partition's timing views are written from flow/ldm_channel/abstract.sdc, where both source clocks reach
  the registers through the mux. The views carry arcs against both clock pins, and the top's mode SDC picks
  its source. In full, the partition's smp_clk arcs are covered by the top's core_clk to smp_clk bound, which
  is loose. Clock pins get no driving cell in that SDC.

Timing exceptions
-----------------

Every exception in the six SDCs has its reason in a comment beside it. The tables list them by mode. Where both
levels carry an exception, it is written once. Partial mirrors full with the two sources swapped.

**full** (constraints/ldm_channel_full.sdc, constraints/passaic_ldm_full.sdc)

=====================================================  ======  ========================================  =============================================
exception                                              level   covers                                    reason
=====================================================  ======  ========================================  =============================================
set_case_analysis 0 test_mode                          both    entry and test muxes, reset synchronizer  functional mode
                                                               bypass
set_case_analysis 0 scan_en                            both    SE of every scan flop, SCE of every       no chain shifts in a functional mode
                                                               clock gate
set_false_path -setup -from scan_en (flow only)        both    the same pins, with LDM_SCAN_EN_FREE set  the flow keeps shift paths for hold repair;
                                                                                                         shift setup is timed in shift at 40 ns
set_false_path -setup, scan_in to u_chanN/scan_in      top     the setup arcs of the partitions' views   the scan flops' SCD check has no condition on
                                                               on their scan_in pins                     SCE, and each scan_in pin feeds only SCD pins
                                                                                                         under scan_en (make scan-ports); hold stays
                                                                                                         checked
set_disable_timing -from A -to X, u_smp_gate.u_and     both    smp_clk through the closed gate           the smp gate is closed in full; its latch and
                                                                                                         enable flops stay timed against smp_clk
set_disable_inferred_clock_gating, u_clk_or.u_or2      both    the gating check the timer infers at the  the two gated clocks are never open at once;
                                                               OR of the gated clocks                    each enable is checked at its own AND
set_sense -stop_propagation smp_clk, u_chanN/smp_clk   top     the partitions' arcs against smp_clk      they belong to partial; the partition signs
                                                                                                         off its smp_clk side
set_max_delay, set_false_path -hold, from clk_sel      part.   clk_sel into both mux domains             asynchronous level from the top's smp_clk
                                                                                                         domain, through ldm_sync
set_max_delay, set_false_path -hold, to clk_ack        part.   the gate-open flags at their ports        synchronized into smp_clk by the sequencer
set_max_delay, set_false_path -hold, from nbr_clk_ack  top     the neighbours' acknowledges              asynchronous, through ldm_sync in smp_clk
set_max_delay, set_false_path -hold, from rst_n        both    reset release at every register           asserted asynchronously, released through
                                                                                                         ldm_rst_sync in each domain
set_max_delay, set_false_path -hold, between clocks    both    {sys_clk core_clk} to and from smp_clk:   two-stage synchronizers, one period of the
                                                               mux enables, sequencer request and        capturing clock each
                                                               acknowledges, sys_clk detector
=====================================================  ======  ========================================  =============================================

**partial** (constraints/ldm_channel_partial.sdc, constraints/passaic_ldm_partial.sdc): the same list, with the
sys gate's AND disabled, sys_clk stopped at the partitions' sys_clk pins, and the crossings bounded between
{smp_clk core_clk} and sys_clk. The bounds on clk_sel, rst_n and the acknowledges keep the period of their
capturing clock.

**shift** (constraints/ldm_channel_shift.sdc, constraints/passaic_ldm_shift.sdc)

============================================  ======  ===================================  ===========================================
exception                                     level   covers                               reason
============================================  ======  ===================================  ===========================================
set_case_analysis 1 test_mode                 both    every mux passes scan_clk, reset     scan test; scan_en stays free, so shift and
                                                      synchronizers bypassed               capture are both timed
set_false_path -from rst_n -to latch RESET_B  both    the clear of u_sys_gate.u_latch and  each latch drives only its AND, whose clock
                                                      u_smp_gate.u_latch                   reaches the test mux input that test_mode
                                                                                           deselects, so no register sees the latch
============================================  ======  ===================================  ===========================================

There is no multicycle path and no clock group. Three exceptions lie inside one clock, and each needs a proof:

- The shift false path to the gate latches (rst_n is timed against core_clk in shift, and the latches are clocked
  by scan_clk). The proof is structural. On the final netlist of run r15 each latch's Q drives only its AND's B,
  the two ANDs drive only the OR, and the OR drives only the test mux's A0 input, which test_mode high deselects.
  No testbench assertion or formal proof covers it. The sign-off configuration lists the same path as a crossing
  of scheme "other" with this reason.
- The top's setup false path from the scan_in ports to the partitions' scan_in pins. The kit's scan flops
  (sg13g2_sdfrbpq_1 and its kin) check SCD against CLK with no condition on SCE, so the partition's view keeps a
  setup and hold arc on each scan_in pin although its SDC holds scan_en low (run r18: -1.72 ns setup on
  scan_in[3], behind a hold delay cell of the shift repair, which left the top 0.042 ns short on scan_in[15]).
  One view serves every mode, so the arc is cut in the top's full and partial SDCs, for setup alone. The proof
  is structural: scripts/scan_ports/check.py reads the partition's final netlist with the kit's Liberty and
  requires every scan_in port to reach, through buffers and delay cells alone, only SCD pins of scan flops
  whose SCE comes from the scan_en port through buffers alone (``make scan-ports``; run r18: 4 of 4 ports, each
  to one SCD pin). ``make scan-ports-bad`` runs it on tests/cases/scan_ports_bad.v, where scan_in[1] feeds a
  flop enabled by test_mode, scan_in[2] a NAND and scan_in[3] a D pin, and must fail on 3 of 4 ports.
- The flow's setup false path from scan_en. It is not read at sign-off, where scan_en is held low by case
  analysis in full and partial and timed in shift. It rests on the integration rule that scan_en is low outside
  scan test (Passaic-LDM integration notes, Test).

Every other exception bounds a path between unrelated clocks or from an asynchronous input.

Crossings at the top
--------------------

signoff's crossing search takes a partition's pins as a domain of both source clocks, because the views have
arcs against both clock pins and both trunks reach them. Every link between the top and a partition therefore
shows as a crossing (1,364 in full). They are listed as scheme "other" with the reason that both sides run from
the same source in every mode; the partition's own run checks its synchronizers (clk_sel, rst_n), and the top's
timing checks the links. signoff prints them as not verified. The mux handshake into the sequencer
(u_chan*.clk_ack) is listed ahead of them as a synchroniser and is checked. The net names that the entries use
(sw_req, sw_ack, sw_target, nbr_clk_sel, u_clk_seq.g_count_sync[*].u_sync.d) are those of the placed netlist;
synthesis merged the sequencer's clk_sel and nbr_clk_sel registers into one.

In full and partial each top SDC also stops the idle source's clock at the partitions' clock pins
(set_sense -stop_propagation), so that the top's timing uses only the arcs of the running source.

Scan
----

- Registers are swapped for their scan twins at the floorplan (flow/scripts/scan_swap.tcl), before the grid,
  keeping instance names and nets. SCE goes to scan_en. The clock gates' SCE, tied low by synthesis, also goes
  to scan_en, so that every gate is open while the chains shift and keeps its functional enable in capture.
  With test_mode there (run r10) every gated register loaded in capture, and the top's gate-level capture run
  failed.
- Chains are stitched right after global placement (flow/scripts/scan_stitch.tcl): four per partition on
  scan_in/scan_out[3:0], two at the top on [17:16]. The core_clk registers are split into vertical strips of equal
  count and ordered south to north in 30 um rows of alternating direction. The registers on the raw clock pins
  (mux synchronizers and enables) lead chain 0, grouped by clock root, rising-edge groups first, each followed by
  its falling-edge group. Every ldm_sync or ldm_rst_sync first stage is followed by its second stage, so no chain
  ends on a first stage. The chain order is written to reports/.../scan_chains.txt with each register's edge.
- A falling-edge register between two rising-edge ones shifts as a shadow of the one before it: the chain's
  shift depth is the count of rising-edge registers. The scan shift simulation must count it so.
- A lockup latch (sg13g2_dllrq_1, RESET_B tied high) is put only between rising-edge groups of different clock
  roots. The mux's two gate-open flags take their clock from test muxes of their own, so each flag is a clock
  root of its own and has lockup latches beside it in chain 0 of each level. They are listed under [[allow]] as
  scan_lockup_*. In the layouts up to run r15 the flags were falling-edge registers on the raw clock pins and no
  latch was needed.
- The flags moved to the rising edge in scan test because a falling-edge register leaves half of the 40 ns scan
  period to a port that the scan budget lets arrive 20 ns after the rising edge: sign-off's shift timing of r15
  read scan_en into their SCE at -8.75 ns (partition) and -3.95 ns (top), and rst_n recovery at -7.28 and
  -3.78 ns. Scan coverage keeps the flags themselves, which still shift and capture. It loses the inverter in
  each flag's clock path and the function input of its test mux, which test_mode deselects: a fault there is
  not seen in scan test, only by the switch in functional test.

Clock trees
-----------

The partition's tree is built by script around the stock builder (flow/ldm_channel/cts_pre.tcl and cts_post.tcl).

- The mux cells (both gates' ANDs, the OR and the test mux) are swapped to the two-times cells of their function
  and stay fixed at the clock pins while the tree is built. A buf_16 beside the test mux drives the wire to the
  root. The builder otherwise moved the test mux to the centre of its sinks, which left the OR driving 1.2 mm of
  wire (0.74 + 0.84 ns in run r09).
- The banks' A_CLK pins are taken off before the tree is built, since the builder balanced them behind delay
  buffers against the clock gates and clocked them last. Each bank then gets its own buf_8 on the ungated tap
  whose arrival comes nearest 0.7 ns (BANK_CLOCK_OFFSET) before the mean register arrival.
- The gate-open flags' clock pins (each flag's inverter and test mux) are taken off the source nets as well. On
  them each flag is a gated tree of its own below the source, and the builder's latency balance then put about
  1 ns of buf_16 ahead of both gates of the mux (run r16). After the tree each side's flag gets its own buffer
  beside its test mux, of the cell that clocks the side's select synchronizer and fed from the same net, so the
  flag is clocked from the level of the registers that launch its data, behind its inverter and test mux.
- Clock wires are estimated at 1.0 ohm a micron (set_wire_rc -clock), about the mean of Metal3 to Metal5, where
  the router puts them. With the platform's 2.5 ohm the balance below padded short branches against long wires
  that routed faster: run r15's registers spread over 0.395 ns in the tree's estimate and 0.628 ns extracted.
  The capacitance is that of run r18's routed clock nets, 0.192 fF a micron over the 1,348 nets longer than
  50 um, scaled to 0.215 at the slow corner and 0.169 at the fast one.
- The builder clusters the sinks of a net only above about 200 of them, so every gated net (4 to 64 registers)
  got a bare H-tree over its registers' box. For bank 0's read registers that box was mostly banks, the
  legalizer moved the tree's buffers south of bank 1, 430 um from the registers in the north band, and the routes
  went around the banks' east end. The gate's output read 79 fF in the placement estimate, 226 fF at global
  routing and 311 fF routed, and the 64 registers came 1.6 ns late (run r18, runs/r18_bank0_clock.png). Every
  gated tree is therefore built again after the builder. Its registers are clustered like the ungated tree's
  leaves (eight at most, 100 um across) behind a buf_4 at the cluster's centre, and buf_16 levels of eight join
  the clusters, 200 um and then 400 um across, up to a buf_16 at the gate's output. Clusters that the gate can
  reach only around a bank get a copy of the gate in their midst, clocked from the ungated tap whose arrival
  comes nearest the gate's own. New buffers are kept off the banks.
- A clock net whose estimate, with its detour around a bank added, is over 250 fF is split in two by location,
  up to three times.
- The builder's options are repeated in CTS_ARGS with a fanout of 8, the kit's limit.
- The builder leaves the roots of small gated trees driving 16 or 32 branch buffers, and hangs single registers
  on leaves up to 800 um away. Such loads are split by location behind a buf_16 each, in groups of eight at
  most, and registers more than 150 um from their driver apart from the rest (124 buffers in run r13).
- The builder's delay chains (delaybuf_*, buf_16 in rows of up to 20) matched each branch to the builder's own
  gated trees. Those trees are rebuilt shallower, so the chains only made their registers late, and the
  balance then padded nearly every other leaf up to them (2,537 buf_2 in run r19, 3,410 in the first tree of
  the registered word selects). The latest register is brought down to the earliest time that the chains
  allow, the latest register with every delay buffer above it removed. Delay buffers are then removed from the
  bottom of the tree up, each only while a register below it is later than that, so that early branches keep
  their delay. A removal that would put its driver over 8 loads is skipped. The resizer removes them
  (remove_buffers, one cell at a time). Removed by odb, they made repair_design crash after the tree in the
  netlist's hierarchical net lookup, and some chains cross module boundaries.
- A clock net's loads are split into groups with no bank between them, because clock nets route on Metal3 to
  Metal5 and cross a bank only around its east end. Where a group lies across a bank from its driver, its
  buffer goes halfway along the way around that end, and a single load over 300 um away gets a buffer halfway
  to it. The splits run after the chains are trimmed, which joins nets. On trial t4's placement two split
  buffers had grouped north-band registers with middle-band loads (838 um detours, 350 fF at global routing),
  and at global routing the side grouping took the slow skew from 0.607 to 0.440 ns and the clock nets over
  300 fF from 3 to 0 (banks 0.540 to 0.797 ns ahead of the mean).
- Registers more than 0.3 ns ahead of the latest are padded top down, with sg13g2_buf_2 at the input of the
  highest buffer or gate whose registers are all early, so that a group of early leaves shares one chain, and
  never past the latest register below that cell less 0.03 ns. A buffer is counted at 0.12 ns, because a
  buf_2 adds 0.11 to 0.12 ns in a chain and 0.15 ns where it drives a buf_16. A second pass corrects the first.
- A bank that its tap clocks more than 50 ps ahead of its target gets sg13g2_buf_2 cells at its clock pin,
  one at a time, up to four.
- The shared stage after the tree (flow/scripts/post_cts.tcl) repairs slew, load and fanout, puts a buffer on
  every scan port (the chains are stitched after the flow buffered its ports), and then repairs setup and hold.
  After it every rebuffer that feeds only another
  rebuffer is removed, and setup is repaired again by sizing alone, then hold.

On the first placement of the registered word selects, measured alone in full mode from the registers'
arrivals without derates (placement estimates), the trimmed chains gave the figures below.

===========================================  ===============  ===============
figure after the tree                        chains kept      chains trimmed
===========================================  ===============  ===============
register skew, slow / fast (ns)              0.343 / 0.215    0.347 / 0.228
mean register arrival, slow (ns)             4.314            2.961
latest register, slow (ns)                   4.563            3.130
banks ahead of the mean, slow (ns)           0.621 to 0.692   0.652 to 0.745
balance buffers (sg13g2_buf_2)               3,410            113
clock tree buffers, area (um2)               80,296           40,833
standard cells, area (um2)                   689,390          645,594
setup after the tree's repair, slow (ns)     -0.575           -0.255
hold buffers in the tree's repair            520              295
===========================================  ===============  ===============

Of 228 delay buffers, 211 were removed, and the floor was 3.021 ns in the flow's own estimate. The balance
then put 113 buf_2 in 60 chains.

The balance works on placement estimates, and routed nets near the banks exceed them. In run r19 the registers
spread over 0.388 ns after the tree, 0.596 ns at global routing and 0.675 ns routed. On trial t1's placement
(before the south band's blockage), globally routed with -allow_congestion, the trimmed tree gave the figures
below, measured as above.

===========================================  ===============  ===================
figure at global routing                     run r19          trimmed, no script
===========================================  ===============  ===================
register skew, slow / fast (ns)              0.596 / 0.315    1.288 / 0.829
mean register arrival, slow (ns)             3.627            3.074
latest register, slow (ns)                   4.102            4.143
banks ahead of the mean, slow (ns)           0.282 to 0.825   0.560 to 0.668
banks ahead of the earliest register, fast   -0.032 to 0.293  0.057 to 0.133
clock nets over 200 / 300 fF                 20 / 2           24 / 5
clock nets over twice their estimate         not measured     2
balance buffers (sg13g2_buf_2)               2,537            113
===========================================  ===============  ===================

The skew comes from two branches. Bank 1's 64 read registers (g_bank[1].u_sram/rdata) arrive up to 4.143 ns,
behind clock_load6230, a buffer that the clock-load split put beside its northern load, north of bank 0. Its net
runs back south around bank 0's east end (548 fF at global routing, 2.02 to 2.45 ns) and on to the bank's gate
(3.48 ns). The net of clock_load6233 is the same case (530 fF against 126 fF estimated). The 131 registers
behind these two buffers arrive from 3.144 to 4.143 ns, and the other 5,030 from 2.855 to 3.323 ns (0.468 ns).
With the chains kept, the balance padded the whole tree up to such branches, which hid them. Splitting those
nets into parts of at most 400 um, cut first at gaps of 100 um, was tried on the tree before its bank taps and
repairs, and made it worse (registers 2.841 to 4.400 ns at global routing, 9 clock nets over 300 fF), so the
split stays as it is and this branch is still open.

The top's sys_clk and smp_clk trunks are a matched pair built by flow/passaic_ldm/cts_trunk.tcl: a root buffer
mid-north after each entry test mux, arms of equal buf_16 segments along the north band, and a tap at the top of
each pair channel that drives both partitions' clock pins. Short branches feed the top's mux and its own sys_clk
and smp_clk registers. The builder then runs only on the nets named in CTS_ARGS -clk_nets (the register
branches, the mux output and the clock gates' outputs), so the trunk is not buffered again. The flags of the
top's mux are kept off the register branches while the tree is built and then get a buffer each, as in the
partition, so that the branch padding below moves them with the top's synchronizers. The top estimates its clock
wires at the partition's figures. With the platform's figure its trunk read 1.29 ns at the partitions' pins
against 0.89 ns extracted (run r15), so the padding put the top's registers past the partitions' latest.
flow/passaic_ldm/cts_balance.tcl pads the branch below the top's mux, then the early source's gate branch and
the test mux input, until the top's registers land at the partitions' register level: the mean arrival at the
partitions' clock pins plus the level that the partition's tree builds to. The partition's view writer
(flow/ldm_channel/abstract.tcl) measures that level at each corner as the mean arrival at the partition's
registers behind each clock pin, with every clock gate held open and the banks left out, and writes it beside
the Liberty view (ldm_channel_slow.clock). The view's latest register is not used, because one late group of
registers inside a partition would then move the whole top. In run r18 the 64 read registers of bank 0 set
that latest register at 4.60 ns against a mean of 2.96 ns (slow, from the partition's pin), and the top padded
its registers 1.35 ns later than the partitions' mean.

Routing
-------

- Global routing uses the kit's tracks on the cells' grid (flow/scripts/tracks.tcl) and adjustments of 0.65 on
  Metal2, 0.5 on Metal3 and 0.15 above (flow/scripts/fastroute.tcl).
- The flow's repair at global routing is skipped (SKIP_INCREMENTAL_REPAIR): on the partition it had not
  stopped after 1,300 iterations at -0.295 ns (run r14). A hook ahead of global routing routes once, repairs
  slew, load and fanout (with test_mode's case analysis lifted) and then setup, capped at 400 iterations, on
  global-route parasitics, with the flow's incremental steps. The flow then routes again. Placement estimates
  had missed the partition's long nets: unit drivers on 150 to 200 fF read +0.2 ns after the tree and -1.62 ns
  at sign-off (run r13).
- The last electrical pass of that hook limits wires to 900 um of Steiner length and repairs capacitance to
  180 fF (ROUTE_CAP_MARGIN, see Electrical margins). Nets that cross the bank column, where Metal1 to Metal4
  are blocked, route around its end at two to three times their Steiner length, and the repair buffers along
  the Steiner tree, so it puts no buffer on the detour (bank 0's rdata[6]: 109 fF estimated, 425 fF at global
  routing, 486 fF routed over 2,245 um in r18). Each net still over 180 fF on global-route parasitics then gets
  a buf_4 halfway along its global route to the farthest load, off the macros, in up to three rounds
  (flow/scripts/buffer_detours.tcl). Clock nets are left to the tree.
- The tree's non-default rule is cleared from every net ahead of global routing. With it the top's antenna
  repair stopped with GRT-0183 on a clock net (run r10).
- Antennas are repaired after global routing (up to five rounds) and after detailed routing. The router's check
  leaves out the Metal1 of each gate's own pin, which the kit's deck counts (up to 4.3 on the cells in use, 0.95
  on the scan flop's D pin), and r18's one strict-deck marker was a Metal3 net at 200.4 where the router read
  199.5. After detailed routing the antennas are therefore repaired again to 95% of each ratio
  (flow/scripts/detail_route_post.tcl), up to three rounds, each followed by detailed routing.
- The strict antenna deck (make antenna-strict) gives a gate no credit for a diffusion that joins its net only
  through a higher metal. In run r21 it marked the scan input SCD of one depuncturer register in the partition,
  on the net from the chain's last register to the scan-out port's buffer, at a ratio of 200.5: 198 of it from
  Metal2, which reached the driver only through Metal3. The router's check and the kit's deck both credit that
  driver. The partition's ECO therefore ends with a strict antenna pass (make eco-antenna-ldm_channel,
  flow/scripts/eco_antenna.tcl): the final GDS goes through the deck, and each marked gate's nearest input pin
  gets an antennanp beside it, which joins on the lowest metals, placed with every other cell
  locked and routed incrementally, in up to two rounds. The top's markers are left to its own check.
- The top's GDS merges the partition's GDS (BLOCK_GDS).

Electrical margins
------------------

The repair before routing sees global-route parasitics, and the routed load of a net comes out higher. We
compared each signal net's load at the slow corner in run r19's global route (5_1_grt, the project's layer RC)
with sign-off's extraction of the routed base layout, by class of net.

======================================  =====  ==========================  ==========================
class (nets of 150 fF and more at       nets   routed over global route,   routed over global route,
global routing)                                median and 99th percentile  largest
======================================  =====  ==========================  ==========================
partition, cell-driven                  141    1.05, 1.53                  1.64
partition, crossing the bank column     47     1.04, 1.47                  1.47
partition, wire buffers                 100    1.15, 1.61                  1.61
top, cell-driven                        53     0.87, 1.70                  1.70
top, wire buffers                       272    0.98, 1.59                  1.74
top, other nets over 1 mm               2      0.67, 0.76                  0.76
======================================  =====  ==========================  ==========================

The ratio falls as the load grows. Of the nets read at 150 to 180 fF, the largest routed load was 263 fF in
the partition and 286 fF at the top, while nets read at 180 to 200 fF reached 278 and 292 fF. The repair
therefore works to 180 fF (a margin of 40%). Under it r19's nets stayed below 290 fF routed, except long ones
that no capacitance margin catches (below). The placement and tree stages keep the 20% margin, because the
hook repairs again on real lengths.

The largest ratios, up to 2.5, belong to the top's long wire-buffer nets, which global routing read at 0.12 fF
a micron and which routed at up to 0.28 fF a routed micron, pins included, about 10% longer than their
Steiner length (wire3474's net: 145 fF at global routing, 320 fF routed over 1,179 um). No capacitance margin
reaches those, so the hook also limits wires to 900 um of Steiner length: 900 x 1.1 x 0.28 = 277 fF.

The ECO then reads sign-off's own extraction. Every signal net over 285 fF (ECO_CAP_MARGIN of 5%, for the
sized pins and rerouted neighbours that follow) gets a buf_4 halfway along its routed wire, by the same search
as the hook, and is rerouted with the ECO's other nets.

Kit issues met
--------------

- The SRAM's Liberty (all three corners) gives A_DOUT max_capacitance "6.4e-14" in pF, 64 fF written in farads.
  repair_design stops at it (RSZ-0169). The flow reads copies with 0.064 pF, made by the Makefile under
  build/flow/kit. signoff reads the kit's file, so the pins are listed under [[timing.macro_pin]]; every SDC sets
  a design-level set_max_capacitance of 0.3 pF, the limit of the kit's unit-drive cells.
- OpenSTA has no set_disable_clock_gating_check; set_disable_inferred_clock_gating serves.
- Global routing's antenna repair stopped with GRT-0183 on a clock net with the tree's non-default rule; the
  rule is cleared ahead of global routing.
- After the antenna repair, repair_design refuses global-route parasitics (EST-0104), and detailed_placement
  inside an incremental global route crashed (signal 11); the repair on global-route parasitics runs ahead of
  the antenna repair.
- A net named like a cell (insert_buffer with equal -buffer_name and -net_name) or like a port it is not on
  makes a netlist that Yosys refuses or reads as a loop. New nets get names of their own; flow/scripts/
  rename_nets.tcl mends a finished database built before that.
- The flow's hold repair after the tree sees full mode only, with both corners in one session, where a
  generated clock gets the slow corner's latency at the fast corner too. The ECO stage (make eco-LEVEL)
  repairs hold per mode and corner on each routed level. It also gives the next drive strength to every cell
  slower than 0.35 ns on the worst path to each endpoint that fails setup in full mode at the slow corner, since
  the router leaves some nets longer than global routing estimated. Its first pass is extracted and timed again
  and kept only where no mode's worst setup slack got worse (r18's pass went from -0.754 to -0.997 ns through
  its wire-length split and reroute); its electrical repair runs only on nets that the extraction finds over a
  limit, after each net over 285 fF has been split along its routed wire.

Commands
--------

======================================  =====================================================================
command                                 does
======================================  =====================================================================
make synth-ldm_channel ... finish-*     one stage of one level; place-ldm_channel, place-passaic_ldm and so on
make place                              both levels to placement (the top from the partition's views)
make abstract-ldm_channel               the partition's LEF, Liberty and mean register arrival per corner,
                                        ABSTRACT_STAGE=place, finish or eco (default)
make scan-ports, scan-ports-bad         the proof behind the top's scan_in false path on the partition's final
                                        netlist; the bad netlist must fail on 3 of 4 ports
make views-read, views-read-bad         every SDC and Liberty view in build/views read back in a fresh session,
                                        failing on any warning or error; a bad SDC and a cut Liberty must fail
make check-floorplan                    scripts/check_floorplan on both placed levels
make check-floorplan-bad                the same check on tests/cases/floorplan_bad_settings.txt; must fail
make check-floorplan-strip-bad          the top's check with a 5.7:1 strip ratio
                                        (tests/cases/floorplan_bad_strip.txt); must fail on the strip
make bank-seam, bank-seam-final         M2.b across the seam of banks 0 and 1 by the kit's deck, on the
                                        placed partition or its final GDS; bank-seam-bad must fail
make signoff-early                      signoff --early on both placed levels
make signoff                            both levels to GDS, both whole sign-off runs and every own check on the
                                        final layout
make flat-timing, make clock-report     flat timing of the block and its insertion, skew and bank offsets from
                                        the final netlists and extractions; the -bad targets must fail
make eco-ldm_channel, eco-passaic_ldm   hold in every mode and corner listed one session each, delay cells put
                                        on the routed level within its setup slack, rerouted as flow variant eco;
                                        make eco runs both, and the top reads the partition's eco views
make ci-physical                        the CI part: partition to global placement on 8 threads, the top's
                                        netlist, the floorplan check and both early runs
======================================  =====================================================================

Every stage has a stamp (build/flow/LEVEL/RUN/stamps/STAGE.inputs) that holds the values of the flow variables
the stage reads, the checksum of each file they name, and the checksum of the previous stage's result. The stamp
is rewritten only when that content changes, and a stage runs again only then. RUN=name gives a separate folder.
