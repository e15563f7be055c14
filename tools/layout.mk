# ============================================================================
# layout.mk  Layout stages with laypnr on the ORFS flow
# ============================================================================

BUILD  ?= build
PYTHON ?= python3

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_CONFIG  ?= flow/config.mk
LAYOUT_NETLIST ?= $(BUILD)/synth/kcbf_chip.v
LAYOUT_SDC     ?= constraints/kcbf_flow.sdc
NUM_CORES      ?= 8

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/kcbf/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/kcbf/base
LAYOUT_DEFS    := $(LAYOUT_DIR)/def
PLACED_DEF     ?= $(LAYOUT_DIR)/kcbf_placed.def
LAYOUT_MAKE    := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# The netlist and constraints are copied in as the flow's synthesis results,
# and -o keeps the flow from synthesizing them again.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(shell command -v laypnr) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(abspath $(LAYOUT_RESULTS)/1_2_yosys.v) \
  -o $(abspath $(LAYOUT_RESULTS)/1_2_yosys.sdc)

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_floorplan
PLACE_STAGES     := 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing

# OpenROAD can't read laypnr's databases, so every stage is also kept as DEF.
define write-stage-defs
	mkdir -p $(LAYOUT_DEFS)
	for stage in $(1); do \
	  if [ ! -f $(LAYOUT_DEFS)/$$stage.def ] || \
	     [ $(LAYOUT_RESULTS)/$$stage.odb -nt $(LAYOUT_DEFS)/$$stage.def ]; then \
	    $(ORFS) $$stage.odb.def && \
	    mv $(LAYOUT_RESULTS)/$$stage.odb.def $(LAYOUT_DEFS)/$$stage.def || exit 1; \
	  fi; \
	done
endef

.PHONY: floorplan place cts global-route route finish placed-def layout-picture \
        routed-picture layout-times layout-timing redo-floorplan redo-place \
        check-placement check-placement-damaged

# ---------------------------------------------------------------- netlist
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $< $@

# The flow does not track its hooks and settings, and -o keeps it from
# seeing a new netlist, so a stage result older than any of its inputs is
# removed first and the stage runs again, with every stage after it.
FLOORPLAN_INPUTS = $(LAYOUT_CONFIG) flow/config.mk flow/pad_ring.tcl flow/tracks.tcl flow/routing_layers.tcl \
  flow/macro_rows.tcl flow/rows.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/adc_delay.tcl \
  flow/pdn.tcl
PLACE_INPUTS = $(LAYOUT_CONFIG) flow/scan_stitch.tcl flow/lockup_place.tcl $(LAYOUT_PLACE_HOOKS)
CTS_INPUTS   = $(LAYOUT_CONFIG) $(LAYOUT_SDC) flow/clock_trunk.tcl flow/clock_repair.tcl $(LAYOUT_CTS_HOOKS)
GRT_INPUTS   = $(LAYOUT_CONFIG) flow/route_capacity.tcl flow/route_antennas.tcl $(LAYOUT_ROUTE_HOOKS)
ROUTE_INPUTS = $(LAYOUT_CONFIG)

define drop-stale
	for result in $(1); do \
	  file=$(LAYOUT_RESULTS)/$$result; \
	  if [ -f $$file ] && [ -n "$$(find $(2) -newer $$file)" ]; then \
	    rm -f $$file; \
	  fi; \
	done
endef

# ---------------------------------------------------------------- stages
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call drop-stale,1_synth.odb,$(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc)
	$(call drop-stale,2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(ORFS) floorplan
	$(call write-stage-defs,$(FLOORPLAN_STAGES))

place: floorplan
	$(call drop-stale,3_1_place_gp_skip_io.odb,$(PLACE_INPUTS))
	$(ORFS) place place_repair_timing
	$(call write-stage-defs,$(PLACE_STAGES))
	cp $(LAYOUT_DEFS)/3_6_place_repair_timing.def $(PLACED_DEF)

placed-def: $(PLACED_DEF)

$(PLACED_DEF):
	$(LAYOUT_MAKE) place

# The tree starts from the repaired placement, which the flow would
# otherwise skip for the placement before repair.
cts: place
	cmp -s $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_RESULTS)/3_place.odb || \
	  cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_RESULTS)/3_place.odb
	$(call drop-stale,4_1_cts.odb,$(CTS_INPUTS))
	$(ORFS) cts
	$(LAYOUT_MAKE) $(SHIFT_HOLD_DB)
	$(call write-stage-defs,4_cts)
	$(LAYOUT_MAKE) $(call timing-reports,cts)

