# ===================================================================
# rtl_window.mk : window cache and lane checks
# ===================================================================

WINDOW_BUILD     := $(BUILD)/rtl_window
WINDOW_CACHE_RTL := rtl/cache/sbm_window_bank.v rtl/cache/sbm_window_addr.v \
                    rtl/cache/sbm_window_mux6.v rtl/cache/sbm_window_rot6.v rtl/cache/sbm_window_rotate.v \
                    rtl/cache/sbm_window_fill.v rtl/cache/sbm_window_cache.v rtl/common/sbm_mux4.v
WINDOW_LANE_RTL  := rtl/lane/sbm_lane.v rtl/common/sbm_mux4.v
WINDOW_VFLAGS    := -O2 -Wno-fatal -Wno-WIDTH -Irtl/common
WINDOW_LANES     := 0 3 7
WINDOW_SEEDS     := 1 2 3

# Builds are keyed on the content of their sources.
WINDOW_LANE_KEY  := $(shell cat $(WINDOW_LANE_RTL) tests/unit/lane/tb_lane.cpp 2>/dev/null | sha1sum | cut -c1-12)
WINDOW_CACHE_KEY := $(shell cat $(WINDOW_CACHE_RTL) tests/unit/cache/tb_window_cache.cpp 2>/dev/null | sha1sum | cut -c1-12)
WINDOW_CACHE_LANES := 6 7 8

TEST_TARGETS += window-test window-equiv
LINT_TARGETS += window-lint

.PHONY: window-test window-lint window-lane-test window-lane-efficiency window-cache-test \
        window-plant window-ooc window-equiv

window-test: window-lane-test window-cache-test

# ---- lane ---------------------------------------------------------
window-lane-test:
	@mkdir -p $(WINDOW_BUILD)
	@for lane in $(WINDOW_LANES); do \
	  dir=$(WINDOW_BUILD)/lane-$(WINDOW_LANE_KEY)-$$lane; \
	  test -x $$dir/Vsbm_lane || verilator --cc --exe --build -j 4 $(WINDOW_VFLAGS) \
	    -GLANE=$$lane -CFLAGS "-O2 -DLANE_INDEX=$$lane" --top-module sbm_lane \
	    $(WINDOW_LANE_RTL) tests/unit/lane/tb_lane.cpp -Mdir $$dir > $$dir.log 2>&1 || \
	    { tail -20 $$dir.log; exit 1; }; \
	  for seed in $(WINDOW_SEEDS); do \
	    $$dir/Vsbm_lane --seed=$$seed | tail -1 | tee $$dir/seed$$seed.log; \
	    grep -q '^PASS tb_lane' $$dir/seed$$seed.log || exit 1; \
	  done; \
	done

