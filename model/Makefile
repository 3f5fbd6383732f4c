# ---------------------------------------------------------------------------
# Makefile    Murphi model builds and checks
# ---------------------------------------------------------------------------

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 4
LIMIT   := 300

MODELS  := list_protocol bank_pipeline

DEADLOCK_list_protocol := stuck
DEADLOCK_bank_pipeline := off
comma       := ,

.PHONY: model tools faults $(MODELS:%=run-%)
.SECONDARY:

model: $(MODELS:%=run-%) faults

# ===========================================================================
# Tools
# ===========================================================================

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: no C compiler"; exit 1; }

$(BUILD):
	mkdir -p $@

# ===========================================================================
# Models
# ===========================================================================

$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on a reported error and on a run past the time limit.
$(MODELS:%=run-%): run-%: $(BUILD)/% | tools
	@echo "model: $* running"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo "model: $* FAILED"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "model: $* did not finish"; exit 1; }
	@echo "model: $* passed, $$(grep 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# ===========================================================================
# Known faults
# ===========================================================================

# Each fault is a one-line change to a model, and its run must stop with
# the named error. This shows that the checks fire.
define fault
faults: fault-$(1)
.PHONY: fault-$(1)
fault-$(1): | tools $(BUILD)
	@sed '$(3)' $(2).m > $(BUILD)/fault_$(1).m
	@! cmp -s $(2).m $(BUILD)/fault_$(1).m || { echo "model: fault $(1) changes nothing"; exit 1; }
	@$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$(2)) --quiet --output $(BUILD)/fault_$(1).c $(BUILD)/fault_$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/fault_$(1) $(BUILD)/fault_$(1).c -lpthread
	@! timeout $(LIMIT) $(BUILD)/fault_$(1) > $(BUILD)/fault_$(1).log 2>&1
	@grep -q '$(4)' $(BUILD)/fault_$(1).log || { echo "model: fault $(1) not found"; exit 1; }
	@echo "model: fault $(1) found, $(4)"
endef

$(eval $(call fault,late_pending_entry,list_protocol,s/PENDING_AT_ISSUE : true/PENDING_AT_ISSUE : false/,sequence number for a bin with no pending entry))
$(eval $(call fault,tail_without_response,list_protocol,s/responses > pending\[s\]\.sequence/true/,tail token before its list is in memory))
$(eval $(call fault,full_line_kept,list_protocol,s/elsif lineFull(r\.entry$(comma) r\.link) then/elsif false then/,resident line is never full))
$(eval $(call fault,no_frame_end_flush,list_protocol,s/  ending & lineCount > 0 & writeCount < WRITE_QUEUE &/  false \&/,deadlock))
$(eval $(call fault,forward_by_bin,bank_pipeline,s/FORWARD_BY_WORD : true/FORWARD_BY_WORD : false/,update lost or applied twice))
$(eval $(call fault,read_when_busy,bank_pipeline,s/READ_WHEN_FREE  : true/READ_WHEN_FREE  : false/,result register overwritten while its message waits))
