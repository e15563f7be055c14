# ============================================================================
# Makefile  Kangasala-CBF build, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  ?= signoff/kcbf.toml
BUILD   ?= build

.PHONY: all cases model-check ci signoff-function signoff-early signoff-early-synth clean

all: place

# ---------------------------------------------------------------- tool steps
# Simulation, synthesis, equivalence and layout; tools/README.rst says which
# tool runs each step.
include $(sort $(wildcard tools/*.mk))

# ---------------------------------------------------------------- model
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/kcbf_model.py --check
	$(PYTHON) model/kcbf_model.py --run tests/cases

# ---------------------------------------------------------------- sign-off
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

signoff-early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(CONFIG) -D stage=synth --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# ---------------------------------------------------------------- own checks
# Targets of the specification that the sign-off command does not measure.
# Each has a run on a damaged input that must fail.
CLOCK_FIGURES = $(CLOCK_CHECK_DIR)/figures.tsv
SIGNOFF_DIR   = $(BUILD)/signoff/layout

.PHONY: check-clock-tree check-clock-tree-damaged check-latency check-latency-damaged

check-clock-tree: $(CLOCK_REPORTS)
	$(PYTHON) scripts/check_clock_tree.py $(CLOCK_REPORTS) --figures $(CLOCK_FIGURES)

# One bclk sink 0.7 ns late breaks the skew limit at every corner.
check-clock-tree-damaged: $(CLOCK_REPORTS)
	mkdir -p $(BUILD)/clock_check_damaged
	for corner in slow typ fast; do \
	  awk -F'\t' -v OFS='\t' '$$1 == "sink" && $$3 == "bclk" && !done {$$5 += 0.7; done = 1} {print}' \
	    $(CLOCK_CHECK_DIR)/$$corner.tsv > $(BUILD)/clock_check_damaged/$$corner.tsv; \
	done
	if $(PYTHON) scripts/check_clock_tree.py $(BUILD)/clock_check_damaged/{slow,typ,fast}.tsv; then \
	  echo "the damaged clock report passed the check"; exit 1; \
	else \
	  echo "the damaged clock report failed the check, as it must"; \
	fi

check-latency: check-clock-tree
	$(PYTHON) scripts/check_latency.py --report $(SIGNOFF_DIR)/report.json --clock-figures $(CLOCK_FIGURES)

# A dac_clk delay of 40 ns puts the DAC sample four cycles later, over the limit.
check-latency-damaged: check-clock-tree
	mkdir -p $(BUILD)/clock_check_damaged
	sed -E 's/^dac_clk_delay_ns\t[^\t]*/dac_clk_delay_ns\t40.0/' $(CLOCK_FIGURES) \
	  > $(BUILD)/clock_check_damaged/figures.tsv
	if $(PYTHON) scripts/check_latency.py --report $(SIGNOFF_DIR)/report.json \
	     --clock-figures $(BUILD)/clock_check_damaged/figures.tsv; then \
	  echo "the damaged clock figures passed the check"; exit 1; \
	else \
	  echo "the damaged clock figures failed the check, as it must"; \
	fi

# Signal wiring on Metal1 to Metal5, the ports' bond pads aside
.PHONY: check-signal-layers check-signal-layers-damaged

check-signal-layers: $(FINAL_DEF)
	$(PYTHON) scripts/check_signal_layers.py $(FINAL_DEF)

check-signal-layers-damaged: $(FINAL_DEF)
	mkdir -p $(BUILD)/signal_layers_damaged
	awk '/^NETS/ {nets = 1} nets && !done && sub(/ NEW Metal5 /, " NEW TopMetal1 ") {done = 1} {print}' \
	  $(FINAL_DEF) > $(BUILD)/signal_layers_damaged/final.def
	if $(PYTHON) scripts/check_signal_layers.py $(BUILD)/signal_layers_damaged/final.def; then \
	  echo "the damaged layout passed the check"; exit 1; \
	else \
	  echo "the damaged layout failed the check, as it must"; \
	fi

# ---------------------------------------------------------------- CI
# The function checks, synthesis and the flow through placement, then the
# checks of the placed design: constraints, macros and supplies, floorplan
# and scan, equivalence with the RTL and the early sign-off.
ci: signoff-function
	$(MAKE) synth
	$(MAKE) signoff-early-synth
	$(MAKE) place
	$(MAKE) check-flow
	$(MAKE) check-placement
	$(MAKE) check-placement-damaged
	$(MAKE) placed-netlist
	$(MAKE) equivalence NETLIST=$(PLACED_NETLIST)
	$(MAKE) signoff-early

clean:
	rm -rf $(BUILD)/*
