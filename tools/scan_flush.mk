# ============================================================================
# scan_flush.mk  Scan chain trace and shift simulation with Poppy
# ============================================================================

BUILD  ?= build
PYTHON ?= python3
POPPY  ?= poppy

SCAN_NETLIST     ?= $(BUILD)/layout/results/ihp-sg13g2/kcbf/base/6_final.v
SCAN_FLUSH_DIR   ?= $(BUILD)/scan_flush
SCAN_DAMAGED_DIR ?= $(BUILD)/scan_flush_damaged
SCAN_SIM_THREADS ?= 4
SCAN_SIM_TIMEOUT ?= 900

SCAN_COPY    = $(SCAN_FLUSH_DIR)/kcbf_chip.v
SCAN_LENGTHS = $(SCAN_FLUSH_DIR)/scan_chains.f
SCAN_DAMAGED = $(SCAN_DAMAGED_DIR)/kcbf_chip.v

KIT_REF          = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog
SCAN_SIM_MODELS  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                   $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                   $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(SCAN_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The netlist runs from X in four states, without the cells' timing.
define scan-sim
	timeout $(SCAN_SIM_TIMEOUT) $(POPPY) sim -nospecify --threads $(SCAN_SIM_THREADS) \
	  --build-threads $(SCAN_SIM_THREADS) --top scan_flush_tb \
	  $(SCAN_SIM_MODELS) $(1) tb/scan_flush_tb.sv -f $(2) > $(3) 2>&1
endef

.PHONY: scan-flush scan-flush-damaged

# ---------------------------------------------------------------- flush
# The netlist is copied first, because a later layout run rewrites it.
scan-flush:
	mkdir -p $(SCAN_FLUSH_DIR)
	cp $(SCAN_NETLIST) $(SCAN_COPY)
	$(PYTHON) scripts/scan_chains.py $(SCAN_COPY) --plusargs $(SCAN_LENGTHS) \
	  --list $(SCAN_FLUSH_DIR)/scan_chains.txt > $(SCAN_FLUSH_DIR)/trace.log 2>&1; \
	  status=$$?; cat $(SCAN_FLUSH_DIR)/trace.log; exit $$status
	$(call scan-sim,$(SCAN_COPY),$(SCAN_LENGTHS),$(SCAN_FLUSH_DIR)/sim.log); \
	  status=$$?; grep -E '^scan (flush|chain)|^ERROR|^FATAL' $(SCAN_FLUSH_DIR)/sim.log | head -40; \
	  [ $$status -eq 0 ] || { echo "simulation ended with status $$status"; exit 1; }
	[ "$$(tail -1 $(SCAN_FLUSH_DIR)/sim.log)" = "SCAN FLUSH PASS" ]
	@echo "SCAN FLUSH PASS"

# ---------------------------------------------------------------- damaged copy
# The scan inputs of the first two scan flops in the netlist are swapped,
# which takes a stretch of flops out of its chain. The trace must fail on the
# copy, and so must the simulation with the lengths of the intact netlist.
scan-flush-damaged: scan-flush
	mkdir -p $(SCAN_DAMAGED_DIR)
	awk 'NR == FNR { if (count < 2 && match($$0, /\.SCD\([^)]*\)/)) { \
	       line[++count] = FNR; pin[count] = substr($$0, RSTART, RLENGTH) } next } \
	     FNR == line[1] || FNR == line[2] { match($$0, /\.SCD\([^)]*\)/); \
	       $$0 = substr($$0, 1, RSTART - 1) pin[FNR == line[1] ? 2 : 1] substr($$0, RSTART + RLENGTH) } \
	     { print }' $(SCAN_COPY) $(SCAN_COPY) > $(SCAN_DAMAGED)
	! cmp -s $(SCAN_COPY) $(SCAN_DAMAGED)
	diff $(SCAN_COPY) $(SCAN_DAMAGED) || true
	$(PYTHON) scripts/scan_chains.py $(SCAN_DAMAGED) --plusargs $(SCAN_DAMAGED_DIR)/scan_chains.f \
	  > $(SCAN_DAMAGED_DIR)/trace.log 2>&1; \
	  status=$$?; cat $(SCAN_DAMAGED_DIR)/trace.log; \
	  if [ $$status -eq 0 ]; then echo "the damaged netlist passed the trace"; exit 1; fi; \
	  grep -qx "scan chains FAIL" $(SCAN_DAMAGED_DIR)/trace.log || \
	    { echo "the trace of the damaged netlist gave no verdict"; exit 1; }
	@echo "the damaged netlist failed the trace, as it must"
	$(call scan-sim,$(SCAN_DAMAGED),$(SCAN_LENGTHS),$(SCAN_DAMAGED_DIR)/sim.log); \
	  status=$$?; grep -E '^scan (flush|chain)|^FATAL' $(SCAN_DAMAGED_DIR)/sim.log; \
	  if [ $$status -eq 0 ]; then echo "the damaged netlist passed the simulation"; exit 1; fi; \
	  grep -q "SCAN FLUSH FAIL" $(SCAN_DAMAGED_DIR)/sim.log || \
	    { echo "the simulation of the damaged netlist gave no verdict"; exit 1; }
	@echo "the damaged netlist failed the simulation, as it must"
