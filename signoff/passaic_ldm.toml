include = "signoff/passaic_ldm.limits.toml"
design = "design.json"

# The final layout of both levels is the flow variant eco, which the hold ECO writes beside base, and the top
# merges the partition of the same variant. -D variant=base signs off both layouts before it.
[vars]
run = "base"
variant = "eco"
views = "build/flow/ldm_channel/base/abstract"
channel_signoff = "build/signoff/ldm_channel"

[files]
synth = "build/flow/passaic_ldm/$run/results/ihp-sg13g2/passaic_ldm/base/1_2_yosys.v"
odb = "build/flow/passaic_ldm/$run/results/ihp-sg13g2/passaic_ldm/$variant/6_final.odb"
gds = "build/flow/passaic_ldm/$run/results/ihp-sg13g2/passaic_ldm/$variant/6_final.gds"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/passaic_ldm_full.sdc"]

[[mode]]
name = "partial"
sdc = ["constraints/passaic_ldm_partial.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/passaic_ldm_shift.sdc"]

# MACROS
# The partition is hardened once and placed four times. Its views are written from its layout, one corner a
# session.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ldm_channel"
lef = "$views/ldm_channel.lef"
gds = "build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/$variant/6_final.gds"
lib = { slow = "$views/ldm_channel_slow.lib", typical = "$views/ldm_channel_typ.lib", fast = "$views/ldm_channel_fast.lib" }
report = "$channel_signoff/report.json"

# LATCHES
[[allow]]
what = "latch"
names = ["u_clk_mux.u_sys_gate.u_latch", "u_clk_mux.u_smp_gate.u_latch"]
reason = "each source's clock gate in the glitch-free mux is a low-transparent latch with clear ahead of an AND"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, put by the chain stitching between rising-edge groups of different clock roots; the mux's gate-open flags are roots of their own"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["nbr_clk_ack"]
reason = "each neighbour reports its clock source from its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.sys_open*", "u_clk_mux.smp_open*"]
reason = "each gate's state after its closing falling edge, into the other source's domain and the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.clk_ack"]
reason = "each partition's gate-open flags, from its mux's source domains into the sequencer's smp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_seq.g_count_sync[*].u_sync.d"]
reason = "Gray-coded sys_clk edge count of the sequencer's sys_clk detector, into smp_clk"

[[crossing]]
scheme = "synchroniser"
from = ["sw_req", "sw_ack"]
reason = "the configuration decoder's switch request into smp_clk, and the sequencer's acknowledge back into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ports_open"]
reason = "the sequencer's port closure, from smp_clk into core_clk, where it holds the partitions quiesced"

[[crossing]]
scheme = "qualified"
from = ["sw_target"]
reason = "the switch target is held while the request is high and read once the synchronized request is seen"

# The partitions take both source clocks and switch their own core_clk with the top's, so in every mode their
# links to the top run from the same source as the top's core_clk. The checker cannot see through a partition's
# mux and takes its pins as a domain of both clocks. The partition's own run checks its synchronizers (clk_sel,
# rst_n), and the top's timing checks the links in every mode.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_chan*"]
reason = "links into a partition, synchronous to its core_clk or synchronized inside it, checked by its own run"

[[crossing]]
scheme = "other"
from = ["u_chan*"]
reason = "links out of a partition, launched on its core_clk, which runs from the top's source in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["nbr_clk_sel"]
reason = "the sequencer's source select, from smp_clk into both domains of the top's mux"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test test_mode bypasses the reset synchronizers, and the shift SDC times rst_n against scan_clk like every port"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["full", "partial"]
reason = "the asynchronous reset, released through ldm_rst_sync in each domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added at the floorplan and after global placement, and the clock gates' test enables are taken to scan_en there"

# SKID DEPTHS
# The credit loop must give one pair per cycle at both ends of the accepted depth range. The main bench runs
# the chosen depth, 12; this bench runs the smallest, 4.
[[extra_bench]]
top = "ldm_tb"
files = ["tb/ldm_tb.sv"]
defines = ["LDM_SKID_DEPTH=4"]
plusargs = ["+case=skid", "+case=traffic +seed=5"]
