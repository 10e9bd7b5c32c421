# ===================================================================
# top_cal.mk : read-capture calibration at the top level
# ===================================================================

# Read data round trips in ns (SDRAM Channels, section 5): the budget's
# smallest, middle and grade-7 worst case, one whose window in the device
# model is under the minimum, and one that no tap can reach. The fast
# ones lie below the budget but inside the range that calibration must
# pass, the slow one just past it.
CAL_TRIP_FASTEST := 0.65
CAL_TRIP_FAST    := 1.9
CAL_TRIP_LOW     := 3.7
CAL_TRIP_MID     := 5.1
CAL_TRIP_HIGH    := 7.0
CAL_TRIP_SLOWEST := 7.61
CAL_TRIP_OUTSIDE := 7.7
CAL_TRIP_FAR     := 10.5

CAL_RUN  = $(TOP_RUN) --plusarg +cal_check
CAL_FAIL = --checker tests/top/check_cal_fail.py

# The devices drive pseudo-random words outside their read eye, so that
# taps below or above a window can pass by chance. A channel that fails
# where it should pass leaves the host without grants, so those runs stop
# at 4 ms of simulated time instead of 20.
CAL_RANDOM = --plusarg +sdram_undefined_random
CAL_SHORT_LIMIT = --plusarg +limit_us=4000

TEST_TARGETS    += top-cal-short
RELEASE_TARGETS += top-cal

CAL_SHORT := top-cal-high top-cal-outside top-cal-reset top-cal-fastest-a
CAL_FULL  := $(CAL_SHORT) top-cal-low top-cal-mid top-cal-apart top-cal-far top-cal-outside-a \
             top-cal-reset-low top-cal-core top-cal-ld top-cal-fast top-cal-slowest

.PHONY: top-cal-short top-cal $(CAL_FULL)

# ---- CI subset and the full set -----------------------------------
# Each run simulates on one core, so the runs go two at a time. They
# share one testbench build, which the first run makes on two cores
# while the others wait for it.
top-cal-short: $(SBM_MODEL_BIN)
	$(MAKE) -j2 TOP_JOBS=2 $(CAL_SHORT)

top-cal: $(SBM_MODEL_BIN)
	$(MAKE) -j2 -k TOP_JOBS=2 $(CAL_FULL)

# ---- round trips inside the budget --------------------------------
top-cal-low: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag trip$(CAL_TRIP_LOW) --plusarg +sdram_round_trip_ns=$(CAL_TRIP_LOW)

top-cal-mid: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag trip$(CAL_TRIP_MID) --plusarg +sdram_round_trip_ns=$(CAL_TRIP_MID)

top-cal-high: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag trip$(CAL_TRIP_HIGH) --plusarg +sdram_round_trip_ns=$(CAL_TRIP_HIGH)

top-cal-apart: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag apart --plusarg +sdram_a_round_trip_ns=$(CAL_TRIP_LOW) \
	  --plusarg +sdram_b_round_trip_ns=$(CAL_TRIP_HIGH)

top-cal-ld: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ld_basic --tag trip$(CAL_TRIP_HIGH) --plusarg +sdram_round_trip_ns=$(CAL_TRIP_HIGH)

# ---- fast round trips with undefined data around the eye -----------
top-cal-fastest-a: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag fastest_a $(CAL_RANDOM) $(CAL_SHORT_LIMIT) \
	  --plusarg +sdram_a_round_trip_ns=$(CAL_TRIP_FASTEST) --plusarg +sdram_b_round_trip_ns=$(CAL_TRIP_MID)

top-cal-fast: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag trip$(CAL_TRIP_FAST) $(CAL_RANDOM) $(CAL_SHORT_LIMIT) \
	  --plusarg +sdram_round_trip_ns=$(CAL_TRIP_FAST)

# ---- round trip beyond the delay range ----------------------------
top-cal-outside: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag outside $(CAL_FAIL) --plusarg +cal_fail=3 \
	  --plusarg +sdram_round_trip_ns=$(CAL_TRIP_OUTSIDE)

top-cal-far: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag far $(CAL_FAIL) --plusarg +cal_fail=3 \
	  --plusarg +sdram_round_trip_ns=$(CAL_TRIP_FAR)

top-cal-slowest: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag slowest $(CAL_FAIL) --plusarg +cal_fail=3 $(CAL_RANDOM) \
	  --plusarg +sdram_round_trip_ns=$(CAL_TRIP_SLOWEST)

top-cal-outside-a: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only ra_basic --tag outside_a $(CAL_FAIL) --plusarg +cal_fail=1 \
	  --plusarg +sdram_a_round_trip_ns=$(CAL_TRIP_OUTSIDE) --plusarg +sdram_b_round_trip_ns=$(CAL_TRIP_MID)

# ---- sdram reset in mid-traffic, access right after ---------------
top-cal-reset: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only reset_sdram --tag trip$(CAL_TRIP_HIGH) --plusarg +cal_reset_access \
	  --plusarg +sdram_round_trip_ns=$(CAL_TRIP_HIGH)

top-cal-core: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only reset_core --tag trip$(CAL_TRIP_HIGH) --plusarg +sdram_round_trip_ns=$(CAL_TRIP_HIGH)

top-cal-reset-low: $(SBM_MODEL_BIN)
	$(CAL_RUN) --only reset_sdram --tag trip$(CAL_TRIP_LOW) --plusarg +cal_reset_access \
	  --plusarg +sdram_round_trip_ns=$(CAL_TRIP_LOW)
