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
ifdef DIE_HEIGHT
export DIE_HEIGHT
endif

PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS    := yosys
STAMP    := flow/lib/stamp.sh
SETTINGS := threads=$(NUM_THREADS) die_height=$(DIE_HEIGHT) design=$(DESIGN_JSON)

SETUP_FILES      := flow/chan/setup.tcl flow/lib/chan_flow.tcl
CONSTRAINT_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC_FILES   := $(filter-out constraints/chan_func.sdc constraints/chan_mbist.sdc constraints/chan_shift.sdc,$(CONSTRAINT_FILES))

# The bench's patches make a source copy, which sign-off reads as the design.
include eco/source.mk

# Runs one stage with its log, and shows the log's end when it fails.
define run_stage_in
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(2)"
	@$(3) > $(1)/logs/$(2).log 2>&1 || (tail -30 $(1)/logs/$(2).log; echo "$(2) failed, log in $(1)/logs/$(2).log"; exit 1)
endef

run_stage = $(call run_stage_in,$(BUILD_DIR),$(1),$(2))

.PHONY: all synth floorplan scan place reports chains cts grt route eco final gds images \
        images-routed timing ci-flow check-floorplan check-floorplan-fail check-chains \
        check-chains-fail check-outline-fail signoff-early signoff own-checks check-final clean-flow model-check \
        sim-check ci views check-timing-model check-timing-model-fail release-signoff recovery-report FORCE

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

# Chains are stitched on the placed database, so that CI's placement stays
# as it is and the clock tree sees the lockup latches.
$(STAMP_DIR)/3_chains.hash: $(STAMP_DIR)/3_place.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) $(FLOW_SDC_FILES) flow/stages/3_chains.tcl

$(BUILD_DIR)/3_chains.odb: $(STAMP_DIR)/3_chains.hash $(BUILD_DIR)/3_place.odb
	$(call run_stage,3_chains,$(OPENROAD) flow/stages/3_chains.tcl)
	@cat $(REPORT_DIR)/scan_summary.txt

$(STAMP_DIR)/4_cts.hash: $(STAMP_DIR)/3_chains.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) $(FLOW_SDC_FILES) flow/chan/clock.tcl flow/stages/4_cts.tcl flow/stages/clock_latency.tcl \
	  flow/stages/scan_order.tcl

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.hash $(BUILD_DIR)/3_chains.odb
	$(call run_stage,4_cts,$(OPENROAD) flow/stages/4_cts.tcl)
	@cat $(REPORT_DIR)/4_cts_clock.txt

$(STAMP_DIR)/5_1_grt.hash: $(STAMP_DIR)/4_cts.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) $(FLOW_SDC_FILES) flow/stages/5_1_grt.tcl

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/5_1_grt.hash $(BUILD_DIR)/4_cts.odb
	$(call run_stage,5_1_grt,$(OPENROAD) flow/stages/5_1_grt.tcl)
	@grep -E "^Total|overflow" $(LOG_DIR)/5_1_grt.log | tail -4
	@head -4 $(REPORT_DIR)/5_1_grt_timing.txt

# Detailed routing takes most of the run's time, so it gets more threads. The
# count is pinned and part of the stage's stamp, so that a rebuild repeats it.
ROUTE_THREADS ?= 12

$(STAMP_DIR)/5_2_route.hash: $(STAMP_DIR)/5_1_grt.hash FORCE
	@$(STAMP) $@ "$(SETTINGS) route_threads=$(ROUTE_THREADS)" $< $(SETUP_FILES) flow/stages/5_2_route.tcl

$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/5_2_route.hash $(BUILD_DIR)/5_1_grt.odb
	$(call run_stage,5_2_route,NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) flow/stages/5_2_route.tcl)
	@grep -E "Total wire length|Total number of vias|Number of violations" $(LOG_DIR)/5_2_route.log | tail -3

# Hold repair on the routed parasitics, then routing of the changed nets.
# The routed database is extracted in a session of its own first, because
# the extraction drops the router's patches. The detailed router passes the
# whole die again, so the stage runs on ROUTE_THREADS too.
$(STAMP_DIR)/5_3_eco.hash: $(STAMP_DIR)/5_2_route.hash FORCE
	@$(STAMP) $@ "$(SETTINGS) route_threads=$(ROUTE_THREADS)" $< $(SETUP_FILES) $(FLOW_SDC_FILES) \
	  flow/chan/eco.tcl flow/stages/5_3_eco.tcl

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/5_3_eco.hash $(BUILD_DIR)/5_2_route.odb
	$(call run_stage,5_3_eco_extract,CHAN_ECO_STEP=extract $(OPENROAD) flow/stages/5_3_eco.tcl)
	$(call run_stage,5_3_eco,NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit \
	  -threads $(ROUTE_THREADS) flow/stages/5_3_eco.tcl)
	@sed -n '/^Corner/,/^Total/p' $(REPORT_DIR)/5_3_eco.txt

