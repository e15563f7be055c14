# ============================================================================
# derivative.mk  The compact derivative (level kcbfc)
# ============================================================================
# Release 1.2's function, RTL and clocks on a 2,240 um die with its own pad
# order. Its sources are a copy of the release sources with the two ECO
# patches applied, as make signoff applies them, synthesized afresh at
# 100 MHz: the FB_TRIP register is then an ordinary register on the scan
# chains, and REVISION reads 1.2. The layout shares the release's scripts;
# flow/kcbfc.mk holds the level's settings.

KCBFC_DIR     ?= $(BUILD)/kcbfc
KCBFC_SOURCE   = $(KCBFC_DIR)/source
KCBFC_DESIGN   = $(KCBFC_SOURCE)/design.json
KCBFC_RTL      = $(KCBFC_SOURCE)/src/rtl/kcbf_pkg.sv \
                 $$(ls $(KCBFC_SOURCE)/src/rtl/*.sv | grep -v '/kcbf_pkg\.sv$$' | sort | tr '\n' ' ')
KCBFC_LAYOUT  ?= $(KCBFC_DIR)/layout
KCBFC_RESULTS  = $(KCBFC_LAYOUT)/results/ihp-sg13g2/kcbf/base
KCBFC_SIGNOFF  = $(BUILD)/signoff/kcbfc

# The thread count is pinned, so that a layout repeats.
KCBFC_CORES   ?= 8
KCBFC_VARS     = NUM_CORES=$(KCBFC_CORES) SYNTH_DIR=$(KCBFC_DIR)/synth LAYOUT_DIR=$(KCBFC_LAYOUT) \
                 LAYOUT_NETLIST=$(KCBFC_DIR)/synth/kcbf_chip.v LAYOUT_CONFIG=flow/kcbfc.mk \
                 LAYOUT_PLACE_HOOKS="flow/grade_place.tcl flow/port_registers.tcl flow/reset_tree.tcl" \
                 LAYOUT_CTS_HOOKS="flow/clock_repair.tcl" \
                 LAYOUT_ROUTE_HOOKS="flow/grade_route.tcl flow/spare_groups.tcl flow/route_capacity.tcl"

ECO_PATCHES_kcbfc = eco/eco1.patch eco/eco2.patch eco/eco3.patch

.PHONY: kcbfc-design kcbfc-function kcbfc-function-full kcbfc-synth kcbfc-floorplan kcbfc-place kcbfc-cts kcbfc-grt \
        kcbfc-timing kcbfc-cts-timing kcbfc-grt-timing kcbfc-route kcbfc-trial-signoff

kcbfc-design: $(KCBFC_DESIGN)

$(KCBFC_DESIGN): $(ECO_PATCHES_kcbfc) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	$(MAKE) ECO=kcbfc ECO_DIR=$(KCBFC_SOURCE) eco-source

# Lock, design and bench of the derivative's RTL, and with mutants and
# coverage
kcbfc-function: $(KCBFC_DESIGN)
	$(SIGNOFF) run signoff/kcbfc.toml --only lock,design,bench --out $(BUILD)/signoff/kcbfc_function

kcbfc-function-full: $(KCBFC_DESIGN)
	$(SIGNOFF) run signoff/kcbfc.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/kcbfc_function

# ---------------------------------------------------------------- layout
# KCBF_GRADE=100 gives the constraints the release's 100 MHz clocks.
kcbfc-synth: $(KCBFC_DESIGN)
	KCBF_GRADE=100 $(MAKE) synth $(KCBFC_VARS) SYNTH_RTL="$(KCBFC_RTL)"

kcbfc-floorplan: kcbfc-synth
	KCBF_GRADE=100 $(MAKE) floorplan $(KCBFC_VARS)

kcbfc-place: kcbfc-synth
	KCBF_GRADE=100 $(MAKE) place layout-picture $(KCBFC_VARS)

kcbfc-cts: kcbfc-place
	KCBF_GRADE=100 $(MAKE) cts $(KCBFC_VARS)

kcbfc-grt: kcbfc-cts
	KCBF_GRADE=100 $(MAKE) global-route $(KCBFC_VARS)

# Paths at each corner and mode, after placement, the tree and global routing
kcbfc-timing: kcbfc-place
	KCBF_GRADE=100 $(MAKE) path-reports $(KCBFC_VARS)

kcbfc-cts-timing: kcbfc-cts
	KCBF_GRADE=100 $(MAKE) path-reports $(KCBFC_VARS) PATH_STAGE=4_cts PATH_TREE=1

kcbfc-grt-timing: kcbfc-grt
	KCBF_GRADE=100 $(MAKE) path-reports $(KCBFC_VARS) PATH_STAGE=5_1_grt PATH_TREE=1 PATH_WIRES=global_routing

# The trial route: detailed routing, fill and GDS, and the routed picture
kcbfc-route: kcbfc-grt
	KCBF_GRADE=100 $(MAKE) finish routed-picture $(KCBFC_VARS)

# The trial is judged by the sign-off's routing, slack, clocks, DRC,
# antenna and IR checks, with an output folder of its own.
KCBFC_TRIAL_CHECKS ?= routing,slack,clocks,drc,antenna,ir

kcbfc-trial-signoff: kcbfc-route
	$(SIGNOFF) run signoff/kcbfc.toml --only $(KCBFC_TRIAL_CHECKS) --out $(BUILD)/signoff/kcbfc_trial

# ---------------------------------------------------------------- CI checks
# The placed design's flow, floorplan and scan checks, each with a damaged
# input that must fail, the placed netlist against the derivative's RTL and
# the early sign-off of the placed database
KCBFC_LAYOUT_VARS = KCBF_GRADE=100 $(KCBFC_VARS)
KCBFC_PLACED_DEF  = $(KCBFC_LAYOUT)/kcbf_placed.def

.PHONY: kcbfc-layout-checks kcbfc-supply-pads-damaged kcbfc-equivalence kcbfc-early

kcbfc-layout-checks:
	$(MAKE) kcbfc-place
	status=0; \
	$(MAKE) $(KCBFC_LAYOUT_VARS) check-flow || status=1; \
	$(MAKE) $(KCBFC_LAYOUT_VARS) check-placement || status=1; \
	$(MAKE) $(KCBFC_LAYOUT_VARS) check-placement-damaged || status=1; \
	$(MAKE) kcbfc-supply-pads-damaged || status=1; \
	$(MAKE) $(KCBFC_LAYOUT_VARS) placed-netlist || status=1; \
	$(MAKE) $(KCBFC_LAYOUT_VARS) scan-spread-damaged SCAN_NETLIST=$(KCBFC_LAYOUT)/kcbf_placed.v \
	  SCAN_SPREAD_DIR=$(KCBFC_DIR)/scan_spread_placed || status=1; \
	$(MAKE) kcbfc-equivalence || status=1; \
	$(MAKE) kcbfc-early || status=1; \
	exit $$status

# The core VSS pad that left the east edge, put back on it, must fail the
# supply pad sides.
kcbfc-supply-pads-damaged:
	mkdir -p $(KCBFC_DIR)/supply_pads_damaged
	sed -E 's/^( *- u_pad_vss_east sg13g2_IOPadVss \+ FIXED )\( [0-9]+ [0-9]+ \) [A-Z]+ ;/\1( 2060000 1040000 ) W ;/' \
	  $(KCBFC_PLACED_DEF) > $(KCBFC_DIR)/supply_pads_damaged/kcbf_placed.def
	! cmp -s $(KCBFC_PLACED_DEF) $(KCBFC_DIR)/supply_pads_damaged/kcbf_placed.def
	status=0; $(PYTHON) scripts/check_placement.py --config flow/kcbfc.mk \
	  $(KCBFC_DIR)/supply_pads_damaged/kcbf_placed.def > $(KCBFC_DIR)/supply_pads_damaged/check.log || status=$$?; \
	grep "supply pad sides" $(KCBFC_DIR)/supply_pads_damaged/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  supply pad sides" $(KCBFC_DIR)/supply_pads_damaged/check.log; then \
	  echo "the damaged layout did not fail the supply pad sides (exit $$status)"; exit 1; fi
	@echo "the damaged layout failed the supply pad sides, as it must"

kcbfc-equivalence: $(KCBFC_DESIGN)
	$(MAKE) equivalence NETLIST=$(KCBFC_LAYOUT)/kcbf_placed.v EQUIV_DIR=$(KCBFC_DIR)/equivalence \
	  EQUIV_HINTS=$(KCBFC_DIR)/synth/stages EQUIV_RTL="$(KCBFC_RTL)"

kcbfc-early:
	$(SIGNOFF) run signoff/kcbfc.toml --early $(KCBFC_PLACED_DEF) --out $(BUILD)/signoff/kcbfc_early

# ---------------------------------------------------------------- pictures
# The global route's congestion over the macros and rows, and the placed
# and routed pictures are made by the layout targets.
.PHONY: kcbfc-congestion-map

kcbfc-congestion-map: kcbfc-grt
	$(PYTHON) scripts/congestion_map.py $(KCBFC_LAYOUT)/def/5_1_grt.def \
	  $(KCBFC_LAYOUT)/reports/ihp-sg13g2/kcbf/base/congestion.rpt --output $(KCBFC_LAYOUT)/congestion.png

# ---------------------------------------------------------------- trial checks
# The project's own checks of the trial route, on the parasitics of the
# trial's sign-off run: signal layers, TopMetal2 spacing, the clock tree,
# the ADC margin pin by pin and the spare groups' reach, each with its
# damaged input.
KCBFC_TRIAL_DIR  = $(BUILD)/signoff/kcbfc_trial
KCBFC_CHECK_VARS = $(KCBFC_LAYOUT_VARS) SIGNOFF_DIR=$(KCBFC_TRIAL_DIR) \
                   CLOCK_CHECK_DIR=$(KCBFC_DIR)/clock_check TM2_CHECK_DIR=$(KCBFC_DIR)/tm2_check \
                   TM2_DAMAGED_DIR=$(KCBFC_DIR)/tm2_check_damaged PADS_DIR=$(KCBFC_DIR)/pads
KCBFC_ADC_TIMING = $(foreach corner,slow typ fast,$(KCBFC_DIR)/pads/func_$(corner).tsv)
KCBFC_SPARES     = 32

.PHONY: kcbfc-trial-checks kcbfc-spares-damaged

kcbfc-trial-checks:
	status=0; \
	$(MAKE) -k $(KCBFC_CHECK_VARS) check-signal-layers check-signal-layers-damaged check-tm2-spacing \
	  check-tm2-spacing-damaged check-clock-tree check-clock-tree-damaged || status=1; \
	$(MAKE) $(KCBFC_CHECK_VARS) $(KCBFC_ADC_TIMING) || status=1; \
	$(PYTHON) scripts/check_converter_pins.py --adc $(KCBFC_ADC_TIMING) || status=1; \
	$(PYTHON) scripts/check_spares.py --groups $(KCBFC_SPARES) $(KCBFC_LAYOUT)/final.def || status=1; \
	$(MAKE) kcbfc-spares-damaged || status=1; \
	exit $$status

# A layout without one group must fail.
kcbfc-spares-damaged:
	mkdir -p $(KCBFC_DIR)/spares_damaged
	awk '$$1 == "-" && $$2 ~ /^spare_g08_/ { skip = 1 } skip { if ($$0 ~ /;[[:space:]]*$$/) skip = 0; next } { print }' \
	  $(KCBFC_LAYOUT)/final.def > $(KCBFC_DIR)/spares_damaged/final.def
	status=0; $(PYTHON) scripts/check_spares.py --groups $(KCBFC_SPARES) $(KCBFC_DIR)/spares_damaged/final.def \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged layout did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged layout failed the check, as it must"

# ---------------------------------------------------------------- sign-off
# The whole sign-off, then the project's own checks of the routed layout on
# that run's parasitics, with their damaged inputs. The frozen check reads
# release 1.2's layout, which is built first.
KCBFC_BENCH_RTL  = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(KCBFC_DESIGN)'))['files']))")
KCBFC_OWN_VARS   = $(KCBFC_LAYOUT_VARS) LAYOUT_DEFS=$(KCBFC_LAYOUT)/def SIGNOFF_DIR=$(KCBFC_SIGNOFF) \
                   CLOCK_CHECK_DIR=$(KCBFC_DIR)/clock_check FILL_CHECK_DIR=$(KCBFC_DIR)/fill_timing \
                   TM2_CHECK_DIR=$(KCBFC_DIR)/tm2_check TM2_DAMAGED_DIR=$(KCBFC_DIR)/tm2_check_damaged \
                   UTIL_CHECK_DIR=$(KCBFC_DIR)/util_check SCAN_NETLIST=$(KCBFC_RESULTS)/6_final.v \
                   SCAN_FLUSH_DIR=$(KCBFC_DIR)/scan_flush SCAN_DAMAGED_DIR=$(KCBFC_DIR)/scan_flush_damaged \
                   XCHECK_DIR=$(KCBFC_DIR)/xcheck XCHECK_BAD_DIR=$(KCBFC_DIR)/xcheck_damaged \
                   XCHECK_RTL_DIR=$(KCBFC_SOURCE)/src/rtl PADS_DIR=$(KCBFC_DIR)/pads \
                   BENCH_RTL="$(KCBFC_BENCH_RTL)" \
                   BENCH_MODELS="$(KCBFC_SOURCE)/src/tb/models/kit_cells.sv $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS))"

.PHONY: kcbfc-signoff kcbfc-checks

kcbfc-signoff: kcbfc-design
	$(MAKE) kcbfc-route
	$(MAKE) ECO=eco2 eco-finish
	status=0; \
	$(SIGNOFF) run signoff/kcbfc.toml --out $(KCBFC_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k kcbfc-checks || status=1; \
	exit $$status

kcbfc-checks: kcbfc-design
	status=0; \
	$(MAKE) -k $(KCBFC_OWN_VARS) own-checks own-checks-damaged || status=1; \
	$(MAKE) kcbfc-trial-checks KCBFC_TRIAL_DIR=$(KCBFC_SIGNOFF) || status=1; \
	$(MAKE) kcbfc-layout-checks || status=1; \
	exit $$status

# The hand-off views, each read back, with the damaged copies that must
# fail their read-back
.PHONY: kcbfc-views

kcbfc-views: kcbfc-design
	$(MAKE) kcbfc-route
	$(MAKE) $(KCBFC_OWN_VARS) VIEWS_DIR=$(KCBFC_DIR)/views VIEWS_DAMAGED_DIR=$(KCBFC_DIR)/views_damaged \
	  views-read views-damaged
