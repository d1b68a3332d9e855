# ============================================================================
# murphi.mk : protocol model checks with rumur
# ============================================================================

MURPHI_BUILD   := build/murphi
MURPHI_MODELS  := credit_barrier ratio_rmw
MURPHI_THREADS := 2
MURPHI_SECONDS := 300

# Each variant turns one design rule off and must give a counterexample
MURPHI_VARIANTS := unstretched_reset barrier_without_count unload_frees_input \
                   shared_credit rmw_no_forwarding rmw_lane_forwarding

.PHONY: model model-variants
.PRECIOUS: $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.m

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MURPHI_BUILD):
	mkdir -p $@

$(MURPHI_BUILD)/%.c: model/murphi/%.m | $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

# Variants run on one thread, so that each gives the same shortest trace every time
$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	rumur --threads 1 --deadlock-detection stuck --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# ----------------------------------------------------------------------------
# Specified design: every model must finish without an error
# ----------------------------------------------------------------------------

# timeout exits with 124, so a model that runs too long fails like an error
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.bin)
	@for name in $(MURPHI_MODELS); do \
	    log=$(MURPHI_BUILD)/$$name.log; \
	    echo "model $$name"; \
	    timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$$name.bin > $$log 2>&1; \
	    status=$$?; \
	    grep -A 12 "error trace for" $$log | head -n 12; \
	    tail -n 6 $$log; \
	    if [ $$status -eq 124 ]; then echo "FAIL $$name: ran past $(MURPHI_SECONDS) s"; exit 1; fi; \
	    if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then echo "FAIL $$name: see $$log"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Variants with one rule removed: every one must find its counterexample
# ----------------------------------------------------------------------------

# Variants other than the reset one run without a reset, so that the trace shows
# the removed rule alone

$(MURPHI_BUILD)/unstretched_reset.m: model/murphi/credit_barrier.m | $(MURPHI_BUILD)
	sed -e 's/^\(  STRETCHED_RESET *: \)true;/\1false;/' $< > $@

$(MURPHI_BUILD)/barrier_without_count.m: model/murphi/credit_barrier.m | $(MURPHI_BUILD)
	sed -e 's/^\(  BARRIER_WAITS_OUTSTANDING *: \)true;/\1false;/' \
	    -e 's/^\(  RESETS *: \)1;/\10;/' $< > $@

$(MURPHI_BUILD)/unload_frees_input.m: model/murphi/credit_barrier.m | $(MURPHI_BUILD)
	sed -e 's/^\(  UNLOAD_HOLDS_INPUT *: \)true;/\1false;/' \
	    -e 's/^\(  RESETS *: \)1;/\10;/' $< > $@

$(MURPHI_BUILD)/shared_credit.m: model/murphi/credit_barrier.m | $(MURPHI_BUILD)
	sed -e 's/^\(  SEPARATE_CREDITS *: \)true;/\1false;/' \
	    -e 's/^\(  RESETS *: \)1;/\10;/' $< > $@

$(MURPHI_BUILD)/rmw_no_forwarding.m: model/murphi/ratio_rmw.m | $(MURPHI_BUILD)
	sed -e 's/^\(  FORWARDING *: \)2;/\10;/' $< > $@

$(MURPHI_BUILD)/rmw_lane_forwarding.m: model/murphi/ratio_rmw.m | $(MURPHI_BUILD)
	sed -e 's/^\(  FORWARDING *: \)2;/\11;/' $< > $@

model-variants: $(MURPHI_VARIANTS:%=$(MURPHI_BUILD)/%.bin)
	@for name in $(MURPHI_VARIANTS); do \
	    log=$(MURPHI_BUILD)/$$name.log; \
	    echo "variant $$name"; \
	    if cmp -s $(MURPHI_BUILD)/$$name.m model/murphi/credit_barrier.m || \
	       cmp -s $(MURPHI_BUILD)/$$name.m model/murphi/ratio_rmw.m; then \
	        echo "FAIL $$name: the switch was not found"; exit 1; \
	    fi; \
	    timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$$name.bin > $$log 2>&1; \
	    status=$$?; \
	    grep -A 2 "error trace for" $$log | tail -n 1; \
	    tail -n 2 $$log; \
	    if [ $$status -eq 124 ]; then echo "FAIL $$name: ran past $(MURPHI_SECONDS) s"; exit 1; fi; \
	    if [ $$status -eq 0 ] || ! grep -q "error(s) found" $$log; then echo "FAIL $$name: no counterexample"; exit 1; fi; \
	done