$(STAMP_DIR)/6_final.hash: $(STAMP_DIR)/5_3_eco.hash FORCE
	@$(STAMP) $@ "$(SETTINGS)" $< $(SETUP_FILES) flow/stages/6_final.tcl

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/6_final.hash $(BUILD_DIR)/5_3_eco.odb
	$(call run_stage,6_final,$(OPENROAD) flow/stages/6_final.tcl)

# Setup and hold of one stage's database by mode and corner, one session each
TIMING_STAGE ?= 6_final
TIMING_RUNS  := $(foreach mode,func mbist shift,$(foreach corner,slow fast,$(mode)_$(corner)))

$(REPORT_DIR)/timing_$(TIMING_STAGE)_%.summary: $(BUILD_DIR)/$(TIMING_STAGE).odb flow/stages/timing.tcl \
    flow/chan/eco.tcl $(CONSTRAINT_FILES)
	$(call run_stage,timing_$(TIMING_STAGE)_$*,CHAN_STAGE=$(TIMING_STAGE) CHAN_MODE=$(word 1,$(subst _, ,$*)) \
	  CHAN_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/stages/timing.tcl)

timing: $(foreach run,$(TIMING_RUNS),$(REPORT_DIR)/timing_$(TIMING_STAGE)_$(run).summary)
	@cat $^

# =============================================================================
# Stage targets
# =============================================================================

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/2_scan.odb
place:     $(BUILD_DIR)/3_place.odb
reports:   $(REPORT_DIR)/3_place_timing.txt
chains:    $(BUILD_DIR)/3_chains.odb
cts:       $(BUILD_DIR)/4_cts.odb
grt:       $(BUILD_DIR)/5_1_grt.odb
route:     $(BUILD_DIR)/5_2_route.odb
eco:       $(BUILD_DIR)/5_3_eco.odb
final:     $(BUILD_DIR)/6_final.odb
gds:       $(BUILD_DIR)/6_final.gds

# =============================================================================
# Layout stream, hand-off views and routed picture
# =============================================================================

# The final database in $(1) gets these rules.
VIEW_MODES   := func mbist shift
VIEW_CORNERS := slow typical fast

# mbist gets no model of its own, because no port path meets a collar and
# its ports time as in func. The check holds the func models against mbist.
# Each model has an early twin with the earliest clock-to-output times, for
# read_liberty -min at a top.
MODEL_MODES  := func shift

view_spefs   = $(foreach corner,$(VIEW_CORNERS),$(1)/views/chan_$(corner).spef)
view_sdcs    = $(foreach mode,$(VIEW_MODES),$(1)/views/chan_$(mode).sdc)
model_sdcs   = $(foreach mode,$(VIEW_MODES),$(1)/views/model/chan_$(mode).sdc)
view_models  = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/chan_$(mode)_$(corner).lib))
early_models = $(patsubst %.lib,%_early.lib,$(call view_models,$(1)))
view_files   = $(1)/views/chan.lef $(1)/views/chan.v $(1)/views/chan_scan_chains.txt $(call view_spefs,$(1)) \
               $(call view_sdcs,$(1)) $(call model_sdcs,$(1)) $(call view_models,$(1)) $(call early_models,$(1))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) build folder, $(2) prefix of the targets, $(3) name of the picture
define handoff_rules

