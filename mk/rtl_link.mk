# ===================================================================
# rtl_link.mk : host link, clocks and top-level checks
# ===================================================================

LINK_BUILD  := $(BUILD)/link
LINK_COMMON := rtl/common/sbm_sync.v rtl/common/sbm_reset_sync.v \
               rtl/common/sbm_pulse_sync.v rtl/common/sbm_ram_sdp.v \
               rtl/common/sbm_async_fifo.v rtl/common/sbm_skid.v rtl/common/sbm_bus_sync.v

TEST_TARGETS += link-test
LINT_TARGETS += link-lint

.PHONY: link-test link-lint link-plant

# ---- unit testbenches ---------------------------------------------
LINK_CHECKS := fifo sync rx tx parser clocks top model lpf delayf train

link-test:
	for check in $(LINK_CHECKS); do \
	  sh tests/unit/link/run_check.sh $$check $(LINK_BUILD)/$$check || exit 1; \
	done

# ---- lint ---------------------------------------------------------
LINK_MEM  := $(filter-out rtl/mem/store_manager.v,$(wildcard rtl/mem/*.v))
LINK_RTL  := rtl/link/sbm_link_rx.v rtl/link/sbm_link_tx.v rtl/link/sbm_rx_phy.v rtl/link/sbm_rx_train.v \
             rtl/link/sbm_rx_align.v rtl/link/sbm_rx_deframe.v rtl/link/sbm_tx_frame.v \
             rtl/link/sbm_tx_phy.v rtl/link/sbm_link_crc.v rtl/link/sbm_parser.v \
             rtl/link/sbm_regfile.v
LINK_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/common -Irtl/link \
             tests/unit/link/lint.vlt tests/sim/ecp5_io_prims.v

# The top level is linted with the stand-in core in all three link builds and
# once with the real core, whose own files are linted in rtl_core.mk. The
# word-link build bypasses the gearing, so its pins and edge clocks are
# left unused there by design. Testbenches are linted with the waivers of
# lint_tb.vlt for behavioural coding.
link-lint:
	$(LINK_LINT) --top-module sbm_top rtl/top/sbm_top.v rtl/top/clocks.v $(LINK_RTL) \
	  $(LINK_COMMON) $(LINK_MEM) tests/unit/mem/io_cells.v tests/unit/link/stub_core.v
	$(LINK_LINT) -DSBM_RX_FWD_PLL --top-module sbm_top rtl/top/sbm_top.v rtl/top/clocks.v $(LINK_RTL) \
	  $(LINK_COMMON) $(LINK_MEM) tests/unit/mem/io_cells.v tests/unit/link/stub_core.v
	$(LINK_LINT) -DSBM_WORD_LINK -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module sbm_top rtl/top/sbm_top.v rtl/top/clocks.v $(LINK_RTL) \
	  $(LINK_COMMON) $(LINK_MEM) tests/unit/mem/io_cells.v tests/unit/link/stub_core.v
	$(LINK_LINT) tests/unit/link/lint_core.vlt --top-module sbm_top rtl/top/sbm_top.v rtl/top/clocks.v \
	  $(filter-out $(CORE_ALL),$(LINK_RTL) $(LINK_COMMON)) \
	  $(LINK_MEM) tests/unit/mem/io_cells.v $(CORE_ALL)
	$(LINK_LINT) --top-module sbm_parser rtl/link/sbm_parser.v
	$(LINK_LINT) --top-module sbm_regfile rtl/link/sbm_regfile.v
	$(LINK_LINT) --top-module sbm_async_fifo $(LINK_COMMON)
	$(LINK_LINT) -GPACKET=1 --top-module sbm_async_fifo $(LINK_COMMON)
	$(LINK_LINT) --top-module sbm_pulse_sync $(LINK_COMMON)
	$(LINK_LINT) --top-module sbm_bus_sync rtl/common/sbm_bus_sync.v rtl/common/sbm_sync.v
	for tb in tb_async_fifo tb_sync tb_pulse_reset tb_parser tb_link_tx tb_clocks; do \
	  $(LINK_LINT) tests/unit/link/lint_tb.vlt --top-module $$tb tests/unit/link/$$tb.v \
	    $(LINK_RTL) $(LINK_COMMON) rtl/top/clocks.v || exit 1; \
	done
	$(LINK_LINT) -DSBM_RX_FWD_PLL tests/unit/link/lint_tb.vlt --top-module tb_link_rx tests/unit/link/tb_link_rx.v \
	  $(LINK_RTL) $(LINK_COMMON) rtl/top/clocks.v

# ---- out-of-context timing ----------------------------------------
# The parser and the register file are each placed and routed alone at
# 140 MHz, a third above the 105 MHz core clock, on the committed seed
# and one other. Every run must report its routed clock at or above the
# target, and a run that stops before routing ends fails.
LINK_OOC_FREQ  ?= 140
LINK_OOC_SEEDS ?= 1 2
LINK_OOC_UNITS := sbm_parser sbm_regfile

.PHONY: link-ooc
link-ooc:
	mkdir -p $(LINK_BUILD)/ooc
	yosys -q -l $(LINK_BUILD)/ooc/sbm_parser.yosys.log \
	  -p "read_verilog -Irtl/common rtl/link/sbm_parser.v" \
	  -p "synth_ecp5 -top sbm_parser -json $(LINK_BUILD)/ooc/sbm_parser.json" > /dev/null
	yosys -q -l $(LINK_BUILD)/ooc/sbm_regfile.yosys.log \
	  -p "read_verilog rtl/link/sbm_regfile.v" \
	  -p "synth_ecp5 -top sbm_regfile -json $(LINK_BUILD)/ooc/sbm_regfile.json" > /dev/null
	for unit in $(LINK_OOC_UNITS); do \
	  for seed in $(LINK_OOC_SEEDS); do \
	    rm -f $(LINK_BUILD)/ooc/$$unit.$$seed.log; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	      --threads 1 --seed $$seed --freq $(LINK_OOC_FREQ) --json $(LINK_BUILD)/ooc/$$unit.json \
	      --log $(LINK_BUILD)/ooc/$$unit.$$seed.log > /dev/null 2>&1 & \
	  done; \
	  wait; \
	done
	@fail=0; \
	for unit in $(LINK_OOC_UNITS); do \
	  for seed in $(LINK_OOC_SEEDS); do \
	    line=$$(sed -n '/Routing complete/,$$p' $(LINK_BUILD)/ooc/$$unit.$$seed.log | \
	            grep "Max frequency for clock 'clk'" | tail -1); \
	    echo "$$unit seed $$seed: $${line:-no routed timing line}"; \
	    case "$$line" in *"PASS at"*) ;; *) fail=1 ;; esac; \
	  done; \
	done; \
	[ $$fail = 0 ] || { echo "FAIL out-of-context timing at $(LINK_OOC_FREQ) MHz"; exit 1; }

# The receiver trainer runs on the 80 MHz rx clock and is placed alone at
# 107 MHz, a third above it, on the committed seed.
TRAIN_OOC_FREQ ?= 107

.PHONY: link-train-ooc
link-train-ooc:
	mkdir -p $(LINK_BUILD)/ooc
	yosys -q -l $(LINK_BUILD)/ooc/sbm_rx_train.yosys.log \
	  -p "read_verilog rtl/link/sbm_rx_train.v" \
	  -p "synth_ecp5 -top sbm_rx_train -json $(LINK_BUILD)/ooc/sbm_rx_train.json" > /dev/null
	rm -f $(LINK_BUILD)/ooc/sbm_rx_train.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --threads 1 --seed $(SEED) --freq $(TRAIN_OOC_FREQ) --json $(LINK_BUILD)/ooc/sbm_rx_train.json \
	  --log $(LINK_BUILD)/ooc/sbm_rx_train.log > /dev/null 2>&1 || true
	@grep -E "Info: +(LUT4|TRELLIS_FF):" $(LINK_BUILD)/ooc/sbm_rx_train.log | head -2
	@line=$$(sed -n '/Routing complete/,$$p' $(LINK_BUILD)/ooc/sbm_rx_train.log | \
	         grep "Max frequency for clock 'clk'" | tail -1); \
	echo "sbm_rx_train seed $(SEED): $${line:-no routed timing line}"; \
	case "$$line" in *"PASS at"*) ;; *) echo "FAIL out-of-context timing at $(TRAIN_OOC_FREQ) MHz"; exit 1 ;; esac

# ---- planted faults -----------------------------------------------
link-plant:
	BUILD=$(LINK_BUILD) sh tests/unit/link/plant.sh

# Each trainer fault must fail the check of tb_rx_train that it names.
.PHONY: link-train-plant
link-train-plant:
	BUILD=$(LINK_BUILD) sh tests/unit/link/plant_train.sh

# ---- pin-plan place and route -------------------------------------
# Places the top level with a stand-in core (tests/unit/link/stub_core.v)
# so that the pins, banks, gearing cells and link clocks are checked by
# nextpnr before the core lands. SDRAM pin registers stay in the fabric
# here, see the known issues in doc/pins.rst.
LINK_TOP_RTL := rtl/top/sbm_top.v rtl/top/clocks.v $(LINK_RTL) $(LINK_COMMON) \
                rtl/common/sbm_reset_local.v $(filter-out rtl/mem/store_manager.v,$(wildcard rtl/mem/*.v)) \
                tests/unit/link/stub_core.v

.PHONY: link-pnr
link-pnr:
	mkdir -p $(LINK_BUILD)/pnr
	yosys -q -l $(LINK_BUILD)/pnr/synth.log -p "read_verilog -DSDRAM_FABRIC_IO -Irtl/common -Irtl/link \
	  $(LINK_TOP_RTL); synth_ecp5 -top sbm_top -json $(LINK_BUILD)/pnr/top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed $(SEED) --json $(LINK_BUILD)/pnr/top.json \
	  --lpf constr/sbm.lpf --textcfg $(LINK_BUILD)/pnr/top.config -l $(LINK_BUILD)/pnr/pnr.log
	grep "Max frequency" $(LINK_BUILD)/pnr/pnr.log | tail -5
