ECO on sign-off's extraction
============================

Run r15e is a copy of the routed partition of run r15, taken through the ECO stage again with the stage timed on
sign-off's own extraction. Nothing before the ECO ran again. The copy kept r15's stamps. The stage's first step
ran through ``make eco-ldm_channel``, and the edit, finish and after steps were then run one by one, since the
edit script was mended between attempts. On 4 threads they took about 45 minutes, most of it in three rounds of
antenna repair and detailed routing. The top was not run.

Cause
-----

In r15 the ECO's lists read the flow's nominal extraction (-0.227 ns in full at the slow corner), where sign-off
reads the same extraction with 1.12 times the capacitance (-0.899 ns). Its edit session timed nothing, so every
electrical miss that the repairs before routing left stayed in the layout:

- Slew (15 pins). Unit drivers on long nets, such as the soft-bit buffer's lane_value[7] from an o21ai_1. The
  ECO's sizing list then gave the load on that net (the depuncturer's _2302_) the next drive strength, whose
  larger input put the net at 3.63 ns.
- Capacitance (33 pins). Buffers that the repairs placed on estimates. Over all signal nets the placement
  estimate read 5% under the nominal extraction, but the soft-bit buffer's write buses (word[] into the three
  banks' bank_wdata_q) read half of it: wire1324 was estimated at 215 fF and extracted at 444 fF. Setup
  repair's rebuffers, which come after the last electrical repair, and the bank 0 read registers (rdata[*]) add
  more.
- Clock (2 pins). clkbuf_5_10_0_core_clk_root_regs (buf_16, 502 fF) drives two clock_split buffers 355 and
  790 um away. clkbuf_leaf_1_core_clk_root (buf_16, 476 fF) drives the three bank taps (bank_clock_buffer_0 to 2)
  and two split buffers 400 um away. The resizer never repairs clock nets.

Change
------

- The ECO reads sign-off's extraction of the routed base, made by ``signoff run --only parasitics`` into the
  stage's reports folder, at every corner, and again on its result for the lists after it.
- The edit session times the slow corner on that extraction. After the list sizing and the delay cells it
  repairs slew and capacitance, sizes again with the resizer (drive strength only, delay cells held) and repairs
  slew and capacitance once more, splitting wires longer than 800 um.
- The flow's estimates scale the platform's capacitance by 1.18 at the slow corner and 0.88 at the fast one
  (flow/scripts/set_rc.tcl), and the hook ahead of global routing repairs slew and capacitance again after its
  setup repair. Neither was run here: both start before the ECO.

Results
-------

The edit session's own figures, slow corner, full mode, on the extraction with estimates for changed nets::

    ECO_STATE routed   setup -1.1093 tns -57.35  slew 13 capacitance 35
    ECO_STATE sized    setup -0.5550 tns -40.30  slew 13 capacitance 35   (115 cells from the list)
    ECO_STATE hold     setup -0.5550 tns -40.30                           (367 delay cells)
    ECO_STATE repaired setup -1.8136 tns -125.48 slew 0  capacitance 9
    ECO_STATE resized  setup -0.2625 tns -11.44  slew 0  capacitance 9
    ECO_STATE final    setup -0.2625 tns -11.51  slew 0  capacitance 9

The electrical repair first cost 1.26 ns: it counts the router's antenna diodes as loads and split such nets
behind unit buffers (a buf_1 on 220 fF, 1.08 ns). The second sizing round recovered it.

Sign-off's corners, parasitics, slack and electrical checks on the result (``--only``, out folder eco_ch):

==================================  ============================  ============================
figure                              r15 (sign-off)                r15e (sign-off)
==================================  ============================  ============================
setup, full, slow                   -0.899 ns, 318 endpoints      -0.378 ns, 205 endpoints
setup TNS, full, slow               -49.9 ns                      -19.0 ns
hold, all modes                     +0.040 ns                     -0.126 ns, 14 endpoints (fast)
pins over the slew limit            15                            0
pins over 300 fF, slow              33                            25
pins over 300 fF, typical / fast    18 / 7                        16 / 7
==================================  ============================  ============================

The lists after the ECO read -0.3782 ns in full at the slow corner and sign-off read -0.37821 ns, since both
time the same extraction. The edit session's -0.263 ns before routing was 0.12 ns optimistic.

What failed
-----------

- Hold broke at the fast corner in full and partial, on 14 scan inputs (SCD) of the bank 1 read registers and
  on bank address pins. The electrical repair took the functional loads off landing[67] behind a buffer, so its
  Q net fell from 200 to 60 fF and its delay from 0.36 to 0.20 ns, and the reroute moved the two clock arrivals
  0.14 ns apart (slack at rdata[5]/SCD +0.22 to -0.13 ns). The delay cells are chosen from lists made before
  these edits. Hold must be
  found again after the electrical repair, for example by a second pass of the stage (lists, delay cells,
  route) on the first pass's routed result.
- 25 pins are still over 300 fF at the slow corner: the two clock buffers, seven bank 0 read registers
  (rdata[*]) at up to 372 fF, max_cap7622 at 332 fF, and 15 wire buffers that this ECO placed (wire8346 at
  481 fF). Those were placed on estimates, so a second electrical pass on the new extraction is needed.
- The clock nets need the tree scripts: each far clock_split buffer driven from its own buf_16 beside the
  leaf driver, or a repeater halfway, so that no clock wire runs over about 500 um from one driver, and the
  bank taps taken from a tap whose net has room for them rather than from the leaf with the most load.