# The kit ships no layout for its fake SRAMs, so their cells stay empty in
# the stream and the merge is told to allow exactly those.
$(1)/6_final.gds: $(1)/6_final.odb
	@mkdir -p $(1)/logs
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $$(GDS_LEFS) --reference-dir $(1)
	$$(call run_stage_in,$(1),6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=chan \
	  -rd in_def=$(1)/6_final.def -rd in_files="$$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py)
	@grep -E "ERROR|ignored|No orphan" $(1)/logs/6_gds.log | sort | uniq -c

$(1)/views/chan.lef $(1)/views/chan.v $(1)/views/chan_scan_chains.txt $(call view_spefs,$(1)) &: \
    $(1)/6_final.odb flow/stages/7_views.tcl flow/chan/eco.tcl $$(SETUP_FILES)
	$$(call run_stage_in,$(1),7_views,BUILD_DIR=$(1) $$(OPENROAD) flow/stages/7_views.tcl)
	@grep "^Views" $(1)/logs/7_views.log

# The port delays count from a register chosen by its extracted latency.
$(1)/views/chan_%.sdc $(1)/views/model/chan_%.sdc: $(1)/views/chan_slow.spef $(1)/views/chan_fast.spef \
    flow/stages/7_views.tcl $$(CONSTRAINT_FILES)
	$$(call run_stage_in,$(1),7_views_$$*,BUILD_DIR=$(1) CHAN_MODE=$$* $$(OPENROAD) flow/stages/7_views.tcl)

# One mode and corner a session, named chan_MODE_CORNER.lib, which also
# writes the early twin
$(1)/views/chan_%.lib: $(call model_sdcs,$(1)) $(call view_spefs,$(1)) flow/stages/7_timing_model.tcl $$(SETUP_FILES)
	$$(call run_stage_in,$(1),7_timing_model_$$*,BUILD_DIR=$(1) CHAN_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  CHAN_CORNER=$$(word 2,$$(subst _, ,$$*)) $$(OPENROAD) flow/stages/7_timing_model.tcl)

$(call early_models,$(1)): $(1)/views/chan_%_early.lib: $(1)/views/chan_%.lib ;

$(1)/views/chan_views.txt: $(1)/6_final.gds $(call view_files,$(1))
	$$(call run_stage_in,$(1),7_views_listing,BUILD_DIR=$(1) CHAN_VIEW=listing $$(OPENROAD) flow/stages/7_views.tcl)

$(2)views: $(1)/views/chan_views.txt
	@cat $$<

# The models against the block's own timing on the routed database, port
# group by port group, at the slow and fast corners
$(2)check-timing-model: $(filter-out %_typical.lib %_typical_early.lib,$(call view_models,$(1)) $(call early_models,$(1))) \
    $(call model_sdcs,$(1)) $(call view_spefs,$(1)) $(1)/6_final.odb
	$$(PYTHON) scripts/check_timing_model.py --build $(1) --out $(1)/check_timing_model

# A fast func model whose smp_valid hold arc is 10 ps short must fail.
$(2)check-timing-model-fail: $(1)/views/chan_func_fast.lib $(1)/views/chan_func_fast_early.lib \
    $(call model_sdcs,$(1)) $(call view_spefs,$(1)) $(1)/6_final.odb
	@mkdir -p $(1)/cases $(1)/logs
	$$(PYTHON) tests/cases/timing_model_bad.py $(1)/views/chan_func_fast.lib $(1)/cases/chan_func_fast_bad.lib
	@if $$(PYTHON) scripts/check_timing_model.py --build $(1) --runs func_fast \
	    --model func_fast=$(1)/cases/chan_func_fast_bad.lib --out $(1)/check_timing_model_bad \
	    > $(1)/logs/check_timing_model_fail.log 2>&1; then \
	  echo "check_timing_model passed a model with a changed arc"; exit 1; \
	elif grep "^FAIL  timing_model  func   fast  smp_" $(1)/logs/check_timing_model_fail.log; then \
	  echo "check_timing_model failed on the changed arc, as it must"; \
	else \
	  echo "check_timing_model stopped without the expected FAIL line"; exit 1; \
	fi

$(2)images-routed: $(1)/6_final.gds flow/stages/images_routed.py
	$$(call run_stage_in,$(1),images_routed,$$(PYTHON_EXE) flow/stages/images_routed.py $(1))
	@grep "^chan_routed" $(1)/logs/images_routed.log
	@mkdir -p runs
	cp $(1)/images/chan_routed.png runs/$(3)

endef

$(eval $(call handoff_rules,$(BUILD_DIR),,chan_routed.png))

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
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fail check-outline-fail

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

# A database with the earlier outline (W = 1.98 H, notch too small) must fail.
check-outline-fail: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/cases $(LOG_DIR)
	$(OPENROAD) tests/cases/floorplan_bad_outline.tcl
	@if CHAN_ODB=$(BUILD_DIR)/cases/floorplan_bad_outline.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LOG_DIR)/check_outline_fail.log 2>&1; then \
	  echo "check_floorplan passed a database with a bad outline"; exit 1; \
	elif grep "^FAIL  outline" $(LOG_DIR)/check_outline_fail.log; then \
	  echo "check_floorplan failed on the bad outline, as it must"; \
	else \
	  echo "check_floorplan stopped without an outline FAIL line"; exit 1; \
	fi

