# ---------------------------------------------------------------------------
# sims.mk    Gate-level runs and the core_status unit run
# ---------------------------------------------------------------------------

NETLIST          ?= build/tegu_bin/final.v
SIMS_DIR         := build/sims
SCAN_FLUSH_CASES := $(wildcard tests/cases/scan_flush_*.py)
FOUR_STATE_CASES := $(wildcard tests/cases/four_state_*.py)

.PHONY: scan-flush scan-flush-fault four-state four-state-fault core-status core-status-fault bench-mesh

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

# ---------------------------------------------------------------------------
# core_status unit run
# ---------------------------------------------------------------------------

STATUS_RTL   ?= rtl/core_status.sv
STATUS_WORK  ?= $(SIMS_DIR)/core_status
STATUS_FAULT := $(SIMS_DIR)/core_status_fault
KIT_SEQ      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit's clock gate model is read in place. Icarus warns about its specify block and ignores it.
core-status:
	@test -f $(KIT_SEQ) || { echo "core-status: no kit model $(KIT_SEQ)"; exit 1; }
	@mkdir -p $(STATUS_WORK)
	@iverilog -g2012 -o $(STATUS_WORK)/core_status.vvp -s core_status_tb tests/status/core_status_tb.sv \
	  rtl/clock_gate.sv $(STATUS_RTL) $(KIT_SEQ) > $(STATUS_WORK)/compile.log 2>&1 \
	  || { grep -v "sorry:" $(STATUS_WORK)/compile.log | tail -20; exit 1; }
	@vvp -n $(STATUS_WORK)/core_status.vvp > $(STATUS_WORK)/core_status.log 2>&1; \
	  grep -E "^(STATUS FAIL|core_status_tb:)" $(STATUS_WORK)/core_status.log | head -12; \
	  grep -qx "STATUS PASS" $(STATUS_WORK)/core_status.log

# A copy in which the clear wins over an event of the same cycle must fail on that rule.
core-status-fault:
	@mkdir -p $(STATUS_FAULT)
	@sed 's,(sticky_status & ~sticky_clear) | sticky_events;,(sticky_status | sticky_events) \& ~sticky_clear;,' \
	  rtl/core_status.sv > $(STATUS_FAULT)/core_status.sv
	@! cmp -s rtl/core_status.sv $(STATUS_FAULT)/core_status.sv || { echo "core-status-fault: no line to damage"; exit 1; }
	@if $(MAKE) --no-print-directory core-status STATUS_RTL=$(STATUS_FAULT)/core_status.sv \
	    STATUS_WORK=$(STATUS_FAULT) > $(STATUS_FAULT)/make.log 2>&1; then \
	  echo "core-status-fault: the damaged copy passed"; exit 1; fi
	@grep -q "the clear won over the event" $(STATUS_FAULT)/core_status.log \
	  || { echo "core-status-fault: failed for another reason"; tail -5 $(STATUS_FAULT)/make.log; exit 1; }
	@echo "core-status-fault: caught"; grep -m 3 "^STATUS FAIL" $(STATUS_FAULT)/core_status.log

# ---------------------------------------------------------------------------
# Locked mesh run, a listed miss
# ---------------------------------------------------------------------------

bench-mesh:
	bash scripts/bench_mesh.sh $(SIMS_DIR)/bench_mesh
