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
