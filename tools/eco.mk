# ============================================================================
# eco.mk  ECOs with gatesyn, laypnr and eqcheck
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

# The database that the ECO starts from, its seal ring and its sign-off
# parasitics: release 1.0 for ECO 1, the ECO 1 layout for ECO 2. This file
# is read before the layout steps, so the paths are written out.
ECO_ORIGIN_DIR  = $(BUILD)/layout
ifeq ($(ECO),eco1)
ECO_BASE_DIR    = $(ECO_ORIGIN_DIR)
ECO_BASE_SIGNOFF = $(BUILD)/signoff/layout
else
ECO_BASE_DIR    = $(BUILD)/eco1/layout
ECO_BASE_SIGNOFF = $(BUILD)/signoff/eco1
endif
ECO_BASE_DB     = $(ECO_BASE_DIR)/results/ihp-sg13g2/kcbf/base/6_final.odb
ECO_BASE_SDC    = $(ECO_BASE_DIR)/results/ihp-sg13g2/kcbf/base/5_route.sdc
ECO_SEAL_GDS    = $(ECO_ORIGIN_DIR)/sealring.gds
ECO_SPEF_SLOW   = $(ECO_BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST   = $(ECO_BASE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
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
# ECO 1 copies the changed cones into the database; ECO 2 builds its change
# from the spare cells alone (eco_spares.py).
$(ECO_WORK)/base.v: $(ECO_BASE_DB) flow/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(shell command -v laypnr) -threads $(ECO_THREADS) -exit \
	  flow/write_netlist.tcl > $(ECO_WORK)/base_netlist.log 2>&1 || { tail -5 $(ECO_WORK)/base_netlist.log; exit 1; }

ifeq ($(ECO),eco1)
# The revision cells are copied whole. The request address runs through
# all its values in the simulation that finds the changed registers.
$(ECO_WORK)/patch.txt: $(ECO_WORK)/base.v $(ECO_NETLIST) scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --base $(ECO_WORK)/base.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --keep 'u_revision\.' --exhaustive 'u_ring\.req_addr\[\d+\]\S*/Q$$' --prefix $(ECO)_ \
	  --proof $(ECO_WORK)/cuts.smt2 --patch $@.new --removed $(ECO_WORK)/removed.txt > $(ECO_WORK)/patch.log 2>&1 \
	  || { tail -5 $(ECO_WORK)/patch.log; exit 1; }
	grep -v '^  ' $(ECO_WORK)/patch.log
	mv $@.new $@
else
# The address, the register file's state and handshake, the write flag and
# the new register run through all their values, so that the rare CTRL
# access terms are simulated; every patched sink is then proved.
ECO_SPARES_EXHAUSTIVE = u_ring\.req_addr\[\d+\]\S*/Q$$|u_regs\.(state\[\d\]|ack_toggle|u_req_sync\.stage2|cfg_fb_trip)\S*/Q$$|u_ring\.req_write\S*/Q$$

$(ECO_WORK)/patch.txt: $(ECO_WORK)/base.v $(ECO_NETLIST) $(ECO_BASE_DIR)/final.def eco/$(ECO).spares \
                       scripts/eco_spares.py scripts/eco_patch.py
	$(PYTHON) scripts/eco_spares.py --base $(ECO_WORK)/base.v --new $(ECO_NETLIST) --def $(ECO_BASE_DIR)/final.def \
	  --plan eco/$(ECO).spares --liberty $(ECO_LIBERTY) --exhaustive '$(ECO_SPARES_EXHAUSTIVE)' \
	  --prefix $(ECO)_ --clock-cells '^u_core\.u_regs\.' --proof $(ECO_WORK)/sinks.smt2 \
	  --patch $@.new --record $(ECO_WORK)/spares.tsv > $(ECO_WORK)/patch.log 2>&1 \
	  || { tail -5 $(ECO_WORK)/patch.log; exit 1; }
	grep -v '^  ' $(ECO_WORK)/patch.log
	mv $@.new $@
endif

# ---------------------------------------------------------------- layout
eco-layout: $(ECO_RESULTS)/5_route.odb

ifeq ($(ECO),eco1)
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
else
# Three steps: the patch on the ECO 1 database, the changed nets routed in
# a scratch design where every other net is held, and the database read
# back from the patched DEF with that routing spliced in.
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
           $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
           $(foreach m,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist,$(KIT_LIB)/sg13g2_sram/lef/$(m).lef)

$(ECO_RESULTS)/5_route.odb: $(ECO_BASE_DB) $(ECO_WORK)/patch.txt $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
                            flow/$(ECO).tcl flow/$(ECO)_route.tcl flow/$(ECO)_timing.tcl flow/$(ECO).mk \
                            flow/routing_layers.tcl scripts/eco_splice.py constraints/kcbf_func.sdc
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_DB_IN=$(ECO_BASE_DB) ECO_SDC=constraints/kcbf_func.sdc \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) ECO_PATCH=$(ECO_WORK)/patch.txt \
	  ECO_NET_LIST=$(ECO_WORK)/patched_nets.txt ECO_OPEN_PINS=$(ECO_WORK)/open_pins.txt \
	  ECO_PATCHED_DEF=$(ECO_WORK)/patched.def \
	  $(shell command -v laypnr) -threads $(ECO_THREADS) -exit flow/$(ECO).tcl > $(ECO_WORK)/$(ECO).log 2>&1 \
	  || { tail -20 $(ECO_WORK)/$(ECO).log; exit 1; }
	grep -E '^eco' $(ECO_WORK)/$(ECO).log
	awk '/^FILLS/ {skip = 1} !skip {print} /^END FILLS/ {skip = 0}' $(ECO_WORK)/patched.def > $(ECO_WORK)/patched_nofill.def
	ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_WORK)/patched_nofill.def ECO_NET_LIST=$(ECO_WORK)/patched_nets.txt \
	  ECO_OPEN_PINS=$(ECO_WORK)/open_pins.txt ECO_PIN_MARGIN=$(ECO_PIN_MARGIN) \
	  ROUTING_LAYERS_TCL=flow/routing_layers.tcl \
	  MIN_ROUTING_LAYER=$(call CONFIG_VALUE,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call CONFIG_VALUE,MAX_ROUTING_LAYER) \
	  ROUTING_LAYER_ADJUSTMENT=$(call CONFIG_VALUE,ROUTING_LAYER_ADJUSTMENT) \
	  ROUTING_LAYER_ADJUSTMENTS='$(call CONFIG_VALUE,ROUTING_LAYER_ADJUSTMENTS)' \
	  ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
	  ECO_ROUTED_LIST=$(ECO_WORK)/rerouted_nets.txt ECO_ROUTED_SHAPES=$(ECO_WORK)/routed_shapes.txt \
	  $(shell command -v laypnr) -threads $(ECO_THREADS) -exit flow/$(ECO)_route.tcl > $(ECO_WORK)/$(ECO)_route.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/$(ECO)_route.log; exit 1; }
	grep -E '^eco|DRT-0199|GRT-0018' $(ECO_WORK)/$(ECO)_route.log | tail -4
	$(PYTHON) scripts/eco_splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def \
	  --nets $(ECO_WORK)/rerouted_nets.txt --shapes $(ECO_WORK)/routed_shapes.txt --space $(ECO_FILL_SPACE) \
	  --output $(ECO_WORK)/spliced.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_LEFS='$(ECO_LEFS)' ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def \
	  ECO_SDC=constraints/kcbf_func.sdc ECO_ANTENNA_REPORT=$(ECO_WORK)/antenna.rpt ECO_DB_OUT=$@ \
	  $(shell command -v laypnr) -threads $(ECO_THREADS) -exit flow/$(ECO)_timing.tcl > $(ECO_WORK)/$(ECO)_timing.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/$(ECO)_timing.log; exit 1; }
	grep -E '^worst slack|ANT-' $(ECO_WORK)/$(ECO)_timing.log
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc
endif