# The stitched chains, and a database with one chain forked, which must fail.
check-chains: $(BUILD_DIR)/3_chains.odb
	CHAN_ODB=$(BUILD_DIR)/3_chains.odb $(OPENROAD) scripts/check_floorplan.tcl

check-chains-fail: $(BUILD_DIR)/3_chains.odb
	@mkdir -p $(BUILD_DIR)/cases $(LOG_DIR)
	$(OPENROAD) tests/cases/chains_bad_link.tcl
	@if CHAN_ODB=$(BUILD_DIR)/cases/chains_bad_link.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LOG_DIR)/check_chains_fail.log 2>&1; then \
	  echo "check_floorplan passed a database with a forked chain"; exit 1; \
	elif grep "^FAIL  chains" $(LOG_DIR)/check_chains_fail.log; then \
	  echo "check_floorplan failed on the forked chain, as it must"; \
	else \
	  echo "check_floorplan stopped without a chain FAIL line"; exit 1; \
	fi

# Full sign-off from a clean checkout: the flow to GDS, the routed picture,
# the sign-off command in every mode on the patched source copy and the final
# database, and the project's own checks. Every own check runs even when the
# sign-off run or another check before it fails, and the target fails if any
# of them did. The recovery report is a read-only measurement, not a check,
# but a report that cannot be written fails the target.
SIGNOFF_OUT ?= build/signoff/chan

signoff: release-signoff

release-signoff: $(BUILD_DIR)/6_final.gds $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory images-routed
	signoff run signoff/chan.toml --out $(SIGNOFF_OUT); verdict=$$?; \
	  $(MAKE) --no-print-directory -k own-checks SCAN_ODB=$(BUILD_DIR)/6_final.odb; checks=$$?; \
	  $(MAKE) --no-print-directory recovery-report; report=$$?; \
	  echo "sign-off exit $$verdict, own checks exit $$checks, recovery report exit $$report"; \
	  test $$verdict -eq 0 -a $$checks -eq 0 -a $$report -eq 0

# Hold cells by stage and endpoint class, the clock network by type and
# level, clock arrival below the gates and outside, hold endpoints before
# repair and the state read loop's setup (scripts/report_recovery.tcl)
recovery-report: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	RECOVERY_BUILD=$(BUILD_DIR) RECOVERY_OUT=$(REPORT_DIR)/recovery.txt $(OPENROAD) scripts/report_recovery.tcl \
	  > $(LOG_DIR)/recovery.log 2>&1 || (tail -20 $(LOG_DIR)/recovery.log; exit 1)
	@cat $(REPORT_DIR)/recovery.txt

own-checks: check-final check-outline-fail check-scan check-scan-fail check-reset-x check-reset-x-fail \
            check-state-latency check-state-latency-fail check-ir check-ir-fail

FINAL_ODB ?= $(BUILD_DIR)/6_final.odb

