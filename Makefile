# =============================================================================
# Makefile          Build and check flow of the chan block
# =============================================================================

NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/flow
STAMP_DIR   := $(BUILD_DIR)/stamps
LOG_DIR     := $(BUILD_DIR)/logs
REPORT_DIR  := $(BUILD_DIR)/reports

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCS  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))')

export NUM_THREADS BUILD_DIR RTL_FILES RTL_INCS
ifdef CORE_HEIGHT
export CORE_HEIGHT
endif

PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS    := yosys
STAMP    := flow/lib/stamp.sh
SETTINGS := threads=$(NUM_THREADS) core_height=$(CORE_HEIGHT) design=$(DESIGN_JSON)

SETUP_FILES      := flow/chan/setup.tcl flow/lib/chan_flow.tcl
CONSTRAINT_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC_FILES   := $(filter-out constraints/chan_func.sdc constraints/chan_mbist.sdc constraints/chan_shift.sdc,$(CONSTRAINT_FILES))

# Runs one stage with its log, and shows the log's end when it fails.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "== $(1)"
	@$(2) > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; echo "$(1) failed, log in $(LOG_DIR)/$(1).log"; exit 1)
endef

.PHONY: all synth floorplan scan place reports images ci-flow check-floorplan \
        check-floorplan-fail signoff-early clean-flow model-check sim-check ci FORCE

all: place reports

# =============================================================================
# Stages
# =============================================================================

$(STAMP_DIR)/1_synth.hash: FORCE
	@$(STAMP) $@ "$(SETTINGS)" $(RTL_FILES) flow/chan/setup.tcl flow/stages/1_synth.tcl flow/stages/abc_delay.script

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c flow/stages/1_synth.tcl)
	@cat $(REPORT_DIR)/synth_stat.txt

$(STAMP_DIR)/2_floorplan.hash: $(STAMP_DIR)/1_synth.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) flow/stages/2_floorplan.tcl \
	  flow/chan/floorplan.tcl flow/chan/power.tcl

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.hash $(BUILD_DIR)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) flow/stages/2_floorplan.tcl)
	@grep -A8 "^Outline derivation" $(LOG_DIR)/2_floorplan.log

$(STAMP_DIR)/2_scan.hash: $(STAMP_DIR)/2_floorplan.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) flow/stages/2_scan.tcl

$(BUILD_DIR)/2_scan.odb: $(STAMP_DIR)/2_scan.hash $(BUILD_DIR)/2_floorplan.odb
	$(call run_stage,2_scan,$(OPENROAD) flow/stages/2_scan.tcl)
	@grep "^Scan" $(LOG_DIR)/2_scan.log

$(STAMP_DIR)/3_place.hash: $(STAMP_DIR)/2_scan.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) $(FLOW_SDC_FILES) flow/stages/3_place.tcl

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/3_place.hash $(BUILD_DIR)/2_scan.odb
	$(call run_stage,3_place,$(OPENROAD) flow/stages/3_place.tcl)

$(REPORT_DIR)/3_place_summary_%.txt: $(BUILD_DIR)/3_place.odb flow/stages/3_report.tcl $(CONSTRAINT_FILES)
	$(call run_stage,3_report_$*,CHAN_MODE=$* $(OPENROAD) flow/stages/3_report.tcl)

$(REPORT_DIR)/3_place_timing.txt: $(REPORT_DIR)/3_place_summary_func.txt $(REPORT_DIR)/3_place_summary_mbist.txt
	cat $^ > $@
	@cat $@

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/2_scan.odb
place:     $(BUILD_DIR)/3_place.odb
reports:   $(REPORT_DIR)/3_place_timing.txt

# =============================================================================
# Pictures
# =============================================================================

images: $(BUILD_DIR)/3_place.odb flow/stages/images.tcl flow/stages/images.py
	$(call run_stage,images,$(OPENROAD) flow/stages/images.tcl && $(PYTHON_EXE) flow/stages/images.py $(BUILD_DIR))
	@mkdir -p runs
	cp $(BUILD_DIR)/images/chan_placed.png $(BUILD_DIR)/images/chan_density.png runs/

# =============================================================================
# Checks
# =============================================================================

# The flow through placement, held to its constraints, macros and supplies,
# then to the floorplan and scan targets.
ci-flow: $(BUILD_DIR)/3_place.odb
	$(call run_stage,check_select,$(OPENROAD) flow/stages/check_select.tcl)
	@grep "^Collar select" $(LOG_DIR)/check_select.log
	$(call run_stage,ci_checks_func,CHAN_MODE=func $(OPENROAD) flow/stages/ci_checks.tcl)
	@grep "^CI" $(LOG_DIR)/ci_checks_func.log
	$(call run_stage,ci_checks_mbist,CHAN_MODE=mbist $(OPENROAD) flow/stages/ci_checks.tcl)
	@grep "^CI" $(LOG_DIR)/ci_checks_mbist.log
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fail