# Hold under the shift constraints is repaired in a session of its own on
# the saved tree, whose database then stands as the tree stage's result.
SHIFT_SDC     ?= constraints/kcbf_shift.sdc
SHIFT_HOLD_DB := $(LAYOUT_RESULTS)/4_2_shift_hold.odb
CONFIG_VALUE   = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk $(LAYOUT_CONFIG) | tail -1)

$(SHIFT_HOLD_DB): $(LAYOUT_RESULTS)/4_1_cts.odb flow/shift_hold.tcl $(SHIFT_SDC)
	SHIFT_DB_IN=$< SHIFT_DB_OUT=$@ SHIFT_SDC=$(SHIFT_SDC) \
	  HOLD_SLACK_MARGIN=$(call CONFIG_VALUE,HOLD_SLACK_MARGIN) \
	  DONT_USE_CELLS='$(call CONFIG_VALUE,DONT_USE_CELLS)' \
	  $(LAYOUT_ROUTER) flow/shift_hold.tcl > $(LAYOUT_DIR)/shift_hold.log 2>&1
	grep -A1 "^shift hold" $(LAYOUT_DIR)/shift_hold.log
	cp $@ $(LAYOUT_RESULTS)/4_cts.odb

# The router writes a congestion report only where it finds congestion, so
# old reports go first.
global-route: cts
	$(call drop-stale,5_1_grt.odb,$(GRT_INPUTS))
	[ -f $(LAYOUT_RESULTS)/5_1_grt.odb ] || rm -f $(LAYOUT_REPORTS)/congestion*.rpt
	$(ORFS) grt
	$(call write-stage-defs,5_1_grt)
	$(LAYOUT_MAKE) $(call timing-reports,grt)

route: global-route
	$(call drop-stale,5_2_route.odb 5_3_fillcell.odb,$(ROUTE_INPUTS))
	$(ORFS) route
	$(LAYOUT_MAKE) $(ROUTE_ECO_DB)
	$(call write-stage-defs,5_2_route 5_route)
	$(LAYOUT_MAKE) $(call timing-reports,route)

# Hold is repaired once more on the extracted routes, in a session of its
# own, and that database then stands as the routing stage's result. Where
# the level's ROUTE_HOLD_MODES names shift, the session holds both modes
# and repairs hold in both; ROUTE_HOLD_ROUNDS caps the repair's rounds.
ECO_SDC      ?= constraints/kcbf_func.sdc
ROUTE_ECO_DB := $(LAYOUT_RESULTS)/5_4_route_eco.odb
ROUTE_ECO_MODES = $(if $(filter shift,$(call CONFIG_VALUE,ROUTE_HOLD_MODES)),ECO_SHIFT_SDC=$(SHIFT_SDC))
ROUTE_ECO_ROUNDS = $(if $(call CONFIG_VALUE,ROUTE_HOLD_ROUNDS),ECO_ROUNDS=$(call CONFIG_VALUE,ROUTE_HOLD_ROUNDS))

