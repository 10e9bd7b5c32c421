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
# Synthesis runs on one core for about 12 minutes and shares no build
# folder with the tests, so it runs beside them and its log follows.
ci:
	$(MAKE) -k lint
	mkdir -p $(BUILD)
	$(MAKE) pack > $(BUILD)/ci-pack.log 2>&1 & pack_pid=$$!; \
	$(MAKE) -k test; test_status=$$?; \
	wait $$pack_pid; pack_status=$$?; \
	cat $(BUILD)/ci-pack.log; echo "ci: test exit $$test_status, pack exit $$pack_status"; \
	[ $$test_status -eq 0 ] && [ $$pack_status -eq 0 ]
	$(MAKE) faults

faults:
	python3 tests/faults/plant.py run --jobs 4

clean:
	rm -rf $(BUILD)/*
