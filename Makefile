# ============================================================================
# Makefile  Kangasala-CBF build, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  ?= signoff/kcbf.toml
BUILD   ?= build

.PHONY: all cases model-check eco-model-check ci signoff-function signoff-early signoff-early-synth clean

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

# The model as the ECO 2 patch leaves it, with the feedback trip
eco-model-check:
	$(MAKE) ECO=eco2 eco-source
	$(PYTHON) $(BUILD)/eco2/src/model/kcbf_model.py --check
	$(PYTHON) $(BUILD)/eco2/src/model/kcbf_model.py --run tests/cases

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

BCLK_PERIOD ?= 10.0

check-clock-tree: $(CLOCK_REPORTS)
	$(PYTHON) scripts/check_clock_tree.py $(CLOCK_REPORTS) --period $(BCLK_PERIOD) --figures $(CLOCK_FIGURES)

# One bclk sink 0.7 ns late breaks the skew limit at every corner. Every
# sink 0.2 ns after the falling bclk edge, still on the rising one, breaks
# the insertion limit and must not pass as a tree of falling-edge sinks.
CLOCK_DAMAGED_DIR ?= $(BUILD)/clock_check_damaged

check-clock-tree-damaged: $(CLOCK_REPORTS)
	mkdir -p $(CLOCK_DAMAGED_DIR)/skew $(CLOCK_DAMAGED_DIR)/late
	for corner in slow typ fast; do \
	  awk -F'\t' -v OFS='\t' '$$1 == "sink" && $$3 == "bclk" && !done {$$5 += 0.7; done = 1} {print}' \
	    $(CLOCK_CHECK_DIR)/$$corner.tsv > $(CLOCK_DAMAGED_DIR)/skew/$$corner.tsv; \
	  awk -F'\t' -v OFS='\t' -v period=$(BCLK_PERIOD) \
	    '$$1 == "sink" {$$5 += period / 2 + 0.2; $$6 += period / 2 + 0.2} {print}' \
	    $(CLOCK_CHECK_DIR)/$$corner.tsv > $(CLOCK_DAMAGED_DIR)/late/$$corner.tsv; \
	done
	status=0; $(PYTHON) scripts/check_clock_tree.py $(CLOCK_DAMAGED_DIR)/skew/{slow,typ,fast}.tsv \
	  --period $(BCLK_PERIOD) > $(CLOCK_DAMAGED_DIR)/skew.log || status=$$?; \
	grep -E "^(FAIL|CLOCK TREE)" $(CLOCK_DAMAGED_DIR)/skew.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL .* skew .* limit" $(CLOCK_DAMAGED_DIR)/skew.log; then \
	  echo "the report with one late sink did not fail the skew limit (exit $$status)"; exit 1; fi
	status=0; $(PYTHON) scripts/check_clock_tree.py $(CLOCK_DAMAGED_DIR)/late/{slow,typ,fast}.tsv \
	  --period $(BCLK_PERIOD) > $(CLOCK_DAMAGED_DIR)/late.log || status=$$?; \
	grep -E "^(insertion_max_ns|FAIL|CLOCK TREE)" $(CLOCK_DAMAGED_DIR)/late.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL insertion delay" $(CLOCK_DAMAGED_DIR)/late.log; then \
	  echo "the report with a late tree did not fail the insertion limit (exit $$status)"; exit 1; fi
	@echo "both damaged clock reports failed the check, as they must"

# The bench figure comes from the whole sign-off run, or from the function
# checks' run in CI.
LATENCY_REPORT ?= $(SIGNOFF_DIR)/report.json

check-latency: check-clock-tree
	$(PYTHON) scripts/check_latency.py --report $(LATENCY_REPORT) --clock-figures $(CLOCK_FIGURES) --period $(BCLK_PERIOD)

# A dac_clk delay of 40 ns puts the DAC sample four cycles later, over the limit.
check-latency-damaged: check-clock-tree
	mkdir -p $(CLOCK_DAMAGED_DIR)
	sed -E 's/^dac_clk_delay_ns\t[^\t]*/dac_clk_delay_ns\t40.0/' $(CLOCK_FIGURES) \
	  > $(CLOCK_DAMAGED_DIR)/figures.tsv
	if $(PYTHON) scripts/check_latency.py --report $(LATENCY_REPORT) --period $(BCLK_PERIOD) \
	     --clock-figures $(CLOCK_DAMAGED_DIR)/figures.tsv > $(CLOCK_DAMAGED_DIR)/latency.log; then \
	  cat $(CLOCK_DAMAGED_DIR)/latency.log; echo "the damaged clock figures passed the check"; exit 1; \
	fi
	cat $(CLOCK_DAMAGED_DIR)/latency.log
	grep -q "^latency at the pins" $(CLOCK_DAMAGED_DIR)/latency.log
	@echo "the damaged clock figures failed the check, as it must"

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

# TopMetal2 spacing beside wide lines, and utilization at the floorplan
# and after routing
.PHONY: check-tm2-spacing check-tm2-spacing-damaged check-utilization check-utilization-damaged

TM2_CHECK_DIR   ?= $(BUILD)/tm2_check
TM2_DAMAGED_DIR ?= $(BUILD)/tm2_check_damaged
UTIL_CHECK_DIR  ?= $(BUILD)/util_check

