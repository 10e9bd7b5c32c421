# ===================================================================
# flow.mk : whole-design synthesis, place and route, bitstream
# ===================================================================

FLOW_BUILD  := $(BUILD)/flow
RTL_FILES   := $(sort $(shell find rtl -name '*.v'))
RTL_HEADERS := $(sort $(shell find rtl -name '*.vh'))
STAGE       := python3 flow/stage.py
DESIGN      := g$(GRADE)-l$(LANES)
SEEDS       ?= 1 2 3 4
ROUTER      ?= router1
PLACER      ?= static
FLOORPLAN   ?= constr/sbm.floorplan
PNR_VARIANT := $(if $(filter static,$(PLACER)),,-$(PLACER))$(if $(filter router1,$(ROUTER)),,-$(ROUTER))$(if $(filter constr/sbm.floorplan,$(FLOORPLAN)),,-$(basename $(notdir $(FLOORPLAN))))
PNR_REGIONS := $(if $(filter none,$(FLOORPLAN)),,$(FLOORPLAN) flow/floorplan.py)

.PHONY: synth pack pnr pnr-seeds bit lint-top flow-stage-test flow-carry-test

# ---- lint ---------------------------------------------------------
# Whole-design lint for integration faults. Each area's own lint target
# holds its files to -Wall with that area's listed waivers, so here only
# errors and warnings in the integration files (rtl/top, rtl/core) fail.
LINT_TOP_LOG := $(BUILD)/flow/lint-top.log

lint-top:
	mkdir -p $(BUILD)/flow
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	    $(addprefix -I,$(sort $(dir $(RTL_FILES)))) -Itests/sim \
	    --top-module sbm_top -GLANES=$(LANES) -GGRADE=$(GRADE) \
	    flow/lint_top.vlt $(wildcard rtl/*/lint.vlt) tests/sim/ecp5_io_prims.v tests/unit/mem/io_cells.v \
	    $(RTL_FILES) > $(LINT_TOP_LOG) 2>&1 || { cat $(LINT_TOP_LOG); exit 1; }
	grep -E '^%Warning' $(LINT_TOP_LOG) | sed 's/:.*//' | sort | uniq -c
	! grep -E '^%(Error|Warning)[^ ]*: rtl/(top|core)/' $(LINT_TOP_LOG)
LINT_TARGETS += lint-top

# ---- synthesis ----------------------------------------------------
synth:
	$(STAGE) synth-$(DESIGN) --build $(FLOW_BUILD) \
	    --inputs $(RTL_FILES) $(RTL_HEADERS) flow/synth.tcl flow/srst_select.py flow/carry_chains.py flow/reset_syncs.tcl flow/reset_syncs.py --tools yosys \
	    --env SBM_TOP=sbm_top LANES=$(LANES) GRADE=$(GRADE) "SBM_RTL=$(RTL_FILES)" \
	    -- sh -c 'yosys -q -l $$STAGE_DIR/synth.log -c flow/synth.tcl'

# ---- packing (CI) -------------------------------------------------
pack: synth
	$(STAGE) pack-$(DESIGN) --build $(FLOW_BUILD) \
	    --inputs $(FLOW_BUILD)/synth-$(DESIGN)/netlist.json constr/sbm.lpf --tools nextpnr-ecp5 \
	    -- sh -c 'nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) \
	        --json $(FLOW_BUILD)/synth-$(DESIGN)/netlist.json --lpf constr/sbm.lpf \
	        --pack-only --log $$STAGE_DIR/pack.log -q'

# ---- place and route ----------------------------------------------
pnr: synth
	$(STAGE) pnr-$(DESIGN)-s$(SEED)$(PNR_VARIANT) --build $(FLOW_BUILD) --keep-failed \
	    --inputs $(FLOW_BUILD)/synth-$(DESIGN)/netlist.json constr/sbm.lpf $(PNR_REGIONS) \
	        flow/pnr.sh flow/check_pnr.py flow/signoff/setup.py flow/signoff/routed.py --tools nextpnr-ecp5 \
	    --env GRADE=$(GRADE) SEED=$(SEED) NETLIST=$(FLOW_BUILD)/synth-$(DESIGN)/netlist.json \
	        FLOORPLAN=$(FLOORPLAN) ROUTER=$(ROUTER) PLACER=$(PLACER) \
	    -- flow/pnr.sh

pnr-seeds: synth
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# ---- bitstream ----------------------------------------------------
bit: pnr
	$(STAGE) bit-$(DESIGN)-s$(SEED) --build $(FLOW_BUILD) \
	    --inputs $(FLOW_BUILD)/pnr-$(DESIGN)-s$(SEED)$(PNR_VARIANT)/sbm.config --tools ecppack \
	    -- sh -c 'ecppack --compress $(FLOW_BUILD)/pnr-$(DESIGN)-s$(SEED)$(PNR_VARIANT)/sbm.config $$STAGE_DIR/sbm.bit'

# The seeds are run by signoff-release, whose seed rule gives the
# release its verdict. The committed seed must also route for the
# bitstream.
RELEASE_TARGETS += bit

# ---- constraint check ---------------------------------------------
lpf-check:
	sh tests/unit/link/run_check.sh lpf $(BUILD)/link/lpf

# ---- carry chain pass self-test -----------------------------------
# The pass is proved on adders, subtracters and comparators, a planted
# chain head is caught, packing saves two cells a rewrite, and a netlist
# without carry cells is refused.
flow-carry-test:
	sh flow/carry_chains_test.sh $(BUILD)/flow-carry-test

TEST_TARGETS += flow-carry-test

# ---- stage runner self-test ---------------------------------------
flow-stage-test:
	bash flow/stage_test.sh $(BUILD)/flow-stage-test

TEST_TARGETS += flow-stage-test

# ---- reset synchronizer check self-test ---------------------------
# Kept synchronizers pass with every chain flip-flop counted, a unit
# kept as its own module counted per instance, and merged ones fail.
flow-reset-syncs-test:
	sh flow/reset_syncs_test.sh $(BUILD)/flow-reset-syncs-test

TEST_TARGETS += flow-reset-syncs-test
