# ---------------------------------------------------------------------------
# handoff.mk    Hand-off views, their read-back and damaged copies
# ---------------------------------------------------------------------------

HANDOFF_DIR      := $(BUILD_DIR)/handoff
HANDOFF_LOGS     := $(LOGS)/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_OPENROAD := openroad -exit -no_init -threads 1
FINAL_DB         := $(BUILD_DIR)/final.odb
VIEW             := $(HANDOFF_DIR)/$(DESIGN)
KIT_LYT          := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(VIEW).$(corner).spef)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEW).$(mode).$(corner).sdc))
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(corner).lib)
HANDOFF_VIEWS   := $(VIEW).gds $(VIEW).lef $(VIEW).def $(VIEW).v $(VIEW).scan.def $(VIEW).scan_chains.txt \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)
RULE_SCRIPTS    := flow/tegu_bin/rules.tcl scripts/check_rules.tcl scripts/check_lib.tcl flow/tegu_bin/setup.tcl \
  flow/lib/flow.tcl

.PHONY: handoff check-handoff check-handoff-fault check-rules-handoff check-rules-handoff-fault

# Run with -j2; every OpenROAD session holds one thread and at most about 1.5 GB.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/manifest.txt

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------

# The SRAMs stay black boxes in the GDS, since the kit has no layout for them.
$(VIEW).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).def: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.def $@

$(VIEW).lef: $(FINAL_DB) $(call stamp,handoff_lef,flow/tegu_bin/abstract.tcl flow/tegu_bin/setup.tcl \
    scripts/check_lib.tcl)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(HANDOFF_OPENROAD) flow/tegu_bin/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; rm -f $@; exit 1; }
	@grep "^abstract:" $(HANDOFF_LOGS)/abstract.log

# ---------------------------------------------------------------------------
# Netlist and scan chains
# ---------------------------------------------------------------------------

$(VIEW).v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final.v $@

$(VIEW).scan.def: $(FINAL_DB) $(call stamp,handoff_scan,flow/tegu_bin/scan_views.tcl flow/tegu_bin/setup.tcl \
    scripts/check_lib.tcl)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	SCAN_DB=$< SCAN_DEF=$@ SCAN_TABLE=$(VIEW).scan_chains.txt $(HANDOFF_OPENROAD) flow/tegu_bin/scan_views.tcl \
	  > $(HANDOFF_LOGS)/scan_views.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/scan_views.log; rm -f $@; exit 1; }
	@grep "^scan views:" $(HANDOFF_LOGS)/scan_views.log

$(VIEW).scan_chains.txt: $(VIEW).scan.def
	@test -s $@

# ---------------------------------------------------------------------------
# Parasitics, constraints and timing models
# ---------------------------------------------------------------------------

$(VIEW).%.spef: $(FINAL_DB) $(call stamp,handoff_spef,flow/tegu_bin/extract.tcl)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	EXTRACT_DB=$< EXTRACT_SPEF=$@ EXTRACT_CORNER=$* $(HANDOFF_OPENROAD) flow/tegu_bin/extract.tcl \
	  > $(HANDOFF_LOGS)/extract_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/extract_$*.log; rm -f $@; exit 1; }
	@grep "^extract:" $(HANDOFF_LOGS)/extract_$*.log

# $(call timing_view,STEP,CORNER,SDC,LOG) runs one step of timing_views.tcl on the delivered netlist and SPEF.
timing_view = VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_OUTPUT=$@ VIEW_NETLIST=$(VIEW).v \
  VIEW_SPEF=$(VIEW).$(2).spef $(HANDOFF_OPENROAD) flow/tegu_bin/timing_views.tcl > $(4) 2>&1 \
  || { tail -20 $(4); rm -f $@; exit 1; }; grep "^timing views:" $(4)