check-tm2-spacing: $(FINAL_GDS)
	$(PYTHON) scripts/check_tm2_spacing.py --report $(TM2_CHECK_DIR)/tm2_spacing.lyrdb $(FINAL_GDS)

check-tm2-spacing-damaged: $(FINAL_GDS)
	$(PYTHON) scripts/check_tm2_spacing.py --write-damaged $(TM2_DAMAGED_DIR)/final.gds $(FINAL_GDS)
	status=0; $(PYTHON) scripts/check_tm2_spacing.py --report $(TM2_DAMAGED_DIR)/tm2_spacing.lyrdb \
	  $(TM2_DAMAGED_DIR)/final.gds || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged layout did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged layout failed the check, as it must"

check-utilization: $(FINAL_DEF)
	$(PYTHON) scripts/check_utilization.py --floorplan $(LAYOUT_DEFS)/2_floorplan.def $(FINAL_DEF)

# Halving every row halves the core, which doubles the utilization.
check-utilization-damaged: $(FINAL_DEF)
	mkdir -p $(UTIL_CHECK_DIR)
	awk '$$1 == "ROW" { $$5 = int($$5 / 2) } { print }' $(LAYOUT_DEFS)/2_floorplan.def \
	  > $(UTIL_CHECK_DIR)/2_floorplan_damaged.def
	awk '$$1 == "ROW" { $$5 = int($$5 / 2) } { print }' $(FINAL_DEF) > $(UTIL_CHECK_DIR)/final_damaged.def
	status=0; $(PYTHON) scripts/check_utilization.py --floorplan $(UTIL_CHECK_DIR)/2_floorplan_damaged.def \
	  $(FINAL_DEF) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged floorplan did not fail the check (exit $$status)"; exit 1; fi
	status=0; $(PYTHON) scripts/check_utilization.py --floorplan $(LAYOUT_DEFS)/2_floorplan.def \
	  $(UTIL_CHECK_DIR)/final_damaged.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged final layout did not fail the check (exit $$status)"; exit 1; fi
	@echo "both damaged layouts failed the check, as they must"

# Slack with the metal fill on a grounded net, since the sign-off's
# extraction leaves the fill out
.PHONY: check-fill-timing check-fill-timing-damaged

check-fill-timing: $(FILL_REPORTS)
	$(PYTHON) scripts/check_fill_timing.py $(FILL_REPORTS)

# A hold slack of -0.010 ns with the fill at the fast corner must fail.
check-fill-timing-damaged: $(FILL_REPORTS)
	mkdir -p $(BUILD)/fill_timing_damaged
	sed -E 's/^(fast\tfunc\tgrounded\thold\t).*/\1-0.010/' $(FILL_CHECK_DIR)/fast_func.tsv \
	  > $(BUILD)/fill_timing_damaged/fast_func.tsv
	! cmp -s $(FILL_CHECK_DIR)/fast_func.tsv $(BUILD)/fill_timing_damaged/fast_func.tsv
	status=0; $(PYTHON) scripts/check_fill_timing.py $(filter-out %/fast_func.tsv,$(FILL_REPORTS)) \
	  $(BUILD)/fill_timing_damaged/fast_func.tsv || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged report did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged report failed the check, as it must"

# ---------------------------------------------------------------- sign-off
# The whole sign-off and the project's own checks of each level that ships
# or is under work: release 1.4, the 125 MHz grade (release 1.5) and the
# compact derivative, each with a frozen check against release 1.2, whose
# layout is rebuilt with ECO 1 and ECO 2 on release 1.0 for it. Last come
# the benches of releases 1.0 to 1.4 at both grades' clocks and the damaged
# copies of the release 1.0 RTL. make builds the layouts from the committed
# files first. A failing check does not stop the others, and any failure
# fails the target. The sign-offs of releases 1.0 to 1.3 run in
# make signoff-releases.
OWN_CHECKS = check-clock-tree check-latency check-adc-margin check-signal-layers check-tm2-spacing \
             check-utilization check-fill-timing scan-flush xcheck
OWN_CHECKS_DAMAGED = check-clock-tree-damaged check-latency-damaged check-adc-margin-damaged \
                     check-signal-layers-damaged check-tm2-spacing-damaged check-utilization-damaged \
                     check-fill-timing-damaged scan-flush-damaged xcheck-damaged

.PHONY: signoff signoff-record own-checks own-checks-damaged

# A whole run of make signoff writes about 20 GB into the build folder.
SIGNOFF_FREE_GB ?= 30

signoff:
	@free=$$(df -P -B1G $(BUILD)/ | awk 'NR == 2 {print $$4}'); \
	if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	  echo "$(BUILD) has $$free GB free, make signoff needs $(SIGNOFF_FREE_GB) GB"; exit 1; fi
	$(MAKE) ECO=eco2 eco-finish
	status=0; \
	$(MAKE) kcbf14-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) kcbfc-signoff || status=1; \
	$(MAKE) bench-ratios bench-damaged || status=1; \
	exit $$status

# Releases 1.0 to 1.2 as they shipped, each with its whole sign-off and own
# checks. Release 1.3, the grade without the third patch, is rebuilt by
# make signoff at commit 389af32.
.PHONY: signoff-releases

