# ============================================================================
# synthesis.mk  Synthesis of kcbf_chip with gatesyn
# ============================================================================

BUILD        ?= build
GATESYN      ?= gatesyn
SYNTH_DIR    ?= $(BUILD)/synth
SYNTH_TOP    ?= kcbf_chip
SYNTH_SDC    ?= constraints/kcbf_flow.sdc
SYNTH_SCRIPT ?= tools/synthesis.tcl

# The package comes first, the other sources in name order
SYNTH_RTL    ?= rtl/kcbf_pkg.sv $(filter-out rtl/kcbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth

synth: $(SYNTH_NETLIST)

# The second build keeps the unit borders for the cell count per unit. An
# SDC line that gatesyn can't run is only its warning SDC-002, which fails
# the build here.
$(SYNTH_NETLIST): $(SYNTH_SCRIPT) $(SYNTH_SDC) $(SYNTH_RTL)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	$(GATESYN) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synthesis.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	$(GATESYN) $(SYNTH_SCRIPT) -units $(SYNTH_DIR)/units $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/units/synthesis.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/units/synthesis.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(SYNTH_TOP).sdc
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synthesis.log | cut -c1-240
	! grep -E 'SDC-002' $(SYNTH_DIR)/synthesis.log
	cat $(SYNTH_DIR)/units/unit_cells.txt
