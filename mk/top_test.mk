# ===================================================================
# top_test.mk : top-level testbench against the reference model
# ===================================================================

TOP_BUILD     := $(BUILD)/top
TOP_JOBS      ?= 4
TOP_BIT_CASES := ra_basic
TOP_RX_CI     := rx_clock_return@bit,rx_narrow_eye@bit,ra_basic@bit_fwd_pll
TOP_RX_RUNS   := crc_burst@bit,rx_wander@bit,rx_range_end@bit,rx_drift@bit,rx_phase_steps@bit
TOP_RX_RUNS   := $(TOP_RX_RUNS),clock_loss@bit_fwd_pll_late
TOP_RUN       := python3 tests/top/run_cases.py --model $(SBM_MODEL_BIN) --work $(TOP_BUILD) --jobs $(TOP_JOBS)

TEST_TARGETS += top-compare-test top-test
RELEASE_TARGETS += top-icarus top-coverage top-gate top-rate top-rate-bi top-rate-g7 top-rate-g7-bi top-rx

.PHONY: top-compare-test top-test

# ---- the comparison itself, on fabricated traces ------------------
top-compare-test:
	python3 tests/top/test_compare.py ra_basic

# ---- every committed case, word link, and a few at bit level ------
# The trained receiver needs the host clock from the board oscillator,
# so its bit-level runs move the phase and not the frequency. The
# forwarded-clock receiver keeps the drifting run. The rx_ cases run at
# bit level only, and the line settings and checks of every bit-level
# run are kept with the runner (BIT_RUNS).
top-test: $(SBM_MODEL_BIN)
	$(TOP_RUN) --bit-cases $(TOP_BIT_CASES) --runs $(TOP_RX_CI)

# ---- window fill times on grade 7 ---------------------------------
# top-test runs fill_rate on the grade-8 build. Grade 7 has its own
# build (8 lanes, 95 MHz core), and its runs keep a folder of their own.
TEST_TARGETS += top-fill-g7

.PHONY: top-fill-g7
top-fill-g7: $(SBM_MODEL_BIN)
	$(TOP_RUN) --work $(TOP_BUILD)/g7 --only fill_rate $(TOP_RATE_G7) --compare=--sdram-mhz=125

# ---- the rest of the trained receiver's runs, outside CI -----------
.PHONY: top-rx
top-rx: $(SBM_MODEL_BIN)
	$(TOP_RUN) --runs-only --runs $(TOP_RX_RUNS) --timeout 3600

# ---- four-state run of the smallest case --------------------------
TOP_ICARUS_CASE := ra_basic

.PHONY: top-icarus
top-icarus: $(SBM_MODEL_BIN)
	sh tests/top/run_icarus.sh $(SBM_MODEL_BIN) $(TOP_ICARUS_CASE) $(TOP_BUILD)/icarus

# ---- line coverage over every case, outside CI --------------------
# Every case on the word link and TOP_BIT_CASES at bit level. Case
# failures are reported by the runner but do not stop the report, whose
# own verdict is the target's; a bit-level run that left no coverage
# fails the target.
.PHONY: top-coverage
top-coverage: $(SBM_MODEL_BIN)
	-$(TOP_RUN) --variant coverage --bit-cases $(TOP_BIT_CASES)
	@test -s $(TOP_BUILD)/runs/$(TOP_BIT_CASES).coverage_bit/coverage.dat || \
	  { echo "FAIL top-coverage: no bit-level coverage of $(TOP_BIT_CASES)"; exit 1; }
	python3 tests/top/coverage.py --info $(TOP_BUILD)/coverage.info \
	  $$(ls $(TOP_BUILD)/runs/*.coverage*/coverage.dat 2>/dev/null)

# ---- smoke case on the synthesized netlist, outside CI ------------
# The netlist is the whole-design synthesis of flow.mk, written out as
# Verilog and simulated at bit level with the Yosys ECP5 cell library.
TOP_GATE_CASE := ra_basic

.PHONY: top-gate
top-gate: synth $(SBM_MODEL_BIN)
	mkdir -p $(TOP_BUILD)/gate
	# carry-cell outputs disconnected after synthesis become open ports
	yosys -q -p "read_json $(FLOW_BUILD)/synth-$(DESIGN)/netlist.json; write_verilog -noattr $(TOP_BUILD)/gate/netlist.raw.v"
	sed -E "s/\.(COUT|S0|S1)\(1'hx\)/.\1()/" $(TOP_BUILD)/gate/netlist.raw.v > $(TOP_BUILD)/gate/netlist.v
	$(TOP_RUN) --variant gate --netlist $(TOP_BUILD)/gate/netlist.v --only $(TOP_GATE_CASE) --plusarg +train_cap=4000 \
	  --plusarg +drift_ppm=0 \
	  --timeout 14400

# ---- full-length worst-case loads, outside CI ---------------------
# The 1080p cases come from the model's make target, uni-predicted
# (worst_case) and bi-predicted (worst_case_bi), each run on both
# grades. Lane efficiency, the CTU rate between the first and last
# RESULT, the worst latency and the measured clocks are reported. The
# rate must reach 8,100 CTUs a second and the clocks must be the
# grade's own.
TOP_RATE_CASE    := worst_case
TOP_RATE_BI_CASE := worst_case_bi
TOP_RATE_G8      := --compare=--core-mhz=105
TOP_RATE_G7      := --lanes 8 --grade 7 --compare=--core-mhz=95
TOP_RATE_RUN     := $(TOP_RUN) --cases $(MODEL_BUILD)/full --misses /dev/null --timeout 43200 \
                    --plusarg +limit_us=200000 --compare=--rate=8100 --compare=--sdram-mhz=125

.PHONY: top-rate top-rate-bi top-rate-g7 top-rate-g7-bi
top-rate: model-full-cases $(SBM_MODEL_BIN)
	$(TOP_RATE_RUN) --work $(TOP_BUILD)/rate --only $(TOP_RATE_CASE) $(TOP_RATE_G8)

top-rate-bi: model-full-cases $(SBM_MODEL_BIN)
	$(TOP_RATE_RUN) --work $(TOP_BUILD)/rate-bi --only $(TOP_RATE_BI_CASE) $(TOP_RATE_G8)

top-rate-g7: model-full-cases $(SBM_MODEL_BIN)
	$(TOP_RATE_RUN) --work $(TOP_BUILD)/rate-g7 --only $(TOP_RATE_CASE) $(TOP_RATE_G7)

top-rate-g7-bi: model-full-cases $(SBM_MODEL_BIN)
	$(TOP_RATE_RUN) --work $(TOP_BUILD)/rate-g7-bi --only $(TOP_RATE_BI_CASE) $(TOP_RATE_G7)