signoff-releases:
	$(MAKE) finish routed-picture
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks own-checks-damaged || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) ECO=eco2 eco-signoff || status=1; \
	exit $$status

# Renews runs/signoff.csv, whose figures the record check holds later runs to
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

# The kit's extra DRC rules take over an hour on this die, so the main
# configuration leaves them out. This runs them alone on the same layout.
.PHONY: signoff-extra-drc

# EXTRA_DRC_CONFIG names the configuration whose layout is checked, and
# EXTRA_DRC_NAME the folder of the run, so that two layouts can run side by
# side: make signoff-extra-drc-eco1 and signoff-extra-drc-eco2 do so.
EXTRA_DRC_CONFIG ?= $(CONFIG)
EXTRA_DRC_NAME   ?= extra_drc

signoff-extra-drc:
	sed 's/^extra_rules = false/extra_rules = true/' $(EXTRA_DRC_CONFIG) > $(BUILD)/signoff_$(EXTRA_DRC_NAME).toml
	grep -q '^extra_rules = true' $(BUILD)/signoff_$(EXTRA_DRC_NAME).toml
	$(SIGNOFF) run $(BUILD)/signoff_$(EXTRA_DRC_NAME).toml --only drc --out $(BUILD)/signoff/$(EXTRA_DRC_NAME)

.PHONY: signoff-extra-drc-eco1

signoff-extra-drc-eco1:
	$(MAKE) signoff-extra-drc EXTRA_DRC_CONFIG=signoff/kcbf_eco1.toml EXTRA_DRC_NAME=eco1_extra_drc

.PHONY: signoff-extra-drc-eco2 signoff-extra-drc-kcbf14

signoff-extra-drc-eco2:
	$(MAKE) signoff-extra-drc EXTRA_DRC_CONFIG=signoff/kcbf_eco2.toml EXTRA_DRC_NAME=eco2_extra_drc

signoff-extra-drc-kcbf14:
	$(MAKE) signoff-extra-drc EXTRA_DRC_CONFIG=signoff/kcbf14.toml EXTRA_DRC_NAME=kcbf14_extra_drc

# Chains within one flop of each other (the trace's spread condition): a
# copy of the netlist whose chains are 2 and 2,147 flops long, with every
# flop still on a chain, must fail the trace on that condition.
.PHONY: scan-spread-damaged

SCAN_SPREAD_DIR ?= $(BUILD)/scan_spread_damaged

scan-spread-damaged:
	mkdir -p $(SCAN_SPREAD_DIR)
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_SPREAD_DIR)/intact.f \
	  --write-spread-damage $(SCAN_SPREAD_DIR)/kcbf_chip.v > $(SCAN_SPREAD_DIR)/intact.log 2>&1 || \
	  { cat $(SCAN_SPREAD_DIR)/intact.log; exit 1; }
	tail -1 $(SCAN_SPREAD_DIR)/intact.log
	status=0; $(PYTHON) scripts/scan_chains.py $(SCAN_SPREAD_DIR)/kcbf_chip.v \
	  --plusargs $(SCAN_SPREAD_DIR)/damaged.f > $(SCAN_SPREAD_DIR)/trace.log 2>&1 || status=$$?; \
	  tail -2 $(SCAN_SPREAD_DIR)/trace.log; \
	  if [ $$status -ne 1 ]; then echo "the damaged netlist did not fail the trace (exit $$status)"; exit 1; fi; \
	  grep -q "more than one flop apart" $(SCAN_SPREAD_DIR)/trace.log || \
	    { echo "the damaged netlist failed the trace for another reason"; exit 1; }
	@echo "the damaged netlist failed the spread condition, as it must"

own-checks: $(OWN_CHECKS)

own-checks-damaged: $(OWN_CHECKS_DAMAGED)

# ---------------------------------------------------------------- ECO 1
# ECO 1 adds the revision register and the spare-cell groups to the routed
# release 1.0 database. Its RTL and bench changes are a patch, applied here
# to a copy of the frozen sources, and it has a sign-off configuration of
# its own. The project's own checks run on its layout as on the release's.
include flow/eco1.mk
include flow/eco2.mk
include flow/derivative.mk
include flow/release14.mk

ECO_CONFIG      ?= signoff/kcbf_$(ECO).toml
ECO_SIGNOFF_DIR  = $(BUILD)/signoff/$(ECO)
ECO_BENCH_RTL    = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_CHECK_VARS   = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_DEFS=$(ECO_ORIGIN_DIR)/def SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
                   CLOCK_CHECK_DIR=$(ECO_DIR)/clock_check FILL_CHECK_DIR=$(ECO_DIR)/fill_timing \
                   TM2_CHECK_DIR=$(ECO_DIR)/tm2_check TM2_DAMAGED_DIR=$(ECO_DIR)/tm2_check_damaged \
                   UTIL_CHECK_DIR=$(ECO_DIR)/util_check SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
                   SCAN_FLUSH_DIR=$(ECO_DIR)/scan_flush SCAN_DAMAGED_DIR=$(ECO_DIR)/scan_flush_damaged \
                   XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_BAD_DIR=$(ECO_DIR)/xcheck_damaged \
                   XCHECK_RTL_DIR=$(ECO_SRC)/rtl PADS_DIR=$(ECO_DIR)/pads \
                   BENCH_RTL="$(ECO_BENCH_RTL)" \
                   BENCH_MODELS="$(ECO_SRC)/tb/models/kit_cells.sv $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS))"

