# =============================================================================
# source.mk          Patched source copy and its checks
# =============================================================================

ECO_DIR    ?= build/eco
ECO_STAMPS ?= $(ECO_DIR)/stamps
PYTHON     ?= python3
STAMP      ?= flow/lib/stamp.sh

ECO_SRC          := $(ECO_DIR)/src
ECO_SRC_STAMP    := $(ECO_STAMPS)/src.built
ECO_FROZEN_RTL   := $(ECO_DIR)/frozen_rtl
ECO_SRC_LOGS     := $(ECO_DIR)/logs
ECO_FROZEN_OUT   ?= build/signoff-eco-frozen
ECO_UNMENDED     := $(ECO_DIR)/unmended
ECO_UNMENDED_OUT ?= build/signoff-eco-unmended
ECO_UNMENDED_RUN_LOG = $(ECO_UNMENDED_OUT)/bench/run.test=drain,stop,gaps,rate,cases=cases.log

.PHONY: eco-src eco-model-check eco-bench-frozen-fail eco-bench-unmended-fail

# =============================================================================
# Copy
# =============================================================================

# The bench files are locked, so the bench's later tests are patches in eco/
# applied to a copy of the sources. The copy is rebuilt when the content of
# any file it is made from changes. The case generator's output depends on
# numpy, so its version is a setting.
ECO_SRC_INPUTS := eco/make_source.py $(sort $(wildcard eco/*.patch)) eco/requant/01_requant_rtl.patch \
                  eco/unmended/chan_split_sched.patch design.json \
                  $(shell find rtl tb model tests sim -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)

$(ECO_STAMPS)/src.hash: FORCE
	@$(STAMP) $@ "$$($(PYTHON) -c 'import sys, numpy; print("python", sys.version.split()[0], "numpy", numpy.__version__)')" \
	  $(ECO_SRC_INPUTS)

# The built stamp repeats the input hashes, so that a rule hashing it sees
# every change of the copy's content.
$(ECO_SRC_STAMP): $(ECO_STAMPS)/src.hash
	@mkdir -p $(ECO_SRC_LOGS)
	@echo "== patched source copy"
	@$(PYTHON) eco/make_source.py $(ECO_SRC) > $(ECO_SRC_LOGS)/make_source.log 2>&1 || \
	  (cat $(ECO_SRC_LOGS)/make_source.log; echo "make_source failed, log in $(ECO_SRC_LOGS)/make_source.log"; exit 1)
	@grep -E "^(applied|design.json|symmetric)" $(ECO_SRC_LOGS)/make_source.log
	cp $< $@

eco-src: $(ECO_SRC_STAMP)

# =============================================================================
# Checks
# =============================================================================

# Release 1.1's requantizer in the model must fail the ER-1 mean test.
eco-model-check:
	@mkdir -p $(ECO_SRC_LOGS)
	@if PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/test_model.py --bad symmetric \
	    > $(ECO_SRC_LOGS)/model_symmetric_fail.log 2>&1; then \
	  echo "the model tests passed the release 1.1 requantizer"; exit 1; \
	elif grep -E "^FAIL requant_symmetric_mean +mean -0\.4[0-9]* codes" $(ECO_SRC_LOGS)/model_symmetric_fail.log; then \
	  echo "the ER-1 mean test failed on the release 1.1 requantizer, as it must"; \
	else \
	  echo "the model tests stopped without the expected FAIL line"; exit 1; \
	fi

# The symmetric run on release 1.1's requantizer (the RTL patch of release
# 1.2 taken back) must fail at the first isolated -128. That copy holds only
# the runs that the patches add or change, and the folded drain and gaps run
# must still pass there.
eco-bench-frozen-fail: $(ECO_STAMPS)/src.hash
	@mkdir -p $(ECO_SRC_LOGS)
	@$(PYTHON) eco/make_source.py --frozen-rtl $(ECO_FROZEN_RTL) > $(ECO_SRC_LOGS)/make_frozen_rtl.log 2>&1 || \
	  (cat $(ECO_SRC_LOGS)/make_frozen_rtl.log; echo "make_source failed"; exit 1)
	@if signoff run signoff/chan.toml --only lock,design,bench -D src=$(ECO_FROZEN_RTL) --out $(ECO_FROZEN_OUT) \
	    > $(ECO_SRC_LOGS)/bench_frozen_fail.log 2>&1; then \
	  echo "the symmetric run passed on release 1.1's requantizer"; exit 1; \
	elif ! grep -E "^ +fail run/test=symmetric,cases=cases: BENCH FAIL symmetric @[0-9]+: segment 1 \(-128 on lo I\): STATUS\[1\] 0, expected 1" \
	    $(ECO_SRC_LOGS)/bench_frozen_fail.log; then \
	  cat $(ECO_SRC_LOGS)/bench_frozen_fail.log; echo "the symmetric run stopped without the expected FAIL line"; exit 1; \
	elif grep -E "^ +fail " $(ECO_SRC_LOGS)/bench_frozen_fail.log | grep -v "run/test=symmetric,"; then \
	  echo "another item failed on release 1.1's requantizer"; exit 1; \
	else \
	  echo "the symmetric run failed on release 1.1's requantizer, as it must"; \
	fi

# The stop and rate tests on the split schedule without level pointers must
# fail: the frame that the input stops after never leaves, and at lower rates
# the last bin leaves later than 4,352 cycles after the frame's last sample.
# The symmetric run must still pass there.
eco-bench-unmended-fail: $(ECO_STAMPS)/src.hash
	@mkdir -p $(ECO_SRC_LOGS)
	@$(PYTHON) eco/make_source.py --unmended-schedule $(ECO_UNMENDED) > $(ECO_SRC_LOGS)/make_unmended.log 2>&1 || \
	  (cat $(ECO_SRC_LOGS)/make_unmended.log; echo "make_source failed"; exit 1)
	@if signoff run signoff/chan.toml --only lock,design,bench -D src=$(ECO_UNMENDED) --out $(ECO_UNMENDED_OUT) \
	    > $(ECO_SRC_LOGS)/bench_unmended_fail.log 2>&1; then \
	  echo "the stop and rate tests passed on the schedule without level pointers"; exit 1; \
	elif ! grep -E "^BENCH FAIL stop @[0-9]+: stop: frame 0 has 0 of 4096 bins" "$(ECO_UNMENDED_RUN_LOG)" || \
	     ! grep -E "^BENCH FAIL rate @[0-9]+: rate: frame [0-9] left [0-9]+ cycles after its last sample, over 4352" \
	       "$(ECO_UNMENDED_RUN_LOG)"; then \
	  cat $(ECO_SRC_LOGS)/bench_unmended_fail.log; echo "the bench stopped without the expected stop and rate lines"; exit 1; \
	elif grep -E "^ +fail " $(ECO_SRC_LOGS)/bench_unmended_fail.log | grep -v "run/test=drain,stop,gaps,rate,"; then \
	  echo "another item failed on the schedule without level pointers"; exit 1; \
	else \
	  echo "the stop and rate tests failed on the schedule without level pointers, as they must"; \
	fi