check-final: $(FINAL_ODB)
	CHAN_ODB=$(FINAL_ODB) $(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(BUILD_DIR)/3_place.odb $(ECO_SRC_STAMP)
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

sim-check: $(ECO_SRC_STAMP)
	signoff run signoff/chan.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The checks are independent, so they run side by side, each with its
# output kept together.
CI_CHECKS := model-check sim-check ci-flow check-chains check-chains-fail check-reset-x check-reset-x-fail \
             check-state-latency check-state-latency-fail signoff-early eco-model-check \
             eco-bench-frozen-fail eco-bench-unmended-fail

ci:
	$(MAKE) --no-print-directory -j4 --output-sync=target $(CI_CHECKS)

clean-flow:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.spef $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_final.* \
	  $(REPORT_DIR) $(LOG_DIR)

# =============================================================================
# Gate-level runs
# =============================================================================

VERIFY_DIR      ?= build/verify
SCAN_ODB        ?= $(BUILD_DIR)/3_chains.odb
VERIFY_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: check-reset-x check-reset-x-fail check-scan check-scan-fail

# Four-state run of the synthesized netlist: no output unknown after reset,
# nor through samples, bins and ring accesses after it. RESET_X_NETLIST
# points both targets at a copy of the netlist instead of the flow's.
check-reset-x: $(or $(RESET_X_NETLIST),$(BUILD_DIR)/1_synth.v)
	$(PYTHON) scripts/check_reset_x.py --netlist $< --out $(VERIFY_DIR)/reset_x

# A netlist whose bin_valid flop never resets must fail the run.
check-reset-x-fail: $(or $(RESET_X_NETLIST),$(BUILD_DIR)/1_synth.v)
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

.PHONY: check-state-latency check-state-latency-fail

# Icarus runs of the elaborated RTL, four seeds with a core reset and a BIST
# run in mid-traffic: state read to write-back in every macro
STATE_SOURCE ?= .

check-state-latency:
	$(PYTHON) scripts/check_state_latency.py --source $(STATE_SOURCE) --out $(VERIFY_DIR)/state_latency \
	  --seeds 4 --jobs 4

# An RTL copy whose state write-back lands 6 cycles late must fail the run
# on the latency alone, with every write-back paired to its own read. A copy
# that writes back the previous visit's state at the right time must fail on
# the data.
check-state-latency-fail:
	@mkdir -p $(VERIFY_DIR)/cases
	$(PYTHON) tests/cases/state_latency_bad.py $(VERIFY_DIR)/cases/state_latency_bad
	@if $(PYTHON) scripts/check_state_latency.py --source $(VERIFY_DIR)/cases/state_latency_bad --seeds 1 \
	    --out $(VERIFY_DIR)/state_latency_bad > $(VERIFY_DIR)/check_state_latency_fail.log 2>&1; then \
	  echo "check_state_latency passed an RTL copy with a late write-back"; exit 1; \
	elif ! grep "^FAIL  state_latency  largest 8 cycles (engine A 8, engine B 8) over the limit of 7" \
	    $(VERIFY_DIR)/check_state_latency_fail.log; then \
	  echo "check_state_latency stopped without the expected FAIL line"; exit 1; \
	elif grep -E "^FAIL .*(never written back|with no read|fits no open read)" \
	    $(VERIFY_DIR)/check_state_latency_fail.log; then \
	  echo "check_state_latency lost the pairing of the late write-backs"; exit 1; \
	else \
	  echo "check_state_latency failed on the late write-back, as it must"; \
	fi
	$(PYTHON) tests/cases/state_latency_bad_data.py $(VERIFY_DIR)/cases/state_latency_bad_data
	@if $(PYTHON) scripts/check_state_latency.py --source $(VERIFY_DIR)/cases/state_latency_bad_data --seeds 1 \
	    --out $(VERIFY_DIR)/state_latency_bad_data > $(VERIFY_DIR)/check_state_latency_data_fail.log 2>&1; then \
	  echo "check_state_latency passed an RTL copy that writes back the previous visit's state"; exit 1; \
	elif grep "^FAIL  state_latency  .*write-backs whose data fits no open read" \
	    $(VERIFY_DIR)/check_state_latency_data_fail.log; then \
	  echo "check_state_latency failed on the misplaced write-back data, as it must"; \
	else \
	  echo "check_state_latency stopped without the expected FAIL line"; exit 1; \
	fi

# Static IR drop of the final database at the specified macro powers, with
# the cells' power from the sign-off run's workload
IR_ODB   ?= $(BUILD_DIR)/6_final.odb
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: check-ir check-ir-fail

check-ir: $(IR_ODB)
	@mkdir -p $(VERIFY_DIR)
	CHAN_ODB=$(IR_ODB) CHAN_POWER=$(IR_POWER) CHAN_OUT=$(VERIFY_DIR)/ir \
	  $(VERIFY_OPENROAD) scripts/check_ir.tcl > $(VERIFY_DIR)/check_ir.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|      )" $(VERIFY_DIR)/check_ir.log; exit $$status

# Cells at three times the workload's power must fail the check.
check-ir-fail: $(IR_ODB)
	@mkdir -p $(VERIFY_DIR)/cases
	$(PYTHON) tests/cases/ir_bad_power.py $(IR_POWER) $(VERIFY_DIR)/cases/ir_bad_power.tsv
	@if CHAN_ODB=$(IR_ODB) CHAN_POWER=$(VERIFY_DIR)/cases/ir_bad_power.tsv CHAN_OUT=$(VERIFY_DIR)/ir_bad \
	    $(VERIFY_OPENROAD) scripts/check_ir.tcl > $(VERIFY_DIR)/check_ir_fail.log 2>&1; then \
	  echo "check_ir passed cells at three times their power"; exit 1; \
	elif grep "^FAIL  ir  VDD" $(VERIFY_DIR)/check_ir_fail.log; then \
	  echo "check_ir failed on the tripled power, as it must"; \
	else \
	  echo "check_ir stopped without the expected FAIL line"; exit 1; \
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
