# ---------------------------------------------------------------------------
# sims.mk    Gate-level scan flush and four-state reset runs
# ---------------------------------------------------------------------------

NETLIST          ?= build/tegu_bin/final.v
SIMS_DIR         := build/sims
SCAN_FLUSH_CASES := $(wildcard tests/cases/scan_flush_*.py)
FOUR_STATE_CASES := $(wildcard tests/cases/four_state_*.py)

.PHONY: scan-flush scan-flush-fault four-state four-state-fault

scan-flush:
	python3 scripts/scan_flush.py --netlist $(NETLIST) --work $(SIMS_DIR)/scan_flush

four-state:
	python3 scripts/four_state.py --netlist $(NETLIST) --work $(SIMS_DIR)/four_state

# Each damage script spoils a copy of the netlist and passes only if the check then fails.
scan-flush-fault:
	@test -n "$(SCAN_FLUSH_CASES)" || { echo "no scan flush damage scripts"; exit 1; }
	@for case in $(SCAN_FLUSH_CASES); do \
	  python3 $$case --netlist $(NETLIST) --work $(SIMS_DIR)/cases/$$(basename $$case .py) || exit 1; \
	done

four-state-fault:
	@test -n "$(FOUR_STATE_CASES)" || { echo "no four-state damage scripts"; exit 1; }
	@for case in $(FOUR_STATE_CASES); do \
	  python3 $$case --netlist $(NETLIST) --work $(SIMS_DIR)/cases/$$(basename $$case .py) || exit 1; \
	done
