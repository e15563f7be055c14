# ============================================================================
# views.mk  Hand-off views of the routed chip and their read-back
# ============================================================================

BUILD  ?= build
PYTHON ?= python3
STA    ?= sta

VIEWS_DIR         ?= $(BUILD)/views
VIEWS_DAMAGED_DIR ?= $(BUILD)/views_damaged
VIEWS_LOGS         = $(VIEWS_DIR)/logs
VIEWS_DB          ?= $(LAYOUT_RESULTS)/6_final.odb
VIEWS_CORNERS      = slow typ fast
VIEWS_MODES        = func shift

# ---------------------------------------------------------------- corners
VIEWS_PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_SRAMS         = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
                      RM_IHPSG13_1P_64x64_c2_bm_bist

# cells, pads, SRAMs
views-corner-libs = $(VIEWS_PLATFORM_LIBS)/sg13g2_stdcell_$(1).lib \
  $(VIEWS_PLATFORM_LIBS)/sg13g2_io_$(2).lib $(foreach master,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIBS)/$(master)_$(3).lib)

VIEWS_LIBS_slow = $(call views-corner-libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_LIBS_typ  = $(call views-corner-libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_LIBS_fast = $(call views-corner-libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Wire capacitance against the nominal extraction, as in the sign-off
VIEWS_CAP_SCALE_slow = 1.12
VIEWS_CAP_SCALE_typ  = 1.00
VIEWS_CAP_SCALE_fast = 0.88

# ---------------------------------------------------------------- views
VIEWS_GDS       = $(VIEWS_DIR)/kcbf_chip.gds
VIEWS_DESIGN    = $(addprefix $(VIEWS_DIR)/kcbf_chip,.lef .v _pg.v)
VIEWS_SDCS      = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/kcbf_chip_$(mode).sdc)
VIEWS_TIMING    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kcbf_chip_$(corner).lib \
                    $(VIEWS_DIR)/kcbf_chip_$(corner).spef)
VIEWS_MODEL_SDC = $(VIEWS_DIR)/model/kcbf_func.sdc

# environment, script, log name, views. A failed session leaves no view.
define views-session
	mkdir -p $(VIEWS_LOGS)
	$(1) $(LAYOUT_ROUTER) $(2) > $(VIEWS_LOGS)/$(3).log 2>&1 || \
	  { tail -5 $(VIEWS_LOGS)/$(3).log; rm -f $(4); exit 1; }
endef

# make views brings the layout up to date first, and the GDS is the one
# that the sign-off judges. The views of the ECO 1 and ECO 2 layouts follow.
.PHONY: views views-read views-files views-damaged

views-files: $(VIEWS_GDS) $(VIEWS_DESIGN) $(VIEWS_SDCS) $(VIEWS_TIMING)

$(VIEWS_GDS): $(FINAL_GDS)
	mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(VIEWS_DESIGN) &: $(VIEWS_DB) flow/views_design.tcl
	$(call views-session,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBS='$(VIEWS_LIBS_typ)', \
	  flow/views_design.tcl,design,$(VIEWS_DESIGN))

$(VIEWS_DIR)/kcbf_chip_%.sdc: $(VIEWS_DB) flow/views_sdc.tcl constraints/kcbf_%.sdc
	$(call views-session,VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS='$(VIEWS_LIBS_typ)' \
	  VIEWS_SDC=constraints/kcbf_$*.sdc VIEWS_SDC_OUT=$@,flow/views_sdc.tcl,sdc_$*,$@)

# write_timing_model counts a driving cell into every arc, so the model is
# written from a copy of the constraints without set_driving_cell.
$(VIEWS_MODEL_SDC): constraints/kcbf_func.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Each corner has a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output delays.
$(VIEWS_DIR)/kcbf_chip_%.lib $(VIEWS_DIR)/kcbf_chip_%.spef: $(VIEWS_DB) flow/views_corner.tcl $(VIEWS_MODEL_SDC)
	$(call views-session,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* \
	  VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_CAP_SCALE=$(VIEWS_CAP_SCALE_$*) VIEWS_SDC=$(VIEWS_MODEL_SDC), \
	  flow/views_corner.tcl,corner_$*,$(VIEWS_DIR)/kcbf_chip_$*.lib $(VIEWS_DIR)/kcbf_chip_$*.spef)

# ---------------------------------------------------------------- read back
# A read-back's log is kept only where it passed.
VIEWS_PADS        = 72
VIEWS_LAYOUT_READ = $(PYTHON) scripts/read_back_layout.py --top kcbf_chip \
  --die "$(call CONFIG_VALUE,DIE_AREA)" --pads $(VIEWS_PADS)

$(VIEWS_LOGS)/read_layout.log: $(VIEWS_GDS) $(VIEWS_DIR)/kcbf_chip.lef scripts/read_back_layout.py
	mkdir -p $(@D)
	$(VIEWS_LAYOUT_READ) --gds $(VIEWS_GDS) --lef $(VIEWS_DIR)/kcbf_chip.lef > $@.part 2>&1; \
	  status=$$?; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

# Supply nets of the chip, and supply pins that the timer does not know
VIEWS_SUPPLY_NETS = VDD VSS IOVDD IOVSS
VIEWS_SUPPLY_PINS = VDD VSS VDD! VDDARRAY! VSS!

# corner, model, netlist, SPEF, SDC, label, and any seventh argument for
# the netlist with supplies
views-timing-read = READ_LABEL='$(strip $(6))' READ_LIBS='$(VIEWS_LIBS_$(1))' READ_SRAMS='$(VIEWS_SRAMS)' \
  $(if $(7),READ_SUPPLY_NETS='$(VIEWS_SUPPLY_NETS)' READ_SUPPLY_PINS='$(VIEWS_SUPPLY_PINS)') \
  READ_MODEL=$(strip $(2)) READ_NETLIST=$(strip $(3)) READ_SPEF=$(strip $(4)) READ_SDC=$(strip $(5)) \
  $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit flow/read_back_timing.tcl

# corner, mode, netlist suffix
define views-read-back
$(VIEWS_LOGS)/read_$(1)_$(2)$(3).log: $(VIEWS_DIR)/kcbf_chip_$(1).lib $(VIEWS_DIR)/kcbf_chip$(3).v \
    $(VIEWS_DIR)/kcbf_chip_$(1).spef $(VIEWS_DIR)/kcbf_chip_$(2).sdc flow/read_back_timing.tcl
	mkdir -p $$(@D)
	$(call views-timing-read,$(1),$(VIEWS_DIR)/kcbf_chip_$(1).lib,$(VIEWS_DIR)/kcbf_chip$(3).v, \
	  $(VIEWS_DIR)/kcbf_chip_$(1).spef,$(VIEWS_DIR)/kcbf_chip_$(2).sdc,$(1) $(2) kcbf_chip$(3).v,$(3)) \
	  > $$@.part 2>&1; status=$$$$?; tail -1 $$@.part; [ $$$$status -eq 0 ] && mv $$@.part $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES), \
  $(eval $(call views-read-back,$(corner),$(mode),))))

