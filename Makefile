PROJECT_ROOT := $(CURDIR)
RUN ?= base
CORES ?= 6
FLOW_BUILD = build/flow
LEVELS = ldm_channel passaic_ldm
STAGES = synth floorplan place cts grt route finish

.PHONY: all FORCE
all: place

# RTL FILES
# A level's sources are those of its design file (designs/ldm_channel.json, design.json) once it exists, else
# every file under rtl/.
design_files = $(shell test -f $(1) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_ldm_channel ?= $(or $(call design_files,designs/ldm_channel.json),$(sort $(wildcard rtl/*.sv)))
RTL_passaic_ldm ?= $(or $(call design_files,design.json),$(sort $(wildcard rtl/*.sv)))

# FLOW
# Every level runs the flow in its own folder, build/flow/LEVEL/RUN.
work = $(FLOW_BUILD)/$(1)/$(RUN)
results = $(call work,$(1))/results/ihp-sg13g2/$(1)/$(or $(2),base)
stamps = $(call work,$(1))/stamps
abstract = $(FLOW_BUILD)/ldm_channel/$(RUN)/abstract

# The top reads the partition's views and merges its GDS from the flow variant of ABSTRACT_STAGE: eco after the
# hold ECO, base for the stages before it.
ABSTRACT_STAGE ?= eco
ECO_VARIANT = eco
VARIANT_eco = $(ECO_VARIANT)
CHANNEL_VARIANT = $(or $(VARIANT_$(ABSTRACT_STAGE)),base)

# A stage's goals of the flow run one after another. Under make signoff's -j 2 the top's fill step started beside
# its detailed route and found no routed database (run r19).
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(call work,$(1)) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(CORES) \
  CHANNEL_RTL="$(addprefix $(PROJECT_ROOT)/,$(RTL_ldm_channel))" \
  TOP_RTL="$(addprefix $(PROJECT_ROOT)/,$(RTL_passaic_ldm))" \
  BLOCK_DIR=$(PROJECT_ROOT)/$(abstract) \
  CHANNEL_GDS=$(PROJECT_ROOT)/$(call results,ldm_channel,$(CHANNEL_VARIANT))/6_final.gds \
  SRAM_LIB_DIR=$(PROJECT_ROOT)/$(SRAM_LIB_DIR)

# SRAM VIEWS
# The kit gives A_DOUT a limit of 6.4e-14 pF, meant as 64 fF, which stops the resizer. The flow reads copies
# with 0.064 pF, where the pin's delay tables end.
SRAM_LIB_DIR = $(FLOW_BUILD)/kit
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(addprefix $(SRAM_LIB_DIR)/$(SRAM)_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)

$(SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(SRAM_LIB_DIR)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# Own variables that each stage reads, beside the flow's.
VARS_synth = SYNTH_SCRIPT CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS BLOCK_LEF BLOCK_SLOW_LIB BLOCK_FAST_LIB
VARS_floorplan = CORE_MARGIN UTILIZATION GROWTH SCAN_FLOP_MAP SRAM STRIP_RATIO CHANNEL_GAP BAND_NORTH BAND_SOUTH \
  TOP_CELL_AREA TOP_GROWTH BANK_SEAM_ROWS \
  LDM_SCAN_EN_FREE FLOW_SDC
VARS_place = SCAN_CHAINS SCAN_FIRST_CHAIN SCAN_FLOP_MAP LOCKUP_LATCH LOCKUP_TIE CLOCK_GATE_CELL LDM_SCAN_EN_FREE FLOW_SDC
VARS_cts = LDM_SCAN_EN_FREE FLOW_SDC BANK_CLOCK_OFFSET BANK_CLOCK_BUFFER CTS_TRUNK_SEGMENTS CTS_TRUNK_BUFFER CTS_TAP_BUFFER \
  CTS_BRANCH_CELLS CTS_BRANCH_TOLERANCE BLOCK_SLOW_CLOCK
VARS_grt = EDGE_DIODE_INPUTS ROUTE_CAP_MARGIN
VARS_route =
VARS_final =
FILES_synth =
FILES_floorplan = flow/scripts/floorplan_area.tcl flow/scripts/pins.tcl flow/passaic_ldm/layout.tcl
FILES_place = flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/buffer_chains.tcl flow/passaic_ldm/unfence.tcl
FILES_cts = flow/scripts/post_cts.tcl flow/scripts/buffer_chains.tcl
FILES_grt = flow/scripts/global_route_pre.tcl flow/scripts/buffer_detours.tcl flow/scripts/buffer_chains.tcl flow/scripts/antenna_diodes.tcl

# The SDC is an input of the floorplan on, not of synthesis, which only copies it: an edit of the
# constraints starts again at the floorplan.
LEFT_OUT_synth = SDC_FILE
PREPARE_floorplan = cp constraints/$(1)_full.sdc $(call results,$(1))/1_synth.sdc

# The result that each stage leaves for the next.
OUT_synth = 1_2_yosys.v
OUT_floorplan = 2_floorplan.odb
OUT_place = 3_place.odb
OUT_cts = 4_cts.odb
OUT_grt = 5_1_grt.odb
OUT_route = 5_route.odb
OUT_finish = 6_final.odb
ORFS_ARGS_synth = clean_synth synth
ORFS_ARGS_floorplan = do-floorplan
ORFS_ARGS_place = do-place
ORFS_ARGS_cts = do-cts
ORFS_ARGS_grt = do-grt
ORFS_ARGS_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
ORFS_ARGS_finish = do-finish do-gds
ORFS_STAGE_synth = synth
ORFS_STAGE_floorplan = floorplan
ORFS_STAGE_place = place
ORFS_STAGE_cts = cts
ORFS_STAGE_grt = grt
ORFS_STAGE_route = route
ORFS_STAGE_finish = final

previous_synth =
previous_floorplan = synth
previous_place = floorplan
previous_cts = place
previous_grt = cts
previous_route = grt
previous_finish = route

# A stage's stamp is rewritten only when the content of its inputs changed, so a stage runs again only then.
define stage_rules
$(call stamps,$(1))/$(2).inputs: FORCE $(SRAM_VIEWS) $(if $(previous_$(2)),$(call stamps,$(1))/$(previous_$(2)).done) $(if $(filter passaic_ldm,$(1)),$(if $(filter synth,$(2)),abstract-ldm_channel))
	@mkdir -p $(call stamps,$(1))
	@ORFS_MAKE='$(call orfs,$(1))' tclsh flow/scripts/stamp.tcl $$@ $(ORFS_STAGE_$(2)) "$(VARS_$(2))" \
	  "$(if $(previous_$(2)),$(call results,$(1))/$(OUT_$(previous_$(2))))" "$(FILES_$(2))" "$(LEFT_OUT_$(2))"

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).inputs
	$(PREPARE_$(2))
	$(call orfs,$(1)) $(ORFS_ARGS_$(2))
	@touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call stamps,$(1))/$(2).done
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Both levels to a stage. Up to placement the top reads the views of the placed partition, from the clock tree
# on those of the partition after its hold ECO.
.PHONY: synth floorplan place cts grt route finish eco
synth floorplan place:
	$(MAKE) $@-ldm_channel
	$(MAKE) ABSTRACT_STAGE=place $@-passaic_ldm
cts grt route finish eco:
	$(MAKE) eco-ldm_channel
	$(MAKE) ABSTRACT_STAGE=eco $@-passaic_ldm

# PARTITION ABSTRACT
# The top reads the partition as a LEF and one Liberty file for each corner, by default from the partition after
# its hold ECO. Beside each Liberty file, ldm_channel_CORNER.clock gives the partition's mean register arrival
# behind each clock pin, which the top's registers are balanced to. Each view is written in a session of its
# own, since with several corners loaded every view gets the slow corner's clock-to-output.
# ABSTRACT_STAGE=place lets the top start from the placed partition.
OUT_eco = 6_final.odb
ABSTRACT_ODB = $(call results,ldm_channel,$(CHANNEL_VARIANT))/$(OUT_$(ABSTRACT_STAGE))
.PHONY: abstract-ldm_channel
abstract-ldm_channel: $(abstract)/ldm_channel.lef

# The views are written again when the database they come from, or its content, changed.
$(call stamps,ldm_channel)/abstract.inputs: FORCE $(call stamps,ldm_channel)/$(ABSTRACT_STAGE).done $(SRAM_VIEWS)
	@sha256sum $(ABSTRACT_ODB) $(wildcard $(ABSTRACT_ODB:.odb=.spef)) flow/ldm_channel/abstract.tcl \
	  flow/ldm_channel/abstract.sdc $(SRAM_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of the partition views changed"; fi

$(abstract)/ldm_channel.lef: $(call stamps,ldm_channel)/abstract.inputs
	@mkdir -p $(abstract)
	for corner in slow typ fast; do \
	  ODB=$(ABSTRACT_ODB) SPEF=$(ABSTRACT_ODB:.odb=.spef) CORNER=$$corner OUT=$(abstract) VIEW_SDC=flow/ldm_channel/abstract.sdc \
	  KIT=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	  openroad -exit -no_init -threads $(CORES) flow/ldm_channel/abstract.tcl > $(abstract)/$$corner.log 2>&1 \
	  || { rm -f $@; exit 1; }; \
	  test -s $(abstract)/ldm_channel_$$corner.clock || { rm -f $@; exit 1; }; \
	done

# CHECKS
.PHONY: check-floorplan signoff-early ci-flow
# The placed database of each level, and the flow's settings as its make prints them.
CHECK_STAGE ?= $(OUT_place)
CHECK_VARIANT ?= base
CHECK_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO UTILIZATION SCAN_CHAINS SCAN_FIRST_CHAIN \
  SCAN_FLOP_MAP LOCKUP_LATCH STRIP_RATIO
define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1):
	@mkdir -p $(call work,$(1))
	$(call orfs,$(1)) $(addprefix print-,$(CHECK_SETTINGS)) > $(call work,$(1))/floorplan_settings.txt
	FLOORPLAN_LEVEL=$(1) FLOORPLAN_ODB=$(call results,$(1),$(CHECK_VARIANT))/$(CHECK_STAGE) \
	  FLOORPLAN_SETTINGS=$(call work,$(1))/floorplan_settings.txt \
	  openroad -exit -no_init -no_splash scripts/check_floorplan
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

check-floorplan: check-floorplan-ldm_channel check-floorplan-passaic_ldm

# A known bad input: settings that route signals on TopMetal1 and ask for 40% utilization must fail.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	! FLOORPLAN_LEVEL=ldm_channel FLOORPLAN_ODB=$(call results,ldm_channel)/$(CHECK_STAGE) \
	  FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.txt \
	  openroad -exit -no_init -no_splash scripts/check_floorplan

# A known bad input for the strip: the top's settings with the 5.7:1 ratio of run r15 must fail on a 5:1 block.
.PHONY: check-floorplan-strip-bad
check-floorplan-strip-bad:
	! FLOORPLAN_LEVEL=passaic_ldm FLOORPLAN_ODB=$(call results,passaic_ldm)/$(CHECK_STAGE) \
	  FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_strip.txt \
	  openroad -exit -no_init -no_splash scripts/check_floorplan > $(call work,passaic_ldm)/floorplan_strip_bad.txt
	grep '^FAIL strip:' $(call work,passaic_ldm)/floorplan_strip_bad.txt

# Each level's constraints held to its limits on its placed database, before routing.
signoff-early:
	signoff run signoff/ldm_channel.toml -D run=$(RUN) --early $(call results,ldm_channel)/$(OUT_place)
	signoff run signoff/passaic_ldm.toml -D run=$(RUN) -D views=$(abstract) --early $(call results,passaic_ldm)/$(OUT_place)

# CONTINUOUS INTEGRATION
# The partition's flow up to global placement on at most 8 threads, and the top's synthesized netlist with the
# partition as a black box, each in the folder of run ci. The floorplan check and the early sign-off runs then
# fail on an illegal macro, an open supply, an unconstrained endpoint or a constraint that matches nothing.
CI_CORES ?= 8
CI_PLACED = $(FLOW_BUILD)/ldm_channel/ci/results/ihp-sg13g2/ldm_channel/base/3_3_place_gp.odb
CI_NETLIST = $(FLOW_BUILD)/passaic_ldm/ci/results/ihp-sg13g2/passaic_ldm/base/1_2_yosys.v
.PHONY: ci-physical ci-flow ci-netlist ci-early global-place-ldm_channel netlist-passaic_ldm
ci-physical: ci-flow ci-netlist
	$(MAKE) RUN=ci check-floorplan-ldm_channel CHECK_STAGE=3_3_place_gp.odb
	$(MAKE) ci-early

ci-flow:
	$(MAKE) RUN=ci CORES=$(CI_CORES) global-place-ldm_channel

ci-netlist:
	$(MAKE) RUN=ci CORES=$(CI_CORES) netlist-passaic_ldm

ci-early:
	signoff run signoff/ldm_channel.toml --early $(CI_PLACED)
	signoff run signoff/passaic_ldm.toml -D views=$(FLOW_BUILD)/passaic_ldm/ci/no-views --early $(CI_NETLIST)

global-place-ldm_channel: $(call stamps,ldm_channel)/floorplan.done
	$(call orfs,ldm_channel) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Synthesis alone, without the partition's views, which the top reads only from its floorplan on.
netlist-passaic_ldm: $(SRAM_VIEWS)
	$(call orfs,passaic_ldm) BLOCK_LEF= BLOCK_SLOW_LIB= BLOCK_FAST_LIB= clean_synth do-yosys-canonicalize do-yosys

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/*/$(RUN)

# FUNCTION
# The bench, its mutants and its coverage on the RTL at both levels, through signoff. Each run has its own folder.
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
.PHONY: bench bench-ldm_channel bench-passaic_ldm
bench: bench-passaic_ldm bench-ldm_channel
bench-passaic_ldm:
	signoff run signoff/passaic_ldm.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function-passaic_ldm
bench-ldm_channel:
	signoff run signoff/ldm_channel.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/function-ldm_channel

# OWN CHECKS
.PHONY: unit-tests switch-sim switch-sim-bad fourstate fourstate-bad
unit-tests:
	tests/clk/run.sh
	tests/front/run.sh
	$(MAKE) -C tests/layer_store all

switch-sim:
	scripts/switch_sim/run.sh

# The mux without its falling-edge flops must fail the switch simulation.
switch-sim-bad:
	! MUX_RTL=tests/faults/ldm_clk_mux_no_fall.sv OUT=build/switch_sim_bad scripts/switch_sim/run.sh

fourstate:
	scripts/fourstate/fourstate.sh

fourstate-bad:
	! scripts/fourstate/fourstate.sh --broken-reset

# The bench's reset case judged from the release of the power-up reset, with Verilator's edges from X at the
# start values, which stand in for the level-sensitive reset. The sorter's error flag without its reset must
# fail it.
.PHONY: powerup powerup-bad
powerup:
	scripts/powerup/run.sh

powerup-bad:
	scripts/powerup/run.sh --broken-err | grep 'BENCH FAIL: ch[0-3]_err set with no carrier discarded'

# The RTL's assertions in the bench's runs. A word select that never points at lane 0 must fail the copy
# assertion, and a flush raised before the demapper is empty the layer hold.
.PHONY: assertions assertions-bad
assertions:
	scripts/assertions/run.sh

assertions-bad:
	scripts/assertions/run.sh --broken-copy | grep 'Assertion failed in .*copy_select'
	scripts/assertions/run.sh --broken-hold | grep 'Assertion failed in .*layer_hold'

# Input stall of every two- and three-layer split at 64QAM 7/8 at chC_in_ready, from the block testbench at skid
# depths 12 and 4. It is a measurement for the documents and is not part of CI or sign-off.
.PHONY: stall-78
stall-78:
	scripts/stall78/run.sh

# The layer store's step register without its reset gives the region sizer the same steps. A register that
# is never loaded must fail the proof.
.PHONY: step-reset-proof step-reset-proof-bad
step-reset-proof:
	cd tests/formal/step_reset && sby -f -d $(PROJECT_ROOT)/build/formal/step_reset_prove step_reset.sby prove

step-reset-proof-bad:
	cd tests/formal/step_reset && sby -f -d $(PROJECT_ROOT)/build/formal/step_reset_bad step_reset.sby bad | grep 'DONE (FAIL, rc=2)'

# Bit 3 of layer A's lane 5 step held at 1 gives the region sizer the same steps, since only 64QAM places a
# sixth lane. A held bit that 64QAM reads as 0 (lane 4) must fail the proof.
.PHONY: step-bit-proof step-bit-proof-bad
step-bit-proof:
	cd tests/formal/step_bit && sby -f -d $(PROJECT_ROOT)/build/formal/step_bit_prove step_bit.sby prove

step-bit-proof-bad:
	cd tests/formal/step_bit && sby -f -d $(PROJECT_ROOT)/build/formal/step_bit_bad step_bit.sby bad | grep 'DONE (FAIL, rc=2)'

# Layer C's sof_write without its reset changes no output of the depuncturer, because layer C takes no carrier
# from a reset until the first swap, which clears the register. sof_count without its reset must fail.
.PHONY: sof-write-proof sof-write-proof-bad
sof-write-proof:
	cd tests/formal/sof_write && sby -f -d $(PROJECT_ROOT)/build/formal/sof_write_prove sof_write.sby prove

sof-write-proof-bad:
	cd tests/formal/sof_write && sby -f -d $(PROJECT_ROOT)/build/formal/sof_write_bad sof_write.sby bad | grep 'DONE (FAIL, rc=2)'

# The scheduler's dirty flags without their reset change no output or other register, because init is high
# and flush low through a reset, and init clears them at the first edge. With init low in reset it must fail.
.PHONY: dirty-reset-proof dirty-reset-proof-bad
dirty-reset-proof:
	cd tests/formal/dirty_reset && sby -f -d $(PROJECT_ROOT)/build/formal/dirty_reset_prove dirty_reset.sby prove

dirty-reset-proof-bad:
	cd tests/formal/dirty_reset && sby -f -d $(PROJECT_ROOT)/build/formal/dirty_reset_bad dirty_reset.sby bad | grep 'DONE (FAIL, rc=2)'

# The scheduler's ring_full flags without their reset are never read before their lane is laid out, because
# no lane reaches write slot 14 before then. A limit of slot 6 must fail.
.PHONY: ring-full-proof ring-full-proof-bad
ring-full-proof:
	tests/formal/ring_full/pdr.sh build/formal/ring_full_pdr

ring-full-proof-bad:
	tests/formal/ring_full/pdr.sh build/formal/ring_full_pdr_bad 6 | grep '^RING_FULL FAIL: counterexample'

# OWN CHECKS ON THE FINAL NETLISTS
# The top's 6_final.v of RUN with the partition's for the four u_chanN (TOP_NETLIST and CHANNEL_NETLIST
# override them). A bad run passes only when its script reports the expected miss, so a missing netlist
# cannot pass it.
.PHONY: switch-sim-final switch-sim-final-bad fourstate-netlist fourstate-netlist-bad scan-shift-block scan-shift-block-bad
switch-sim-final:
	RUN=$(RUN) scripts/switch_sim/run.sh --block

# Gate state flops that pass their D at once must leave short phases.
switch-sim-final-bad:
	RUN=$(RUN) scripts/switch_sim/run.sh --block --no-fall | grep 'phases under 4.3 ns'

fourstate-netlist:
	RUN=$(RUN) scripts/fourstate/fourstate.sh --block

# Reset synchronizers without their reset must leave control outputs unknown.
fourstate-netlist-bad:
	RUN=$(RUN) scripts/fourstate/fourstate.sh --block --broken-reset | grep 'unknown control outputs'

scan-shift-block:
	RUN=$(RUN) scripts/scan_shift/run.sh block

# A register cut out of the partition's chain 1 must leave chains 1, 5, 9 and 13 one bit short.
scan-shift-block-bad:
	RUN=$(RUN) scripts/scan_shift/run.sh block --broken | grep '^SCAN_SHIFT FAIL: 4 of 18 chains off their depth'

# SCAN INPUTS OF THE PARTITION
# The structural proof behind the top's setup false path from scan_in into the partitions: on the partition's
# final netlist every scan_in port reaches only SCD pins of scan flops whose SCE comes from scan_en.
SCAN_PORTS_NETLIST = $(or $(CHANNEL_NETLIST),$(call results,ldm_channel,$(ECO_VARIANT))/6_final.v)
SCAN_PORTS_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
.PHONY: scan-ports scan-ports-bad
scan-ports: $(SRAM_VIEWS)
	python3 scripts/scan_ports/check.py $(SCAN_PORTS_NETLIST) ldm_channel $(SCAN_PORTS_LIBS)

# A flop enabled by test_mode, a NAND and a functional D pin behind three of four scan inputs must fail it.
scan-ports-bad: $(SRAM_VIEWS)
	python3 scripts/scan_ports/check.py tests/cases/scan_ports_bad.v ldm_channel $(SCAN_PORTS_LIBS) \
	  | grep '^SCAN_PORTS FAIL: 3 of 4 scan inputs'

# FLAT TIMING AND CLOCKS
# Flat timing of the block from both levels' final netlists and extractions, every mode at both corners. A
# 9 ns wire from u_chan0's layer A valid output into the top must fail it.
.PHONY: flat-timing flat-timing-bad
flat-timing:
	RUN=$(RUN) scripts/flat_timing/run.sh

flat-timing-bad:
	RUN=$(RUN) FLAT_MODES=full FLAT_EXTRA=scripts/flat_timing/bad_boundary_net.tcl OUT=build/flat_timing_bad \
	  scripts/flat_timing/run.sh | grep 'FLAT_TIMING FAIL: [0-9]* negative slacks'

# Insertion, skew, the banks' clock offset and the clock tree's slew on the same flat design, with the table in
# build/clock_report. A 1.6 ns leaf driver in u_chan2's tree must fail it, and so must 4 pF on one of its leaf nets,
# with the slew of a u_chan2 pin named.
.PHONY: clock-report clock-report-bad clock-report-slew-bad
clock-report:
	RUN=$(RUN) scripts/clock_report/run.sh

clock-report-bad:
	RUN=$(RUN) FLAT_EXTRA=scripts/clock_report/bad_leaf_buffer.tcl OUT=build/clock_report_bad scripts/clock_report/run.sh \
	  | grep 'CLOCK_REPORT FAIL: [0-9]* limits missed'

clock-report-slew-bad:
	RUN=$(RUN) FLAT_EXTRA=scripts/clock_report/bad_leaf_load.tcl OUT=build/clock_report_slew_bad \
	  scripts/clock_report/run.sh | grep -E '^clock-tree slew, worst pin +full +slow +[0-9.]+ u_chan2/[^ ]+ +<= [0-9.]+ +MISS$$'

# HOLD ECO
# The flow repairs hold once, in full mode. This stage repairs it in every mode on each routed level, in two
# passes. Each mode and corner is timed alone with its sign-off SDC and sign-off's own extraction of that
# corner. The first pass (flow variant eco_repair) sizes cells on failing setup paths, adds delay cells for the
# hold misses, mends any net that the extraction finds over a slew or capacitance limit, and routes the changed
# nets. Its result is extracted and timed again, and it is kept only where the worst setup slack of every mode
# is no worse than the base's: in run r18 it took -0.754 ns to -0.997 ns. The second pass times the kept result
# and adds delay cells alone, into the flow variant eco, which the flow's final report and GDS steps finish.
# The lists before, between and after the passes, the choice, the plans and the extractions are kept in the
# variant eco's reports folder.
ECO_MODES = full partial shift
ECO_CORNERS = slow fast
ECO_REPAIR_VARIANT = eco_repair

# The lists read sign-off's extraction, so the margin no longer covers a difference in RC. It is kept for the
# nets that the ECO reroutes, which the edit session can only estimate.
ECO_HOLD_MARGIN = 0.08

# A delay cell goes only where this much setup slack is left over at the slow corner. The lists read sign-off's
# extraction, and the edit session's estimate before routing read 0.12 ns more slack than the routed result
# (run r15e); the margin is twice that.
ECO_SETUP_MARGIN_ldm_channel = 0.25
ECO_SETUP_MARGIN_passaic_ldm = 0.25

# A net that sign-off's extraction puts over 285 fF is split along its routed wire. Only the edits that follow
# move its load (a sized pin, a rerouted neighbour), so 5% below the limit is enough here.
ECO_CAP_MARGIN = 5

ECO_VARS = ECO_MODES ECO_CORNERS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_CAP_MARGIN
ECO_FILES = flow/scripts/eco_hold_find.tcl flow/scripts/eco_hold.tcl flow/scripts/buffer_detours.tcl \
  flow/scripts/set_rc.tcl flow/scripts/eco_antenna.tcl scripts/antenna_strict.py
ECO_FILES_passaic_ldm = $(abstract)/ldm_channel_slow.lib $(abstract)/ldm_channel_fast.lib
eco_reports = $(call work,$(1))/reports/ihp-sg13g2/$(1)/$(ECO_VARIANT)
eco_orfs = $(call orfs,$(1)) FLOW_VARIANT=$(or $(2),$(ECO_VARIANT)) ECO_MODES="$(ECO_MODES)" \
  ECO_CORNERS="$(ECO_CORNERS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN)

# Sign-off's extraction of level $(1), variant $(2), at each of its corners, in folder $(3)/rc. Each mode and
# corner is then timed in a session of its own, into folder $(3). Only the top reads the partition's views.
eco_views = $(if $(filter passaic_ldm,$(1)),-D views=$(abstract))
define eco_find
	@mkdir -p $(3)
	signoff run signoff/$(1).toml -j $(CORES) -D run=$(RUN) -D variant=$(2) $(call eco_views,$(1)) \
	  --only parasitics --out $(3)/rc
	for corner in $(ECO_CORNERS); do for mode in $(ECO_MODES); do \
	  ECO_LEVEL=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_OUT=$(3) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ODB=$(call results,$(1),$(2))/6_final.odb ECO_RC=$(3)/rc \
	  PROJECT_ROOT=$(PROJECT_ROOT) KIT=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM=$(SRAM) SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	  $(if $(filter passaic_ldm,$(1)),BLOCK_DIR=$(abstract)) \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/eco_hold_find.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	  || exit 1; \
	done; done
	grep -h ECO_HOLD_FIND $(3)/*.log
endef

# The stage runs again when the routed database, the scripts, the sign-off SDCs or the settings changed, and at
# the top also when the partition's views did.
define eco_rules
$(call stamps,$(1))/eco.inputs: FORCE $(call stamps,$(1))/finish.done
	@ORFS_MAKE='$(call eco_orfs,$(1))' tclsh flow/scripts/stamp.tcl $$@ final "$(ECO_VARS)" \
	  "$(addprefix $(call results,$(1))/,6_final.odb 6_final.spef 6_final.sdc)" \
	  "$(ECO_FILES) $(foreach mode,$(ECO_MODES),constraints/$(1)_$(mode).sdc) $(ECO_FILES_$(1))"

$(call stamps,$(1))/eco.done: $(call stamps,$(1))/eco.inputs
	$(MAKE) eco-hold-$(1)
	@touch $$@

.PHONY: eco-$(1)
eco-$(1): $(call stamps,$(1))/eco.done
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# The steps of the stage, which also run alone on a finished level.
ECO_STEPS = $(foreach step,hold before edit finish between choose edit-hold finish-hold antenna after, \
  $(addprefix eco-$(step)-,$(LEVELS)))
.PHONY: $(ECO_STEPS)
$(filter eco-hold-%,$(ECO_STEPS)): eco-hold-%:
	$(MAKE) eco-before-$*
	$(MAKE) eco-edit-$*
	$(MAKE) eco-finish-$*
	$(MAKE) eco-between-$*
	$(MAKE) eco-choose-$*
	$(MAKE) eco-edit-hold-$*
	$(MAKE) eco-finish-hold-$*
	$(MAKE) eco-antenna-$*
	$(MAKE) eco-after-$*

$(filter eco-before-%,$(ECO_STEPS)): eco-before-%:
	rm -rf $(addprefix $(call eco_reports,$*)/,before between after plan.txt plan_hold.txt kept.txt)
	$(call eco_find,$*,base,$(call eco_reports,$*)/before)

# Level $(1): pass $(2) from variant $(3) into variant $(4), with the lists in folder $(5) and the plan $(6). A
# 6_1_fill.odb left from an earlier ECO is removed first, so that the final report never starts from it. The
# flow's final report writes no SDC in a variant, so a variant's SDC is the one that its edit wrote.
eco_sdc = $(call results,$(1),$(2))/$(if $(filter base,$(2)),6_final.sdc,6_1_fill.sdc)
define eco_edit
	rm -f $(call results,$(1),$(4))/6_1_fill.odb && \
	ECO_PASS=$(2) ECO_ODB=$(PROJECT_ROOT)/$(call results,$(1),$(3))/6_final.odb \
	ECO_SDC=$(PROJECT_ROOT)/$(call eco_sdc,$(1),$(3)) \
	ECO_SPEF=$(PROJECT_ROOT)/$(5)/rc/parasitics/slow_1p08V_125C.spef \
	ECO_FIND=$(PROJECT_ROOT)/$(5) ECO_PLAN=$(PROJECT_ROOT)/$(6) \
	  $(call eco_orfs,$(1),$(4)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold run
endef

$(filter eco-edit-ldm_channel eco-edit-passaic_ldm,$(ECO_STEPS)): eco-edit-%:
	$(call eco_edit,$*,repair,base,$(ECO_REPAIR_VARIANT),$(call eco_reports,$*)/before,$(call eco_reports,$*)/plan.txt)

$(filter eco-finish-ldm_channel eco-finish-passaic_ldm,$(ECO_STEPS)): eco-finish-%:
	$(call eco_orfs,$*,$(ECO_REPAIR_VARIANT)) do-6_report do-gds

$(filter eco-between-%,$(ECO_STEPS)): eco-between-%:
	rm -rf $(call eco_reports,$*)/between
	$(call eco_find,$*,$(ECO_REPAIR_VARIANT),$(call eco_reports,$*)/between)

# The hold pass starts from the repair pass's result only where that kept setup as good as the base's.
$(filter eco-choose-%,$(ECO_STEPS)): eco-choose-%:
	python3 flow/scripts/eco_choose.py $(call eco_reports,$*)/before $(call eco_reports,$*)/between \
	  $(ECO_REPAIR_VARIANT) $(call eco_reports,$*)/kept.txt "$(ECO_MODES)"

$(filter eco-edit-hold-%,$(ECO_STEPS)): eco-edit-hold-%:
	if [ "$$(cat $(call eco_reports,$*)/kept.txt)" = base ]; then \
	  $(call eco_edit,$*,hold,base,$(ECO_VARIANT),$(call eco_reports,$*)/before,$(call eco_reports,$*)/plan_hold.txt); \
	else \
	  $(call eco_edit,$*,hold,$(ECO_REPAIR_VARIANT),$(ECO_VARIANT),$(call eco_reports,$*)/between,$(call eco_reports,$*)/plan_hold.txt); \
	fi

$(filter eco-finish-hold-%,$(ECO_STEPS)): eco-finish-hold-%:
	$(call eco_orfs,$*) do-6_report do-gds

# STRICT ANTENNA PASS
# The deck of make antenna-strict gives a gate no credit for a diffusion that joins its net only through a higher
# metal, and in run r21 it marked a scan input of the partition on 198 of Metal2 ratio whose driver joined
# through Metal3. The partition's final GDS goes through that deck, and each marked gate's input pin gets a
# diode beside it, in up to two rounds. The top's markers are left to its own check, since the deck takes 20
# minutes there.
ECO_ANTENNA_LEVELS = ldm_channel
eco_antenna_log = $(call eco_reports,$(1))/antenna_$(2).log
$(filter eco-antenna-%,$(ECO_STEPS)): eco-antenna-%: antenna-deck
	rm -rf $(call eco_reports,$*)/antenna_*
	if [ -z "$(filter $*,$(ECO_ANTENNA_LEVELS))" ]; then echo "ECO_ANTENNA $*: no strict antenna pass"; exit 0; fi; \
	for round in 1 2 3; do \
	  $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(call results,$*,$(ECO_VARIANT))/6_final.gds ANTENNA_TOP=$* \
	    ANTENNA_OUT=$(call eco_reports,$*)/antenna_$$round > $(call eco_antenna_log,$*,$$round) 2>&1; \
	  grep -h '^ANTENNA_STRICT' $(call eco_antenna_log,$*,$$round) || { tail -20 $(call eco_antenna_log,$*,$$round); exit 1; }; \
	  if grep -q '^ANTENNA_STRICT PASS' $(call eco_antenna_log,$*,$$round); then exit 0; fi; \
	  grep -q '^ANTENNA_STRICT FAIL: [0-9]* markers' $(call eco_antenna_log,$*,$$round) || exit 1; \
	  if [ $$round = 3 ]; then echo "ECO_ANTENNA $*: markers left after two rounds"; exit 0; fi; \
	  rm -f $(call results,$*,$(ECO_VARIANT))/6_1_fill.odb; \
	  ECO_ODB=$(PROJECT_ROOT)/$(call results,$*,$(ECO_VARIANT))/6_final.odb \
	  ECO_SDC=$(PROJECT_ROOT)/$(call results,$*,$(ECO_VARIANT))/6_1_fill.sdc \
	  ECO_MARKERS=$(PROJECT_ROOT)/$(call eco_reports,$*)/antenna_$$round/markers.csv \
	    $(call eco_orfs,$*) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_antenna.tcl RUN_LOG_NAME_STEM=6_0_eco_antenna_$$round run \
	    || exit 1; \
	  $(call eco_orfs,$*) do-6_report do-gds || exit 1; \
	done

$(filter eco-after-%,$(ECO_STEPS)): eco-after-%:
	rm -rf $(call eco_reports,$*)/after
	$(call eco_find,$*,$(ECO_VARIANT),$(call eco_reports,$*)/after)

# CELL AREA BY CAUSE
# Each level's standard-cell area at every stage of the flow and after the ECO, by the step that added the cells.
CELL_AREA_STAGES = 1_synth 3_place 4_cts 5_1_grt 6_final
.PHONY: cell-area
cell-area:
	@mkdir -p build/cell_area
	for level in $(LEVELS); do \
	  openroad -python -exit -no_splash scripts/cell_area/cell_area.py \
	    $(foreach stage,$(CELL_AREA_STAGES),$(call results,$$level)/$(stage).odb) \
	    $(call results,$$level,$(ECO_VARIANT))/6_final.odb > build/cell_area/$$level.txt 2>&1 || exit 1; \
	  grep -q '^standard cells' build/cell_area/$$level.txt || exit 1; \
	  grep -v '^\[\|^OpenROAD\|^Features\|licensed' build/cell_area/$$level.txt; \
	done

# CLOCK NET LOADS
# Every clock net of the partition at the tree's placement estimate against global-route parasitics, both at the
# slow corner. A net more than twice its estimate, or over 300 fF, fails it.
CLOCK_NETS = build/clock_nets
clock_nets_session = CLOCK_NETS_ODB=$(call results,ldm_channel)/$(1) CLOCK_NETS_PARASITICS=$(2) \
  CLOCK_NETS_OUT=$(CLOCK_NETS)/$(3) CLOCK_NETS_SDC=constraints/ldm_channel_full.sdc PROJECT_ROOT=$(PROJECT_ROOT) \
  KIT=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_LIB=$(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib CLOCK_GATE_CELL=sg13g2_slgcp_1 \
  openroad -exit -no_init -no_splash -threads $(CORES) scripts/clock_nets/loads.tcl > $(CLOCK_NETS)/$(3).log 2>&1
.PHONY: clock-nets clock-nets-bad
clock-nets: $(SRAM_VIEWS)
	@mkdir -p $(CLOCK_NETS)
	$(call clock_nets_session,4_cts.odb,placement,estimate.txt)
	$(call clock_nets_session,5_1_grt.odb,global_route,global_route.txt)
	python3 scripts/clock_nets/compare.py $(CLOCK_NETS)/estimate.txt $(CLOCK_NETS)/global_route.txt

# A leaf net at three times its estimate must fail it.
clock-nets-bad:
	python3 scripts/clock_nets/compare.py tests/cases/clock_nets_estimate.txt tests/cases/clock_nets_bad.txt \
	  | grep '^CLOCK_NETS FAIL: 1 nets over twice their estimate, 0 over 300 fF'

# SETUP GROUPS
# The endpoints under GROUP_SLACK in a mode at the slow corner, grouped by start and end register: on the layout
# and extraction of a level's last sign-off run (setup-groups), or on a level's global-route database of the flow
# with global-route parasitics (setup-groups-grt), where the worst groups must keep a margin for routing.
GROUP_MODE ?= full
GROUP_COUNT ?= 20
GROUP_SLACK ?= 0.0
GROUP_SLACK_GRT ?= 0.5
group_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_slow_1p08V_125C.lib $(if $(filter passaic_ldm,$(1)),$(abstract)/ldm_channel_slow.lib)
define group_session
	@mkdir -p $(dir $(4))
	GROUP_LIBS="$(call group_libs,$(1))" GROUP_ODB=$(2) GROUP_SPEF=$(3) GROUP_SDC=constraints/$(1)_$(GROUP_MODE).sdc \
	  GROUP_COUNT=$(GROUP_COUNT) GROUP_SLACK=$(5) KIT=$(FLOW_HOME)/platforms/ihp-sg13g2 PROJECT_ROOT=$(PROJECT_ROOT) \
	  openroad -exit -no_init -no_splash -threads $(CORES) scripts/setup_groups/groups.tcl > $(4) 2>&1
	grep -A$$(( $(GROUP_COUNT) + 1 )) '^SETUP_GROUPS' $(4)
endef

.PHONY: setup-groups setup-groups-grt $(addprefix setup-groups-signoff-,$(LEVELS)) $(addprefix setup-groups-grt-,$(LEVELS))
setup-groups: $(addprefix setup-groups-signoff-,$(LEVELS))
$(addprefix setup-groups-signoff-,$(LEVELS)): setup-groups-signoff-%: $(SRAM_VIEWS)
	$(call group_session,$*,build/signoff/$*/layout/final.odb,build/signoff/$*/parasitics/slow_1p08V_125C.spef,build/setup_groups/$*.log,$(GROUP_SLACK))

setup-groups-grt: $(addprefix setup-groups-grt-,$(LEVELS))
$(addprefix setup-groups-grt-,$(LEVELS)): setup-groups-grt-%: $(SRAM_VIEWS)
	$(call group_session,$*,$(call results,$*)/$(OUT_grt),global_route,$(call work,$*)/setup_groups_grt.log,$(GROUP_SLACK_GRT))

# CLOCK FIGURES BY STAGE
# The partition's register skew, mean and latest arrival, and each bank's lead on the mean and on the earliest
# register, after the tree (placement estimates) and at global routing, at both corners. A report for the run
# records, with no limits of its own: make clock-report judges the final layout.
.PHONY: clock-stage
clock-stage: $(SRAM_VIEWS)
	@mkdir -p build/clock_stage
	for stage in cts:4_cts.odb:placement grt:5_1_grt.odb:global_route; do \
	  for corner in slow fast; do \
	    name=$${stage%%:*}; rest=$${stage#*:}; \
	    STAGE_NAME=$$name STAGE_CORNER=$$corner STAGE_ODB=$(call results,ldm_channel)/$${rest%%:*} \
	    STAGE_PARASITICS=$${rest#*:} STAGE_SDC=constraints/ldm_channel_full.sdc KIT=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    SRAM_LIB_DIR=$(SRAM_LIB_DIR) PROJECT_ROOT=$(PROJECT_ROOT) \
	    openroad -exit -no_init -no_splash -threads $(CORES) scripts/clock_stage/skew.tcl \
	      > build/clock_stage/$${name}_$$corner.log 2>&1 || exit 1; \
	    grep '^CLOCK_STAGE' build/clock_stage/$${name}_$$corner.log || exit 1; \
	  done; \
	done

# LAYOUT PICTURES
# Each level from its final GDS, where the partitions and banks appear as drawn rather than as their abstracts,
# and the partition's clock tree from its final database: one line from each clock net's driver to each load.
.PHONY: images image-gds image-clock
images: image-gds image-clock
image-gds:
	$(PYTHON_EXE) scripts/layout_image.py $(call results,ldm_channel,$(ECO_VARIANT))/6_final.gds doc/img/ldm_channel.png 1600
	$(PYTHON_EXE) scripts/layout_image.py $(call results,passaic_ldm,$(ECO_VARIANT))/6_final.gds doc/img/passaic_ldm_gds.png 1600

image-clock:
	@mkdir -p build/images
	CLOCK_IMAGE_ODB=$(call results,ldm_channel,$(ECO_VARIANT))/6_final.odb CLOCK_IMAGE_OUT=build/images/clock_tree.txt \
	  openroad -exit -no_init -no_splash scripts/clock_image/dump.tcl > build/images/clock_tree.log 2>&1
	$(PYTHON_EXE) scripts/clock_image/draw.py build/images/clock_tree.txt doc/img/ldm_channel_clock.png 1600 sg13g2_slgcp_1

# CI
# What every landing must pass, in about 20 minutes: the bench and its mutants, the own checks with their known
# bad inputs, and the partition's flow through global placement with the early sign-off. The own checks run side
# by side, and the log stamps the start of each step. The proofs whose engines have no time bound run at
# sign-off (make proofs): in one CI run ring-full's pdr was still searching after 28 minutes, where it had taken
# 11 here. sby runs pdr in its anytime schedule, whose time slices make the search depend on the machine's load,
# so ring-full now runs pdr without them (37 s, the same search each time). Their known bad inputs are bounded model checks and stay in CI.
CI_JOBS ?= 4
CI_CHECKS = switch-sim switch-sim-bad fourstate fourstate-bad check-tm2-bad latency latency-bad assertions \
  assertions-bad powerup powerup-bad step-reset-proof step-reset-proof-bad step-bit-proof step-bit-proof-bad \
  sof-write-proof sof-write-proof-bad dirty-reset-proof-bad ring-full-proof-bad scan-ports-bad clock-nets-bad
ci_step = @echo "CI $$(date -u '+%F %T') $(1)"
.PHONY: ci
ci:
	$(call ci_step,lock on $$(nproc) cores)
	signoff lock
	$(call ci_step,bench)
	$(MAKE) bench
	$(call ci_step,own checks)
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target $(CI_CHECKS)
	$(call ci_step,physical)
	$(MAKE) ci-physical
	$(MAKE) RUN=ci check-floorplan-bad CHECK_STAGE=3_3_place_gp.odb
	$(call ci_step,end)

# PROOFS WITHOUT A TIME BOUND
# Each engine gets an hour, and a proof that runs out of it fails.
.PHONY: proofs
proofs: ring-full-proof dirty-reset-proof

# TopMetal2 spacing (TM2.bR) on the top's straps, and on a known bad input, which must fail.
TM2_STAGE ?= $(OUT_finish)
.PHONY: check-tm2 check-tm2-bad
check-tm2:
	TM2_ODB=$(call results,passaic_ldm,$(CHECK_VARIANT))/$(TM2_STAGE) openroad -exit -no_init -no_splash scripts/check_tm2.tcl

check-tm2-bad:
	! TM2_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef TM2_DEF=tests/cases/tm2_bad.def \
	  openroad -exit -no_init -no_splash scripts/check_tm2.tcl

# SIGN-OFF
# Every level from a clean checkout to GDS and through its hold ECO, then the whole sign-off run of each level
# and the own checks on the final layout, all on the ECO variant, and the hand-off views. It takes hours and runs
# outside CI. The partition's sign-off runs while the top is built, and each step's start and end go to
# build/signoff_times.log.
.PHONY: signoff signoff-ldm_channel signoff-passaic_ldm own-final-checks
# A level's FAIL does not stop the rest: every check runs, and the target fails if any one did.
OWN_FINAL_CHECKS = flat-timing clock-report clock-nets switch-sim-final fourstate-netlist scan-shift-block scan-ports latency check-tm2 \
  check-floorplan-ldm_channel check-floorplan-passaic_ldm antenna-strict bank-seam-final
FINAL_NETLISTS = TOP_NETLIST=$(PROJECT_ROOT)/$(call results,passaic_ldm,$(ECO_VARIANT))/6_final.v \
  CHANNEL_NETLIST=$(PROJECT_ROOT)/$(call results,ldm_channel,$(ECO_VARIANT))/6_final.v
SIGNOFF_CORES ?= 8
TIMES = build/signoff_times.log
stamp_time = @mkdir -p build && echo "$$(date -u '+%F %T') $(1)" >> $(TIMES)

signoff:
	$(call stamp_time,start eco-ldm_channel)
	$(MAKE) eco-ldm_channel
	$(call stamp_time,end eco-ldm_channel)
	status=0; \
	$(MAKE) -k -j 2 signoff-ldm_channel signoff-passaic_ldm || status=1; \
	$(MAKE) views VIEWS_FROM= || status=1; \
	$(MAKE) views-read || status=1; \
	$(MAKE) -k -j 2 own-final-checks power-partial proofs || status=1; \
	$(MAKE) setup-groups setup-groups-grt || status=1; \
	$(MAKE) images || status=1; \
	exit $$status

signoff-ldm_channel:
	$(call stamp_time,start signoff ldm_channel)
	signoff run signoff/ldm_channel.toml -j $(SIGNOFF_CORES) --record -D run=$(RUN) -D variant=$(ECO_VARIANT); \
	  status=$$?; echo "$$(date -u '+%F %T') end signoff ldm_channel, exit $$status" >> $(TIMES); exit $$status

signoff-passaic_ldm:
	$(call stamp_time,start eco-passaic_ldm)
	$(MAKE) eco-passaic_ldm
	$(call stamp_time,end eco-passaic_ldm)
	signoff run signoff/passaic_ldm.toml -j $(SIGNOFF_CORES) --record -D run=$(RUN) -D variant=$(ECO_VARIANT) \
	  -D views=$(abstract); \
	  status=$$?; echo "$$(date -u '+%F %T') end signoff passaic_ldm, exit $$status" >> $(TIMES); exit $$status

own-final-checks:
	$(call stamp_time,start own checks)
	$(MAKE) -k -j 3 $(OWN_FINAL_CHECKS) CHECK_STAGE=$(OUT_finish) CHECK_VARIANT=$(ECO_VARIANT) VARIANT=$(ECO_VARIANT) \
	  $(FINAL_NETLISTS); \
	  status=$$?; echo "$$(date -u '+%F %T') end own checks, exit $$status" >> $(TIMES); exit $$status

# POWER IN PARTIAL RECEPTION
# Sign-off's power check on the final layouts with the partial-reception case in mode partial. The top counts
# each partition at the figure of the partition's partial run, so that run comes first. It runs lvs as well,
# because the top takes a partition's figure only from a report that has read the partition's GDS.
.PHONY: power-partial power-partial-ldm_channel power-partial-passaic_ldm
power-partial: power-partial-passaic_ldm

power-partial-ldm_channel:
	signoff run signoff/ldm_channel_partial.toml --only power,lvs -j $(SIGNOFF_CORES) -D run=$(RUN) -D variant=$(ECO_VARIANT) \
	  --out build/signoff/ldm_channel_partial

power-partial-passaic_ldm: power-partial-ldm_channel
	signoff run signoff/passaic_ldm_partial.toml --only power -j $(SIGNOFF_CORES) -D run=$(RUN) -D variant=$(ECO_VARIANT) \
	  -D views=$(abstract) -D channel_signoff=build/signoff/ldm_channel_partial --out build/signoff/passaic_ldm_partial

# Output latency from a partition's output register to the decoder port, and a limit that must fail.
.PHONY: latency latency-bad
latency:
	scripts/latency/run.sh

latency-bad:
	! LATENCY_MAX=1 OUT=build/latency/bad scripts/latency/run.sh

# Scan shift through every chain of each placed level, and a chain cut short, which must fail.
.PHONY: scan-shift scan-shift-bad
scan-shift:
	scripts/scan_shift/run.sh ldm_channel
	scripts/scan_shift/run.sh passaic_ldm

scan-shift-bad:
	! scripts/scan_shift/run.sh ldm_channel --broken

# HAND-OFF VIEWS
# The views of each level's final layout (flow variant eco) in build/views. VIEWS_FROM runs first: the ECO
# stage, or nothing (VIEWS_FROM=) for a run that is finished already.
VIEWS = build/views
VIEWS_FROM ?= eco
VIEW_CORNERS = slow typ fast
VIEW_MODES = full partial shift
VIEW_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
view_layout = $(call results,$(1),$(ECO_VARIANT))/$(2)
view_session = openroad -exit -no_init -no_splash -threads $(CORES)

# Each timing corner reads its own RC corner, and the cells and macros of its own Liberty.
VIEW_RC_slow = max
VIEW_RC_typ = nominal
VIEW_RC_fast = min
VIEW_CELLS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_CELLS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEW_CELLS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEW_MACROS_ldm_channel_slow = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
VIEW_MACROS_ldm_channel_typ = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
VIEW_MACROS_ldm_channel_fast = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
VIEW_MACROS_passaic_ldm_slow = $(VIEWS)/ldm_channel_slow.lib
VIEW_MACROS_passaic_ldm_typ = $(VIEWS)/ldm_channel_typ.lib
VIEW_MACROS_passaic_ldm_fast = $(VIEWS)/ldm_channel_fast.lib
VIEW_SDC_ldm_channel = flow/ldm_channel/abstract.sdc
VIEW_SDC_passaic_ldm = scripts/views/passaic_ldm.sdc
VIEW_GDS_CELLS_ldm_channel = $(SRAM)
VIEW_GDS_CELLS_passaic_ldm = ldm_channel $(SRAM)

# The kit has one set of extraction rules. The RC corners scale the nominal capacitance by 1.12 (max) and
# 0.88 (min) through the SPEF's capacitance unit, as sign-off's extraction does.
VIEW_C_UNIT_max = 1.12
VIEW_C_UNIT_min = 0.88

define view_level_rules
$(VIEWS)/$(1)_nominal.spef: $(call view_layout,$(1),6_final.odb) scripts/views/layout.tcl
	@mkdir -p $(VIEWS)
	VIEW_ODB=$(call view_layout,$(1),6_final.odb) VIEW_OUT=$(VIEWS) VIEW_NAME=$(1) VIEW_RCX_RULES=$(VIEW_RCX_RULES) \
	  $(view_session) scripts/views/layout.tcl > $(VIEWS)/$(1)_layout.log 2>&1 || { rm -f $$@; exit 1; }
	test -s $(VIEWS)/$(1).v && test -s $(VIEWS)/$(1)_physical.v && test -s $(VIEWS)/$(1).lef

$(VIEWS)/$(1).v $(VIEWS)/$(1)_physical.v $(VIEWS)/$(1).lef: $(VIEWS)/$(1)_nominal.spef

$(VIEWS)/$(1)_max.spef $(VIEWS)/$(1)_min.spef: $(VIEWS)/$(1)_%.spef: $(VIEWS)/$(1)_nominal.spef
	sed '1,20s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(VIEW_C_UNIT_$$*) PF/' $$< > $$@
	grep -q '^\*C_UNIT $$(VIEW_C_UNIT_$$*) PF$$$$' $$@ || { rm -f $$@; exit 1; }

$(VIEWS)/$(1).gds: $(call view_layout,$(1),6_final.gds) scripts/views/gds_cells.py
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/views/gds_cells.py $$< $(1) $(VIEW_GDS_CELLS_$(1))
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_level_rules,$(level))))

# One corner a session: with several corners loaded, every model gets the slow corner's clock-to-output.
define view_liberty_rules
$(VIEWS)/$(1)_$(2).lib: $(VIEWS)/$(1)_$(VIEW_RC_$(2)).spef $(VIEW_MACROS_$(1)_$(2)) $(VIEW_SDC_$(1)) scripts/views/liberty.tcl
	VIEW_ODB=$(call view_layout,$(1),6_final.odb) VIEW_LIBS="$(VIEW_CELLS_$(2)) $(VIEW_MACROS_$(1)_$(2))" \
	  VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_SPEF=$$< VIEW_NAME=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(VIEWS) \
	  $(view_session) scripts/views/liberty.tcl > $(VIEWS)/$(1)_$(2)_liberty.log 2>&1 || { rm -f $$@; exit 1; }
	test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty_rules,$(level),$(corner)))))