$(VIEW).func.%.sdc: $(VIEW).v $(VIEW).%.spef \
    $(call stamp,handoff_sdc_func,$(FUNC_SDC) flow/tegu_bin/timing_views.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timing_view,resolve,$*,$(FUNC_SDC),$(HANDOFF_LOGS)/sdc_func_$*.log)

$(VIEW).shift.%.sdc: $(VIEW).v $(VIEW).%.spef \
    $(call stamp,handoff_sdc_shift,$(SHIFT_SDC) flow/tegu_bin/timing_views.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timing_view,resolve,$*,$(SHIFT_SDC),$(HANDOFF_LOGS)/sdc_shift_$*.log)

$(VIEW)_%.lib: $(VIEW).func.%.sdc $(VIEW).v $(VIEW).%.spef $(call stamp,handoff_liberty,flow/tegu_bin/timing_views.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	@$(call timing_view,model,$*,$<,$(HANDOFF_LOGS)/liberty_$*.log)
	@rm -f $@.sdc

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# The rule scripts are handed over from the repository, named with their commit and content hash.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(call stamp,handoff_manifest,$(RULE_SCRIPTS))
	@{ echo "# $(DESIGN) hand-off views from $(FINAL_DB), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	  printf "# %-36s %12s  %s\n" file bytes sha256; \
	  for file in $(HANDOFF_VIEWS); do \
	    printf "%-38s %12d  %s\n" $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; \
	  echo "# rule scripts in the repository"; \
	  for file in $(RULE_SCRIPTS); do \
	    printf "%-38s %12d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; } > $@
	@cat $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

READBACK_DIR := build/checks/handoff
READBACK_PASS = "^readback_[a-z]+: all [0-9]+ checks passed"

# $(call readback,NAME,COMMAND) runs one read-back into NAME.log. It passes only on the script's own pass line
# with exit status 0 and no warning or error line from the tools.
readback = mkdir -p $(READBACK_DIR); log=$(READBACK_DIR)/$(1).log; \
  $(2) > $$log 2>&1; status=$$?; \
  grep -E "^(pass|FAIL|note|      |readback_)" $$log; \
  unexpected=$$(grep -E "WARNING|ERROR|Warning|Error" $$log | grep -vE "^(pass|FAIL|note|      )"); \
  if [ -n "$$unexpected" ]; then echo "$(1): unexpected tool messages"; echo "$$unexpected" | head -5; exit 1; fi; \
  [ $$status -eq 0 ] && grep -qE $(READBACK_PASS) $$log || { echo "$(1): read-back FAIL ($$log)"; exit 1; }

readback_lef = READBACK_LEF=$(1) READBACK_DEF=$(VIEW).def READBACK_NETLIST=$(VIEW).v \
  $(HANDOFF_OPENROAD) scripts/readback_lef.tcl
readback_gds = klayout -zz -r scripts/readback_gds.py -rd gds=$(1) -rd def_file=$(VIEW).def -rd tech_file=$(KIT_LYT) \
  -rd top=$(DESIGN) -rd black_boxes="fakeram_256x64 fakeram_256x128"
readback_liberty = READBACK_LIBERTY="$(1)" READBACK_NETLIST=$(VIEW).v READBACK_WRAPPER=$(READBACK_DIR)/wrapper.v \
  sta -no_init -no_splash -exit scripts/readback_liberty.tcl
readback_scan = python3 scripts/readback_scan.py --scan-def $(1) --table $(VIEW).scan_chains.txt --netlist $(VIEW).v
# $(call readback_timing,CORNER,NETLIST,SPEF,SDC,ENDPOINTS[,REFERENCE])
readback_timing = READBACK_CORNER=$(1) READBACK_NETLIST=$(2) READBACK_SPEF=$(3) READBACK_SDC=$(4) \
  READBACK_ENDPOINTS=$(5) READBACK_REFERENCE=$(6) $(HANDOFF_OPENROAD) scripts/readback_timing.tcl

mode_of   = $(word 1,$(subst ., ,$(1)))
corner_of = $(word 2,$(subst ., ,$(1)))

# The project's own SDC at each mode and corner gives the reference endpoint list for the resolved one.
.PRECIOUS: $(READBACK_DIR)/original.%.txt
.SECONDEXPANSION:
$(READBACK_DIR)/original.%.txt: $(VIEW).v $(VIEW).$$(call corner_of,$$*).spef \
    $(call stamp,readback_original,scripts/readback_timing.tcl $(FUNC_SDC) $(SHIFT_SDC))
	@$(call readback,original.$*,$(call readback_timing,$(call corner_of,$*),$(VIEW).v,$(VIEW).$(call corner_of,$*).spef,constraints/$(DESIGN).$(call mode_of,$*).sdc,$@.part)) && mv $@.part $@

$(READBACK_DIR)/resolved.%.pass: $(READBACK_DIR)/original.%.txt $(VIEW).%.sdc
	@$(call readback,resolved.$*,$(call readback_timing,$(call corner_of,$*),$(VIEW).v,$(VIEW).$(call corner_of,$*).spef,$(VIEW).$*.sdc,$(READBACK_DIR)/resolved.$*.txt,$<)) && touch $@

READBACK_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/resolved.$(mode).$(corner).pass))