# The netlist with supplies once, at the typical corner
$(eval $(call views-read-back,typ,func,_pg))

VIEWS_READS = $(VIEWS_LOGS)/read_layout.log $(VIEWS_LOGS)/read_typ_func_pg.log \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_LOGS)/read_$(corner)_$(mode).log))

views:
	$(LAYOUT_MAKE) finish
	$(LAYOUT_MAKE) views-read
	$(LAYOUT_MAKE) eco-views
	$(LAYOUT_MAKE) ECO=eco2 eco-views

views-read: $(VIEWS_READS)
	@echo "---- views in $(VIEWS_DIR)"
	@grep -h "^read back" $(VIEWS_READS)

# ---------------------------------------------------------------- damaged views
# Each damaged copy must fail its read-back. The timing ones are read at
# the typical corner in the functional mode, with one view swapped.
VIEWS_TYP_MODEL = $(VIEWS_DIR)/kcbf_chip_typ.lib
VIEWS_TYP_SPEF  = $(VIEWS_DIR)/kcbf_chip_typ.spef
VIEWS_FUNC_SDC  = $(VIEWS_DIR)/kcbf_chip_func.sdc
VIEWS_NETLIST   = $(VIEWS_DIR)/kcbf_chip.v

# read-back, log, damage, verdict it must give, lines to show
define views-damaged-read
	$(1) > $(VIEWS_DAMAGED_DIR)/$(strip $(2)) 2>&1; status=$$?; \
	  grep -E "$(strip $(5))" $(VIEWS_DAMAGED_DIR)/$(strip $(2)); \
	  if [ $$status -eq 0 ]; then echo "the $(strip $(3)) passed the read-back"; exit 1; fi
	tail -1 $(VIEWS_DAMAGED_DIR)/$(strip $(2)) | grep "$(strip $(4))"
	@echo "the $(strip $(3)) failed the read-back, as it must"