# The mode's SDC with its reference registers written in, read on the layout at the slow corner.
define view_sdc_rules
$(VIEWS)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc $(VIEWS)/$(1)_max.spef $(VIEW_MACROS_$(1)_slow) scripts/views/sdc.tcl
	VIEW_ODB=$(call view_layout,$(1),6_final.odb) VIEW_LIBS="$(VIEW_CELLS_slow) $(VIEW_MACROS_$(1)_slow)" \
	  VIEW_SDC=$$< VIEW_SPEF=$(VIEWS)/$(1)_max.spef VIEW_OUT=$$@ \
	  $(view_session) scripts/views/sdc.tcl > $(VIEWS)/$(1)_$(2)_sdc.log 2>&1 || { rm -f $$@; exit 1; }
	grep -h '^VIEW_SDC ' $(VIEWS)/$(1)_$(2)_sdc.log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rules,$(level),$(mode)))))

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-bad
views: $(VIEWS_FROM)
	$(MAKE) views-gds views-lef views-liberty views-netlist views-spef views-sdc

views-gds: $(foreach level,$(LEVELS),$(VIEWS)/$(level).gds)
views-lef: $(foreach level,$(LEVELS),$(VIEWS)/$(level).lef)
views-liberty: $(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib))
views-netlist: $(foreach level,$(LEVELS),$(VIEWS)/$(level).v $(VIEWS)/$(level)_physical.v)
views-spef: $(foreach level,$(LEVELS),$(foreach rc,max nominal min,$(VIEWS)/$(level)_$(rc).spef))
views-sdc: $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(level)_$(mode).sdc))

