# ===================================================================
# rtl_core.mk : core units, integration lint and synthesis
# ===================================================================

CORE_BUILD := $(BUILD)/core
CORE_TB    := tests/unit/core
CORE_UNITS := rtl/core/sbm_ctu_store.v rtl/core/sbm_scheduler.v rtl/core/sbm_collector.v
CORE_PEERS := rtl/link/sbm_parser.v rtl/link/sbm_regfile.v \
              $(wildcard rtl/derive/*.v rtl/cache/*.v rtl/lane/*.v) \
              rtl/mem/store_manager.v rtl/common/sbm_ram_sdp.v rtl/common/sbm_mux4.v
CORE_ALL   := rtl/core/sbm_core.v rtl/core/sbm_costing.v $(CORE_UNITS) $(CORE_PEERS)

TEST_TARGETS += core-test
LINT_TARGETS += core-lint

.PHONY: core-test core-lint core-plant core-synth core-ooc

# ---- unit testbenches ---------------------------------------------
# core_tb NAME, FILES: compile with Icarus, run, require the PASS line
define core_tb
	mkdir -p $(CORE_BUILD)/tb
	iverilog -g2005 -Wall -Irtl/common -o $(CORE_BUILD)/tb/$(1).vvp $(CORE_TB)/tb_$(1).v $(2)
	vvp -n $(CORE_BUILD)/tb/$(1).vvp > $(CORE_BUILD)/tb/$(1).log
	grep -E '^(PASS|FAIL) ' $(CORE_BUILD)/tb/$(1).log || true
	grep -q '^PASS tb_$(1)' $(CORE_BUILD)/tb/$(1).log
endef

# core_vtb NAME, TOP, FILES[, LANES]: build a Verilator testbench and run it
define core_vtb
	mkdir -p $(CORE_BUILD)/$(1)$(4)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Irtl/common -GLANES=$(or $(4),7) \
	  --top-module $(2) -Mdir $(CORE_BUILD)/$(1)$(4) -o tb_$(1) \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/$(CORE_TB) -DTB_LANES=$(or $(4),7)" \
	  $(3) $(CORE_TB)/tb_$(1).cpp > $(CORE_BUILD)/$(1)$(4)/build.log
	$(CORE_BUILD)/$(1)$(4)/tb_$(1) > $(CORE_BUILD)/$(1)$(4)/run.log || { tail -24 $(CORE_BUILD)/$(1)$(4)/run.log; exit 1; }
	tail -8 $(CORE_BUILD)/$(1)$(4)/run.log
	grep -q '^PASS tb_$(1)' $(CORE_BUILD)/$(1)$(4)/run.log
	! grep -m4 -E $(RTL_CHECK_LINE) $(CORE_BUILD)/$(1)$(4)/run.log
endef

core-test: core-store-test core-scheduler-test core-collector-test core-efficiency-test core-efficiency-uni-test

.PHONY: core-store-test
core-store-test:
	$(call core_tb,ctu_store,rtl/core/sbm_ctu_store.v)

.PHONY: core-scheduler-test
core-scheduler-test:
	$(call core_vtb,scheduler,sbm_scheduler,rtl/core/sbm_scheduler.v)

.PHONY: core-collector-test
core-collector-test:
	$(call core_vtb,collector,sbm_collector,rtl/core/sbm_collector.v)

# The efficiency bench runs the real costing block, caches and lanes.
CORE_COSTING := rtl/core/sbm_costing.v $(CORE_UNITS) $(wildcard rtl/cache/*.v rtl/lane/*.v)

.PHONY: core-efficiency-test core-efficiency8-test
core-efficiency-test: core-efficiency8-test
	$(call core_vtb,efficiency,sbm_costing,$(CORE_COSTING))

core-efficiency8-test:
	$(call core_vtb,efficiency,sbm_costing,$(CORE_COSTING),8)

# The uni-predicted worst case must reach the lane efficiency target as
# the bi-predicted one does. A miss listed for it fails the target, so
# that the list is kept true.
.PHONY: core-efficiency-uni-test
core-efficiency-uni-test: core-efficiency-test
	! grep -q '^efficiency_uni ' $(CORE_TB)/known_misses.txt
	$(CORE_BUILD)/efficiency/tb_efficiency +dir=1 > $(CORE_BUILD)/efficiency/uni.log || \
	  { grep -E '^(lane efficiency|ERROR|FAIL)' $(CORE_BUILD)/efficiency/uni.log; exit 1; }
	grep -E '^(lane efficiency|PASS)' $(CORE_BUILD)/efficiency/uni.log
	grep -q '^PASS tb_efficiency' $(CORE_BUILD)/efficiency/uni.log

# ---- lint ---------------------------------------------------------
core-lint:
	mkdir -p $(CORE_BUILD)/lint
	for lanes in 6 7 8; do \
	  for unit in $(basename $(notdir $(CORE_UNITS))); do \
	    verilator --lint-only -Wall -Irtl/common -GLANES=$$lanes --top-module $$unit $(CORE_UNITS) || exit 1; \
	  done; \
	  sh $(CORE_TB)/lint_core.sh $(CORE_BUILD)/lint/core_$$lanes.log $$lanes $(CORE_ALL) || exit 1; \
	done

# ---- synthesis ----------------------------------------------------
# Results are kept under a key made from the sources and the lane count.
CORE_SYNTH_FILES := rtl/common/sbm_defs.vh $(CORE_ALL)

core-synth:
	key=$$(cat $(CORE_SYNTH_FILES) mk/rtl_core.mk | sha256sum | cut -c1-16)-$(LANES); \
	dir=$(CORE_BUILD)/synth/$$key; \
	if [ ! -f $$dir/report.txt ]; then \
	  mkdir -p $$dir; \
	  yosys -q -l $$dir/yosys.log \
	    -p "read_verilog -Irtl/common $(CORE_ALL)" \
	    -p "chparam -set LANES $(LANES) -set GRADE $(GRADE) sbm_core" \
	    -p "synth_ecp5 -top sbm_core -noflatten" \
	    -p "tee -q -o $$dir/stat.json stat -json" > /dev/null || exit 1; \
	  python3 $(CORE_TB)/synth_report.py $$dir/stat.json $$dir/report.txt || exit 1; \
	else \
	  cat $$dir/report.txt; \
	fi

# ---- out-of-context timing ----------------------------------------
# Each unit is placed and routed alone with the static placer against
# 140 MHz, a third above the core clock. A unit passes when the committed
# seed and one other reach it. A run without a timing line fails.
CORE_OOC_FREQ  := 140
CORE_OOC_SEEDS := 1 2 3
CORE_OOC_RTL   := rtl/common/sbm_skid.v $(CORE_UNITS)
CORE_OOC_NAMES := $(basename $(notdir $(CORE_UNITS)))

core-ooc:
	mkdir -p $(CORE_BUILD)/ooc
	for unit in $(CORE_OOC_NAMES); do \
	  yosys -q -l $(CORE_BUILD)/ooc/$$unit.yosys.log \
	    -p "read_verilog -Irtl/common $(CORE_OOC_RTL)" \
	    -p "chparam -set LANES $(LANES) $$unit" \
	    -p "synth_ecp5 -top $$unit -json $(CORE_BUILD)/ooc/$$unit.json" > /dev/null & \
	done; wait
	for unit in $(CORE_OOC_NAMES); do \
	  test -f $(CORE_BUILD)/ooc/$$unit.json || { echo "$$unit: no netlist"; exit 1; }; \
	  for seed in $(CORE_OOC_SEEDS); do \
	    echo "$(CORE_BUILD)/ooc/$$unit.json $$seed static $(CORE_BUILD)/ooc/$$unit-$$seed"; \
	  done; \
	done | xargs -P 3 -L 1 sh -c 'flow/ooc/ooc_pnr.sh "$$0" "$$1" "$$2" "$$3" > "$$3.out" 2>&1; true'
	status=0; \
	for unit in $(CORE_OOC_NAMES); do \
	  met=0; first=0; \
	  for seed in $(CORE_OOC_SEEDS); do \
	    line=$$(grep -E "Max frequency for clock" $(CORE_BUILD)/ooc/$$unit-$$seed/pnr.log 2>/dev/null | tail -1); \
	    mhz=$$(echo "$$line" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	    [ -n "$$mhz" ] || mhz=0; \
	    if awk -v f="$$mhz" 'BEGIN { exit !(f >= $(CORE_OOC_FREQ)) }'; then \
	      verdict=PASS; met=$$((met + 1)); [ $$seed = $(SEED) ] && first=1; \
	    else verdict=FAIL; fi; \
	    printf "%-14s seed %s  %7s MHz  %s\n" $$unit $$seed $$mhz $$verdict; \
	  done; \
	  if [ $$first -eq 0 ] || [ $$met -lt 2 ]; then \
	    echo "$$unit: $(CORE_OOC_FREQ) MHz not met on seed $(SEED) and one other"; status=1; \
	  fi; \
	done; exit $$status

# ---- planted faults -----------------------------------------------
core-plant:
	BUILD=$(CORE_BUILD) sh $(CORE_TB)/plant.sh
