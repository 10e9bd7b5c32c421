# ===================================================================
# rtl_mem.mk : SDRAM channels and store manager checks
# ===================================================================

MEM_BUILD  := $(BUILD)/mem
MEM_COMMON := rtl/common/sbm_sync.v rtl/common/sbm_reset_sync.v \
              rtl/common/sbm_ram_sdp.v rtl/common/sbm_async_fifo.v \
              rtl/common/sbm_bus_sync.v rtl/common/sbm_reset_local.v
MEM_RTL    := rtl/mem/sdram_channel.v rtl/mem/sdram_calibrate.v rtl/mem/sdram_pin_ff.v $(MEM_COMMON)
MEM_STORE  := rtl/mem/store_manager.v
MEM_SIM    := tests/unit/mem/io_cells.v tests/sim/ecp5_io_prims.v tests/sim/sdram_model.v

TEST_TARGETS += mem-test
LINT_TARGETS += mem-lint

.PHONY: mem-test mem-lint mem-channel-test mem-store-test mem-plant

# ---- unit testbenches ---------------------------------------------
mem-test: mem-channel-test mem-store-test

mem-channel-test:
	sh tests/unit/mem/run_check.sh channel $(MEM_BUILD)/channel

mem-store-test:
	sh tests/unit/mem/run_check.sh store $(MEM_BUILD)/store

# ---- read-capture calibration in the channel ----------------------
TEST_TARGETS += mem-cal-test

.PHONY: mem-cal-test
mem-cal-test:
	sh tests/unit/mem/run_check.sh cal $(MEM_BUILD)/cal

# ---- lint ---------------------------------------------------------
mem-lint:
	verilator --lint-only -Wall -Irtl/common --top-module sdram_channel \
	  tests/unit/mem/lint.vlt $(MEM_RTL) tests/unit/mem/io_cells.v tests/sim/ecp5_io_prims.v
	verilator --lint-only -Wall -Irtl/common --top-module store_manager $(MEM_STORE) $(MEM_COMMON)
	verilator --lint-only -Wall --top-module sbm_reset_sync rtl/common/sbm_reset_sync.v

# ---- planted faults -----------------------------------------------
mem-plant:
	BUILD=$(MEM_BUILD) sh tests/unit/mem/plant.sh

# ---- out-of-context timing ----------------------------------------
# The channel is placed alone at 166 MHz, a third above 125 MHz, and the
# store manager at 140 MHz, a third above the 105 MHz core clock.
# nextpnr exits with an error when a clock misses its target. The
# channel keeps its reset copies apart, as the whole-design flow does. Pin
# registers stay in the fabric here (SDRAM_FABRIC_IO), because nextpnr
# packs I/O registers only next to placed pins.
MEM_OOC_FREQ       ?= 166
MEM_STORE_OOC_FREQ ?= 140
MEM_OOC_SEED       ?= 1

.PHONY: mem-timing
mem-timing:
	mkdir -p $(MEM_BUILD)/ooc
	yosys -q -l $(MEM_BUILD)/ooc/synth.log \
	  -p "read_verilog -DSYNTHESIS -DSDRAM_FABRIC_IO -Irtl/common $(MEM_RTL)" \
	  -p "hierarchy -top sdram_channel; proc; setattr -set keep 1 {sbm_reset_local/t:\$$adff}" \
	  -p "synth_ecp5 -top sdram_channel -json $(MEM_BUILD)/ooc/channel.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $(MEM_BUILD)/ooc/channel.json --freq $(MEM_OOC_FREQ) --seed $(MEM_OOC_SEED) \
	  --placer static --log $(MEM_BUILD)/ooc/pnr_seed$(MEM_OOC_SEED).log
	grep -E "Max frequency|Max delay" $(MEM_BUILD)/ooc/pnr_seed$(MEM_OOC_SEED).log | tail -6

# ---- store manager, out of context --------------------------------
# Mapped with -nowidelut, as the whole design is, so the logic depth
# here is the one that the whole design sees.
.PHONY: mem-store-timing
mem-store-timing:
	mkdir -p $(MEM_BUILD)/ooc
	yosys -q -l $(MEM_BUILD)/ooc/store_synth.log \
	  -p "read_verilog -DSYNTHESIS -Irtl/common $(MEM_STORE)" \
	  -p "synth_ecp5 -top store_manager -nowidelut -json $(MEM_BUILD)/ooc/store.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $(MEM_BUILD)/ooc/store.json --freq $(MEM_STORE_OOC_FREQ) --seed $(MEM_OOC_SEED) \
	  --placer static --log $(MEM_BUILD)/ooc/store_pnr_seed$(MEM_OOC_SEED).log
	grep -E "Max frequency" $(MEM_BUILD)/ooc/store_pnr_seed$(MEM_OOC_SEED).log | tail -1

