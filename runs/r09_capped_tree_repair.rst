Partition clock tree with a capped repair
=========================================

Commit 71f4f18 plus the post-tree hook of this record (setup repair capped at 300 iterations, then hold
repair), build/flow/ldm_channel/base on 8 threads, from the r07 placement. The stage finished in 633 s::

    final |       4 |     113 |      250 |      0 |   109 |    +0.3% |   -0.240 |      -17.2 |      -13.8 |    187 | in_ready$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 708 hold buffers.

The flow's -0.240 ns is its own figure. OpenSTA on 4_cts.odb with the sign-off SDC, propagated clocks and
placement parasitics at the slow corner (build/lead/sta/cts_full.log, cts_partial.log) reads:

=================================  =============  =============  =================
figure (ldm_channel, slow)         full           partial        limit
=================================  =============  =============  =================
setup WNS (ns)                     -1.47          +2.59          0
setup TNS (ns)                     -34.9          0              0
hold WNS (ns)                      +0.14          -0.04          0
core_clk latency at the pins (ns)  5.54 to 6.56   6.23 to 7.33   5.1 (block pin)
core_clk skew (ns)                 1.02           1.10           0.6
=================================  =============  =============  =================

The latency counts from the partition's clock pin and already misses the block's 5.1 ns, before the top's
trunk is added. The banks are clocked last (network latency 4.45 ns at bank 0's A_CLK against 3.63 ns at the
earliest register), the opposite of the planned early bank clock, and the worst setup skew is between a
scheduler register and a clock gate's clock pin in the soft-bit buffer (1.46 ns).

Diagnosis: the stock tree builds one tree through Yosys's 207 clock gates and balances the gated branches
only coarsely, and it puts the banks on the same tree as the registers. Nothing of the planned structure
(banks early by up to 0.8 ns, a matched trunk, gates balanced against their registers) is built yet.

Next: build the partition's tree by script (the banks on their own early branch, the gates' clock pins fed
ahead of their registers), and cut the number of clock gates so that their enables are not on the critical
paths; then measure insertion and skew per mode with an own script.