check-handoff: $(HANDOFF_VIEWS) $(READBACK_TIMING)
	@$(call readback,lef,$(call readback_lef,$(VIEW).lef))
	@$(call readback,gds,$(call readback_gds,$(VIEW).gds))
	@$(call readback,liberty,$(call readback_liberty,$(HANDOFF_LIBERTY)))
	@$(call readback,scan,$(call readback_scan,$(VIEW).scan.def))
	@for file in $(READBACK_TIMING); do grep -hE "^(pass|FAIL|readback_)" $${file%.pass}.log; done

# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

FAULT_DIR := build/checks/handoff_faults
SS_SPEF   := $(VIEW).SS.spef
SS_SDC    := $(VIEW).func.SS.sdc
SS_LIST   := $(READBACK_DIR)/original.func.SS.txt

# $(call expect_fail,NAME,CHECK,COMMAND) passes only if the read-back fails with a FAIL line under CHECK.
expect_fail = mkdir -p $(FAULT_DIR); log=$(FAULT_DIR)/$(1).log; \
  if $(3) > $$log 2>&1; then echo "$(1): read-back passed a damaged copy"; exit 1; fi; \
  grep -qE "^FAIL  $(2) " $$log || { echo "$(1): read-back failed without a FAIL line under $(2)"; tail -5 $$log; exit 1; }; \
  echo "$(1): caught by $(2)"; awk '/^FAIL/ { inside = ($$2 == "$(2)") } /^(pass|note)/ { inside = 0 } inside' $$log | head -4