.PHONY: eco-source eco-signoff eco-checks eco-record-baseline

eco-source: $(ECO_DESIGN)

# The ECO starts from the parasitics of its start layout's sign-off. Where
# that run is missing, they are extracted by the sign-off command alone.
ifeq ($(ECO),eco1)
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST):
	$(MAKE) finish
	$(SIGNOFF) run $(CONFIG) --only parasitics --out $(SIGNOFF_DIR)
	test -f $@
else
$(ECO_SPEF_SLOW) $(ECO_SPEF_FAST):
	$(MAKE) ECO=eco1 eco-finish
	$(MAKE) ECO=eco1 eco-source
	$(SIGNOFF) run signoff/kcbf_eco1.toml --only parasitics --out $(ECO_BASE_SIGNOFF)
	test -f $@
endif

# Each ECO's patch applies on top of the ones before it.
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = eco/eco1.patch eco/eco2.patch
ECO_PATCHES_kcbf125 = eco/eco1.patch eco/eco2.patch eco/eco3.patch grade/kcbf125.patch
ECO_PATCHES      = $(ECO_PATCHES_$(ECO))

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = sys.argv[2] + "/" + design["model"] if sys.argv[4] == "1" else design["model"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@ \
	  $$(grep -q '^+++ b/model/' $(ECO_PATCHES) && echo 1 || echo 0)

eco-checks: eco-source
	$(MAKE) -k $(ECO_CHECK_VARS) own-checks own-checks-damaged

eco-signoff: eco-source
	$(MAKE) eco-finish eco-picture
	status=0; \
	$(MAKE) eco-frozen-check || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) eco-bench-damaged || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The [frozen] table of the ECO's sign-off lists the cells that the patch
# removed, or for ECO 2 the spare flops that join a clock tree, which the
# patch step writes. make eco-frozen renews the committed table, and the
# sign-off of the ECO fails where it is stale.
ECO_FROZEN = signoff/kcbf_$(ECO).frozen.toml

ifeq ($(ECO),eco2)
define eco-frozen-table
	{ echo "# generated by make eco-frozen from the spare flops that the ECO 2 patch clocks"; \
	  echo "[frozen]"; \
	  echo 'start  = "build/eco1/layout/final.def"'; \
	  echo 'keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]'; \
	  echo 'layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]'; \
	  echo 'reason = "a metal-only change on the ECO 1 layout: only the spare flop that becomes FB_TRIP joins a clock tree, as a new sink of a qclk leaf net"'; \
	  echo "except = ["; \
	  awk '$$1 == "reconnect" && $$3 == "CLK" { printf "  \"%s\",\n", $$2 }' $(ECO_WORK)/patch.txt; \
	  echo "]"; } > $(1)
endef
else
define eco-frozen-table
	{ echo "# generated by make eco-frozen from the cells that the ECO 1 patch removed"; \
	  echo "[frozen]"; \
	  echo 'start  = "build/layout/final.def"'; \
	  echo 'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
	  echo 'reason = "the patch replaces the read path of the register file, and the spare flops join no clock tree: their clock pins are tied low"'; \
	  echo "except = ["; \
	  awk '{ printf "  \"%s\",\n", $$0 }' $(ECO_WORK)/removed.txt; \
	  echo '  "spare_g*_flop*",'; \
	  echo "]"; } > $(1)
endef
endif

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_WORK)/patch.txt
	$(call eco-frozen-table,$(ECO_FROZEN))

eco-frozen-check: $(ECO_WORK)/patch.txt
	$(call eco-frozen-table,$(ECO_WORK)/frozen.toml)
	cmp $(ECO_WORK)/frozen.toml $(ECO_FROZEN) || \
	  { echo "$(ECO_FROZEN) is stale: make eco-frozen renews it"; exit 1; }

# The record check holds the ECO to the release's figures. ECO 1's rows in
# runs/signoff.csv are copies of the release 1.0 rows. ECO 2's take the
# same figures as measured on the release 1.1 layout, from the ECO 1
# sign-off report of the build.
ECO_BASELINE_eco1 = kcbf-layout
ECO_BASELINE_eco2 = kcbf-eco1

eco-record-baseline:
ifeq ($(ECO),eco1)
	awk -F, -v OFS=, '$$1 == "$(ECO_BASELINE_$(ECO))" { print "kcbf-$(ECO)", $$2, $$3 }' runs/signoff.csv > $(BUILD)/eco_record.csv
else
	$(PYTHON) -c 'import csv, json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  rows = [row for row in csv.reader(open("runs/signoff.csv")) if row[0] == sys.argv[2]]; \
	  missing = [row[1] for row in rows if row[1] not in figures]; \
	  missing and sys.exit("figures missing from the report: " + " ".join(missing)); \
	  print("\n".join("%s,%s,%.6g" % (sys.argv[3], row[1], figures[row[1]]) for row in rows))' \
	  $(BUILD)/signoff/eco1/report.json $(ECO_BASELINE_$(ECO)) kcbf-$(ECO) > $(BUILD)/eco_record.csv