# VIEWS READ BACK
# Each SDC view on the hand-off netlist of its level, and each Liberty view alone, read in a fresh session. Any
# warning or error of the read fails it. The top's netlist links the partition by its slow Liberty view.
VIEW_READ = $(VIEWS)/read
VIEW_READ_LIBS = $(VIEW_CELLS_slow) $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
VIEW_READ_BLOCK_passaic_ldm = $(VIEWS)/ldm_channel_slow.lib

.PHONY: views-read views-read-bad
views-read:
	status=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES), \
	  READ_LIBS="$(VIEW_READ_LIBS) $(VIEW_READ_BLOCK_$(level))" READ_NETLIST=$(VIEWS)/$(level).v READ_TOP=$(level) \
	    scripts/views/read_back.sh sdc $(VIEWS)/$(level)_$(mode).sdc $(VIEW_READ)/$(level)_$(mode).sdc.log || status=1;)) \
	$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS), \
	  scripts/views/read_back.sh liberty $(VIEWS)/$(level)_$(corner).lib $(VIEW_READ)/$(level)_$(corner).lib.log \
	    || status=1;)) \
	exit $$status

# An SDC that names a port the partition lacks, and a Liberty view cut short, must both fail.
views-read-bad:
	@mkdir -p build/views_bad
	READ_LIBS="$(VIEW_READ_LIBS)" READ_NETLIST=$(VIEWS)/ldm_channel.v READ_TOP=ldm_channel \
	  scripts/views/read_back.sh sdc tests/cases/view_read_bad.sdc build/views_bad/read_sdc.log \
	  | grep '^VIEW_READ FAIL: tests/cases/view_read_bad.sdc: 1 warnings or errors'
	head -n 200 $(VIEWS)/ldm_channel_slow.lib > build/views_bad/ldm_channel_cut.lib
	scripts/views/read_back.sh liberty build/views_bad/ldm_channel_cut.lib build/views_bad/read_lib.log \
	  | grep '^VIEW_READ FAIL: build/views_bad/ldm_channel_cut.lib: '

