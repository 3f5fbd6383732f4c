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

$(eval $(call fault,sequence_without_fifo,list_protocol,s/SEQUENCE_FIFO    : true/SEQUENCE_FIFO    : false/,sequence number for a bin with no pending entry))
$(eval $(call fault,shared_sequence_fifo,list_protocol,s/FIFO_PER_BANK    : true/FIFO_PER_BANK    : false/,sequence number paired with the wrong bin))
$(eval $(call fault,tail_without_response,list_protocol,s/pending\[s\]\.numbered & pending\[s\]\.written & !pending/pending[s].numbered \& !pending/,tail token before its list is in memory))
$(eval $(call fault,response_not_noted,list_protocol,s/          numbers\[k\]\.item\[j\]\.written := true;/          numbers[k].item[j].written := false;/,response passed a waiting number))
$(eval $(call fault,held_record_passes,list_protocol,s/    elsif s < PENDING_BINS then/    elsif false then/,direct record before its tail token))
$(eval $(call fault,full_line_kept,list_protocol,s/elsif lineFull(r\.entry$(comma) r\.link) then/elsif false then/,open line is never full))
$(eval $(call fault,refill_from_line_start,list_protocol,s/      lines\[i\]\.first := r\.entry;/      lines[i].first := r.entry - r.entry % CHUNK_ENTRIES % 2;/,list entry written out of order or twice))
$(eval $(call fault,no_frame_end_flush,list_protocol,s/  return ending & forall k : BankId do requests\[k\]\.count = 0 endforall;/  return false;/,deadlock))
$(eval $(call fault,walk_without_tokens,list_protocol,s/    if !direct\[b\] & count\[b\] > 0 then/    if false then/,tail token lost))
$(eval $(call fault,number_after_placeholder,list_protocol,s/    if requests\[k\]\.count > 0 then/    if requests[k].count > 0 \& (requests[k].item[0].kind = APPEND | paths[k].count = 0) then/,before its placeholder. not hit))
$(eval $(call fault,taken_line_stays_queued,list_protocol,s/TAKEN_LINE_REOPENS  : true/TAKEN_LINE_REOPENS  : false/,allocation into the taken line left it queued under its old number))
$(eval $(call fault,take_newest_line,list_protocol,s/    c\.pick := 0;/    c.pick := fifoCount - 1;/,write leaves out of sequence order))
$(eval $(call fault,release_without_take,list_protocol,s/RELEASE_NEEDS_TAKE  : true/RELEASE_NEEDS_TAKE  : false/,allocation into a line that the port has not taken))
$(eval $(call fault,staged_write_dropped,list_protocol,s/STAGING_PORT_RESET  : true/STAGING_PORT_RESET  : false/,every write taken and not answered is staged))
$(eval $(call fault,forward_by_bin,bank_pipeline,s/FORWARD_BY_WORD   : true/FORWARD_BY_WORD   : false/,update lost or applied twice))
$(eval $(call fault,room_without_stage,bank_pipeline,s/ROOM_COUNTS_STAGE : true/ROOM_COUNTS_STAGE : false/,output FIFO overflow))
$(eval $(call fault,fifos_of_two,bank_pipeline,s/FIFO_DEPTH        : 3;/FIFO_DEPTH        : 2;/,issue held while each FIFO holds at most one entry))
$(eval $(call fault,result_at_write_edge,bank_pipeline,s/LOAD_AT_READ_EDGE : true/LOAD_AT_READ_EDGE : false/,update lost or applied twice))
$(eval $(call fault,forward_before_chain,bank_pipeline,s/FORWARD_NEWEST    : true/FORWARD_NEWEST    : false/,update lost or applied twice))
$(eval $(call fault,chunk_moves_late,bank_pipeline,s/CHUNK_SAME_EDGE   : true/CHUNK_SAME_EDGE   : false/,chunk given twice))
$(eval $(call fault,same_word_stale,bank_pipeline,s/      lastWord := wordOf(push);/      lastWord := lastWord;/,chained update of another word))
$(eval $(call fault,four_cycle_bound,bank_pipeline,s/LANDING_CYCLES    : 5;/LANDING_CYCLES    : 4;/,more than five cycles))
$(eval $(call fault,close_one_late,bank_pipeline,s/    if index + 1 = THRESHOLD then/    if index + 1 = THRESHOLD + 1 then/,message kind does not match the count))
$(eval $(call fault,sram_output_dropped,bank_pipeline,s/        dout := sram\[wordOf(head)\];/        undefine dout;/,SRAM output used while unknown))
$(eval $(call fault,update_not_counted,bank_pipeline,s/      outstanding\[push\] := outstanding\[push\] + 1;/      outstanding[push] := outstanding[push];/,message with no update in flight))
$(eval $(call fault,append_never_taken,bank_pipeline,s/    (!laneAppend | appendCount > 0) \&/    !laneAppend \&/,bank drains))
