# ============================================================================
# simulation.mk  Testbench runs with Poppy
# ============================================================================

BUILD      ?= build
POPPY      ?= poppy
BENCH_DIR  ?= $(BUILD)/bench/run
BENCH_JOBS ?= 4
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Kit cells come from the project's own models, the SRAMs from the kit
BENCH_MODELS = tb/models/kit_cells.sv \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS  = $(shell $(PYTHON) -c "import json; print(';'.join(json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/kcbf_tb

$(BENCH_DIR)/kcbf_tb: design.json $(BENCH_RTL) $(BENCH_TB) tb/models/kit_cells.sv
	mkdir -p $(BENCH_DIR)
	$(POPPY) verilate --binary --timing -Wno-fatal --top-module kcbf_tb -Irtl \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --Mdir $(BENCH_DIR)/obj -o ../kcbf_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Each run takes its whole argument line from the design file, random
# start included, and must print BENCH PASS and no BENCH FAIL. The
# simulator's own report follows the bench's last line.
bench: bench-build
	@status=0; \
	IFS=';' read -ra runs <<< "$(BENCH_RUNS)"; \
	for arguments in "$${runs[@]}"; do \
	  test=$${arguments%% *}; test=$${test#+test=}; \
	  $(BENCH_DIR)/kcbf_tb $$arguments +period_ns=10 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -qx "BENCH PASS" $(BENCH_DIR)/$$test.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$test.log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-22s %s\n' $$test $$verdict; \
	done; \
	exit $$status

# ---------------------------------------------------------------- clock ratios
# The benches of releases 1.0, 1.1, 1.2 and 1.4, each over its own run list
# at every clock setting below. Release 1.0 is built from the sources, the
# others from patched copies in BENCH_RATIO_DIR.
BENCH_RATIO_DIR      ?= $(BUILD)/bench_ratio
BENCH_RELEASES        = 1.0 1.1 1.2 1.4
BENCH_SETTINGS        = bclk10 bclk8 rclk99.7
BENCH_ARGS_bclk10     = +period_ns=10.0
BENCH_ARGS_bclk8      = +period_ns=8.0
BENCH_ARGS_rclk99.7   = +rclk_period_ns=99.7 +period_ns=10.0
BENCH_DESIGN_1.0      = design.json
BENCH_DESIGN_1.1      = $(BENCH_RATIO_DIR)/eco1/design.json
BENCH_DESIGN_1.2      = $(BENCH_RATIO_DIR)/eco2/design.json
BENCH_DESIGN_1.4      = $(BENCH_RATIO_DIR)/kcbf14/design.json
BENCH_CELLS_1.0       = tb/models/kit_cells.sv
BENCH_CELLS_1.1       = $(BENCH_RATIO_DIR)/eco1/src/tb/models/kit_cells.sv
BENCH_CELLS_1.2       = $(BENCH_RATIO_DIR)/eco2/src/tb/models/kit_cells.sv
BENCH_CELLS_1.4       = $(BENCH_RATIO_DIR)/kcbf14/src/tb/models/kit_cells.sv

# Bench in folder $(1) from the RTL and bench files of design file $(2),
# with the kit cell models $(3)
define bench-compile
	mkdir -p $(1); \
	rtl="$$($(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(2))"; \
	bench="$$($(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" $(2))"; \
	$(POPPY) verilate --binary --timing -Wno-fatal --top-module kcbf_tb -I$$(dirname $${rtl%% *}) \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --Mdir $(1)/obj -o ../kcbf_tb \
	  $(3) $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS)) $$rtl $$bench > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# Jobs of list $(1), one line "folder plusargs" each, at most BENCH_JOBS at
# once. A run's log and time go into its folder, beside its bench.
define bench-jobs
	xargs -P $(BENCH_JOBS) -L 1 bash -c 'folder=$$0; test=$${1#+test=}; mkdir -p $$folder; \
	  start=$$(date +%s.%N); $$(dirname $$folder)/kcbf_tb "$$@" > $$folder/$$test.log 2>&1; \
	  awk -v start=$$start -v end=$$(date +%s.%N) "BEGIN { print end - start }" > $$folder/$$test.time' < $(1)
endef

# One line a job of list $(1), and a failing status unless every run passed
define bench-verdicts
	status=0; \
	while read -r folder arguments; do \
	  test=$${arguments%% *}; test=$${test#+test=}; log=$$folder/$$test.log; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-4s %-9s %-22s %-5s %5.1f s  %s\n' $$(basename $$(dirname $$folder)) $$(basename $$folder) \
	    $$test $$verdict $$(cat $$folder/$$test.time) "$$(grep -m1 '^FAIL' $$log | cut -c1-100)"; \
	done < $(1); \
	exit $$status
endef

.PHONY: bench-ratios

bench-ratios:
	$(MAKE) ECO=eco1 ECO_DIR=$(BENCH_RATIO_DIR)/eco1 eco-source
	$(MAKE) ECO=eco2 ECO_DIR=$(BENCH_RATIO_DIR)/eco2 eco-source
	$(MAKE) ECO=kcbf14 ECO_DIR=$(BENCH_RATIO_DIR)/kcbf14 eco-source
	@set -e; $(foreach release,$(BENCH_RELEASES), \
	  $(call bench-compile,$(BENCH_RATIO_DIR)/$(release),$(BENCH_DESIGN_$(release)),$(BENCH_CELLS_$(release))); \
	  echo "bench of release $(release) built in $(BENCH_RATIO_DIR)/$(release)";)
	@rm -f $(BENCH_RATIO_DIR)/jobs.txt
	@$(foreach release,$(BENCH_RELEASES),$(foreach setting,$(BENCH_SETTINGS), \
	  $(PYTHON) -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
	    $(BENCH_DESIGN_$(release)) | sed 's|^|$(BENCH_RATIO_DIR)/$(release)/$(setting) |; s|$$| $(BENCH_ARGS_$(setting))|' \
	    >> $(BENCH_RATIO_DIR)/jobs.txt;))
	@$(call bench-jobs,$(BENCH_RATIO_DIR)/jobs.txt)
	@$(call bench-verdicts,$(BENCH_RATIO_DIR)/jobs.txt)

# ---------------------------------------------------------------- damaged copies
# The release 1.0 bench on copies of the RTL with one damage each, a sed
# edit of one file. Every named run must fail at every clock setting, with
# a failure line that holds the damage's MATCH text.
BENCH_DAMAGED_DIR ?= $(BUILD)/bench_damaged
BENCH_DAMAGES      = fit_busy overruns realign table_slot early_publication no_publication mode_reload

# FIT_BUSY without the running fit, only while a set waits
BENCH_DAMAGE_FILE_fit_busy           = kcbf_fit.sv
BENCH_DAMAGE_EDIT_fit_busy           = s/assign stat_fit_busy = set_pending || set_active ||/assign stat_fit_busy = set_pending ||/
BENCH_DAMAGE_RUNS_fit_busy           = errors
BENCH_DAMAGE_MATCH_fit_busy          = fit of an envelope set

# overruns never counted
BENCH_DAMAGE_FILE_overruns           = kcbf_capture.sv
BENCH_DAMAGE_EDIT_overruns           = s/count_up(cnt_overruns, {1'b0, overrun})/count_up(cnt_overruns, 2'b00)/
BENCH_DAMAGE_RUNS_overruns           = errors
BENCH_DAMAGE_MATCH_overruns          = after overruns

# REALIGN ignored
BENCH_DAMAGE_FILE_realign            = kcbf_regs.sv
BENCH_DAMAGE_EDIT_realign            = s/realign_toggle <= ~realign_toggle;/realign_toggle <= realign_toggle;/
BENCH_DAMAGE_RUNS_realign            = errors
BENCH_DAMAGE_MATCH_realign           = after REALIGN

# a table write that waits for the slot is answered and never posted
BENCH_DAMAGE_FILE_table_slot         = kcbf_regs.sv
BENCH_DAMAGE_EDIT_table_slot         = s/((state == STATE_TABLE_WAIT) || (write_strobe/((write_strobe/
BENCH_DAMAGE_RUNS_table_slot         = shared
BENCH_DAMAGE_MATCH_table_slot        = bunch

# a publication after every group of the transform
BENCH_DAMAGE_FILE_early_publication  = kcbf_fit.sv
BENCH_DAMAGE_EDIT_early_publication  = s/+ 6'(NUM_LANES)) >= 6'd32)/+ 6'(NUM_LANES)) >= 6'd2)/
BENCH_DAMAGE_RUNS_early_publication  = shared
BENCH_DAMAGE_MATCH_early_publication = before the first publication

# RESULT_SEQ never counts
BENCH_DAMAGE_FILE_no_publication     = kcbf_fit.sv
BENCH_DAMAGE_EDIT_no_publication     = s/result_seq   <= result_seq + 16'd1;/result_seq   <= result_seq;/
BENCH_DAMAGE_RUNS_no_publication     = rails
BENCH_DAMAGE_MATCH_no_publication    = RESULT_SEQ did not reach

# a slot keeps its state when its MODE_TABLE entry changes
BENCH_DAMAGE_FILE_mode_reload        = kcbf_fit.sv
BENCH_DAMAGE_EDIT_mode_reload        = s/reload <= !loaded\[job_slot\] || (ram_0_rdata.*$$/reload <= !loaded[job_slot];/
BENCH_DAMAGE_RUNS_mode_reload        = silent_then_growing
BENCH_DAMAGE_MATCH_mode_reload       = case silent_then_growing: register 00c

.PHONY: bench-damaged

bench-damaged:
	rm -rf $(BENCH_DAMAGED_DIR)
	@set -e; $(foreach damage,$(BENCH_DAMAGES), \
	  mkdir -p $(BENCH_DAMAGED_DIR)/$(damage)/rtl; \
	  cp rtl/*.sv $(BENCH_DAMAGED_DIR)/$(damage)/rtl/; \
	  sed -i "$(BENCH_DAMAGE_EDIT_$(damage))" $(BENCH_DAMAGED_DIR)/$(damage)/rtl/$(BENCH_DAMAGE_FILE_$(damage)); \
	  if cmp -s rtl/$(BENCH_DAMAGE_FILE_$(damage)) $(BENCH_DAMAGED_DIR)/$(damage)/rtl/$(BENCH_DAMAGE_FILE_$(damage)); then \
	    echo "$(damage): the edit did not change $(BENCH_DAMAGE_FILE_$(damage))"; exit 1; fi; \
	  $(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
	    design['files'] = [sys.argv[1] + '/' + name for name in design['files']]; \
	    json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(BENCH_DAMAGED_DIR)/$(damage) \
	    $(BENCH_DAMAGED_DIR)/$(damage)/design.json; \
	  $(call bench-compile,$(BENCH_DAMAGED_DIR)/$(damage),$(BENCH_DAMAGED_DIR)/$(damage)/design.json, \
	    tb/models/kit_cells.sv); \
	  echo "$(damage): $(BENCH_DAMAGE_FILE_$(damage)) damaged and built";)
	@$(foreach damage,$(BENCH_DAMAGES),$(foreach setting,$(BENCH_SETTINGS),$(foreach run,$(BENCH_DAMAGE_RUNS_$(damage)), \
	  $(PYTHON) -c "import json, sys; print([line for line in json.load(open('design.json'))['bench']['plusargs'] \
	    if line.split()[0] == '+test=' + sys.argv[1]][0])" $(run) | \
	    sed 's|^|$(BENCH_DAMAGED_DIR)/$(damage)/$(setting) |; s|$$| $(BENCH_ARGS_$(setting))|' \
	    >> $(BENCH_DAMAGED_DIR)/jobs.txt;)))
	@$(call bench-jobs,$(BENCH_DAMAGED_DIR)/jobs.txt)
	@status=0; \
	$(foreach damage,$(BENCH_DAMAGES),$(foreach setting,$(BENCH_SETTINGS),$(foreach run,$(BENCH_DAMAGE_RUNS_$(damage)), \
	  log=$(BENCH_DAMAGED_DIR)/$(damage)/$(setting)/$(run).log; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$(damage) $(setting) $(run): passed the damaged RTL"; status=1; \
	  elif ! grep '^FAIL' $$log | grep -q "$(BENCH_DAMAGE_MATCH_$(damage))"; then \
	    echo "$(damage) $(setting) $(run): failed, but no failure line holds '$(BENCH_DAMAGE_MATCH_$(damage))'"; \
	    status=1; \
	  else \
	    echo "$(damage) $(setting) $(run): failed, as it must:" \
	      "$$(grep '^FAIL' $$log | grep -m1 "$(BENCH_DAMAGE_MATCH_$(damage))" | cut -c1-150)"; \
	  fi;))) \
	exit $$status

# ---------------------------------------------------------------- four-state bench
# The bench's fifteen tests in Poppy's four-state simulator, whose
# concurrent assertions include the RAM wrappers' port checks, on the
# sources of design file FOUR_STATE_DESIGN at 8 ns. Each run takes its test
# name alone, without the Verilator options of the design file. A run
# passes with BENCH PASS, no BENCH FAIL and no failed assertion. The
# damaged copy reads the history one bunch ahead only, so that port B
# addresses port A's word, and must fail the port check.
FOUR_STATE_DIR    ?= $(BUILD)/four_state
FOUR_STATE_RUNS   ?= workload clocks resets ring errors shared markers rails silent_then_growing \
                     tune_leak image excite table_jump fit_limits trigger_reset
FOUR_STATE_DESIGN ?= $(BUILD)/kcbf125/design.json

define four-state-run
	rtl="$$($(PYTHON) -c "import json, sys; print(' '.join(sys.argv[2] + '/' + name.split('/')[-1] if sys.argv[2] else name \
	  for name in json.load(open(sys.argv[1]))['files']))" $(FOUR_STATE_DESIGN) '$(3)')"; \
	bench="$$($(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" $(FOUR_STATE_DESIGN))"; \
	models="$$(dirname $$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['files'][0])" \
	  $(FOUR_STATE_DESIGN)))/models/kit_cells.sv"; \
	$(POPPY) sim --top kcbf_tb --timescale 1ns/1ps -I $$(dirname $${rtl%% *}) $$models \
	  $(filter-out tb/models/kit_cells.sv,$(BENCH_MODELS)) $$rtl $$bench +test=$(1) +period_ns=8.0 > $(2) 2>&1
endef

.PHONY: four-state-bench four-state-bench-damaged

four-state-bench: $(FOUR_STATE_DESIGN)
	mkdir -p $(FOUR_STATE_DIR)
	@status=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE_DIR)/$$run.log; \
	  $(call four-state-run,$$run,$$log,) || true; \
	  failed=$$(grep -c 'assertion failed' $$log); \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && [ $$failed -eq 0 ]; then \
	    echo "$$run: pass, no failed assertion"; \
	  else echo "$$run: FAIL, $$failed failed assertions, $$(grep -m1 '^BENCH' $$log)"; status=1; fi; \
	done; \
	exit $$status

four-state-bench-damaged: $(FOUR_STATE_DESIGN)
	rm -rf $(FOUR_STATE_DIR)/damaged
	mkdir -p $(FOUR_STATE_DIR)/damaged/rtl
	cp $$(dirname $$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['files'][0])" \
	  $(FOUR_STATE_DESIGN)))/*.sv $(FOUR_STATE_DIR)/damaged/rtl/
	sed -i "s/READ_LEAD  = 8'd[0-9]*;/READ_LEAD  = 8'd1;/" $(FOUR_STATE_DIR)/damaged/rtl/kcbf_fir.sv
	grep -q "READ_LEAD  = 8'd1;" $(FOUR_STATE_DIR)/damaged/rtl/kcbf_fir.sv
	@$(call four-state-run,markers,$(FOUR_STATE_DIR)/damaged/markers.log,$(FOUR_STATE_DIR)/damaged/rtl) || true; \
	failed=$$(grep -c 'a_b_same_word' $(FOUR_STATE_DIR)/damaged/markers.log); \
	if [ $$failed -eq 0 ]; then echo "the damaged RTL did not fail the port check"; exit 1; fi; \
	echo "the damaged RTL failed the port check, as it must: $$failed failed assertions, first:"; \
	grep -m1 -B1 'a_b_same_word' $(FOUR_STATE_DIR)/damaged/markers.log
