# Model checking of the protocol and the slice pipeline (make -C model)

BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LDLIBS := -lpthread
THREADS := 4

# Counterexample runs, named variant.checks, and the error each must end with
PROTOCOL_FAILS := 1.0 1.1 1.2 2.0 3.0 4.0 5.0 6.0 7.0 8.0 9.0
PIPELINE_FAILS := 1.0 2.0 3.0 4.0 5.0 5.1 6.0 7.0 8.0

sf_protocol-1.0 := ownership: every holder is reported
sf_protocol-1.1 := result omits a core that holds the line
sf_protocol-1.2 := one writer, and no reader beside it
sf_protocol-2.0 := ownership: every holder is reported
sf_protocol-3.0 := ownership: every holder is reported
sf_protocol-4.0 := ownership: every holder is reported
sf_protocol-5.0 := deadlock
sf_protocol-6.0 := result of a line out of request order
sf_protocol-7.0 := ownership: every holder is reported
sf_protocol-8.0 := result that no request of the home agent expects
sf_protocol-9.0 := ownership: every holder is reported

sf_pipeline-1.0 := eviction record dropped
sf_pipeline-2.0 := result queue overflow
sf_pipeline-3.0 := free map changed twice by one request
sf_pipeline-4.0 := deadlock: pending work makes no progress
sf_pipeline-5.0 := ownership: with the pipeline empty
sf_pipeline-5.1 := result reports fewer sharers than hold the line
sf_pipeline-6.0 := pool: free and used blocks add up
sf_pipeline-7.0 := fine form: the cluster vector
sf_pipeline-8.0 := candidate block is not free

DESIGN_RUNS := $(BUILD)/sf_protocol.pass $(BUILD)/sf_pipeline.pass
FAIL_RUNS := $(PROTOCOL_FAILS:%=$(BUILD)/sf_protocol-%.fail) $(PIPELINE_FAILS:%=$(BUILD)/sf_pipeline-%.fail)

.PHONY: all clean
.SECONDARY:

all: $(DESIGN_RUNS) $(FAIL_RUNS)
	@echo "model checking: $(words $(DESIGN_RUNS)) design runs passed, $(words $(FAIL_RUNS)) counterexample runs failed as expected"
	@cat $(DESIGN_RUNS)

# The two design runs use four threads each, so they go one after the other
$(BUILD)/sf_pipeline.pass: | $(BUILD)/sf_protocol.pass

$(BUILD):
	mkdir -p $@

# Design runs
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

# Counterexample runs take one thread, so the trace is a shortest one
$(BUILD)/sf_protocol-%.m: sf_protocol.m | $(BUILD)
	sed -e 's/^  VARIANT : 0;/  VARIANT : $(basename $*);/' -e 's/^  CHECKS : 0;/  CHECKS : $(subst .,,$(suffix $*));/' $< > $@

$(BUILD)/sf_pipeline-%.m: sf_pipeline.m | $(BUILD)
	sed -e 's/^  VARIANT : 0;/  VARIANT : $(basename $*);/' -e 's/^  CHECKS : 0;/  CHECKS : $(subst .,,$(suffix $*));/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@$< > $(BUILD)/$*.log 2>&1 && grep -q "No error found" $(BUILD)/$*.log \
	  || { echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; }
	@echo "$*: no error, $$(grep ' states, ' $(BUILD)/$*.log | tail -1 | tr -d '\t')" | tee $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@rm -f $@
	@if $< > $(BUILD)/$*.log 2>&1; then echo "$*: passed, but a counterexample was expected"; exit 1; fi
	@grep -qF '$($*)' $(BUILD)/$*.log \
	  || { echo "$*: failed without the expected error '$($*)', see $(BUILD)/$*.log"; exit 1; }
	@echo "$*: counterexample as expected, $$(grep -c '^Rule' $(BUILD)/$*.log) steps" | tee $@

clean:
	rm -rf $(BUILD)