# A block streamed with an empty partition and no banks must fail the GDS check.
views-bad:
	@mkdir -p build/views_bad
	$(PYTHON_EXE) scripts/views/bad_block.py build/views_bad/passaic_ldm.gds
	$(PYTHON_EXE) scripts/views/gds_cells.py build/views_bad/passaic_ldm.gds passaic_ldm $(VIEW_GDS_CELLS_passaic_ldm) 2>&1 \
	  | grep 'VIEW_GDS FAIL: .*: 2 of 2 cells'

# STRICT ANTENNA CHECK
# The kit's antenna deck counts a gate as protected once any diffusion joins its net, even through a higher metal
# only, and the partition's abstract carries no antenna data, so nets across its edge pass both that deck and the
# flow's check. This copy of the deck, generated from the kit at run time, gives a gate no diode credit and counts
# a layer's area only until a diffusion joins the net. It reads the block's flat GDS, which took 19 to 24 minutes
# on two threads (run r15), and fails on any marker. KLayout exits with 0 even when it cannot write its report, so the report is
# read for the deck's last category.
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(call results,passaic_ldm,$(ECO_VARIANT))/6_final.gds
ANTENNA_TOP ?= passaic_ldm
ANTENNA_OUT ?= build/antenna_strict
.PHONY: antenna-strict antenna-strict-bad antenna-deck
antenna-deck:
	@mkdir -p build
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > build/antenna_strict.drc
	grep -q "put('has_diode', 0)" build/antenna_strict.drc
	grep -q '{ "d" => diode, var =>' build/antenna_strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' build/antenna_strict.drc