$(ROUTE_ECO_DB): $(LAYOUT_RESULTS)/5_3_fillcell.odb flow/route_eco.tcl flow/metal_fill.json $(ECO_SDC) \
                 $(if $(ROUTE_ECO_MODES),$(SHIFT_SDC))
	ECO_DB_IN=$< ECO_DB_OUT=$@ ECO_SDC=$(ECO_SDC) $(ROUTE_ECO_MODES) $(ROUTE_ECO_ROUNDS) \
	  METAL_FILL_RULES=flow/metal_fill.json CORE_AREA='$(call CONFIG_VALUE,CORE_AREA)' \
	  ECO_HOLD_MARGIN=$(call CONFIG_VALUE,ROUTE_HOLD_MARGIN) \
	  DONT_USE_CELLS='$(call CONFIG_VALUE,DONT_USE_CELLS)' \
	  FILL_CELLS='$(call CONFIG_VALUE,FILL_CELLS)' \
	  $(LAYOUT_ROUTER) flow/route_eco.tcl > $(LAYOUT_DIR)/route_eco.log 2>&1
	grep -A1 "^routed hold" $(LAYOUT_DIR)/route_eco.log
	grep "^metal fill" $(LAYOUT_DIR)/route_eco.log
	cp $@ $(LAYOUT_RESULTS)/5_route.odb

# ---------------------------------------------------------------- finish
KIT_KLAYOUT   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS   = $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
SEAL_GDS_FILE = $(LAYOUT_DIR)/sealring.gds
FINAL_DEF     = $(LAYOUT_DIR)/final.def
FINAL_GDS     = $(LAYOUT_DIR)/final.gds

# The seal ring spans the die, whose size is read from the floorplan.
$(SEAL_GDS_FILE): $(LAYOUT_DEFS)/2_floorplan.def
	size=$$(awk '/^DIEAREA/ {print $$7 / 1000.0, $$8 / 1000.0; exit}' $<) && \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${size% *} -rd height=$${size#* } \
	  -rd output=$@ > $(LAYOUT_DIR)/sealring.log 2>&1

# The flow merges the GDS again at every call, through a phony target, and
# the fill steps would then follow. A merged GDS newer than the routed
# database and the seal ring is held as it stands.
MERGED_GDS = $(LAYOUT_RESULTS)/6_1_merged.gds

finish: route $(SEAL_GDS_FILE)
	$(call drop-stale,6_1_fill.odb 6_final.odb,$(ROUTE_INPUTS))
	hold=""; \
	if [ -f $(MERGED_GDS) ] && [ -f $(LAYOUT_RESULTS)/6_final.def ] \
	   && [ $(MERGED_GDS) -nt $(LAYOUT_RESULTS)/5_route.odb ] && [ $(MERGED_GDS) -nt $(SEAL_GDS_FILE) ]; then \
	  hold="-o $(abspath $(MERGED_GDS))"; \
	fi; \
	$(ORFS) SEAL_GDS=$(abspath $(SEAL_GDS_FILE)) $$hold finish
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DEFS)/6_final.def
	$(LAYOUT_MAKE) $(FINAL_GDS)

# The core's Metal2 to Metal5 fill is in the routed database. The kit's
# script fills the other layers and the pad ring; its Activ and GatPoly step
# runs for half an hour here and fills over the cells, so that step is left
# out and device_fill.py fills those layers off the cells, with the level's
# DEVICE_FILL_ARGS.
METAL_FILL_GDS   = $(LAYOUT_DIR)/metal_fill.gds
CLIPPED_FILL_GDS = $(LAYOUT_DIR)/metal_fill_clipped.gds

$(FINAL_GDS): $(LAYOUT_RESULTS)/6_final.gds flow/device_fill.py flow/kit_fill_clip.py
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(METAL_FILL_GDS) \
	  $< > $(LAYOUT_DIR)/metal_fill.log 2>&1
	klayout -zz -r flow/kit_fill_clip.py -rd input_gds=$(METAL_FILL_GDS) -rd output_gds=$(CLIPPED_FILL_GDS) \
	  -rd core="$(call CONFIG_VALUE,CORE_AREA)" > $(LAYOUT_DIR)/kit_fill_clip.log 2>&1 \
	  || { cat $(LAYOUT_DIR)/kit_fill_clip.log; exit 1; }
	cat $(LAYOUT_DIR)/kit_fill_clip.log
	klayout -zz -r flow/device_fill.py -rd input_gds=$(CLIPPED_FILL_GDS) -rd output_gds=$@ \
	  $(call CONFIG_VALUE,DEVICE_FILL_ARGS) > $(LAYOUT_DIR)/device_fill.log 2>&1
	tail -3 $(LAYOUT_DIR)/device_fill.log