# ---- channel A on its pins ----------------------------------------
# Places one channel with the pin registers in the I/O cells, using the
# channel A lines of the project constraints. The clocks enter on spare
# 3.3 V pins here, so only the packing and the sdram clock are of use.
.PHONY: mem-pins
mem-pins:
	mkdir -p $(MEM_BUILD)/pins
	grep -E '"sdram_a_' constr/sbm.lpf > $(MEM_BUILD)/pins/channel_a.lpf
	printf '%s\n' 'FREQUENCY PORT "clk_sdram" 125 MHZ;' 'FREQUENCY PORT "clk_capture" 125 MHZ;' \
	  'FREQUENCY PORT "clk_core" 105 MHZ;' \
	  'LOCATE COMP "clk_sdram" SITE "A12";' 'LOCATE COMP "rst_in" SITE "A13";' \
	  'LOCATE COMP "clk_capture" SITE "AA22";' 'LOCATE COMP "clk_core" SITE "AA23";' \
	  'LOCATE COMP "observe" SITE "AB24";' \
	  'IOBUF PORT "clk_sdram" IO_TYPE=LVCMOS33;' 'IOBUF PORT "rst_in" IO_TYPE=LVCMOS33;' \
	  'IOBUF PORT "clk_capture" IO_TYPE=LVCMOS33;' 'IOBUF PORT "clk_core" IO_TYPE=LVCMOS33;' \
	  'IOBUF PORT "observe" IO_TYPE=LVCMOS33;' >> $(MEM_BUILD)/pins/channel_a.lpf
	yosys -q -l $(MEM_BUILD)/pins/synth.log \
	  -p "read_verilog -DSYNTHESIS -Irtl/common $(MEM_RTL) tests/unit/mem/channel_pin_top.v" \
	  -p "synth_ecp5 -top channel_pin_top -json $(MEM_BUILD)/pins/channel.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(MEM_BUILD)/pins/channel.json \
	  --lpf $(MEM_BUILD)/pins/channel_a.lpf --seed $(MEM_OOC_SEED) \
	  --log $(MEM_BUILD)/pins/pnr.log
	grep -E "Max frequency|IOLOGIC|ODDRX1F|Total" $(MEM_BUILD)/pins/pnr.log | tail -8

# ---- both channels at the top level -------------------------------
# Packs the top level with the stand-in core of the link checks and the
# project constraints, so both channels' pin registers must reach their
# I/O cells as in the whole design, in about a minute.
MEM_TOP_RTL := rtl/top/sbm_top.v rtl/top/clocks.v $(sort $(wildcard rtl/link/*.v)) \
               $(MEM_RTL) rtl/common/sbm_pulse_sync.v rtl/common/sbm_skid.v \
               tests/unit/link/stub_core.v

.PHONY: mem-top-pack
mem-top-pack:
	mkdir -p $(MEM_BUILD)/top_pack
	yosys -q -l $(MEM_BUILD)/top_pack/synth.log \
	  -p "read_verilog -Irtl/common -Irtl/link $(MEM_TOP_RTL)" \
	  -p "synth_ecp5 -top sbm_top -json $(MEM_BUILD)/top_pack/top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(MEM_BUILD)/top_pack/top.json \
	  --lpf constr/sbm.lpf --pack-only --log $(MEM_BUILD)/top_pack/pack.log -q
	test "$$(grep -c 'IOLOGIC component sdram_' $(MEM_BUILD)/top_pack/pack.log)" -eq 112

# ---- sign-off scripts on the DQ cells -----------------------------
# Routes the top level with the stand-in core, with the SDRAM pin
# registers and DELAYFs in their I/O cells and the clocks from the PLLs,
# and runs the setup, hold and crossing checks of the routed design on
# it. The stand-in core is not a design, but every SDRAM path is the
# real one. The hold report must list the three registers of each of
# the 64 DQ cells on its capture clock.
MEM_SIGNOFF := $(MEM_BUILD)/signoff

.PHONY: mem-signoff-trial
mem-signoff-trial:
	mkdir -p $(MEM_SIGNOFF)
	yosys -q -l $(MEM_SIGNOFF)/synth.log \
	  -p "read_verilog -Irtl/common -Irtl/link $(MEM_TOP_RTL)" \
	  -p "synth_ecp5 -top sbm_top -nowidelut -json $(MEM_SIGNOFF)/top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --placer static \
	  --json $(MEM_SIGNOFF)/top.json --lpf constr/sbm.lpf \
	  --sdf $(MEM_SIGNOFF)/routed.sdf --write $(MEM_SIGNOFF)/routed.json \
	  --log $(MEM_SIGNOFF)/pnr.log -q
	python3 flow/signoff/setup.py --json $(MEM_SIGNOFF)/routed.json --sdf $(MEM_SIGNOFF)/routed.sdf \
	  --lpf constr/sbm.lpf --report $(MEM_SIGNOFF)/setup.txt
	python3 flow/signoff/hold.py --json $(MEM_SIGNOFF)/routed.json --sdf $(MEM_SIGNOFF)/routed.sdf \
	  --lpf constr/sbm.lpf --show 'sdram_[ab]\.dq_' --report $(MEM_SIGNOFF)/hold.txt
	python3 flow/signoff/cdc.py --json $(MEM_SIGNOFF)/routed.json --sdf $(MEM_SIGNOFF)/routed.sdf \
	  --lpf constr/sbm.lpf --rules flow/signoff/sbm.cdc --report $(MEM_SIGNOFF)/cdc.txt
	test "$$(grep -c 'endpoint clk_sdram_cap_[ab]: sdram_[ab]\.dq_pad' $(MEM_SIGNOFF)/hold.txt)" -eq 192
