# ===================================================================
# signoff.mk : hold and clock-crossing checks of the routed design
# ===================================================================

SIGNOFF_BUILD := $(BUILD)/signoff
SIGNOFF_LPF   ?= constr/sbm.lpf
signoff_args   = --json $(FLOW_BUILD)/pnr-$(DESIGN)-s$(1)/routed.json \
                 --sdf $(FLOW_BUILD)/pnr-$(DESIGN)-s$(1)/routed.sdf --lpf $(SIGNOFF_LPF) --speed $(GRADE)

.PHONY: signoff-setup signoff-hold signoff-hold-seeds signoff-cdc signoff-test

# ---- routed design, committed seed --------------------------------
signoff-hold:
	python3 flow/signoff/hold.py $(call signoff_args,$(SEED)) \
	    --report $(SIGNOFF_BUILD)/hold-$(DESIGN)-s$(SEED).txt

signoff-setup:
	python3 flow/signoff/setup.py $(call signoff_args,$(SEED)) \
	    --report $(SIGNOFF_BUILD)/setup-$(DESIGN)-s$(SEED).txt

signoff-cdc:
	python3 flow/signoff/cdc.py $(call signoff_args,$(SEED)) --rules flow/signoff/sbm.cdc \
	    --report $(SIGNOFF_BUILD)/cdc-$(DESIGN)-s$(SEED).txt

# ---- every seed of the release run --------------------------------
# Each seed is reported. The committed seed and one other must pass.
signoff-hold-seeds:
	passed=0; for seed in $(SEEDS); do \
	  if python3 flow/signoff/hold.py $(call signoff_args,$$seed) \
	      --report $(SIGNOFF_BUILD)/hold-$(DESIGN)-s$$seed.txt > /dev/null; then \
	    echo "seed $$seed: hold PASS"; [ $$seed = $(SEED) ] || passed=$$((passed + 1)); \
	  else \
	    echo "seed $$seed: hold FAIL"; [ $$seed != $(SEED) ] || committed_failed=1; \
	  fi; \
	done; [ -z "$$committed_failed" ] && [ $$passed -ge 1 ]

# The release runs the checks only after every seed has ended, so that
# 'make -j release' reads no routed folder before its run is written. A
# seed that misses a clock does not stop the checks of the others.
.PHONY: signoff-release
signoff-release:
	-$(MAKE) pnr-seeds
	$(MAKE) -k signoff-setup signoff-hold signoff-cdc signoff-hold-seeds

RELEASE_TARGETS += signoff-release

# ---- bench designs and self-test ----------------------------------
BENCH_RTL := flow/signoff/bench_top.v $(addprefix rtl/common/,sbm_async_fifo.v sbm_bus_sync.v \
             sbm_pulse_sync.v sbm_sync.v sbm_reset_sync.v sbm_ram_sdp.v)
BENCH_DEFINES_clean :=
BENCH_DEFINES_hold  := -DPLANT_HOLD
BENCH_DEFINES_cdc   := -DPLANT_CDC
BENCH_DEFINES_gate  := -DPLANT_GATE

signoff-bench-%:
	python3 flow/stage.py bench-$* --build $(SIGNOFF_BUILD) \
	    --inputs $(BENCH_RTL) flow/signoff/bench.lpf flow/signoff/bench.sh --tools yosys nextpnr-ecp5 \
	    --env "DEFINES=$(BENCH_DEFINES_$*)" "BENCH_RTL=$(BENCH_RTL)" -- sh flow/signoff/bench.sh

# The placements run side by side to keep the test under a minute
signoff-test:
	$(MAKE) -j3 signoff-bench-clean signoff-bench-hold signoff-bench-cdc signoff-bench-gate
	sh flow/signoff/selftest.sh $(SIGNOFF_BUILD)

TEST_TARGETS += signoff-test