redo-floorplan:
	$(ORFS) clean_floorplan clean_place
	$(LAYOUT_MAKE) place

redo-place:
	$(ORFS) clean_place
	$(LAYOUT_MAKE) place

layout-times:
	$(ORFS) elapsed

# ---------------------------------------------------------------- timing
layout-timing: $(LAYOUT_DIR)/placed_timing.txt

$(LAYOUT_DIR)/placed_timing.txt: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/report_timing.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TIMING_DB=$< TIMING_SDC=$(LAYOUT_SDC) \
	  $(shell command -v laypnr) -threads $(NUM_CORES) -exit flow/report_timing.tcl > $@ 2>&1

# A session of the router on a hook or report script; the project's own
# makefiles name it LAYOUT_ROUTER.
LAYOUT_ROUTER = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(shell command -v laypnr) \
  -threads $(NUM_CORES) -exit

# Each stage from the tree on is timed at both corners, with the clocks
# propagated: on placement estimates after the tree, on global routes after
# global routing and on extracted wires after detailed routing.
define stage-timing
$(LAYOUT_DIR)/$(1)_timing_$(4).txt: $(LAYOUT_RESULTS)/$(2).odb flow/report_timing.tcl $(LAYOUT_SDC)
	TIMING_DB=$$< TIMING_SDC=$(LAYOUT_SDC) TIMING_TREE=1 TIMING_WIRES=$(3) TIMING_CORNER=$(4) \
	  $(LAYOUT_ROUTER) flow/report_timing.tcl > $$@ 2>&1
endef

$(foreach corner,slow fast, \
  $(eval $(call stage-timing,cts,4_cts,placement,$(corner))) \
  $(eval $(call stage-timing,grt,5_1_grt,global_routing,$(corner))) \
  $(eval $(call stage-timing,route,5_route,extracted,$(corner))))

timing-reports = $(LAYOUT_DIR)/$(1)_timing_slow.txt $(LAYOUT_DIR)/$(1)_timing_fast.txt

# ---------------------------------------------------------------- path reports
# The worst paths, resets and converter pins of a saved stage, in a session
# for each mode and corner, on wires estimated from placement or from the
# global routes (PATH_WIRES = global_routing). Before the tree the functional mode takes the
# flow's constraints with their planned insertion delay. PATH_TREE = 1
# propagates the clocks of a stage with its tree built, under the sign-off
# constraints.
PATH_STAGE ?= 3_6_place_repair_timing
PATH_TREE  ?= 0
PATH_WIRES ?= placement
PATH_SDC_func  = constraints/kcbf_$(if $(filter 1,$(PATH_TREE)),func,flow).sdc
PATH_SDC_shift = constraints/kcbf_shift.sdc
PATH_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typ fast, \
                 $(LAYOUT_DIR)/paths_$(PATH_STAGE)_$(mode)_$(corner).txt))

.PHONY: path-reports

path-reports: $(PATH_REPORTS)

$(LAYOUT_DIR)/paths_$(PATH_STAGE)_%.txt: $(LAYOUT_RESULTS)/$(PATH_STAGE).odb flow/grade_timing.tcl
	TIMING_DB=$< TIMING_SDC=$(PATH_SDC_$(word 1,$(subst _, ,$*))) TIMING_TREE=$(PATH_TREE) TIMING_WIRES=$(PATH_WIRES) \
	  TIMING_CORNER=$(word 2,$(subst _, ,$*)) $(LAYOUT_ROUTER) flow/grade_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# ---------------------------------------------------------------- picture
layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

routed-picture: $(LAYOUT_DIR)/routed.png

