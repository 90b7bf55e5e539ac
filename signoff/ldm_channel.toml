include = "signoff/ldm_channel.limits.toml"
design = "designs/ldm_channel.json"

# The final layout is the flow variant eco, which the hold ECO writes beside base. -D variant=base signs off the
# layout before it.
[vars]
run = "base"
variant = "eco"

[files]
synth = "build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/base/1_2_yosys.v"
odb = "build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/$variant/6_final.odb"
gds = "build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/$variant/6_final.gds"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/ldm_channel_full.sdc"]

[[mode]]
name = "partial"
sdc = ["constraints/ldm_channel_partial.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldm_channel_shift.sdc"]

# PORT BUDGETS
# The partition's share of the block's budgets. Carrier pins lie under the block's north pins, so they get the
# block's budget plus 5% for the north band. The links to the top cross up to 2.1 mm of south band to the skid
# FIFOs and the configuration decoder, about 1 ns buffered, so the top keeps 65% of the period for outputs and
# 35% for inputs. In shift every port adds 2 ns of wiring across the top to the block's 20 ns.
[[timing.port]]
name = ["sys_clk", "smp_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["in_i*", "in_q*", "in_csi*", "in_seg*", "in_sof", "in_cfg", "in_valid", "in_ready", "err"]
modes = ["full", "partial"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_*", "par_*", "quiesce", "out_*"]
modes = ["full", "partial"]
input_pct = [0, 35]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["full", "partial"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# The clock handshake and the reset are asynchronous and bounded by set_max_delay alone.
[[timing.port]]
name = ["clk_sel", "clk_ack*", "rst_n"]
modes = ["full", "partial"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's Liberty gives A_DOUT a limit of 6.4e-14 pF, meant as 64 fF, which no driver's load meets. The read
# registers sit at the pins, and the pins are held to the SDC's limit instead.
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT 6.4e-14 pF, 64 fF written in farads; the delay tables reach 0.064 pF"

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
from = ["clk_sel"]
reason = "the sequencer's source select, from the top's smp_clk domain, into both mux domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.sys_open*", "u_clk_mux.smp_open*"]
reason = "each gate's state after its closing falling edge, into the other source's domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clk_mux.u_sys_gate.u_latch", "u_clk_mux.u_smp_gate.u_latch"]
modes = ["shift"]
reason = "the clock gate latches' clear in shift, which the shift SDC leaves untimed: each latch drives only its AND, whose clock reaches the test mux input that test_mode deselects, so no register sees the latch"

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

# RESETS AT THE PARTITION PINS
# The top reads clk_ack only through synchronizers behind its port closure, so a mux flag that stays set
# through a reset is seen only at the partition's own pins. This bench judges clk_ack there, in capture with
# scan_clk stopped and in a functional reset with the clock running.
[[extra_bench]]
top = "ldm_channel_reset_tb"
files = ["tb/ldm_channel_reset_tb.sv"]
plusargs = ["+test=capture_reset", "+test=functional_reset"]
