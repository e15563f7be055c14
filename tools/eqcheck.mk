# ============================================================================
# eqcheck.mk  Equivalence of a kcbf_chip netlist with the RTL
# ============================================================================

BUILD            ?= build
GATESYN          ?= gatesyn
EQCHECK          ?= eqcheck
SYNTH_DIR        ?= $(BUILD)/synth
# The project's files call the check 'equivalence' and name its settings
# EQUIV_*: its work folder, the RTL it reads and the synthesis hints.
EQUIV_DIR        ?= $(BUILD)/equivalence
EQCHECK_TOP      ?= kcbf_chip
EQUIV_RTL        ?= rtl/kcbf_pkg.sv $(filter-out rtl/kcbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIV_HINTS      ?= $(SYNTH_DIR)/stages
EQCHECK_WALL_S   ?= 3600
NETLIST          ?= $(SYNTH_DIR)/$(EQCHECK_TOP).v

# Held in a netlist with stitched scan chains, which the RTL lacks
EQCHECK_SCAN_CONSTANTS ?= {scan_en: 0}

KIT_REF          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_LIBS     ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# A netlist with scan is compared in functional mode: see eqcheck_prepare.py.
PYTHON           ?= python3

.PHONY: eqcheck equivalence

eqcheck: equivalence

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the resolved folder with its inputs in in/ below it.
equivalence: $(NETLIST)
	@set -e; \
	work=$$(realpath -m $(EQUIV_DIR)); \
	rm -rf $$work; mkdir -p $$work/in; \
	if grep -q 'sg13g2_sdf' $(NETLIST); then scan=1; else scan=0; fi; \
	$(GATESYN) ref --top $(EQCHECK_TOP) --all-boxes --threads 4 \
	  $$( [ $$scan = 1 ] && echo --remove-port scan_out ) \
	  $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  -o $$work/in/ref.v --findings $$work/in/ref.findings \
	  $(EQUIV_RTL) > $$work/reference.log 2>&1 || { tail -5 $$work/reference.log; exit 1; }; \
	if [ $$scan = 1 ]; then $(PYTHON) tools/eqcheck_prepare.py $(NETLIST) $$work/in/netlist.v $(EQCHECK_TOP); \
	else cp $(NETLIST) $$work/in/netlist.v; fi; \
	if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $$work/in/hints; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQCHECK_TOP)'"; \
	  echo "verilog_design2_top: '$(EQCHECK_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQCHECK_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['bclk', 'rclk']"; \
	  echo "control_rule: off"; \
	  if [ $$scan = 1 ]; then echo "constants: $(EQCHECK_SCAN_CONSTANTS)"; fi; \
	  if [ -d $$work/in/hints ]; then echo "hints: ['in/hints']"; fi; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$work/job.yaml; \
	cd $$work && $(EQCHECK) --config job.yaml > verdict.txt 2>&1 && status=0 || status=$$?; \
	grep 'Verdict' verdict.txt | sed 's/^.*\] //'; \
	exit $$status
