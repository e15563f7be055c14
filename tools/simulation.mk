# ============================================================================
# simulation.mk  Testbench runs with Poppy
# ============================================================================

BUILD      ?= build
POPPY      ?= poppy
BENCH_DIR  ?= $(BUILD)/bench/run
BENCH_JOBS ?= 4
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Kit cells come from the project's own models, the SRAMs from the kit
BENCH_MODELS = tb/models/kit_cells.sv \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS  = $(shell $(PYTHON) -c "import json; print(';'.join(json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/kcbf_tb

$(BENCH_DIR)/kcbf_tb: design.json $(BENCH_RTL) $(BENCH_TB) tb/models/kit_cells.sv
	mkdir -p $(BENCH_DIR)
	$(POPPY) verilate --binary --timing -Wno-fatal --top-module kcbf_tb -Irtl \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o ../kcbf_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Each run takes its whole argument line from the design file, random
# start included, and must print BENCH PASS and no BENCH FAIL. The
# simulator's own report follows the bench's last line.
bench: bench-build
	@status=0; \
	IFS=';' read -ra runs <<< "$(BENCH_RUNS)"; \
	for arguments in "$${runs[@]}"; do \
	  test=$${arguments%% *}; test=$${test#+test=}; \
	  $(BENCH_DIR)/kcbf_tb $$arguments +period_ns=10 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -qx "BENCH PASS" $(BENCH_DIR)/$$test.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$test.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %s\n' $$test $$verdict; \
	done; \
	exit $$status
