ROOT     := ../..
BUILD    ?= $(ROOT)/build/store/tb$(SKID)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TEST     ?= workload
SEED     ?= 1
TESTS    := modes single extreme workload ring known two_layer flush swap marks reset backpressure credits quiesce
JOBS     ?= 2
SKID     ?= 8

RTL := $(addprefix $(ROOT)/rtl/, ldm_pkg.sv ldm_lane_geometry.sv ldm_region.sv \
       ldm_depuncture.sv ldm_softbuf.sv ldm_scheduler.sv ldm_layer_store.sv ldm_sram_512x64.sv)
MODELS := $(SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(BUILD)/Vldm_layer_store_tb: ldm_layer_store_tb.sv $(RTL)
	verilator --binary --timing -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL -DLDM_SKID_DEPTH=$(SKID) --timescale 1ns/1ps --top-module ldm_layer_store_tb \
	  -Mdir $(BUILD) $(RTL) $(MODELS) ldm_layer_store_tb.sv

build: $(BUILD)/Vldm_layer_store_tb

# make TEST=extreme [SEED=3] [SKID=4] run
# make TEST=set ARGS='+map=0111111111111 +mods=210 +rates=420' run
run: build
	$(BUILD)/Vldm_layer_store_tb +test=$(TEST) +seed=$(SEED) $(ARGS)

all: build
	@failed=0; \
	for test in $(TESTS); do \
	  $(BUILD)/Vldm_layer_store_tb +test=$$test +seed=$(SEED) > $(BUILD)/$$test.log 2>&1; \
	  result=$$(tail -n 20 $(BUILD)/$$test.log | grep "^BENCH [PF]" | tail -n 1); \
	  printf "%-13s %s\n" $$test "$${result:-BENCH FAIL (no result)}"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

.PHONY: build run all