antenna-strict: antenna-deck
	rm -rf $(ANTENNA_OUT)
	@mkdir -p $(ANTENNA_OUT)
	klayout -b -r build/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) -rd threads=$(CORES) \
	  -rd report=$(abspath $(ANTENNA_OUT))/report.lyrdb > $(ANTENNA_OUT)/klayout.log 2>&1
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_OUT)/report.lyrdb $(ANTENNA_OUT)/markers.csv

# Of three gates on long Metal1 wires, the one with no diffusion and the one whose diffusion joins only through
# Metal2 must fail, at each of the seven metal steps. The kit's own deck passes the one joined through Metal2.
antenna-strict-bad: antenna-deck
	$(PYTHON_EXE) tests/cases/antenna_bad.py build/antenna_bad.gds
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=build/antenna_bad.gds ANTENNA_TOP=antenna_bad \
	  ANTENNA_OUT=build/antenna_strict_bad CORES=1 | grep 'ANTENNA_STRICT FAIL: 14 markers at 2 gates'

# METAL2 ACROSS THE BANK SEAM
# Banks 0 and 1 of the partition, streamed from its database at SEAM_STAGE with the cells' and the banks' GDS,
# through the kit's Metal2 to Metal5 deck: no M2.b marker may touch the seam. bank-seam-final reads the final
# GDS instead, and bank-seam-bad moves bank 1 up against bank 0 first, which must leave markers.
SEAM_STAGE ?= $(OUT_place)
SEAM_OUT = build/bank_seam/$(RUN)
seam_stream = SEAM_ODB=$(PROJECT_ROOT)/$(call results,ldm_channel)/$(SEAM_STAGE) \
  SEAM_LYT=$(PROJECT_ROOT)/$(call work,ldm_channel)/objects/ihp-sg13g2/ldm_channel/base/klayout.lyt \
  SEAM_GDS_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds"
.PHONY: bank-seam bank-seam-bad bank-seam-final seam-tech
seam-tech:
	$(call orfs,ldm_channel) do-klayout_tech do-klayout

bank-seam: seam-tech
	$(seam_stream) SEAM_OUT=$(SEAM_OUT)/placed SRAM=$(SRAM) SEAM_THREADS=$(CORES) scripts/bank_seam/run.sh

bank-seam-bad: seam-tech
	$(seam_stream) SEAM_OUT=$(SEAM_OUT)/abutted SRAM=$(SRAM) SEAM_THREADS=$(CORES) scripts/bank_seam/run.sh --abut \
	  | grep '^BANK_SEAM M2.b: [1-9][0-9]* markers in the seam region'

bank-seam-final:
	SEAM_GDS=$(call results,ldm_channel,$(CHECK_VARIANT))/6_final.gds SEAM_OUT=$(SEAM_OUT)/final SRAM=$(SRAM) \
	  SEAM_THREADS=$(CORES) scripts/bank_seam/run.sh