endif
	test -s $(BUILD)/eco_record.csv
	grep -v '^kcbf-$(ECO),' runs/signoff.csv > $(BUILD)/record.csv
	cat $(BUILD)/eco_record.csv >> $(BUILD)/record.csv
	mv $(BUILD)/record.csv runs/signoff.csv

# ---------------------------------------------------------------- pad list
# The pad list of the routed chip and the timing at its pins, on the
# parasitics of the whole sign-off run. PADS_RUN names that run in the
# document, for example make pads PADS_RUN="run 8, commit abc1234".
PADS_DIR      ?= $(BUILD)/pads
PADS_RUN      ?=
PADS_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
PADS_TIMING    = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(PADS_DIR)/$(mode)_$(corner).tsv))
PADS_DOC      ?= doc/pads.rst
PAD_LIST_ARGS ?=
PAD_LIST       = $(PYTHON) scripts/pad_list.py --config $(LAYOUT_CONFIG) --sdc constraints/kcbf_func.sdc \
                 $(PAD_LIST_ARGS)

.PHONY: pads pads-damaged

define port-timing
$(PADS_DIR)/$(1)_$(2).tsv: $(FINAL_DEF) $(SIGNOFF_DIR)/parasitics/$(3).spef flow/port_timing.tcl \
                           constraints/kcbf_$(1).sdc
	mkdir -p $$(@D)
	PLATFORM_DIR=$(PADS_PLATFORM) PORT_MODE=$(1) PORT_CORNER=$(2) PORT_DEF=$(FINAL_DEF) \
	  PORT_SPEF=$(SIGNOFF_DIR)/parasitics/$(3).spef PORT_SDC=constraints/kcbf_$(1).sdc PORT_TSV=$$@ \
	  openroad -no_init -no_splash -threads 1 -exit flow/port_timing.tcl > $(PADS_DIR)/$(1)_$(2).log 2>&1 || \
	  { tail -5 $(PADS_DIR)/$(1)_$(2).log; exit 1; }
	tail -1 $(PADS_DIR)/$(1)_$(2).log
endef

$(foreach mode,func shift, \
  $(eval $(call port-timing,$(mode),slow,slow_1p08V_125C)) \
  $(eval $(call port-timing,$(mode),typ,typ_1p20V_25C)) \
  $(eval $(call port-timing,$(mode),fast,fast_1p32V_m40C)))

pads: $(PADS_TIMING)
	$(PAD_LIST) --def $(FINAL_DEF) --timing $(PADS_TIMING) --run "$(PADS_RUN)" --output $(PADS_DOC)

# A layout without the bond pad of dac_clk, and a timing table without its
# ADC hold figure, must each fail.
PADS_DAMAGED_DIR ?= $(PADS_DIR)/damaged

pads-damaged: $(PADS_TIMING)
	mkdir -p $(PADS_DAMAGED_DIR)
	rm -f $(PADS_DAMAGED_DIR)/pads.rst
	awk '$$2 == "IO_BOND_u_pad_dac_clk" {next} {print}' $(FINAL_DEF) > $(PADS_DAMAGED_DIR)/final.def
	! cmp -s $(FINAL_DEF) $(PADS_DAMAGED_DIR)/final.def
	awk -F'\t' '!($$1 == "ADC" && $$4 == "hold")' $(PADS_DIR)/func_typ.tsv > $(PADS_DAMAGED_DIR)/func_typ.tsv
	! cmp -s $(PADS_DIR)/func_typ.tsv $(PADS_DAMAGED_DIR)/func_typ.tsv
	status=0; $(PAD_LIST) --def $(PADS_DAMAGED_DIR)/final.def --timing $(PADS_TIMING) --run damaged \
	  --output $(PADS_DAMAGED_DIR)/pads.rst > $(PADS_DAMAGED_DIR)/layout.log || status=$$?; \
	cat $(PADS_DAMAGED_DIR)/layout.log; \
	if [ $$status -ne 1 ] || ! grep -q "lacks a bond pad" $(PADS_DAMAGED_DIR)/layout.log; then \
	  echo "the damaged layout did not fail the pad list (exit $$status)"; exit 1; fi
	status=0; $(PAD_LIST) --def $(FINAL_DEF) --run damaged --output $(PADS_DAMAGED_DIR)/pads.rst \
	  --timing $(filter-out $(PADS_DIR)/func_typ.tsv,$(PADS_TIMING)) $(PADS_DAMAGED_DIR)/func_typ.tsv \
	  > $(PADS_DAMAGED_DIR)/timing.log || status=$$?; \
	cat $(PADS_DAMAGED_DIR)/timing.log; \
	if [ $$status -ne 1 ] || ! grep -q "no ADC hold figure" $(PADS_DAMAGED_DIR)/timing.log; then \
	  echo "the damaged timing table did not fail the pad list (exit $$status)"; exit 1; fi
	test ! -e $(PADS_DAMAGED_DIR)/pads.rst
	@echo "the damaged layout and timing table failed the pad list, as they must"

# ADC sampling margin of at least 1.0 ns each side at every corner, from
# the functional pad timing tables of the layout
.PHONY: check-adc-margin check-adc-margin-damaged

ADC_TIMING       = $(foreach corner,slow typ fast,$(PADS_DIR)/func_$(corner).tsv)
ADC_DAMAGED_DIR ?= $(PADS_DIR)/adc_damaged

