# ===================================================================
# signoff.mk : hold and clock-crossing checks of the routed design
# ===================================================================

SIGNOFF_BUILD := $(BUILD)/signoff
SIGNOFF_LPF   ?= constr/sbm.lpf
signoff_args   = --json $(FLOW_BUILD)/pnr-$(DESIGN)-s$(1)/routed.json \
                 --sdf $(FLOW_BUILD)/pnr-$(DESIGN)-s$(1)/routed.sdf --lpf $(SIGNOFF_LPF) --speed $(GRADE)

.PHONY: signoff-setup signoff-hold signoff-hold-seeds signoff-setup-seeds signoff-cdc signoff-release
.PHONY: signoff-test signoff-seeds-test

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
# Each seed is reported, and the committed seed and one other must pass
# every check of the target. The checks' own exit status is left to the
# rule, which reads their reports. A report is removed before its check
# runs, so a check that crashes leaves no earlier report behind, and a
# missing or unparsed report counts as failed.
SEED_RULE  = python3 flow/signoff/seeds.py --seeds $(SEEDS) --committed $(SEED)
SEED_PNR   = --check pnr=$(FLOW_BUILD)/pnr-$(DESIGN)-s{seed}/summary.txt
SEED_SETUP = --check setup=$(SIGNOFF_BUILD)/setup-$(DESIGN)-s{seed}.txt
SEED_HOLD  = --check hold=$(SIGNOFF_BUILD)/hold-$(DESIGN)-s{seed}.txt
SEED_CDC   = --check cdc=$(SIGNOFF_BUILD)/cdc-$(DESIGN)-s{seed}.txt

signoff-hold-seeds:
	for seed in $(SEEDS); do \
	  rm -f $(SIGNOFF_BUILD)/hold-$(DESIGN)-s$$seed.txt; \
	  python3 flow/signoff/hold.py $(call signoff_args,$$seed) \
	      --report $(SIGNOFF_BUILD)/hold-$(DESIGN)-s$$seed.txt > /dev/null || true; \
	done
	$(SEED_RULE) $(SEED_HOLD) --report $(SIGNOFF_BUILD)/hold-seeds-$(DESIGN).txt

# nextpnr's own clock verdict (summary.txt of each run) counts as setup
# beside the routed check, because either may be the one that misses.
signoff-setup-seeds:
	for seed in $(SEEDS); do \
	  rm -f $(SIGNOFF_BUILD)/setup-$(DESIGN)-s$$seed.txt $(SIGNOFF_BUILD)/cdc-$(DESIGN)-s$$seed.txt; \
	  python3 flow/signoff/setup.py $(call signoff_args,$$seed) \
	      --report $(SIGNOFF_BUILD)/setup-$(DESIGN)-s$$seed.txt > /dev/null || true; \
	  python3 flow/signoff/cdc.py $(call signoff_args,$$seed) --rules flow/signoff/sbm.cdc \
	      --report $(SIGNOFF_BUILD)/cdc-$(DESIGN)-s$$seed.txt > /dev/null || true; \
	done
	$(SEED_RULE) $(SEED_PNR) $(SEED_SETUP) $(SEED_CDC) --report $(SIGNOFF_BUILD)/setup-seeds-$(DESIGN).txt

# The release runs the checks only after every seed has ended, so that
# 'make -j release' reads no routed folder before its run is written. A
# seed that misses a clock does not stop the others, and the release
# passes or fails on the seed rule alone, with every check on one seed.
signoff-release:
	-$(MAKE) pnr-seeds
	-$(MAKE) -k signoff-setup-seeds signoff-hold-seeds
	$(SEED_RULE) $(SEED_PNR) $(SEED_SETUP) $(SEED_HOLD) $(SEED_CDC) --report $(SIGNOFF_BUILD)/release-seeds-$(DESIGN).txt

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

# ---- seed rule self-test ------------------------------------------
# The rule on fabricated reports of four seeds, among them missing,
# cut and self-contradicting ones.
signoff-seeds-test:
	bash flow/signoff/seeds_test.sh $(BUILD)/signoff-seeds-test

TEST_TARGETS += signoff-seeds-test
