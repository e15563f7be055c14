# ============================================================================
# eco.mk  ECO 1 with gatesyn, laypnr and eqcheck
# ============================================================================

BUILD  ?= build
PYTHON ?= python3

ECO            ?= eco1
ECO_DIR        ?= $(BUILD)/$(ECO)
ECO_SRC         = $(ECO_DIR)/src
ECO_DESIGN      = $(ECO_DIR)/design.json
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_NETLIST     = $(ECO_SYNTH_DIR)/kcbf_chip.v
ECO_WORK        = $(ECO_DIR)/work
ECO_LAYOUT_DIR  = $(ECO_DIR)/layout
ECO_RESULTS     = $(ECO_LAYOUT_DIR)/results/ihp-sg13g2/kcbf/base
ECO_FINAL_DEF   = $(ECO_LAYOUT_DIR)/final.def
ECO_FINAL_GDS   = $(ECO_LAYOUT_DIR)/final.gds
ECO_THREADS    ?= 8

# The release 1.0 database, its seal ring and its sign-off parasitics. This
# file is read before the layout steps, so the paths are written out.
ECO_BASE_DIR    = $(BUILD)/layout
ECO_BASE_DB     = $(ECO_BASE_DIR)/results/ihp-sg13g2/kcbf/base/6_final.odb
ECO_BASE_SDC    = $(ECO_BASE_DIR)/results/ihp-sg13g2/kcbf/base/5_route.sdc
ECO_SEAL_GDS    = $(ECO_BASE_DIR)/sealring.gds
ECO_SPEF_SLOW   = $(BUILD)/signoff/layout/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST   = $(BUILD)/signoff/layout/parasitics/fast_1p32V_m40C.spef
ECO_SYNTH_TCL   = tools/synthesis.tcl
ECO_SYNTH_SDC   = constraints/kcbf_flow.sdc

KIT_LIB         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY     = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(foreach m,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
                    RM_IHPSG13_1P_64x64_c2_bm_bist,$(KIT_LIB)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

.PHONY: eco-synth eco-layout eco-finish eco-finish-variant eco-picture eco-equivalence eco-views

# ---------------------------------------------------------------- synthesis
# The patched RTL goes through the release script unchanged, package first.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(ECO_SYNTH_TCL) $(ECO_SYNTH_SDC)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) $(ECO_SYNTH_TCL) $(ECO_SYNTH_DIR) $(ECO_SYNTH_SDC) $(ECO_SRC)/rtl/kcbf_pkg.sv \
	  $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/kcbf_pkg\.sv$$' | sort) > $(ECO_SYNTH_DIR)/synthesis.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synthesis.log; exit 1; }
	cp $(ECO_SYNTH_SDC) $(ECO_SYNTH_DIR)/kcbf_chip.sdc
	grep -E 'FLOW-04[0-6]|PROOF-001' $(ECO_SYNTH_DIR)/synthesis.log | cut -c1-240

# ---------------------------------------------------------------- patch
$(ECO_WORK)/base.v: $(ECO_BASE_DB) flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(shell command -v laypnr) -threads $(ECO_THREADS) -exit \
	  flow/write_netlist.tcl > $(ECO_WORK)/base_netlist.log 2>&1 || { tail -5 $(ECO_WORK)/base_netlist.log; exit 1; }

# The revision cells are copied whole. The request address runs through
# all its values in the simulation that finds the changed registers.
$(ECO_WORK)/patch.txt: $(ECO_WORK)/base.v $(ECO_NETLIST) scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --base $(ECO_WORK)/base.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --keep 'u_revision\.' --exhaustive 'u_ring\.req_addr\[\d+\]\S*/Q$$' --prefix $(ECO)_ \
	  --proof $(ECO_WORK)/cuts.smt2 --patch $@.new --removed $(ECO_WORK)/removed.txt > $(ECO_WORK)/patch.log 2>&1 \
	  || { tail -5 $(ECO_WORK)/patch.log; exit 1; }
	grep -v '^  ' $(ECO_WORK)/patch.log
	mv $@.new $@

# ---------------------------------------------------------------- layout
eco-layout: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_BASE_DB) $(ECO_WORK)/patch.txt $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
                            flow/$(ECO).tcl flow/$(ECO).mk flow/routing_layers.tcl flow/metal_fill.json \
                            constraints/kcbf_func.sdc
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_DB_IN=$(ECO_BASE_DB) ECO_DB_OUT=$@ \
	  ECO_SDC=constraints/kcbf_func.sdc ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  ECO_PATCH=$(ECO_WORK)/patch.txt ECO_SPARE_TABLE=$(ECO_WORK)/spare_groups.tsv \
	  ECO_NET_LIST=$(ECO_WORK)/rerouted_nets.txt ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt \
	  SPARE_PITCH=$(SPARE_PITCH) SPARE_RADIUS=$(SPARE_RADIUS) \
	  DONT_USE_CELLS='$(call CONFIG_VALUE,DONT_USE_CELLS)' FILL_CELLS='$(call CONFIG_VALUE,FILL_CELLS)' \
	  METAL_FILL_RULES=flow/metal_fill.json CORE_AREA='$(call CONFIG_VALUE,CORE_AREA)' \
	  ROUTING_LAYERS_TCL=flow/routing_layers.tcl \
	  MIN_ROUTING_LAYER=$(call CONFIG_VALUE,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call CONFIG_VALUE,MAX_ROUTING_LAYER) \
	  ROUTING_LAYER_ADJUSTMENT=$(call CONFIG_VALUE,ROUTING_LAYER_ADJUSTMENT) \
	  ROUTING_LAYER_ADJUSTMENTS='$(call CONFIG_VALUE,ROUTING_LAYER_ADJUSTMENTS)' \
	  $(shell command -v laypnr) -threads $(ECO_THREADS) -exit flow/$(ECO).tcl > $(ECO_WORK)/$(ECO).log 2>&1 \
	  || { tail -20 $(ECO_WORK)/$(ECO).log; exit 1; }
	grep -E '^(eco|spare|metal fill)' $(ECO_WORK)/$(ECO).log
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc

