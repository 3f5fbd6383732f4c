# ---------------------------------------------------------------------------
# checks.mk    Rule, clock and design-figure checks with faults
# ---------------------------------------------------------------------------

OPENROAD      ?= openroad -exit -no_init
CHECKS_DIR    := build/checks
CHECK_THREADS ?= 2

# The top Makefile gives CHECK_DB its own default for the floorplan check, so only a value from the
# command line or the environment is taken here; otherwise these checks read the final database.
ifneq ($(filter environment command line,$(origin CHECK_DB)),)
  CHECKS_DB := $(CHECK_DB)
else
  CHECKS_DB := build/tegu_bin/final.odb
endif
FLOORPLAN_DB   ?= $(dir $(CHECKS_DB))2_floorplan.odb
CHECK_UNROUTED ?=
SPEF_SLOW      ?=
SPEF_FAST      ?=

CHECK_ENV = CHECK_DB=$(CHECKS_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_UNROUTED=$(CHECK_UNROUTED) \
  SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) THREADS=$(CHECK_THREADS)
CHECK_LINES = "^(pass|FAIL|note|      |[a-z_]+: |Error)"

.PHONY: check-rules check-rules-fault clock-report clock-report-fault design-figures design-figures-fault

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# $(call run_check,SCRIPT,LOG[,ENV]) runs one check and shows its verdict lines; the check's status is kept.
run_check = mkdir -p $(CHECKS_DIR) && \
  env $(CHECK_ENV) $(3) $(OPENROAD) $(1) > $(2) 2>&1; status=$$?; \
  grep -E $(CHECK_LINES) $(2); exit $$status

check-rules:
	@$(call run_check,scripts/check_rules.tcl,$(CHECKS_DIR)/check_rules.log)

clock-report:
	@$(call run_check,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_report.log,CLOCK_SINKS=$(CHECKS_DIR)/clock_sinks.txt)

design-figures:
	@$(call run_check,scripts/design_figures.tcl,$(CHECKS_DIR)/design_figures.log)

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# $(call run_faults,SCRIPT,DAMAGE_DIR,NAME) runs the check on the database, then each damage script on a copy.
# A damage script prints "expect RULE" (and "floorplan" when it spoils the floorplan database); the check must
# then fail with more faults under RULE than on the untouched database.
define run_faults
	@test -n "$(wildcard $(2)/*.tcl)" || { echo "no damage scripts in $(2)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/$(3)
	@count() { awk -v rule="$$2" '$$1 == "FAIL" && $$2 == rule { n = $$3 } END { print n + 0 }' "$$1"; }; \
	base=$(CHECKS_DIR)/$(3)/base.log; \
	env $(CHECK_ENV) $(OPENROAD) $(1) > $$base 2>&1; \
	grep -qE "^$(3): (all [0-9]+ checks passed|[0-9]+ of [0-9]+ checks failed)" $$base \
	  || { echo "$(3) did not run on $(CHECKS_DB)"; tail -5 $$base; exit 1; }; \
	for damage in $(wildcard $(2)/*.tcl); do \
	  name=$$(basename $$damage .tcl); \
	  copy=$(CHECKS_DIR)/$(3)/$$name.odb; \
	  log=$(CHECKS_DIR)/$(3)/$$name; \
	  env $(CHECK_ENV) FAULT_DB=$$copy $(OPENROAD) $$damage > $$log.damage.log 2>&1 \
	    || { echo "$$name: damage script failed"; tail -5 $$log.damage.log; exit 1; }; \
	  set -- $$(sed -n 's/^expect //p' $$log.damage.log); rule=$$1; target=$$2; \
	  test -n "$$rule" || { echo "$$name: damage script names no rule"; exit 1; }; \
	  spoiled=$$([ "$$target" = floorplan ] && echo FLOORPLAN_DB=$$copy || echo CHECK_DB=$$copy); \
	  if env $(CHECK_ENV) $$spoiled $(OPENROAD) $(1) > $$log.check.log 2>&1; then \
	    echo "$$name: check passed a damaged database"; exit 1; \
	  fi; \
	  before=$$(count $$base $$rule); after=$$(count $$log.check.log $$rule); \
	  [ $$after -gt $$before ] || { echo "$$name: $$rule has $$after faults, $$before before the damage"; \
	    tail -5 $$log.check.log; exit 1; }; \
	  echo "$$name: caught by $$rule, $$before faults before and $$after after"; \
	  awk -v rule="$$rule" '/^(pass|FAIL|note) |^[a-z_]+: / { inside = ($$1 == "FAIL" && $$2 == rule) } inside' $$log.check.log; \
	  rm -f $$copy; \
	done
endef

check-rules-fault:
	$(call run_faults,scripts/check_rules.tcl,tests/rules,check_rules)

clock-report-fault:
	$(call run_faults,scripts/clock_report.tcl,tests/clock,clock_report)

design-figures-fault:
	$(call run_faults,scripts/design_figures.tcl,tests/figures,design_figures)

# ---------------------------------------------------------------------------
# Via enclosure on two opposite sides, over the whole GDS
# ---------------------------------------------------------------------------

# The kit's rules "enclosure of Vn by Mk on at least two opposite sides", measured on every cut of VIA_GDS
# (scripts/check_via_enclosure.py). Sign-off's deck reads some windows of the die and does not see a zero
# enclosure at a short edge, so this check stands in for those rules.
VIA_GDS ?= build/tegu_bin/final.gds
VIA_DIR := $(CHECKS_DIR)/via_enclosure

.PHONY: check-via-enclosure check-via-enclosure-cases check-via-enclosure-fault

check-via-enclosure:
	@mkdir -p $(VIA_DIR)
	@klayout -zz -r scripts/check_via_enclosure.py -rd gds=$(VIA_GDS) -rd top=$(DESIGN) \
	  -rd report=$(VIA_DIR)/faults.txt > $(VIA_DIR)/check.log 2>&1; status=$$?; \
	  grep -E $(CHECK_LINES) $(VIA_DIR)/check.log; \
	  grep -qE "^via_enclosure: all [0-9]+ checks passed" $(VIA_DIR)/check.log && exit $$status; \
	  grep -qE "^via_enclosure: [0-9]+ of [0-9]+ checks failed" $(VIA_DIR)/check.log \
	    || { echo "check-via-enclosure: the check did not run on $(VIA_GDS)"; tail -5 $(VIA_DIR)/check.log; }; exit 1

# The check fails on its test layout with exactly the expected faults.
check-via-enclosure-cases:
	@bash scripts/via_enclosure_fault.sh cases $(VIA_GDS) $(DESIGN) $(VIA_DIR)/cases

# The check fails on each damaged copy of VIA_GDS (tests/vias).
check-via-enclosure-fault:
	@bash scripts/via_enclosure_fault.sh damage $(VIA_GDS) $(DESIGN) $(VIA_DIR)/faults
