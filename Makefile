# ===================================================================
# Makefile : build, test and implementation entry points
# ===================================================================

BUILD   ?= build
LANES   ?= 7
GRADE   ?= 8
SEED    ?= 4

.PHONY: all ci test lint model faults release clean
all: test

# An error line of the RTL's own simulation checks ("UNIT ERROR: text"),
# which the unit benches fail on; the top-level runner uses the same form.
RTL_CHECK_LINE := '^[A-Z][A-Z ]* ERROR: '

# ---- per-area rules -----------------------------------------------
TEST_TARGETS    :=
LINT_TARGETS    :=
MODEL_TARGETS   :=
RELEASE_TARGETS :=
include $(sort $(wildcard mk/*.mk))

# ---- aggregate targets --------------------------------------------
test: $(TEST_TARGETS)
lint: $(LINT_TARGETS)
model: $(MODEL_TARGETS)
release: $(RELEASE_TARGETS)

# ---- continuous integration ---------------------------------------
# Lint, every test, whole-design synthesis and packing, planted faults.
# The model is built first. Then three branches that share no build
# folder run side by side, each with its log: synthesis and packing on
# one core for about 12 minutes, the top-level runs (CI_TOP_JOBS at a
# time) and the model and unit tests.
CI_TOP_TARGETS := top-cal-short top-compare-test top-test top-fill-g7
CI_TOP_JOBS    ?= 6

ci:
	$(MAKE) -k lint
	mkdir -p $(BUILD)
	$(MAKE) $(SBM_MODEL_LIB) $(SBM_MODEL_BIN) $(SBM_GEN_BIN)
	$(MAKE) pack > $(BUILD)/ci-pack.log 2>&1 & pack_pid=$$!; \
	$(MAKE) -k TOP_JOBS=$(CI_TOP_JOBS) $(CI_TOP_TARGETS) > $(BUILD)/ci-top.log 2>&1 & top_pid=$$!; \
	$(MAKE) -k $(filter-out $(CI_TOP_TARGETS),$(TEST_TARGETS)); test_status=$$?; \
	wait $$top_pid; top_status=$$?; \
	wait $$pack_pid; pack_status=$$?; \
	cat $(BUILD)/ci-top.log $(BUILD)/ci-pack.log; \
	echo "ci: test exit $$test_status, top-level exit $$top_status, pack exit $$pack_status"; \
	[ $$test_status -eq 0 ] && [ $$top_status -eq 0 ] && [ $$pack_status -eq 0 ]
	$(MAKE) faults

faults:
	python3 tests/faults/plant.py run --jobs 4

clean:
	rm -rf $(BUILD)/*