# ---- window cache -------------------------------------------------
window-cache-test:
	@mkdir -p $(WINDOW_BUILD)
	@for lanes in $(WINDOW_CACHE_LANES); do \
	  dir=$(WINDOW_BUILD)/cache-$(WINDOW_CACHE_KEY)-$$lanes; \
	  test -x $$dir/Vsbm_window_cache || verilator --cc --exe --build -j 4 $(WINDOW_VFLAGS) \
	    -GLANES=$$lanes -CFLAGS "-O2 -DLANE_COUNT=$$lanes" --top-module sbm_window_cache \
	    $(WINDOW_CACHE_RTL) tests/unit/cache/tb_window_cache.cpp -Mdir $$dir > $$dir.log 2>&1 || \
	    { tail -20 $$dir.log; exit 1; }; \
	  for seed in $(WINDOW_SEEDS); do \
	    $$dir/Vsbm_window_cache --seed=$$seed > $$dir/seed$$seed.log; \
	    grep '^fill clocks' $$dir/seed$$seed.log; \
	    tail -1 $$dir/seed$$seed.log; \
	    grep -q '^PASS tb_window_cache' $$dir/seed$$seed.log || exit 1; \
	    ! grep -m4 -E $(RTL_CHECK_LINE) $$dir/seed$$seed.log || exit 1; \
	  done; \
	done
	@dir=$(WINDOW_BUILD)/cache-$(WINDOW_CACHE_KEY)-7-nolookahead; \
	test -x $$dir/Vsbm_window_cache || verilator --cc --exe --build -j 4 $(WINDOW_VFLAGS) \
	  -GLANES=7 -GLOOKAHEAD=0 -CFLAGS "-O2 -DLANE_COUNT=7" --top-module sbm_window_cache \
	  $(WINDOW_CACHE_RTL) tests/unit/cache/tb_window_cache.cpp -Mdir $$dir > $$dir.log 2>&1 || \
	  { tail -20 $$dir.log; exit 1; }; \
	$$dir/Vsbm_window_cache --seed=1 > $$dir/seed1.log; \
	sed -n 's/^fill clocks/without look-ahead: fill clocks/p' $$dir/seed1.log; \
	grep -q '^ERROR: a row change fills' $$dir/seed1.log && \
	grep -q '^ERROR: the picture change fills' $$dir/seed1.log && \
	grep -q '^FAIL tb_window_cache' $$dir/seed1.log || \
	  { echo "window-cache-test: the fill-time check passed without the look-ahead"; exit 1; }

# ---- lane, continued ----------------------------------------------
# Busy clocks against total clocks on back-to-back tasks.
window-lane-efficiency:
	@mkdir -p $(WINDOW_BUILD)
	@dir=$(WINDOW_BUILD)/lane-$(WINDOW_LANE_KEY)-3; \
	test -x $$dir/Vsbm_lane || verilator --cc --exe --build -j 4 $(WINDOW_VFLAGS) \
	  -GLANE=3 -CFLAGS "-O2 -DLANE_INDEX=3" --top-module sbm_lane \
	  $(WINDOW_LANE_RTL) tests/unit/lane/tb_lane.cpp -Mdir $$dir > $$dir.log 2>&1 || \
	  { tail -20 $$dir.log; exit 1; }; \
	$$dir/Vsbm_lane --efficiency --tasks=20000 > $$dir/efficiency.log; \
	cat $$dir/efficiency.log; \
	grep -q '^PASS tb_lane' $$dir/efficiency.log && \
	grep -Eq '^lane efficiency: busy [0-9]+ of [0-9]+ clocks' $$dir/efficiency.log

# ---- hand-mapped cells against their models ---------------------
# Each second proof runs on a copy with one LUT4 changed and must fail.
# equiv_cell FILE, MODULE, NAME, LUT
define equiv_cell
	sh tests/unit/cache/equiv_cells.sh $(1) $(2) $(WINDOW_BUILD)/equiv/$(3).log
	sed "s/LUT4 #(.INIT(16'hCACA)) $(4)/LUT4 #(.INIT(16'hACAC)) $(4)/" $(1) > $(WINDOW_BUILD)/equiv/$(3)_planted.v
	! cmp -s $(1) $(WINDOW_BUILD)/equiv/$(3)_planted.v
	! sh tests/unit/cache/equiv_cells.sh $(WINDOW_BUILD)/equiv/$(3)_planted.v $(2) $(WINDOW_BUILD)/equiv/$(3)_planted.log
endef

window-equiv:
	mkdir -p $(WINDOW_BUILD)/equiv
	$(call equiv_cell,rtl/cache/sbm_window_mux6.v,sbm_window_mux6,mux6,lut_b)
	$(call equiv_cell,rtl/cache/sbm_window_rot6.v,sbm_window_rot6,rot6,lut_a)
	$(call equiv_cell,rtl/common/sbm_mux4.v,sbm_mux4,mux4,lut_b)
	@echo "PASS window-equiv: cells equal the models, and a changed LUT4 is caught in each"

