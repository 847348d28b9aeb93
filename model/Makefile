# ==========================================================================
# Makefile  -  Murphi runs of the walker and merge models
# ==========================================================================

BUILD       := ../build/model
RUMUR       := rumur
CC          := cc
THREADS     := 4
TIME_LIMIT  := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS      := -O2 -mcx16

MODELS      := walker_l2 merge_pipeline

# --------------------------------------------------------------------------
# Fixes switched off, and the property each must break
# --------------------------------------------------------------------------
walker_l2_VARIANTS      := FLUSH_WAITS_FOR_WALKS L2_RESET_WITH_BLOCK
merge_pipeline_VARIANTS := C1_FIX C1_HITS C3_FIX R1_FIX R2_FIX R7_FIX BYPASS_ON

expect_FLUSH_WAITS_FOR_WALKS := translation read before a flush written after it
expect_L2_RESET_WITH_BLOCK   := response for a slot with no outstanding read
expect_C1_FIX                := A replaces an entry that is pending or in use
expect_C1_HITS               := A replaces an entry that is pending or in use
expect_C3_FIX                := beat accepted after a flush bound to a stale entry
expect_R1_FIX                := A binds an element to an entry that holds another page
expect_R2_FIX                := beats wait forever
expect_R7_FIX                := A binds an element to an entry that holds another page
expect_BYPASS_ON             := page walked twice while pending or translated

PASS_RUNS := $(foreach m,$(MODELS),$(BUILD)/$(m).pass)
FAIL_RUNS := $(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(BUILD)/$(m)-$(v).fail))

.PHONY: all clean tools
.DELETE_ON_ERROR:

all: $(PASS_RUNS) $(FAIL_RUNS)
	@echo "model: every model passes and every variant fails as expected"

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

# --------------------------------------------------------------------------
# Models as designed
# --------------------------------------------------------------------------
$(BUILD)/%.pass: %.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	tail -n 3 $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# --------------------------------------------------------------------------
# Counterexamples, one fix off each
# --------------------------------------------------------------------------
# The variant must end with an error and with its own message, so a variant
# that fails for an unrelated reason or runs out of time is reported.
define variant_rule
$(BUILD)/$(1)-$(2).fail: $(1).m | tools
	sed 's/^\(  $(2) *:\) true;/\1 false;/' $$< > $(BUILD)/$(1)-$(2).m
	grep -q '^  $(2) *: false;' $(BUILD)/$(1)-$(2).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1)-$(2).c $(BUILD)/$(1)-$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1)-$(2) $(BUILD)/$(1)-$(2).c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1)-$(2) > $(BUILD)/$(1)-$(2).log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -q '$$(expect_$(2))' $(BUILD)/$(1)-$(2).log; then \
	  echo "model: $(1) with $(2) off did not fail as expected (exit $$$$status)"; exit 1; fi; \
	echo "model: $(1) with $(2) off fails: $$(expect_$(2))"
	@touch $$@
endef

$(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(eval $(call variant_rule,$(m),$(v)))))

clean:
	rm -rf $(BUILD)