$(LAYOUT_DIR)/routed.png: $(FINAL_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_splash -exit flow/route_picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1

# ---------------------------------------------------------------- checks
check-placement: $(PLACED_DEF)
	$(PYTHON) scripts/check_placement.py --config $(LAYOUT_CONFIG) \
	  --floorplan $(LAYOUT_DEFS)/2_floorplan.def $(PLACED_DEF)

# A copy with the first capture RAM turned over must fail: that shows the
# check bites.
DAMAGED_DEF := $(LAYOUT_DIR)/kcbf_placed_damaged.def

check-placement-damaged: $(PLACED_DEF)
	sed -E '/u_cap_ram[^ ]{1,4}0[^ ]* RM_/{s/\) FS ;/) N ;/;t;s/\) N ;/) FS ;/}' \
	  $(PLACED_DEF) > $(DAMAGED_DEF)
	! cmp -s $(PLACED_DEF) $(DAMAGED_DEF)
	if $(PYTHON) scripts/check_placement.py --config $(LAYOUT_CONFIG) $(DAMAGED_DEF); then \
	  echo "the damaged layout passed the check"; exit 1; \
	else \
	  echo "the damaged layout failed the check, as it must"; \
	fi

# ---------------------------------------------------------------- flow checks
# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies fail the placed design.
.PHONY: check-flow placed-netlist

check-flow: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/check_flow.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CHECK_DB=$< CHECK_SDC=$(LAYOUT_SDC) \
	  $(shell command -v laypnr) -threads $(NUM_CORES) -exit flow/check_flow.tcl > $(LAYOUT_DIR)/check_flow.log 2>&1
	$(PYTHON) scripts/check_flow_log.py $(LAYOUT_DIR)/check_flow.log

# ---------------------------------------------------------------- netlist
PLACED_NETLIST ?= $(LAYOUT_DIR)/kcbf_placed.v

placed-netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ \
	  $(shell command -v laypnr) -threads $(NUM_CORES) -exit flow/write_netlist.tcl > $(LAYOUT_DIR)/write_netlist.log 2>&1

# ---------------------------------------------------------------- clock report
# Clock arrival at every sink of the final layout under the functional
# constraints, one session a corner.
CLOCK_CHECK_DIR ?= $(BUILD)/clock_check
CLOCK_SDC       ?= constraints/kcbf_func.sdc
CLOCK_REPORTS    = $(foreach corner,slow typ fast,$(CLOCK_CHECK_DIR)/$(corner).tsv)

.PHONY: clock-reports

clock-reports: $(CLOCK_REPORTS)

$(CLOCK_CHECK_DIR)/%.tsv: $(LAYOUT_RESULTS)/6_final.odb flow/clock_report.tcl $(CLOCK_SDC)
	mkdir -p $(@D)
	CLOCK_CORNER=$* CLOCK_DB=$< CLOCK_SDC=$(CLOCK_SDC) CLOCK_REPORT=$@ \
	  $(LAYOUT_ROUTER) flow/clock_report.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# ---------------------------------------------------------------- fill timing
# Slack of the final layout with the fill left out of the extraction and
# with it on a grounded net, one session a corner and mode.
FILL_CHECK_DIR ?= $(BUILD)/fill_timing
FILL_REPORTS    = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(FILL_CHECK_DIR)/$(corner)_$(mode).tsv))

.PHONY: fill-timing

fill-timing: $(FILL_REPORTS)

$(FILL_CHECK_DIR)/%.tsv: $(LAYOUT_RESULTS)/6_final.odb flow/fill_timing.tcl constraints/kcbf_func.sdc \
                         constraints/kcbf_shift.sdc
	mkdir -p $(@D)
	FILL_CORNER=$(word 1,$(subst _, ,$*)) FILL_MODE=$(word 2,$(subst _, ,$*)) FILL_DB=$< \
	  FILL_SDC=constraints/kcbf_$(word 2,$(subst _, ,$*)).sdc FILL_REPORT=$@ \
	  $(LAYOUT_ROUTER) flow/fill_timing.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