# ---- planted faults -----------------------------------------------
window-plant:
	sh tests/unit/cache/plant.sh $(WINDOW_BUILD)/plant-cache
	sh tests/unit/lane/plant.sh $(WINDOW_BUILD)/plant-lane

# ---- out-of-context timing, outside CI ----------------------------
# The cache and one lane are placed alone with the static placer against
# 140 MHz. A unit passes when seed 1 and one other reach it, and a run
# without a timing line fails.
WINDOW_OOC_FREQ  := 140
WINDOW_OOC_SEEDS := 1 2 3
WINDOW_OOC_CACHE := rtl/common/sbm_skid.v $(WINDOW_CACHE_RTL)
WINDOW_OOC_LANE  := rtl/common/sbm_skid.v $(WINDOW_LANE_RTL)

window-ooc:
	mkdir -p $(WINDOW_BUILD)/ooc
	yosys -q -l $(WINDOW_BUILD)/ooc/cache.yosys.log -p "read_verilog -Irtl/common $(WINDOW_OOC_CACHE)" \
	  -p "chparam -set LANES 7 -set LIST 0 sbm_window_cache" \
	  -p "synth_ecp5 -top sbm_window_cache -json $(WINDOW_BUILD)/ooc/cache.json" > /dev/null & \
	yosys -q -l $(WINDOW_BUILD)/ooc/lane.yosys.log -p "read_verilog -Irtl/common $(WINDOW_OOC_LANE)" \
	  -p "chparam -set LANE 3 sbm_lane" \
	  -p "synth_ecp5 -top sbm_lane -json $(WINDOW_BUILD)/ooc/lane.json" > /dev/null & \
	wait
	for unit in cache lane; do \
	  test -f $(WINDOW_BUILD)/ooc/$$unit.json || { echo "$$unit: no netlist"; exit 1; }; \
	  for seed in $(WINDOW_OOC_SEEDS); do \
	    echo "$(WINDOW_BUILD)/ooc/$$unit.json $$seed static $(WINDOW_BUILD)/ooc/$$unit-$$seed"; \
	  done; \
	done | xargs -P 3 -L 1 sh -c 'flow/ooc/ooc_pnr.sh "$$0" "$$1" "$$2" "$$3" > "$$3.out" 2>&1; true'
	status=0; \
	for unit in cache lane; do \
	  met=0; first=0; \
	  for seed in $(WINDOW_OOC_SEEDS); do \
	    line=$$(grep -E "Max frequency for clock" $(WINDOW_BUILD)/ooc/$$unit-$$seed/pnr.log 2>/dev/null | tail -1); \
	    mhz=$$(echo "$$line" | sed -n 's/.*: \([0-9.]*\) MHz.*/\1/p'); \
	    [ -n "$$mhz" ] || mhz=0; \
	    if awk -v f="$$mhz" 'BEGIN { exit !(f >= $(WINDOW_OOC_FREQ)) }'; then \
	      verdict=PASS; met=$$((met + 1)); [ $$seed = 1 ] && first=1; \
	    else verdict=FAIL; fi; \
	    printf "%-6s seed %s  %7s MHz  %s\n" $$unit $$seed $$mhz $$verdict; \
	  done; \
	  if [ $$first -eq 0 ] || [ $$met -lt 2 ]; then \
	    echo "$$unit: $(WINDOW_OOC_FREQ) MHz not met on seed 1 and one other"; status=1; \
	  fi; \
	done; exit $$status

# ---- lint ---------------------------------------------------------
window-lint:
	verilator --lint-only -Wall -Wno-WIDTH -Wno-BLKSEQ -Irtl/common --top-module sbm_lane rtl/lane/lint.vlt $(WINDOW_LANE_RTL)
	verilator --lint-only -Wall -Wno-WIDTH -Wno-BLKSEQ -Irtl/common --top-module sbm_window_cache rtl/cache/lint.vlt $(WINDOW_CACHE_RTL)
