# ============================================================================
# Makefile : protocol models, checked with rumur
# ============================================================================

BUILD   ?= $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16
THREADS := 2
LIMIT   := 300

TRANSPORT_FLAGS := --deadlock-detection stuck
LOOKUP_FLAGS    := --deadlock-detection stuttering

RUNS := transport transport_bug1 transport_bug2 transport_bug3 \
        lookup lookup_bug1 lookup_bug2 lookup_bug3 lookup_bug4

.PHONY: model clean
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.verdict)
	@cat $^ | tee $(BUILD)/summary.txt
	@! grep -q "^ \|FAIL" $(BUILD)/summary.txt

# ----------------------------------------------------------------------------
# Sources, with the planted faults switched on by one constant
# ----------------------------------------------------------------------------
$(BUILD)/transport.m: transport.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/lookup.m: lookup.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/transport_bug%.m: transport.m
	@mkdir -p $(BUILD)
	sed 's/^\(  BUG *: \)0;/\1$*;/' $< > $@
	grep -q "^  BUG *: $*;" $@

$(BUILD)/lookup_bug%.m: lookup.m
	@mkdir -p $(BUILD)
	sed 's/^\(  BUG *: \)0;/\1$*;/' $< > $@
	grep -q "^  BUG *: $*;" $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(if $(filter lookup%,$*),$(LOOKUP_FLAGS),$(TRANSPORT_FLAGS)) \
	    --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $@ 2>&1; echo $$? > $(BUILD)/$*.rc

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
VERDICT = python3 verdict.py --rc $$(cat $(BUILD)/$*.rc) --name $*

$(BUILD)/transport.verdict $(BUILD)/lookup.verdict: $(BUILD)/%.verdict: $(BUILD)/%.log
	$(VERDICT) --expect pass $< > $@ || true

$(BUILD)/transport_bug1.verdict: $(BUILD)/%.verdict: $(BUILD)/%.log
	$(VERDICT) --expect fail --message "invalidated translation from a walk" $< > $@ || true

$(BUILD)/transport_bug2.verdict: $(BUILD)/%.verdict: $(BUILD)/%.log
	$(VERDICT) --expect fail --message "completion out of write order" $< > $@ || true

$(BUILD)/transport_bug3.verdict: $(BUILD)/%.verdict: $(BUILD)/%.log
	$(VERDICT) --expect fail --message "invalidated translation from a walk" $< > $@ || true

$(BUILD)/lookup_bug1.verdict: $(BUILD)/%.verdict: $(BUILD)/%.log
	$(VERDICT) --expect fail --message "revoked descriptor stays revoked|stays in a swept index" $< > $@ || true

$(BUILD)/lookup_bug2.verdict $(BUILD)/lookup_bug3.verdict $(BUILD)/lookup_bug4.verdict: \
    $(BUILD)/%.verdict: $(BUILD)/%.log
	$(VERDICT) --expect fail --message "invalidated during the walk" $< > $@ || true

clean:
	rm -rf $(BUILD)
