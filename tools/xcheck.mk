# ============================================================================
# xcheck.mk  Four-state output check after reset with Poppy
# ============================================================================

XCHECK_DIR     ?= $(BUILD)/xcheck
XCHECK_BAD_DIR ?= $(BUILD)/xcheck_damaged
XCHECK_RTL_DIR ?= rtl
XCHECK_TB       = tb/xcheck_tb.sv
XCHECK_WALL_S  ?= 300
XCHECK_FLAGS    = --top xcheck_tb --timescale 1ns/1ps -nospecify --threads 1 --build-threads 4

# $(1): folder with the RTL, $(2): run folder
define xcheck_sim
timeout $(XCHECK_WALL_S) $(POPPY) sim $(XCHECK_FLAGS) --cache $(2)/cache -I$(1) \
  $(BENCH_MODELS) $(patsubst $(XCHECK_RTL_DIR)/%,$(1)/%,$(BENCH_RTL)) $(XCHECK_TB) > $(2)/run.log 2>&1
endef

.PHONY: xcheck xcheck-damaged

# ---------------------------------------------------------------- check
# Passes only on exit 0 with the PASS line, so a build error, a crash or the
# time limit fails.
xcheck: design.json $(BENCH_RTL) $(XCHECK_TB) tb/models/kit_cells.sv
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	@status=0; \
	$(call xcheck_sim,$(XCHECK_RTL_DIR),$(XCHECK_DIR)) || status=$$?; \
	grep -E '^(FAIL|NOTE|XCHECK)' $(XCHECK_DIR)/run.log | head -24; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/run.log; then \
	  echo "xcheck: passed"; \
	else \
	  tail -5 $(XCHECK_DIR)/run.log; \
	  echo "xcheck: failed, exit $$status, log $(XCHECK_DIR)/run.log"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------- damaged copies
# drive_reset leaves the DAC output register without its reset, fill_mask
# lets every history tap through from the first aligned turn.
XCHECK_DAMAGES          = drive_reset fill_mask
XCHECK_FILE_drive_reset = kcbf_drive.sv
XCHECK_SED_drive_reset  = /dac_data <= 14'd0;/d
XCHECK_FILE_fill_mask   = kcbf_fir.sv
XCHECK_SED_fill_mask    = s/tap_mask\[k\] <= (3'(k) <= fill_ahead);/tap_mask[k] <= 1'b1;/

xcheck-damaged: $(XCHECK_DAMAGES:%=xcheck-damaged-%)

# A damage counts as caught only when the bench ran to its FAIL verdict.
xcheck-damaged-%: design.json $(BENCH_RTL) $(XCHECK_TB) tb/models/kit_cells.sv
	rm -rf $(XCHECK_BAD_DIR)/$*
	mkdir -p $(XCHECK_BAD_DIR)/$*/rtl
	cp $(BENCH_RTL) $(XCHECK_BAD_DIR)/$*/rtl/
	sed -i "$(XCHECK_SED_$*)" $(XCHECK_BAD_DIR)/$*/rtl/$(XCHECK_FILE_$*)
	@if cmp -s $(XCHECK_RTL_DIR)/$(XCHECK_FILE_$*) $(XCHECK_BAD_DIR)/$*/rtl/$(XCHECK_FILE_$*); then \
	  echo "xcheck-damaged: damage $* did not change $(XCHECK_RTL_DIR)/$(XCHECK_FILE_$*)"; \
	  exit 1; \
	fi
	@status=0; \
	$(call xcheck_sim,$(XCHECK_BAD_DIR)/$*/rtl,$(XCHECK_BAD_DIR)/$*) || status=$$?; \
	grep -E '^(FAIL|NOTE|XCHECK)' $(XCHECK_BAD_DIR)/$*/run.log | head -8; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && \
	   grep -qE '^XCHECK FAIL  [0-9]+ failures$$' $(XCHECK_BAD_DIR)/$*/run.log; then \
	  echo "xcheck-damaged: damage $* caught"; \
	else \
	  tail -5 $(XCHECK_BAD_DIR)/$*/run.log; \
	  echo "xcheck-damaged: damage $* not caught, exit $$status"; \
	  exit 1; \
	fi