# ---------------------------------------------------------------- finish
# The flow's finish stage runs in a layout folder of its own, with the ECO
# database as its routed result. The floorplan and seal ring are the
# release's.
ECO_LAYOUT_VARS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_DEFS=$(ECO_ORIGIN_DIR)/def SEAL_GDS_FILE=$(ECO_SEAL_GDS)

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

eco-picture: eco-finish scripts/spare_map.py scripts/eco_net_map.py
	$(LAYOUT_MAKE) $(ECO_LAYOUT_VARS) FINAL_DEF=$(ECO_FINAL_DEF) routed-picture
	$(PYTHON) scripts/spare_map.py $(ECO_FINAL_DEF) --lef $(KIT_LIB)/sg13g2_sram/lef/*.lef \
	  $(if $(filter-out eco1,$(ECO)),--used $(ECO_WORK)/spares.tsv) --output $(ECO_LAYOUT_DIR)/spares.svg
	$(if $(filter-out eco1,$(ECO)),$(PYTHON) scripts/eco_net_map.py $(ECO_FINAL_DEF) --nets $(ECO_WORK)/rerouted_nets.txt \
	  --lef $(KIT_LIB)/sg13g2_sram/lef/*.lef --output $(ECO_LAYOUT_DIR)/nets.svg)

# ---------------------------------------------------------------- equivalence
# The final ECO netlist against the patched RTL
eco-equivalence: eco-finish
	$(LAYOUT_MAKE) equivalence NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_DIR=$(ECO_DIR)/eqcheck \
	  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages \
	  EQUIV_RTL="$(ECO_SRC)/rtl/kcbf_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/kcbf_pkg\.sv$$' | sort | tr '\n' ' ')"

# ---------------------------------------------------------------- views
eco-views: eco-finish
	$(LAYOUT_MAKE) $(ECO_LAYOUT_VARS) VIEWS_DIR=$(ECO_DIR)/views VIEWS_DAMAGED_DIR=$(ECO_DIR)/views_damaged \
	  views-read

# The start database, where the layout has not been built yet
ifeq ($(ECO),eco1)
$(ECO_BASE_DB):
	$(LAYOUT_MAKE) finish
else
$(ECO_BASE_DB) $(ECO_BASE_DIR)/final.def:
	$(MAKE) ECO=eco1 eco-finish
endif

# ---------------------------------------------------------------- bench damages
# The patched bench on damaged RTL, where every named run must fail. ECO 1:
# the release 1.0 RTL, where 0x004 answers BAD_ADDR, and the patched RTL
# with MINOR 2. ECO 2: the ECO 1 RTL, the patched RTL with the trip
# condition inverted, the patched RTL with MINOR 1, and four damages of the
# trip timing: a CTRL write that wins over the trip in its cycle, a CTRL
# read that returns the cleared FB_ON in the trip cycle, a MARKER_ERR clear
# one qclk cycle late, so that it wins over a new error, and a trip one
# qclk cycle late. Where a damage has a MATCH text, a failure line of each
# named run must contain it, so that the check written for it is the one
# that fails.
ECO_BENCH_DAMAGED_DIR = $(ECO_DIR)/bench_damaged
ECO_BENCH_TB = $(ECO_SRC)/tb/kcbf_tb_pkg.sv $(ECO_SRC)/tb/kcbf_ring_peer.sv $(ECO_SRC)/tb/kcbf_tb.sv

ECO_DAMAGES_eco1        = release minor
ECO_DAMAGE_SOURCE_release = rtl
ECO_DAMAGE_DESIGN_release = design.json
ECO_DAMAGE_EDIT_release   =
ECO_DAMAGE_RUNS_release   = workload resets ring errors
ECO_DAMAGE_SOURCE_minor   = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_minor   = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_minor     = s/REVISION_MINOR  = 8'd1;/REVISION_MINOR  = 8'd2;/
ECO_DAMAGE_RUNS_minor     = workload resets ring

ECO_DAMAGES_eco2          = eco1 trip minor1 write_wins read_next clear_late trip_late
ECO_DAMAGE_SOURCE_eco1    = $(BUILD)/eco1/src/rtl
ECO_DAMAGE_DESIGN_eco1    = $(BUILD)/eco1/src/design.json
ECO_DAMAGE_EDIT_eco1      =
ECO_DAMAGE_RUNS_eco1      = markers,trip workload resets ring errors
ECO_DAMAGE_SOURCE_trip    = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_trip    = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_trip      = s/assign fb_trip_hit  = fb_trip_next \&\& stat_marker_err;/assign fb_trip_hit  = fb_trip_next \&\& !stat_marker_err;/
ECO_DAMAGE_RUNS_trip      = markers,trip resets errors
ECO_DAMAGE_SOURCE_minor1  = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_minor1  = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_minor1    = s/REVISION_MINOR  = 8'd2;/REVISION_MINOR  = 8'd1;/
ECO_DAMAGE_RUNS_minor1    = markers,trip workload resets ring
ECO_DAMAGE_SOURCE_write_wins = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_write_wins = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_write_wins   = s/if (fb_trip_hit) begin/if (fb_trip_hit \&\& !ctrl_write) begin/
ECO_DAMAGE_RUNS_write_wins   = markers,trip
ECO_DAMAGE_MATCH_write_wins  = at the trip edge
ECO_DAMAGE_SOURCE_read_next  = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_read_next  = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_read_next    = s/cfg_exc_on, cfg_fb_on};/cfg_exc_on, cfg_fb_on \&\& !fb_trip_hit};/
ECO_DAMAGE_RUNS_read_next    = markers,trip
ECO_DAMAGE_MATCH_read_next   = at the trip edge
ECO_DAMAGE_SOURCE_clear_late = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_clear_late = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_clear_late   = /output/!s/marker_clear_toggle/clear_toggle_early/g; \
  s/^  logic unused_wdata;/  logic unused_wdata;\n  logic clear_toggle_early;\n\n  always_ff @(posedge clk or negedge rst_n) marker_clear_toggle <= !rst_n ? 1'b0 : clear_toggle_early;/
ECO_DAMAGE_RUNS_clear_late   = markers,trip
ECO_DAMAGE_MATCH_clear_late  = clear against a new error
ECO_DAMAGE_SOURCE_trip_late  = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_trip_late  = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_trip_late    = s/assign fb_trip_hit  = fb_trip_next \&\& stat_marker_err;/logic marker_err_late;\n  \
  always_ff @(posedge clk or negedge rst_n) marker_err_late <= !rst_n ? 1'b0 : stat_marker_err;\n  \
  assign fb_trip_hit  = fb_trip_next \&\& marker_err_late;/
ECO_DAMAGE_RUNS_trip_late    = resets
ECO_DAMAGE_MATCH_trip_late   = after a core reset

# Release 1.4 (the third patch): the release 1.2 RTL, where each new test
# must fail on its own check, then each fix undone alone, and the patched
# RTL with MINOR 2.
ECO_DAMAGES_kcbf14             = table12 limits12 trigger12 fire limits capture_edge drive_edge minor2
ECO_DAMAGE_SOURCE_table12      = $(BUILD)/eco2/src/rtl
ECO_DAMAGE_DESIGN_table12      = $(BUILD)/eco2/src/design.json
ECO_DAMAGE_RUNS_table12        = markers,trip,table_jump
ECO_DAMAGE_MATCH_table12       = TABLE_BUSY
ECO_DAMAGE_SOURCE_limits12     = $(BUILD)/eco2/src/rtl
ECO_DAMAGE_DESIGN_limits12     = $(BUILD)/eco2/src/design.json
ECO_DAMAGE_RUNS_limits12       = tune_leak,fit_limits
ECO_DAMAGE_MATCH_limits12      = with FIT_P_MIN 5000 and FIT_P_MAX 3000
ECO_DAMAGE_SOURCE_trigger12    = $(BUILD)/eco2/src/rtl
ECO_DAMAGE_DESIGN_trigger12    = $(BUILD)/eco2/src/design.json
ECO_DAMAGE_RUNS_trigger12      = excite,trigger_reset
ECO_DAMAGE_MATCH_trigger12     = TRIGGER_IGNORED 1
ECO_DAMAGE_SOURCE_fire       = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_fire       = $(ECO_SRC)/design.json
ECO_DAMAGE_FILE_fire         = kcbf_frontend.sv
ECO_DAMAGE_EDIT_fire         = s/((read_addr == pending_addr) || (state != STATE_ALIGNED) ||/((read_addr == pending_addr) ||/
ECO_DAMAGE_RUNS_fire         = markers,trip,table_jump
ECO_DAMAGE_MATCH_fire        = TABLE_BUSY
ECO_DAMAGE_SOURCE_limits     = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_limits     = $(ECO_SRC)/design.json
ECO_DAMAGE_FILE_limits       = kcbf_fit.sv
ECO_DAMAGE_EDIT_limits       = s/if (p_limited < cfg_fit_p_min) begin/if ((p_limited < cfg_fit_p_min) \&\& (quotient <= 18'(cfg_fit_p_max))) begin/
ECO_DAMAGE_RUNS_limits       = tune_leak,fit_limits
ECO_DAMAGE_MATCH_limits      = with FIT_P_MIN 5000 and FIT_P_MAX 3000
ECO_DAMAGE_SOURCE_capture_edge = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_capture_edge = $(ECO_SRC)/design.json
ECO_DAMAGE_FILE_capture_edge   = kcbf_capture.sv
ECO_DAMAGE_EDIT_capture_edge   = s/assign trig_rise = trig_sync \&\& !trig_last \&\& (trig_settle == 2'd3);/assign trig_rise = trig_sync \&\& !trig_last;/
ECO_DAMAGE_RUNS_capture_edge   = excite,trigger_reset
ECO_DAMAGE_MATCH_capture_edge  = TRIGGER_IGNORED 1
ECO_DAMAGE_SOURCE_drive_edge   = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_drive_edge   = $(ECO_SRC)/design.json
ECO_DAMAGE_FILE_drive_edge     = kcbf_drive.sv
ECO_DAMAGE_EDIT_drive_edge     = s/assign trig_rise = trig_sync \&\& !trig_last \&\& (trig_settle == 2'd3);/assign trig_rise = trig_sync \&\& !trig_last;/
ECO_DAMAGE_RUNS_drive_edge     = excite,trigger_reset
ECO_DAMAGE_MATCH_drive_edge    = without a burst
ECO_DAMAGE_SOURCE_minor2     = $(ECO_SRC)/rtl
ECO_DAMAGE_DESIGN_minor2     = $(ECO_SRC)/design.json
ECO_DAMAGE_EDIT_minor2       = s/REVISION_MINOR  = 8'd4;/REVISION_MINOR  = 8'd2;/
ECO_DAMAGE_RUNS_minor2       = workload resets ring
ECO_DAMAGE_MATCH_minor2      = 00000102

# An edit goes into the register file unless ECO_DAMAGE_FILE names another.
eco-damage-file = $(or $(ECO_DAMAGE_FILE_$(1)),kcbf_regs.sv)

.PHONY: eco-bench-damaged

eco-bench-damaged: $(ECO_DESIGN)
	rm -rf $(ECO_BENCH_DAMAGED_DIR)
	set -e; $(foreach damage,$(ECO_DAMAGES_$(ECO)), \
	  mkdir -p $(ECO_BENCH_DAMAGED_DIR)/$(damage); \
	  cp $(ECO_DAMAGE_SOURCE_$(damage))/*.sv $(ECO_BENCH_DAMAGED_DIR)/$(damage)/; \
	  $(if $(ECO_DAMAGE_EDIT_$(damage)), \
	    sed -i "$(ECO_DAMAGE_EDIT_$(damage))" $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$(call eco-damage-file,$(damage)); \
	    ! cmp -s $(ECO_SRC)/rtl/$(call eco-damage-file,$(damage)) \
	      $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$(call eco-damage-file,$(damage));) \
	  rtl=$$($(PYTHON) -c "import json, sys; print(' '.join(sys.argv[2] + '/' + name.split('/')[-1] \
	    for name in json.load(open(sys.argv[1]))['files']))" $(ECO_DAMAGE_DESIGN_$(damage)) $(ECO_BENCH_DAMAGED_DIR)/$(damage)); \
	  $(POPPY) verilate --binary --timing -Wno-fatal --top-module kcbf_tb -I$(ECO_BENCH_DAMAGED_DIR)/$(damage) \
	    -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --Mdir $(ECO_BENCH_DAMAGED_DIR)/$(damage)/obj -o ../kcbf_tb \
	    $(ECO_SRC)/tb/models/kit_cells.sv $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS)) $$rtl $(ECO_BENCH_TB) \
	    > $(ECO_BENCH_DAMAGED_DIR)/$(damage)/build.log 2>&1 || { tail -20 $(ECO_BENCH_DAMAGED_DIR)/$(damage)/build.log; exit 1; };)
	@status=0; \
	$(foreach damage,$(ECO_DAMAGES_$(ECO)), \
	  for run in $(ECO_DAMAGE_RUNS_$(damage)); do \
	    arguments=$$($(PYTHON) -c "import json, sys; print([line for line in json.load(open(sys.argv[1]))['bench']['plusargs'] \
	      if line.split()[0] == '+test=' + sys.argv[2]][0])" $(ECO_DESIGN) $$run); \
	    $(ECO_BENCH_DAMAGED_DIR)/$(damage)/kcbf_tb $$arguments +period_ns=10 > $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$$run.log 2>&1; \
	    if grep -qx "BENCH PASS" $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$$run.log && \
	       ! grep -q "BENCH FAIL" $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$$run.log; then \
	      echo "$(damage) $$run: passed the damaged RTL"; status=1; \
	    elif ! grep 'FAIL' $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$$run.log | grep -q "$(ECO_DAMAGE_MATCH_$(damage))"; then \
	      echo "$(damage) $$run: failed, but no failure line names '$(ECO_DAMAGE_MATCH_$(damage))'"; status=1; \
	    else \
	      echo "$(damage) $$run: failed, as it must: $$(grep 'FAIL' $(ECO_BENCH_DAMAGED_DIR)/$(damage)/$$run.log | \
	        grep -m1 "$(ECO_DAMAGE_MATCH_$(damage))" | cut -c1-160)"; \
	    fi; \
	  done;) \
	exit $$status
