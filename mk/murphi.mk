# ===================================================================
# murphi.mk : protocol models and the SDRAM model self-test
# ===================================================================

# ---- SDRAM device model self-test ---------------------------------
TEST_TARGETS += sdram-model-test

.PHONY: sdram-model-test
sdram-model-test:
	tests/sim/test_sdram_model/run.sh $(BUILD)/sdram_model

# ---- DELAYF model -------------------------------------------------
TEST_TARGETS += delayf-test

.PHONY: delayf-test
delayf-test:
	tests/sim/test_delayf/run.sh $(BUILD)/delayf

# ---- Murphi protocol models ---------------------------------------
# Each run uses four threads, so the runs are kept in one recipe.
MODEL_TARGETS += murphi

MURPHI     := formal/murphi/check.sh
MURPHI_OUT := $(BUILD)/murphi

.PHONY: murphi
murphi:
	$(MURPHI) formal/murphi/slot_protocol.m $(MURPHI_OUT)/slot pass
	$(MURPHI) formal/murphi/window_fill.m $(MURPHI_OUT)/window pass
	$(MURPHI) formal/murphi/slot_protocol.m $(MURPHI_OUT)/fill_before_commit \
	    'strip holds only its tag' \
	    's/     committed\[strip\[t\].slot\] >= strip\[t\].band + 2)/     received[strip[t].slot] >= strip[t].band + 2)/'
	$(MURPHI) formal/murphi/slot_protocol.m $(MURPHI_OUT)/slot_no_return_check \
	    'strip holds only its tag' \
	    's/return_queue\[return_count\].current := (gen\[f.slot\] = f.gen);/return_queue[return_count].current := true;/'
	$(MURPHI) formal/murphi/slot_protocol.m $(MURPHI_OUT)/stale_fill_waits \
	    'deadlock' \
	    's/    (gen\[strip\[t\].slot\] != strip\[t\].gen |/    (false |/'
	$(MURPHI) formal/murphi/slot_protocol.m $(MURPHI_OUT)/lost_first_block \
	    'committed rows hold the slot' \
	    's/    if host_picture\[s\] != slot_picture\[s\] then/    if false then/'
	$(MURPHI) formal/murphi/slot_protocol.m $(MURPHI_OUT)/flush_result_order \
	    'results out of order' \
	    '/^rule "link flush"/,/^end;/s/  result_next := 0;/  result_next := result_next;/'
	$(MURPHI) formal/murphi/window_fill.m $(MURPHI_OUT)/window_no_return_check \
	    'strip rows hold their tag' \
	    's/returns\[return_count\].current := (request.gen = slot_gen);/returns[return_count].current := true;/'
	$(MURPHI) formal/murphi/window_fill.m $(MURPHI_OUT)/retag_in_flight \
	    'strip rows hold their tag' \
	    's/if !in_use(b) \& strip\[b\].outstanding = 0 then/if !in_use(b) then/'
	$(MURPHI) formal/murphi/window_fill.m $(MURPHI_OUT)/ready_before_write \
	    'fill overwrites a strip in use' \
	    's/return forall r: StripRow do strip\[b\].written\[r\] end;/return forall r: StripRow do strip[b].requested[r] end;/'
	$(MURPHI) formal/murphi/window_fill.m $(MURPHI_OUT)/no_borrow \
	    'a fill waits at most one frame' \
	    's/if !took \& waited >= PHASES then/if false then/'