# ---------------------------------------------------------------- finish
# The flow's finish stage runs in a layout folder of its own, with the ECO
# database as its routed result. The floorplan and seal ring are the
# release's.
ECO_LAYOUT_VARS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_DEFS=$(ECO_BASE_DIR)/def SEAL_GDS_FILE=$(ECO_SEAL_GDS)

eco-finish: $(ECO_RESULTS)/5_route.odb $(ECO_SEAL_GDS)
	$(LAYOUT_MAKE) $(ECO_LAYOUT_VARS) eco-finish-variant

# The flow takes the routing result as it stands (-o) and so would not
# see that it changed: where the final database is older, the finish
# results and the merged GDS are removed first.
eco-finish-variant:
	if [ ! -f $(LAYOUT_RESULTS)/6_final.odb ] || \
	   [ $(LAYOUT_RESULTS)/5_route.odb -nt $(LAYOUT_RESULTS)/6_final.odb ]; then \
	  rm -f $(addprefix $(LAYOUT_RESULTS)/,6_1_fill.odb 6_final.odb 6_final.def 6_1_merged.gds); \
	fi
	hold=""; \
	if [ -f $(MERGED_GDS) ] && [ -f $(LAYOUT_RESULTS)/6_final.def ] \
	   && [ $(MERGED_GDS) -nt $(LAYOUT_RESULTS)/5_route.odb ] && [ $(MERGED_GDS) -nt $(SEAL_GDS_FILE) ]; then \
	  hold="-o $(abspath $(MERGED_GDS))"; \
	fi; \
	$(ORFS) SEAL_GDS=$(abspath $(SEAL_GDS_FILE)) -o $(abspath $(LAYOUT_RESULTS)/5_route.odb) \
	  -o $(abspath $(LAYOUT_RESULTS)/5_route.sdc) $$hold finish
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	$(LAYOUT_MAKE) $(ECO_LAYOUT_VARS) $(FINAL_GDS)

