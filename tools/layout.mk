# ============================================================================
# layout.mk  Floorplan and placement with laypnr on the ORFS flow
# ============================================================================

BUILD  ?= build
PYTHON ?= python3

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_CONFIG  ?= flow/config.mk
LAYOUT_NETLIST ?= $(BUILD)/synth/kcbf_chip.v
LAYOUT_SDC     ?= constraints/kcbf_flow.sdc
NUM_CORES      ?= 4

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/kcbf/base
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

.PHONY: floorplan place placed-def layout-picture layout-times layout-timing \
        redo-floorplan redo-place check-placement check-placement-damaged

# ---------------------------------------------------------------- netlist
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- stages
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(call write-stage-defs,$(FLOORPLAN_STAGES))

place: floorplan
	$(ORFS) place place_repair_timing
	$(call write-stage-defs,$(PLACE_STAGES))
	cp $(LAYOUT_DEFS)/3_6_place_repair_timing.def $(PLACED_DEF)

placed-def: $(PLACED_DEF)

$(PLACED_DEF):
	$(LAYOUT_MAKE) place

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

# ---------------------------------------------------------------- picture
layout-picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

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