check-floorplan: $(BUILD_DIR)/3_place.odb
	CHAN_ODB=$(BUILD_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# A database with a macro moved out of the L and turned must fail the check.
check-floorplan-fail: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/cases
	$(OPENROAD) tests/cases/floorplan_bad_macro.tcl
	@if CHAN_ODB=$(BUILD_DIR)/cases/floorplan_bad_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LOG_DIR)/check_floorplan_fail.log 2>&1; then \
	  echo "check_floorplan passed a database with a bad macro"; exit 1; \
	elif grep "^FAIL" $(LOG_DIR)/check_floorplan_fail.log; then \
	  echo "check_floorplan failed on the bad macro, as it must"; \
	else \
	  echo "check_floorplan stopped without a FAIL line"; exit 1; \
	fi

signoff-early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/chan.toml --early $(BUILD_DIR)/3_place.odb --out build/signoff-early

# =============================================================================
# Model, bench and continuous integration
# =============================================================================

PYTHON ?= python3

# The committed slot package must be what its generator writes.
model-check:
	$(PYTHON) model/test_model.py
	@mkdir -p build/model
	$(PYTHON) model/sched_table.py --package build/model/chan_sched_pkg.sv > build/model/sched_check.log
	@tail -2 build/model/sched_check.log
	cmp build/model/chan_sched_pkg.sv rtl/chan_sched_pkg.sv

sim-check:
	signoff run signoff/chan.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci: model-check sim-check ci-flow check-reset-x check-reset-x-fail signoff-early

clean-flow:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v $(REPORT_DIR) $(LOG_DIR)

# =============================================================================
# Gate-level runs
# =============================================================================

VERIFY_DIR      ?= build/verify
SCAN_ODB        ?= $(BUILD_DIR)/3_chains.odb
VERIFY_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: check-reset-x check-reset-x-fail check-scan check-scan-fail

# Four-state run of the synthesized netlist: no output unknown after reset
check-reset-x: $(BUILD_DIR)/1_synth.v
	$(PYTHON) scripts/check_reset_x.py --netlist $< --out $(VERIFY_DIR)/reset_x

# A netlist whose bin_valid flop never resets must fail the run.
check-reset-x-fail: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(VERIFY_DIR)/cases
	$(PYTHON) tests/cases/reset_x_bad_flop.py $< $(VERIFY_DIR)/cases/reset_x_bad_flop.v
	@if $(PYTHON) scripts/check_reset_x.py --netlist $(VERIFY_DIR)/cases/reset_x_bad_flop.v \
	    --out $(VERIFY_DIR)/reset_x_bad > $(VERIFY_DIR)/check_reset_x_fail.log 2>&1; then \
	  echo "check_reset_x passed a netlist with an unreset bin_valid"; exit 1; \
	elif grep "^FAIL  reset_x  unknown after reset: bin_valid" $(VERIFY_DIR)/check_reset_x_fail.log; then \
	  echo "check_reset_x failed on the unreset bin_valid, as it must"; \
	else \
	  echo "check_reset_x stopped without the expected FAIL line"; exit 1; \
	fi

# Shift run through all 16 chains of the stitched database
check-scan: $(SCAN_ODB)
	$(PYTHON) scripts/check_scan.py --odb $(SCAN_ODB) --out $(VERIFY_DIR)/scan

# A database with one chain link cut must fail the shift run.
check-scan-fail: $(SCAN_ODB)
	@mkdir -p $(VERIFY_DIR)/cases
	CHAN_ODB=$(SCAN_ODB) CHAN_BAD_ODB=$(VERIFY_DIR)/cases/scan_bad_link.odb \
	  $(VERIFY_OPENROAD) tests/cases/scan_bad_link.tcl
	@if $(PYTHON) scripts/check_scan.py --odb $(VERIFY_DIR)/cases/scan_bad_link.odb \
	    --out $(VERIFY_DIR)/scan_bad > $(VERIFY_DIR)/check_scan_fail.log 2>&1; then \
	  echo "check_scan passed a database with a cut chain"; exit 1; \
	elif grep "^FAIL  scan  [0-9]* problems, first: chain 5 " $(VERIFY_DIR)/check_scan_fail.log; then \
	  echo "check_scan failed on the cut chain, as it must"; \
	else \
	  echo "check_scan stopped without the expected FAIL line"; exit 1; \
	fi