eco-picture: eco-finish scripts/spare_map.py
	$(LAYOUT_MAKE) $(ECO_LAYOUT_VARS) FINAL_DEF=$(ECO_FINAL_DEF) routed-picture
	$(PYTHON) scripts/spare_map.py $(ECO_FINAL_DEF) --lef $(KIT_LIB)/sg13g2_sram/lef/*.lef \
	  --output $(ECO_LAYOUT_DIR)/spares.svg

# ---------------------------------------------------------------- equivalence
# The final ECO netlist against the patched RTL
eco-equivalence: eco-finish
	$(LAYOUT_MAKE) eqcheck NETLIST=$(ECO_RESULTS)/6_final.v EQCHECK_DIR=$(ECO_DIR)/eqcheck \
	  EQCHECK_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQCHECK_RTL="$(ECO_SRC)/rtl/kcbf_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/kcbf_pkg\.sv$$' | sort | tr '\n' ' ')"

# ---------------------------------------------------------------- views
eco-views: eco-finish
	$(LAYOUT_MAKE) $(ECO_LAYOUT_VARS) VIEWS_DIR=$(ECO_DIR)/views VIEWS_DAMAGED_DIR=$(ECO_DIR)/views_damaged \
	  views-read

# The release database, where the layout has not been built yet
$(ECO_BASE_DB):
	$(LAYOUT_MAKE) finish

# ---------------------------------------------------------------- bench damages
# The patched bench on damaged RTL: the release 1.0 RTL, where 0x004
# answers BAD_ADDR, and the patched RTL with MINOR 2. Each damage must fail
# every named run.
ECO_BENCH_DAMAGED_DIR = $(ECO_DIR)/bench_damaged
ECO_DAMAGE_RUNS_release = workload resets ring errors
ECO_DAMAGE_RUNS_minor   = workload resets ring
ECO_BENCH_TB = $(ECO_SRC)/tb/kcbf_tb_pkg.sv $(ECO_SRC)/tb/kcbf_ring_peer.sv $(ECO_SRC)/tb/kcbf_tb.sv

.PHONY: eco-bench-damaged

eco-bench-damaged: $(ECO_DESIGN)
	rm -rf $(ECO_BENCH_DAMAGED_DIR)
	mkdir -p $(ECO_BENCH_DAMAGED_DIR)/release $(ECO_BENCH_DAMAGED_DIR)/minor
	cp rtl/*.sv $(ECO_BENCH_DAMAGED_DIR)/release/
	cp $(ECO_SRC)/rtl/*.sv $(ECO_BENCH_DAMAGED_DIR)/minor/
	sed -i "s/REVISION_MINOR  = 8'd1;/REVISION_MINOR  = 8'd2;/" $(ECO_BENCH_DAMAGED_DIR)/minor/kcbf_regs.sv
	! cmp -s $(ECO_SRC)/rtl/kcbf_regs.sv $(ECO_BENCH_DAMAGED_DIR)/minor/kcbf_regs.sv
	set -e; for damage in release minor; do \
	  rtl=$$($(PYTHON) -c "import json, sys; print(' '.join(sys.argv[2] + '/' + name.split('/')[-1] \
	    for name in json.load(open(sys.argv[1]))['files']))" \
	    $$( [ $$damage = release ] && echo design.json || echo $(ECO_SRC)/design.json ) $(ECO_BENCH_DAMAGED_DIR)/$$damage); \
	  $(POPPY) verilate --binary --timing -Wno-fatal --top-module kcbf_tb -I$(ECO_BENCH_DAMAGED_DIR)/$$damage \
	    -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --Mdir $(ECO_BENCH_DAMAGED_DIR)/$$damage/obj -o ../kcbf_tb \
	    $(ECO_SRC)/tb/models/kit_cells.sv $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS)) $$rtl $(ECO_BENCH_TB) \
	    > $(ECO_BENCH_DAMAGED_DIR)/$$damage/build.log 2>&1 || { tail -20 $(ECO_BENCH_DAMAGED_DIR)/$$damage/build.log; exit 1; }; \
	done
	@status=0; \
	for damage in release minor; do \
	  runs="$(ECO_DAMAGE_RUNS_release)"; [ $$damage = minor ] && runs="$(ECO_DAMAGE_RUNS_minor)"; \
	  for run in $$runs; do \
	    arguments=$$($(PYTHON) -c "import json, sys; print([line for line in json.load(open(sys.argv[1]))['bench']['plusargs'] \
	      if line.split()[0] == '+test=' + sys.argv[2]][0])" $(ECO_DESIGN) $$run); \
	    $(ECO_BENCH_DAMAGED_DIR)/$$damage/kcbf_tb $$arguments +period_ns=10 > $(ECO_BENCH_DAMAGED_DIR)/$$damage/$$run.log 2>&1; \
	    if grep -qx "BENCH PASS" $(ECO_BENCH_DAMAGED_DIR)/$$damage/$$run.log && \
	       ! grep -q "BENCH FAIL" $(ECO_BENCH_DAMAGED_DIR)/$$damage/$$run.log; then \
	      echo "$$damage $$run: passed the damaged RTL"; status=1; \
	    else \
	      echo "$$damage $$run: failed, as it must: $$(grep -m1 'FAIL' $(ECO_BENCH_DAMAGED_DIR)/$$damage/$$run.log | cut -c1-160)"; \
	    fi; \
	  done; \
	done; \
	exit $$status