check-adc-margin: $(ADC_TIMING)
	$(PYTHON) scripts/check_converter_pins.py --adc $(ADC_TIMING)

# An ADC hold slack of 0.9 ns at the typical corner must fail.
check-adc-margin-damaged: $(ADC_TIMING)
	mkdir -p $(ADC_DAMAGED_DIR)
	awk -F'\t' -v OFS='\t' '$$1 == "ADC" && $$4 == "hold" { $$5 = "0.900" } { print }' \
	  $(PADS_DIR)/func_typ.tsv > $(ADC_DAMAGED_DIR)/func_typ.tsv
	! cmp -s $(PADS_DIR)/func_typ.tsv $(ADC_DAMAGED_DIR)/func_typ.tsv
	status=0; $(PYTHON) scripts/check_converter_pins.py --adc $(PADS_DIR)/func_slow.tsv \
	  $(ADC_DAMAGED_DIR)/func_typ.tsv $(PADS_DIR)/func_fast.tsv > $(ADC_DAMAGED_DIR)/check.log || status=$$?; \
	cat $(ADC_DAMAGED_DIR)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^ADC hold at typ +0.900 ns, under" $(ADC_DAMAGED_DIR)/check.log; then \
	  echo "the damaged table did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged table failed the check, as it must"

# ---------------------------------------------------------------- 125 MHz grade
# The grade is release 1.2 with bclk at 8 ns. Its sources are a copy of the
# release sources with the two ECO patches and the grade's own patch
# applied, as the ECOs apply theirs, so that the releases' sources and
# netlists stay exactly as they were. Its design file differs from that
# copy's only in the bclk period, and KCBF_GRADE gives the constraints
# their clocks.
GRADE_DIR      ?= $(BUILD)/kcbf125
GRADE_SOURCE    = $(GRADE_DIR)/source
GRADE_DESIGN    = $(GRADE_DIR)/design.json
GRADE_RTL       = $(GRADE_SOURCE)/src/rtl/kcbf_pkg.sv \
                  $$(ls $(GRADE_SOURCE)/src/rtl/*.sv | grep -v '/kcbf_pkg\.sv$$' | sort | tr '\n' ' ')
GRADE_LAYOUT   ?= $(GRADE_DIR)/layout

# The layout repeats exactly only at one thread count.
GRADE_CORES    ?= 6
GRADE_VARS      = KCBF_GRADE=125 NUM_CORES=$(GRADE_CORES) SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_LAYOUT) \
                  LAYOUT_NETLIST=$(GRADE_DIR)/synth/kcbf_chip.v LAYOUT_CONFIG=flow/kcbf125.mk \
                  LAYOUT_PLACE_HOOKS="flow/grade_place.tcl flow/port_registers.tcl flow/reset_tree.tcl \
                    flow/grade_resize.tcl flow/dac_registers.tcl" \
                  LAYOUT_CTS_HOOKS="flow/grade_trunk.tcl flow/grade_cts.tcl flow/adc_line_size.tcl \
                    flow/dac_line.tcl flow/dac_registers.tcl" \
                  LAYOUT_ROUTE_HOOKS="flow/grade_route.tcl flow/spare_groups.tcl"

.PHONY: grade-design grade-function grade-function-full grade-synth grade-place grade-cts grade-grt \
        grade-timing grade-cts-timing grade-grt-timing grade-finish grade-seed

grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_PATCHES_kcbf125) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
	$(MAKE) ECO=kcbf125 ECO_DIR=$(GRADE_SOURCE) eco-source
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clocks = [clock for clock in design["clocks"] if clock["port"] == "bclk"]; \
	  len(clocks) == 1 or sys.exit("no single bclk in " + sys.argv[1]); \
	  clocks[0].update(period_ns=8.0, target_ns=8.0); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(GRADE_SOURCE)/design.json $@

grade-function: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/kcbf125.toml --only lock,design,bench --out $(BUILD)/signoff/kcbf125_function

# Lock, design, bench, mutants and coverage of the grade's RTL
grade-function-full: $(GRADE_DESIGN)
	$(SIGNOFF) run signoff/kcbf125.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/kcbf125_function

# ---------------------------------------------------------------- grade layout
# The grade's RTL on the release floorplan and pads, with the grade's steps:
# the ADC line of three cells, the bclk reset tree after global placement
# and the spare groups after the tree.
GRADE_RESULTS     = $(GRADE_LAYOUT)/results/ihp-sg13g2/kcbf/base
GRADE_SIGNOFF_DIR = $(BUILD)/signoff/kcbf125
GRADE_SEED_LAYOUT = $(GRADE_DIR)/seed2/layout

grade-synth: $(GRADE_DESIGN)
	KCBF_GRADE=125 $(MAKE) synth $(GRADE_VARS) SYNTH_RTL="$(GRADE_RTL)"

grade-place: grade-synth
	KCBF_GRADE=125 $(MAKE) place layout-picture $(GRADE_VARS)

grade-cts: grade-place
	KCBF_GRADE=125 $(MAKE) cts $(GRADE_VARS)

grade-grt: grade-cts
	KCBF_GRADE=125 $(MAKE) global-route $(GRADE_VARS)

# Paths at each corner and mode, after placement, the tree and global routing
grade-timing: grade-place
	KCBF_GRADE=125 $(MAKE) path-reports $(GRADE_VARS)

grade-cts-timing: grade-cts
	KCBF_GRADE=125 $(MAKE) path-reports $(GRADE_VARS) PATH_STAGE=4_cts PATH_TREE=1

grade-grt-timing: grade-grt
	KCBF_GRADE=125 $(MAKE) path-reports $(GRADE_VARS) PATH_STAGE=5_1_grt PATH_TREE=1 PATH_WIRES=global_routing

grade-finish: grade-grt
	KCBF_GRADE=125 $(MAKE) finish routed-picture $(GRADE_VARS)

# The same netlist placed with another seed, through global routing, for
# the spread of the DAC window between placements
grade-seed:
	$(MAKE) grade-grt-timing GRADE_LAYOUT=$(GRADE_SEED_LAYOUT) GLOBAL_PLACEMENT_ARGS="-random_seed 2"

# ---------------------------------------------------------------- grade checks
GRADE_BENCH_RTL   = $$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")
GRADE_CHECK_VARS  = KCBF_GRADE=125 BCLK_PERIOD=8.0 LAYOUT_DIR=$(GRADE_LAYOUT) LAYOUT_DEFS=$(GRADE_LAYOUT)/def \
                    LAYOUT_CONFIG=flow/kcbf125.mk SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) \
                    CLOCK_CHECK_DIR=$(GRADE_DIR)/clock_check FILL_CHECK_DIR=$(GRADE_DIR)/fill_timing \
                    TM2_CHECK_DIR=$(GRADE_DIR)/tm2_check TM2_DAMAGED_DIR=$(GRADE_DIR)/tm2_check_damaged \
                    UTIL_CHECK_DIR=$(GRADE_DIR)/util_check SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v \
                    SCAN_FLUSH_DIR=$(GRADE_DIR)/scan_flush SCAN_DAMAGED_DIR=$(GRADE_DIR)/scan_flush_damaged \
                    XCHECK_DIR=$(GRADE_DIR)/xcheck XCHECK_BAD_DIR=$(GRADE_DIR)/xcheck_damaged \
                    XCHECK_RTL_DIR=$(GRADE_SOURCE)/src/rtl PADS_DIR=$(GRADE_DIR)/pads \
                    BENCH_RTL="$(GRADE_BENCH_RTL)" \
                    BENCH_MODELS="$(GRADE_SOURCE)/src/tb/models/kit_cells.sv $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS))"
GRADE_PADS_TIMING = $(foreach corner,slow typ fast,$(GRADE_DIR)/pads/func_$(corner).tsv)
GRADE_SEED_PATHS  = $(foreach corner,slow typ fast,$(GRADE_SEED_LAYOUT)/paths_5_1_grt_func_$(corner).txt)
GRADE_BASE_PATHS  = $(foreach corner,slow typ fast,$(GRADE_LAYOUT)/paths_5_1_grt_func_$(corner).txt)

.PHONY: grade-signoff grade-checks grade-converter-pins grade-converter-pins-damaged grade-spares \
        grade-spares-damaged grade-equivalence

grade-signoff: grade-design
	$(MAKE) grade-finish
	status=0; \
	$(SIGNOFF) run signoff/kcbf125.toml --out $(GRADE_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k grade-checks || status=1; \
	exit $$status

# The grade's placed design is checked here as it was in CI while the
# grade was the level under work.
GRADE_LAYOUT_VARS = KCBF_GRADE=125 $(GRADE_VARS)

grade-checks: grade-design
	$(MAKE) -k $(GRADE_CHECK_VARS) own-checks own-checks-damaged
	$(MAKE) -k $(GRADE_LAYOUT_VARS) check-flow check-placement check-placement-damaged
	$(MAKE) $(GRADE_CHECK_VARS) scan-spread-damaged SCAN_SPREAD_DIR=$(GRADE_DIR)/scan_spread_damaged
	$(MAKE) -k grade-converter-pins grade-converter-pins-damaged grade-spares grade-spares-damaged \
	  grade-reset-tree-damaged four-state-bench four-state-bench-damaged

# ADC window of at least 1.0 ns each side at every corner on the sign-off's
# extraction, and the DAC window within 0.1 ns between two placement seeds,
# each judged at global route. The grade's own path reports at global route
# are made here too, since grade-finish does not write them.
grade-converter-pins:
	KCBF_GRADE=125 $(MAKE) $(GRADE_CHECK_VARS) $(GRADE_PADS_TIMING)
	$(MAKE) grade-grt-timing
	$(MAKE) grade-seed
	$(PYTHON) scripts/check_converter_pins.py --adc $(GRADE_PADS_TIMING) \
	  --dac-first $(GRADE_BASE_PATHS) --dac-second $(GRADE_SEED_PATHS)

# An ADC hold of 0.9 ns at the typical corner must fail.
grade-converter-pins-damaged:
	mkdir -p $(GRADE_DIR)/converter_damaged
	awk -F'\t' -v OFS='\t' '$$1 == "ADC" && $$4 == "hold" { $$5 = "0.900" } { print }' \
	  $(GRADE_DIR)/pads/func_typ.tsv > $(GRADE_DIR)/converter_damaged/func_typ.tsv
	status=0; $(PYTHON) scripts/check_converter_pins.py --adc $(GRADE_DIR)/pads/func_slow.tsv \
	  $(GRADE_DIR)/converter_damaged/func_typ.tsv $(GRADE_DIR)/pads/func_fast.tsv || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged table did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged table failed the check, as it must"

grade-spares:
	$(PYTHON) scripts/check_spares.py $(GRADE_LAYOUT)/final.def

# A layout without one group must fail.
grade-spares-damaged:
	mkdir -p $(GRADE_DIR)/spares_damaged
	awk '$$1 == "-" && $$2 ~ /^spare_g08_/ { skip = 1 } skip { if ($$0 ~ /;[[:space:]]*$$/) skip = 0; next } { print }' \
	  $(GRADE_LAYOUT)/final.def > $(GRADE_DIR)/spares_damaged/final.def
	status=0; $(PYTHON) scripts/check_spares.py $(GRADE_DIR)/spares_damaged/final.def || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged layout did not fail the check (exit $$status)"; exit 1; fi
	@echo "the damaged layout failed the check, as it must"

# ---------------------------------------------------------------- grade pad list
# The grade's pad list with the timing at its pins, on the parasitics of
# its whole sign-off; GRADE_PADS_RUN names that run in the document.
.PHONY: grade-pads

GRADE_PADS_RUN ?=

grade-pads:
	KCBF_GRADE=125 $(MAKE) $(GRADE_CHECK_VARS) PADS_DOC=doc/pads_kcbf125.rst PADS_RUN="$(GRADE_PADS_RUN)" \
	  PAD_LIST_ARGS="--period 8.0 --adc-shift-min 2.0 --title ', 125 MHz grade'" pads

# ---------------------------------------------------------------- grade views
# The hand-off views of the grade, each read back, with the damaged copies
# that must fail their read-back
.PHONY: grade-views

grade-views: grade-design
	$(MAKE) grade-finish
	KCBF_GRADE=125 $(MAKE) $(GRADE_CHECK_VARS) VIEWS_DIR=$(GRADE_DIR)/views \
	  VIEWS_DAMAGED_DIR=$(GRADE_DIR)/views_damaged views-read views-damaged

# The reset tree built again on the saved placement with one sink left off
# must fail its count against the recovery checks.
.PHONY: grade-reset-tree-damaged

grade-reset-tree-damaged:
	mkdir -p $(GRADE_DIR)/reset_tree_damaged
	status=0; RESET_TREE_DAMAGE=1 HOOK_DB=$(GRADE_RESULTS)/3_3_place_gp.odb HOOK_SDC=$(GRADE_RESULTS)/2_floorplan.sdc \
	  HOOK_SCRIPT=flow/reset_tree.tcl KCBF_GRADE=125 $(LAYOUT_ROUTER) flow/hook_session.tcl \
	  > $(GRADE_DIR)/reset_tree_damaged/run.log 2>&1 || status=$$?; \
	grep "^reset tree" $(GRADE_DIR)/reset_tree_damaged/run.log | cut -c1-200; \
	if [ $$status -eq 0 ] || ! grep -q "recovery checks from the synchronizer" $(GRADE_DIR)/reset_tree_damaged/run.log; then \
	  echo "the damaged tree did not fail its count (exit $$status)"; exit 1; fi
	@echo "the damaged tree failed its count, as it must"

# The grade's netlists against its RTL
grade-equivalence: grade-design
	$(MAKE) equivalence NETLIST=$(GRADE_NETLIST) EQUIV_DIR=$(GRADE_DIR)/equivalence \
	  EQUIV_HINTS=$(GRADE_DIR)/synth/stages EQUIV_RTL="$(GRADE_RTL)"

GRADE_NETLIST ?= $(GRADE_LAYOUT)/kcbf_placed.v

# ---------------------------------------------------------------- CI
# CI holds the level under work, the compact derivative: its lock, design,
# bench, mutants and coverage, its synthesis and flow through placement
# with the checks of the placed design (flow, floorplan and utilization,
# macros and their halos, pad and supply pad sides, scan chains and layers)
# on damaged inputs too, the equivalence of the placed netlist with its RTL
# and its early sign-off. Beside it run the lock, design and bench of
# release 1.4, whose RTL the derivative shares, and the reference model of
# release 1.4. The layouts and every whole sign-off are left to make
# signoff. The three parts share no file, so they run side by side, each
# into a log of its own that is printed when all three have ended. The
# derivative's sources, which two parts read, are made first.
CI_PARTS = ci-function ci-derivative ci-layout

.PHONY: $(CI_PARTS)

ci:
	mkdir -p $(BUILD)
	$(MAKE) kcbfc-design
	status=0; \
	for part in $(CI_PARTS); do \
	  $(MAKE) $$part > $(BUILD)/$$part.log 2>&1 & \
	done; \
	for part in $(CI_PARTS); do \
	  wait -n || status=1; \
	done; \
	for part in $(CI_PARTS); do \
	  echo "================ $$part"; cat $(BUILD)/$$part.log; \
	done; \
	exit $$status

ci-function: kcbf14-function kcbf14-model-check

ci-derivative: kcbfc-function-full

ci-layout: kcbfc-layout-checks

clean:
	rm -rf $(BUILD)/*
