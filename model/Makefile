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

MODELS      := walker_l2 merge_pipeline merge_skip merge_flush_asid

.DEFAULT_GOAL := all

# --------------------------------------------------------------------------
# Models derived from merge_pipeline.m by one constant
# --------------------------------------------------------------------------
source_walker_l2        := walker_l2.m
source_merge_pipeline   := merge_pipeline.m
source_merge_flush_asid := merge_flush_asid.m
source_merge_skip       := $(BUILD)/merge_skip.m
source_merge_small      := $(BUILD)/merge_small.m

edit_merge_skip  := s/^  VICTIM_RULE : WAIT;/  VICTIM_RULE : SKIP;/; s/^  CLAIM_BYPASS          : true;/  CLAIM_BYPASS          : false;/
edit_merge_small := s/^  ENTRIES     : 3;/  ENTRIES     : 2;/; s/^  CLAIM_BYPASS          : true;/  CLAIM_BYPASS          : false;/

$(BUILD)/merge_skip.m $(BUILD)/merge_small.m: $(BUILD)/%.m: merge_pipeline.m | tools
	sed '$(edit_$*)' $< > $@
	! cmp -s $< $@

# --------------------------------------------------------------------------
# Fixes switched off, and the property each must break
# --------------------------------------------------------------------------
walker_l2_VARIANTS        := FLUSH_WAITS_FOR_WALKS L2_RESET_WITH_BLOCK
merge_pipeline_VARIANTS   := WAIT_AFTER_ALLOCATION WAIT_ON_OWN_HIT CLAIM_ON_ENTRY \
                             R7_FIX BYPASS_ON C3_FIX R2_FIX
merge_skip_VARIANTS       := C1_FIX C1_HITS R1_FIX
merge_flush_asid_VARIANTS := MARK_MATCHES_ASID SWEEP_WAY_ENABLES QUEUE_MERGES \
                             MERGE_AT_START QUEUE_HOLDS_INTAKE RESET_CLEARS_SCOPE

expect_FLUSH_WAITS_FOR_WALKS := translation read before a flush written after it
expect_L2_RESET_WITH_BLOCK   := response for a slot with no outstanding read
expect_WAIT_AFTER_ALLOCATION := A replaces an entry that is pending or in use
expect_WAIT_ON_OWN_HIT       := A replaces an entry that is pending or in use
expect_CLAIM_ON_ENTRY        := beats wait forever
expect_C1_FIX                := A replaces an entry that is pending or in use
expect_C1_HITS               := A replaces an entry that is pending or in use
expect_C3_FIX                := beat accepted after a flush bound to a stale entry
expect_R1_FIX                := A binds an element to an entry that holds another page
expect_R2_FIX                := beats wait forever
expect_R7_FIX                := A binds an element to an entry that holds another page
expect_BYPASS_ON             := page walked twice while pending or translated
expect_MARK_MATCHES_ASID     := entry of another ASID marked by a by-ASID flush
expect_SWEEP_WAY_ENABLES     := cached pointer of another ASID cleared by a by-ASID sweep
expect_QUEUE_MERGES          := flush request lost
expect_MERGE_AT_START        := flush request lost
expect_QUEUE_HOLDS_INTAKE    := no beat accepted after a flush request binds an older translation
expect_RESET_CLEARS_SCOPE    := no beat accepted after a flush request binds an older translation

# The bypass claim also marks hits as the beat enters A, so the variant that
# marks hits late must drop it too
extra_CLAIM_ON_ENTRY := ; s/^\(  CLAIM_BYPASS *:\) true;/\1 false;/

# The wait rule at two entries without the bypass claim: a beat waiting in A
# can take as a victim the entry that it holds through the bypass.
expect_merge_small           := A binds an element to an entry that holds another page

PASS_RUNS := $(foreach m,$(MODELS),$(BUILD)/$(m).pass)
FAIL_RUNS := $(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(BUILD)/$(m)-$(v).fail)) \
             $(BUILD)/merge_small.fail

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
define pass_rule
$(BUILD)/$(1).pass: $(source_$(1)) | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $$<
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$$$?; \
	tail -n 3 $(BUILD)/$(1).log; \
	if [ $$$$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  echo "model: $(1) FAILED (exit $$$$status), see $(BUILD)/$(1).log"; exit 1; fi
	@touch $$@
endef

$(foreach m,$(MODELS),$(eval $(call pass_rule,$(m))))

# --------------------------------------------------------------------------
# Counterexamples, one fix off each
# --------------------------------------------------------------------------
# A run must end with an error and with its own message, so a run that
# fails for an unrelated reason or runs out of time is reported.
define fail_check
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -q '$(2)' $(BUILD)/$(1).log; then \
	  echo "model: $(1) did not fail as expected (exit $$$$status)"; exit 1; fi; \
	echo "model: $(1) fails: $(2)"
	@touch $$@
endef

define variant_rule
$(BUILD)/$(1)-$(2).fail: $(source_$(1)) | tools
	sed 's/^\(  $(2) *:\) true;/\1 false;/$(extra_$(2))' $$< > $(BUILD)/$(1)-$(2).m
	grep -q '^  $(2) *: false;' $(BUILD)/$(1)-$(2).m
$(call fail_check,$(1)-$(2),$(expect_$(2)))
endef

$(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(eval $(call variant_rule,$(m),$(v)))))

define finding_rule
$(BUILD)/$(1).fail: $(source_$(1)) | tools
$(call fail_check,$(1),$(expect_$(1)))
endef

$(eval $(call finding_rule,merge_small))

clean:
	rm -rf $(BUILD)