endef

views-damaged: views-files
	mkdir -p $(VIEWS_DAMAGED_DIR)
# LEF: the first pin rectangle cut short
	sed '0,/^ *RECT /{/^ *RECT /s/ [0-9.]* ;$$//}' $(VIEWS_DIR)/kcbf_chip.lef \
	  > $(VIEWS_DAMAGED_DIR)/broken_line.lef
	diff $(VIEWS_DIR)/kcbf_chip.lef $(VIEWS_DAMAGED_DIR)/broken_line.lef || true
	$(call views-damaged-read,$(VIEWS_LAYOUT_READ) --lef $(VIEWS_DAMAGED_DIR)/broken_line.lef, \
	  broken_line.log,LEF with a broken line,^read back layout: FAIL,^fault: cannot read)
# LEF: the pin adc_rev left out
	sed '/^  PIN adc_rev$$/,/^  END adc_rev$$/d' $(VIEWS_DIR)/kcbf_chip.lef > $(VIEWS_DAMAGED_DIR)/missing_pin.lef
	! cmp -s $(VIEWS_DIR)/kcbf_chip.lef $(VIEWS_DAMAGED_DIR)/missing_pin.lef
	$(call views-damaged-read,$(VIEWS_LAYOUT_READ) --gds $(VIEWS_GDS) --lef $(VIEWS_DAMAGED_DIR)/missing_pin.lef, \
	  missing_pin.log,LEF without a pin,^read back layout: FAIL,^fault)
# SPEF: cut in half
	head -c $$(( $$(stat -c %s $(VIEWS_TYP_SPEF)) / 2 )) $(VIEWS_TYP_SPEF) > $(VIEWS_DAMAGED_DIR)/half.spef
	$(call views-damaged-read,$(call views-timing-read,typ,$(VIEWS_TYP_MODEL),$(VIEWS_NETLIST), \
	  $(VIEWS_DAMAGED_DIR)/half.spef,$(VIEWS_FUNC_SDC),half SPEF), \
	  half_spef.log,SPEF cut in half,FAIL in parasitics,^(Error: Error|Found))
# SDC: a port the chip lacks
	sed 's/get_ports {adc_rev}/get_ports {adc_reverse}/' $(VIEWS_FUNC_SDC) > $(VIEWS_DAMAGED_DIR)/unknown_port.sdc
	! cmp -s $(VIEWS_FUNC_SDC) $(VIEWS_DAMAGED_DIR)/unknown_port.sdc
	$(call views-damaged-read,$(call views-timing-read,typ,$(VIEWS_TYP_MODEL),$(VIEWS_NETLIST), \
	  $(VIEWS_TYP_SPEF),$(VIEWS_DAMAGED_DIR)/unknown_port.sdc,unknown port), \
	  unknown_port.log,SDC with an unknown port,FAIL in constraints,^Warning 366)
# Liberty: a model pin renamed
	sed 's/pin("adc_rev")/pin("adc_reverse")/' $(VIEWS_TYP_MODEL) > $(VIEWS_DAMAGED_DIR)/renamed_pin.lib
	! cmp -s $(VIEWS_TYP_MODEL) $(VIEWS_DAMAGED_DIR)/renamed_pin.lib
	$(call views-damaged-read,$(call views-timing-read,typ,$(VIEWS_DAMAGED_DIR)/renamed_pin.lib, \
	  $(VIEWS_NETLIST),$(VIEWS_TYP_SPEF),$(VIEWS_FUNC_SDC),renamed pin), \
	  renamed_pin.log,model with a renamed pin,FAIL in model,^Error: port)
