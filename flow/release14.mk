# ============================================================================
# release14.mk  Release 1.4, laid out afresh on release 1.2's pads
# ============================================================================
# Release 1.2's function with the fixes of eco/eco3.patch: table writes
# while the counter jumps, the fit's limits when FIT_P_MIN exceeds
# FIT_P_MAX, and trigger inputs held across a reset. The fixes add
# registers and a comparator, more than the spare cells hold, so the
# sources are synthesized afresh and laid out with release 1.0's scripts
# and settings on its floorplan, with the spare groups placed in the flow.
# The sources are a copy of the release sources with the three patches
# applied, as the ECOs apply theirs.

KCBF14_DIR     ?= $(BUILD)/kcbf14
KCBF14_SOURCE   = $(KCBF14_DIR)/source
KCBF14_DESIGN   = $(KCBF14_SOURCE)/design.json
KCBF14_RTL      = $(KCBF14_SOURCE)/src/rtl/kcbf_pkg.sv \
                  $$(ls $(KCBF14_SOURCE)/src/rtl/*.sv | grep -v '/kcbf_pkg\.sv$$' | sort | tr '\n' ' ')
KCBF14_LAYOUT  ?= $(KCBF14_DIR)/layout
KCBF14_RESULTS  = $(KCBF14_LAYOUT)/results/ihp-sg13g2/kcbf/base
KCBF14_SIGNOFF  = $(BUILD)/signoff/kcbf14

# The thread count is pinned, so that a layout repeats.
KCBF14_CORES   ?= 8
KCBF14_VARS     = NUM_CORES=$(KCBF14_CORES) SYNTH_DIR=$(KCBF14_DIR)/synth LAYOUT_DIR=$(KCBF14_LAYOUT) \
                  LAYOUT_NETLIST=$(KCBF14_DIR)/synth/kcbf_chip.v LAYOUT_CONFIG=flow/kcbf14.mk \
                  LAYOUT_ROUTE_HOOKS="flow/grade_route.tcl flow/spare_groups.tcl flow/route_capacity.tcl"

ECO_PATCHES_kcbf14 = eco/eco1.patch eco/eco2.patch eco/eco3.patch

.PHONY: kcbf14-design kcbf14-function kcbf14-model-check kcbf14-function-full kcbf14-synth kcbf14-place kcbf14-cts \
        kcbf14-grt kcbf14-timing kcbf14-cts-timing kcbf14-grt-timing kcbf14-finish

kcbf14-design: $(KCBF14_DESIGN)

$(KCBF14_DESIGN): $(ECO_PATCHES_kcbf14) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	$(MAKE) ECO=kcbf14 ECO_DIR=$(KCBF14_SOURCE) eco-source

kcbf14-function: $(KCBF14_DESIGN)
	$(SIGNOFF) run signoff/kcbf14.toml --only lock,design,bench --out $(BUILD)/signoff/kcbf14_function

# The reference model of release 1.4, on its own checks and the vectors
kcbf14-model-check: $(KCBF14_DESIGN)
	$(PYTHON) $(KCBF14_SOURCE)/src/model/kcbf_model.py --check
	$(PYTHON) $(KCBF14_SOURCE)/src/model/kcbf_model.py --run tests/cases

kcbf14-function-full: $(KCBF14_DESIGN)
	$(SIGNOFF) run signoff/kcbf14.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/kcbf14_function

# ---------------------------------------------------------------- layout
kcbf14-synth: $(KCBF14_DESIGN)
	$(MAKE) synth $(KCBF14_VARS) SYNTH_RTL="$(KCBF14_RTL)"

kcbf14-place: kcbf14-synth
	$(MAKE) place layout-picture $(KCBF14_VARS)

kcbf14-cts: kcbf14-place
	$(MAKE) cts $(KCBF14_VARS)

kcbf14-grt: kcbf14-cts
	$(MAKE) global-route $(KCBF14_VARS)

# Paths at each corner and mode, after placement, the tree and global routing
kcbf14-timing: kcbf14-place
	$(MAKE) path-reports $(KCBF14_VARS)

kcbf14-cts-timing: kcbf14-cts
	$(MAKE) path-reports $(KCBF14_VARS) PATH_STAGE=4_cts PATH_TREE=1

kcbf14-grt-timing: kcbf14-grt
	$(MAKE) path-reports $(KCBF14_VARS) PATH_STAGE=5_1_grt PATH_TREE=1 PATH_WIRES=global_routing

kcbf14-finish: kcbf14-grt
	$(MAKE) finish routed-picture $(KCBF14_VARS)

# ---------------------------------------------------------------- sign-off
# The whole sign-off, then the project's own checks with their damaged
# inputs, the placed design's flow and placement checks, the spare groups,
# the equivalence of the routed netlist with the patched RTL and the
# bench on damaged copies of the RTL, where each new test must fail. The
# frozen check compares the pads with release 1.2, whose layout is built
# first.
KCBF14_BENCH_RTL  = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(KCBF14_DESIGN)'))['files']))")
KCBF14_CHECK_VARS = LAYOUT_DIR=$(KCBF14_LAYOUT) LAYOUT_DEFS=$(KCBF14_LAYOUT)/def LAYOUT_CONFIG=flow/kcbf14.mk \
                    SIGNOFF_DIR=$(KCBF14_SIGNOFF) \
                    CLOCK_CHECK_DIR=$(KCBF14_DIR)/clock_check FILL_CHECK_DIR=$(KCBF14_DIR)/fill_timing \
                    TM2_CHECK_DIR=$(KCBF14_DIR)/tm2_check TM2_DAMAGED_DIR=$(KCBF14_DIR)/tm2_check_damaged \
                    UTIL_CHECK_DIR=$(KCBF14_DIR)/util_check SCAN_NETLIST=$(KCBF14_RESULTS)/6_final.v \
                    SCAN_FLUSH_DIR=$(KCBF14_DIR)/scan_flush SCAN_DAMAGED_DIR=$(KCBF14_DIR)/scan_flush_damaged \
                    XCHECK_DIR=$(KCBF14_DIR)/xcheck XCHECK_BAD_DIR=$(KCBF14_DIR)/xcheck_damaged \
                    XCHECK_RTL_DIR=$(KCBF14_SOURCE)/src/rtl PADS_DIR=$(KCBF14_DIR)/pads \
                    BENCH_RTL="$(KCBF14_BENCH_RTL)" \
                    BENCH_MODELS="$(KCBF14_SOURCE)/src/tb/models/kit_cells.sv $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS))"
KCBF14_SPARES     = 30

.PHONY: kcbf14-signoff kcbf14-checks kcbf14-spares-damaged kcbf14-equivalence kcbf14-views

kcbf14-signoff: kcbf14-design
	$(MAKE) kcbf14-finish
	$(MAKE) ECO=eco2 eco-finish
	status=0; \
	$(SIGNOFF) run signoff/kcbf14.toml --out $(KCBF14_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k kcbf14-checks || status=1; \
	exit $$status

kcbf14-checks: kcbf14-design
	status=0; \
	$(MAKE) -k $(KCBF14_CHECK_VARS) own-checks own-checks-damaged || status=1; \
	$(MAKE) -k $(KCBF14_VARS) check-flow check-placement check-placement-damaged || status=1; \
	$(MAKE) $(KCBF14_CHECK_VARS) scan-spread-damaged SCAN_SPREAD_DIR=$(KCBF14_DIR)/scan_spread_damaged || status=1; \
	$(PYTHON) scripts/check_spares.py --groups $(KCBF14_SPARES) $(KCBF14_LAYOUT)/final.def || status=1; \
	$(MAKE) kcbf14-spares-damaged || status=1; \
	$(MAKE) kcbf14-equivalence || status=1; \
	$(MAKE) ECO=kcbf14 ECO_DIR=$(KCBF14_SOURCE) eco-bench-damaged || status=1; \
	exit $$status

# A layout without one group must fail.
kcbf14-spares-damaged:
	mkdir -p $(KCBF14_DIR)/spares_damaged
	awk '$$1 == "-" && $$2 ~ /^spare_g08_/ { skip = 1 } skip { if ($$0 ~ /;[[:space:]]*$$/) skip = 0; next } { print }' \
	  $(KCBF14_LAYOUT)/final.def > $(KCBF14_DIR)/spares_damaged/final.def
	status=0; $(PYTHON) scripts/check_spares.py --groups $(KCBF14_SPARES) $(KCBF14_DIR)/spares_damaged/final.def \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged layout did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged layout failed the check, as it must"

kcbf14-equivalence: kcbf14-design
	$(MAKE) equivalence NETLIST=$(KCBF14_RESULTS)/6_final.v EQUIV_DIR=$(KCBF14_DIR)/equivalence \
	  EQUIV_HINTS=$(KCBF14_DIR)/synth/stages EQUIV_RTL="$(KCBF14_RTL)"

# The hand-off views, each read back, with the damaged copies that must
# fail their read-back
kcbf14-views: kcbf14-design
	$(MAKE) kcbf14-finish
	$(MAKE) $(KCBF14_CHECK_VARS) VIEWS_DIR=$(KCBF14_DIR)/views VIEWS_DAMAGED_DIR=$(KCBF14_DIR)/views_damaged \
	  views-read views-damaged