# Each damage is made on a copy under build/, and each copy is read by the same script as the view.
check-handoff-fault: $(HANDOFF_VIEWS) $(SS_LIST)
	@mkdir -p $(FAULT_DIR)
	@awk '/^  OBS/ { obs = 1 } obs && /LAYER/ { m7 = ($$2 == "M7") } \
	  m7 && /RECT/ { if (!done) print "     RECT  0 0 214.272 181.44 ;"; done = 1; next } { print }' \
	  $(VIEW).lef > $(FAULT_DIR)/full_m7.lef
	@$(call expect_fail,lef_full_m7,reserved-tracks,$(call readback_lef,$(FAULT_DIR)/full_m7.lef))
	@head -c $$(( $$(stat -c %s $(VIEW).gds) / 2 )) $(VIEW).gds > $(FAULT_DIR)/truncated.gds
	@$(call expect_fail,gds_truncated,read,$(call readback_gds,$(FAULT_DIR)/truncated.gds))
	@awk '/^    pin\("irq"\)/ { skip = 1 } skip && /^    }$$/ { skip = 0; next } !skip' $(VIEW)_SS.lib \
	  > $(FAULT_DIR)/$(DESIGN)_SS.lib
	@$(call expect_fail,liberty_no_irq,model-SS,$(call readback_liberty,$(FAULT_DIR)/$(DESIGN)_SS.lib))
	@awk '/\( IN SI \)/ && ++flop == 2 { held = $$0; next } { print } flop == 3 && held != "" { print held; held = "" }' \
	  $(VIEW).scan.def > $(FAULT_DIR)/swapped.scan.def
	@$(call expect_fail,scan_swapped,netlist-order,$(call readback_scan,$(FAULT_DIR)/swapped.scan.def))
	@sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_Q /' $(VIEW).v > $(FAULT_DIR)/unknown_cell.v
	@$(call expect_fail,netlist_unknown_cell,netlist,$(call readback_timing,SS,$(FAULT_DIR)/unknown_cell.v,$(SS_SPEF),$(SS_SDC),$(FAULT_DIR)/cell.txt))
	@awk '/^\*D_NET/ && !dropped && $$3 + 0 > 0.001 { skip = 1; dropped = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(VIEW).SS.spef > $(FAULT_DIR)/dropped_net.spef
	@$(call expect_fail,spef_dropped_net,spef,$(call readback_timing,SS,$(VIEW).v,$(FAULT_DIR)/dropped_net.spef,$(SS_SDC),$(FAULT_DIR)/net.txt))
	@sed '/-max .*{prim_valid}/s/^set_input_delay 560.0000 /set_input_delay 900.0000 /' $(SS_SDC) > $(FAULT_DIR)/prim_budget.sdc
	@! cmp -s $(SS_SDC) $(FAULT_DIR)/prim_budget.sdc || { echo "sdc_prim_budget: no prim_valid budget to raise"; exit 1; }
	@$(call expect_fail,sdc_prim_budget,endpoints,$(call readback_timing,SS,$(VIEW).v,$(SS_SPEF),$(FAULT_DIR)/prim_budget.sdc,$(FAULT_DIR)/budget.txt,$(SS_LIST)))

# ---------------------------------------------------------------------------
# Manufacturability rules on the delivered DEF
# ---------------------------------------------------------------------------

# The same rule script, on the hand-off DEF read with the kit's LEFs into a fresh database
check-rules-handoff: $(VIEW).def
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(VIEW).def THREADS=$(CHECK_THREADS) $(OPENROAD) scripts/check_rules.tcl > $(CHECKS_DIR)/check_rules_handoff.log 2>&1; \
	  status=$$?; grep -E $(CHECK_LINES) $(CHECKS_DIR)/check_rules_handoff.log; exit $$status

# A signal wire on a reserved track, added to a copy of the database and delivered as DEF, must fail the check.
check-rules-handoff-fault: $(FINAL_DB)
	@mkdir -p $(FAULT_DIR)
	@CHECK_DB=$(FINAL_DB) FAULT_DB=$(FAULT_DIR)/reserved_wire.odb $(OPENROAD) tests/rules/signal_on_reserved.tcl \
	  > $(FAULT_DIR)/reserved_wire.damage.log 2>&1 || { tail -5 $(FAULT_DIR)/reserved_wire.damage.log; exit 1; }
	@IMAGE_DB=$(FAULT_DIR)/reserved_wire.odb IMAGE_DEF=$(FAULT_DIR)/reserved_wire.def $(OPENROAD) flow/lib/write_def.tcl \
	  > $(FAULT_DIR)/reserved_wire.def.log 2>&1 || { tail -5 $(FAULT_DIR)/reserved_wire.def.log; exit 1; }
	@rm -f $(FAULT_DIR)/reserved_wire.odb
	@$(call expect_fail,rules_reserved_wire,reserved-wires,CHECK_DEF=$(FAULT_DIR)/reserved_wire.def $(OPENROAD) scripts/check_rules.tcl)
