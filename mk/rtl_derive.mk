# ===================================================================
# rtl_derive.mk : derivation engines, collocated loader and checks
# ===================================================================

DERIVE_BUILD := $(BUILD)/rtl_derive
DERIVE_RTL   := rtl/derive/sbm_derive.v rtl/derive/sbm_derive_engine.v \
                rtl/derive/sbm_col_loader.v rtl/derive/sbm_col_scale.v \
                rtl/derive/sbm_derive_slice.v rtl/common/sbm_ram_sdp.v \
                rtl/common/sbm_reset_local.v
DERIVE_TB    := tests/unit/derive/tb_derive.cpp
DERIVE_SEEDS ?= 1 2 3
DERIVE_CTUS  ?= 150

TEST_TARGETS += derive-test derive-ports
LINT_TARGETS += derive-lint

.PHONY: derive-test derive-lint derive-plant derive-synth derive-pnr derive-ports

# ---- lint ---------------------------------------------------------
derive-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Irtl/common -Irtl/derive \
	  --top-module sbm_derive $(DERIVE_RTL)

# ---- testbench against the model ----------------------------------
# The model library comes from model.mk. Without it the check fails.
$(DERIVE_BUILD)/tb/Vsbm_derive: $(DERIVE_RTL) $(DERIVE_TB) $(SBM_MODEL_LIB) model/motion.h model/derive.h
	@test -n "$(SBM_MODEL_LIB)" || { echo "SBM_MODEL_LIB is not defined"; exit 1; }
	mkdir -p $(DERIVE_BUILD)
	verilator --cc --exe --build -O2 -j 3 -Wno-fatal -Irtl/common -Irtl/derive \
	  --top-module sbm_derive --Mdir $(DERIVE_BUILD)/tb \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath $(SBM_MODEL_INC))" \
	  -LDFLAGS "$(abspath $(SBM_MODEL_LIB))" \
	  $(DERIVE_RTL) $(abspath $(DERIVE_TB)) > $(DERIVE_BUILD)/tb.log 2>&1 || \
	  { tail -30 $(DERIVE_BUILD)/tb.log; exit 1; }

derive-test: $(DERIVE_BUILD)/tb/Vsbm_derive
	@failed=0; \
	for focus in mixed boundary fallback rules pslice colmissing small throughput reset; do \
	  for seed in $(DERIVE_SEEDS); do \
	    $(DERIVE_BUILD)/tb/Vsbm_derive --seed $$seed --ctus $(DERIVE_CTUS) --focus $$focus \
	      > $(DERIVE_BUILD)/$$focus.$$seed.log 2>&1; \
	    status=$$?; \
	    tail -1 $(DERIVE_BUILD)/$$focus.$$seed.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS tb_derive' $(DERIVE_BUILD)/$$focus.$$seed.log; then \
	      failed=1; sed -n '/^FAIL/,$$p' $(DERIVE_BUILD)/$$focus.$$seed.log | head -40; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# ---- port registers -----------------------------------------------
# The block is mapped to the device cells, and every output must come
# from a flip-flop and every input reach one through two LUT levels.
derive-ports: $(DERIVE_BUILD)/ports/block.json
	python3 tests/unit/derive/port_check.py $< --top sbm_derive --levels 2

$(DERIVE_BUILD)/ports/block.json: $(DERIVE_RTL)
	mkdir -p $(DERIVE_BUILD)/ports
	yosys -q -l $(DERIVE_BUILD)/ports/synth.log \
	  -p "read_verilog -Irtl/common -Irtl/derive $(DERIVE_RTL)" \
	  -p "synth_ecp5 -top sbm_derive -json $@"

# ---- out-of-context timing ----------------------------------------
# One engine with its scaling pipelines, placed and routed alone on the
# grade-8 part at the 140 MHz margin target over the 105 MHz core clock.
DERIVE_FREQ ?= 140

derive-synth: $(DERIVE_BUILD)/ooc/engine.json

$(DERIVE_BUILD)/ooc/engine.json: $(DERIVE_RTL)
	mkdir -p $(DERIVE_BUILD)/ooc
	yosys -q -l $(DERIVE_BUILD)/ooc/synth.log \
	  -p "read_verilog -Irtl/common -Irtl/derive rtl/derive/sbm_derive_engine.v rtl/derive/sbm_col_scale.v rtl/derive/sbm_derive_slice.v rtl/common/sbm_ram_sdp.v" \
	  -p "synth_ecp5 -top sbm_derive_engine -json $@" \
	  -p "tee -o $(DERIVE_BUILD)/ooc/utilization.txt stat"

# nextpnr exits non-zero when the clock misses its target. The first
# seed is the committed one and must pass, and one of the others too.
# The seeds run two at a time, because nextpnr uses one core each.
DERIVE_PNR_SEEDS ?= 1 2 3 4
DERIVE_PNR_JOBS  ?= 2

derive-pnr: $(DERIVE_BUILD)/ooc/engine.json
	@printf '%s\n' $(DERIVE_PNR_SEEDS) | xargs -P $(DERIVE_PNR_JOBS) -I SEED sh -c '\
	  rm -f $(DERIVE_BUILD)/ooc/pnr.SEED.log; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --json $< --freq $(DERIVE_FREQ) --seed SEED \
	    --report $(DERIVE_BUILD)/ooc/report.SEED.json \
	    --log $(DERIVE_BUILD)/ooc/pnr.SEED.log > /dev/null 2>&1; true'
	@first=$(firstword $(DERIVE_PNR_SEEDS)); others=0; \
	for seed in $(DERIVE_PNR_SEEDS); do \
	  line=$$(grep -E "Max frequency for clock" $(DERIVE_BUILD)/ooc/pnr.$$seed.log 2>/dev/null | tail -1); \
	  echo "seed $$seed: $${line:-no timing line}"; \
	  case "$$line" in *PASS*) [ $$seed = $$first ] || others=1;; \
	    *) [ $$seed = $$first ] && fail=1;; esac; \
	done; \
	[ -z "$$fail" ] && [ $$others = 1 ] || { echo "FAIL out-of-context timing at $(DERIVE_FREQ) MHz"; exit 1; }

# ---- planted faults -----------------------------------------------
derive-plant: $(SBM_MODEL_LIB)
	@test -n "$(SBM_MODEL_LIB)" || { echo "SBM_MODEL_LIB is not defined"; exit 1; }
	sh tests/unit/derive/plant.sh $(DERIVE_BUILD)/plant $(abspath $(SBM_MODEL_INC)) $(abspath $(SBM_MODEL_LIB))
