# ---------------------------------------------------------------------------
# Makefile    Tegu-BIN build, flow and checks
# ---------------------------------------------------------------------------

SHELL     := /bin/bash
DESIGN    := tegu_bin
THREADS   ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

YOSYS     ?= yosys
OPENROAD  ?= openroad -exit -no_init
LOGS      := $(BUILD_DIR)/logs
STAMPS    := $(BUILD_DIR)/stamps

export BUILD_DIR THREADS
export TMPDIR := /tmp

.PHONY: all synth floorplan pdn place cts grt trunk route final ir-image ci-flow check-floorplan check-floorplan-fault clean \
  trunk-eco-trial trunk-eco-trial-fault trunk-image

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call stamp,NAME,FILES) names a file that is rewritten only when the content of FILES, or the list itself,
# changes, so a stage reruns on an edit and not on a touched date. Every rule takes its committed inputs
# through a stamp of its own and its build products by date. A fresh clone over an existing build then
# redoes nothing.
#
# A dry run or a question (-n, -q) leaves every stamp as it is and gives a changed one as the phony
# stamp-changed instead. Otherwise an edit that is reverted before a real build would still rerun the stage.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp = $(shell mkdir -p $(STAMPS) && \
  hash=$$( (echo '$(2)'; cat $(2)) 2>&1 | sha256sum | cut -d' ' -f1) && \
  if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then echo $(STAMPS)/$(1); \
  elif [ -n "$(dry_run)" ]; then echo stamp-changed; \
  else echo $$hash > $(STAMPS)/$(1) && echo $(STAMPS)/$(1); fi)

.PHONY: stamp-changed
stamp-changed: ;

SETTINGS := flow/tegu_bin/setup.tcl flow/lib/flow.tcl
FUNC_SDC := constraints/tegu_bin.func.sdc
SHIFT_SDC := constraints/tegu_bin.shift.sdc

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
place:     $(BUILD_DIR)/5_place.odb $(BUILD_DIR)/place.png $(BUILD_DIR)/density.png
cts:       $(BUILD_DIR)/6_cts.odb
grt:       $(BUILD_DIR)/7_grt.odb
trunk:     $(BUILD_DIR)/7_trunk.odb
route:     $(BUILD_DIR)/8_drt.odb
final:     $(BUILD_DIR)/final.gds $(BUILD_DIR)/route.png $(BUILD_DIR)/congestion.png $(BUILD_DIR)/layout.png \
  $(BUILD_DIR)/density.png

$(BUILD_DIR)/1_synth.v: $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/tegu_bin/setup.tcl)
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json"; exit 1; }
	@mkdir -p $(LOGS)
	SYNTH_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@cat $(BUILD_DIR)/synth.size.rpt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(call stamp,floorplan,flow/tegu_bin/floorplan.tcl \
    flow/tegu_bin/scan.tcl flow/tegu_bin/rules.tcl $(SETTINGS) $(FUNC_SDC))
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/tegu_bin/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -30 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -E "^(core|bank|floorplan) " $(LOGS)/2_floorplan.log

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(call stamp,pdn,flow/tegu_bin/pdn.tcl $(SETTINGS))
	$(OPENROAD) flow/tegu_bin/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -30 $(LOGS)/3_pdn.log; exit 1; }

$(BUILD_DIR)/4_gpl.odb: $(BUILD_DIR)/3_pdn.odb $(call stamp,gpl,flow/tegu_bin/place.tcl flow/tegu_bin/scan.tcl \
    flow/tegu_bin/rules.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC))
	PLACE_STEP=global $(OPENROAD) flow/tegu_bin/place.tcl > $(LOGS)/4_gpl.log 2>&1 || { tail -30 $(LOGS)/4_gpl.log; exit 1; }
	@grep -E "^gpl |^scan chain|constrained|legal|connected" $(LOGS)/4_gpl.log

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_gpl.odb $(call stamp,place,flow/tegu_bin/place.tcl flow/tegu_bin/rules.tcl \
    $(SETTINGS) $(FUNC_SDC))
	PLACE_STEP=detail $(OPENROAD) flow/tegu_bin/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -30 $(LOGS)/5_place.log; exit 1; }
	@grep -E "^(repair_design|place) " $(LOGS)/5_place.log

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/5_place.odb $(call stamp,cts,flow/tegu_bin/clock.tcl flow/lib/trunk.tcl \
    flow/tegu_bin/flow_constraints.tcl flow/tegu_bin/scan_order.tcl flow/tegu_bin/rules.tcl $(SETTINGS) $(FUNC_SDC))
	$(OPENROAD) flow/tegu_bin/clock.tcl > $(LOGS)/6_cts.log 2>&1 || { tail -30 $(LOGS)/6_cts.log; exit 1; }
	@grep -E "^(clock balance|clock gates|scan reorder|cts) " $(LOGS)/6_cts.log

$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/6_cts.odb $(call stamp,grt,flow/tegu_bin/route.tcl \
    flow/tegu_bin/flow_constraints.tcl flow/tegu_bin/rules.tcl $(SETTINGS) $(FUNC_SDC))
	ROUTE_STEP=global $(OPENROAD) flow/tegu_bin/route.tcl > $(LOGS)/7_grt.log 2>&1 || { tail -30 $(LOGS)/7_grt.log; exit 1; }
	@grep -E "^grt" $(LOGS)/7_grt.log

# The clock trunks are routed alone in a reduced copy of the database, and their wires are then fixed in
# the full one (flow/tegu_bin/trunk.tcl).
$(BUILD_DIR)/7_trunk.odb: $(BUILD_DIR)/7_grt.odb $(call stamp,trunk,flow/tegu_bin/trunk.tcl flow/lib/trunk.tcl \
    flow/lib/trunk_route.tcl scripts/check_lib.tcl $(SETTINGS))
	rm -f $(BUILD_DIR)/7_trunk.wires $(BUILD_DIR)/7_trunk.kept.wires $(BUILD_DIR)/7_trunk.pass*
	TRUNK_STEP=route $(OPENROAD) flow/tegu_bin/trunk.tcl > $(LOGS)/7_trunk_route.log 2>&1 \
	  || { tail -30 $(LOGS)/7_trunk_route.log; exit 1; }
	TRUNK_STEP=fix $(OPENROAD) flow/tegu_bin/trunk.tcl > $(LOGS)/7_trunk.log 2>&1 || { tail -30 $(LOGS)/7_trunk.log; exit 1; }
	@grep -hE "^trunk" $(LOGS)/7_trunk_route.log $(LOGS)/7_trunk.log

$(BUILD_DIR)/8_drt.odb: $(BUILD_DIR)/7_trunk.odb $(call stamp,drt,flow/tegu_bin/route.tcl flow/lib/trunk.tcl \
    flow/tegu_bin/flow_constraints.tcl flow/tegu_bin/rules.tcl $(SETTINGS) $(FUNC_SDC))
	ROUTE_STEP=detail $(OPENROAD) flow/tegu_bin/route.tcl > $(LOGS)/8_drt.log 2>&1 || { tail -30 $(LOGS)/8_drt.log; exit 1; }
	@grep -E "^drt" $(LOGS)/8_drt.log

# The stage extracts each corner in an openroad session of its own (flow/lib/extract.tcl). It writes the
# final views, which are kept as 9_eco.* for the swap stage.
$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/8_drt.odb $(call stamp,eco,flow/tegu_bin/eco.tcl flow/lib/extract.tcl flow/lib/trunk.tcl \
    flow/tegu_bin/trunk.tcl flow/lib/trunk_route.tcl scripts/check_lib.tcl \
    flow/tegu_bin/flow_constraints.tcl flow/tegu_bin/rules.tcl $(SETTINGS) $(FUNC_SDC))
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/tegu_bin/eco.tcl > $(LOGS)/9_eco.log 2>&1 || { tail -30 $(LOGS)/9_eco.log; \
	  rm -f $@ $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.def; exit 1; }
	@grep -E "^(eco|final)" $(LOGS)/9_eco.log
	for view in def v odb; do mv $(BUILD_DIR)/final.$$view $(BUILD_DIR)/9_eco.$$view; done

# Listed nets routed again, and flavour swaps for the slew misses that the routes leave (flow/tegu_bin/fix.tcl)
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/9_eco.odb $(call stamp,fix,flow/tegu_bin/fix.tcl flow/lib/extract.tcl \
    flow/lib/trunk.tcl $(SETTINGS) $(FUNC_SDC))
	$(OPENROAD) flow/tegu_bin/fix.tcl > $(LOGS)/10_fix.log 2>&1 || { tail -30 $(LOGS)/10_fix.log; \
	  rm -f $@ $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/fix.odb $(BUILD_DIR)/fix.def; exit 1; }
	@grep -E "^(fix|final)" $(LOGS)/10_fix.log

KIT_LEFS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
KIT_GDS   = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

# The routed database before the ECO, for a sign-off run of its own (-D stage=8_drt)
$(BUILD_DIR)/8_drt.def: $(BUILD_DIR)/8_drt.odb $(call stamp,drt_def,flow/lib/write_def.tcl)
	IMAGE_DB=$< IMAGE_DEF=$@ $(OPENROAD) flow/lib/write_def.tcl > $(LOGS)/8_drt_def.log 2>&1 || { tail -20 $(LOGS)/8_drt_def.log; exit 1; }

$(BUILD_DIR)/8_drt.gds: $(BUILD_DIR)/8_drt.def $(call stamp,drt_gds,flow/lib/stream_gds.py)
	klayout -zz -r flow/lib/stream_gds.py -rd def_file=$< \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd top=$(DESIGN) -rd black_boxes="fakeram_256x64 fakeram_256x128" -rd out=$@ > $(LOGS)/stream_8_drt.log 2>&1 \
	  || { tail -20 $(LOGS)/stream_8_drt.log; exit 1; }
	@tail -1 $(LOGS)/stream_8_drt.log

# The power grid alone, before placement, for the via enclosure check in CI (make check-via-enclosure)
$(BUILD_DIR)/3_pdn.def: $(BUILD_DIR)/3_pdn.odb $(call stamp,pdn_def,flow/lib/write_def.tcl)
	IMAGE_DB=$< IMAGE_DEF=$@ $(OPENROAD) flow/lib/write_def.tcl > $(LOGS)/3_pdn_def.log 2>&1 || { tail -20 $(LOGS)/3_pdn_def.log; exit 1; }

$(BUILD_DIR)/3_pdn.gds: $(BUILD_DIR)/3_pdn.def $(call stamp,pdn_gds,flow/lib/stream_gds.py)
	klayout -zz -r flow/lib/stream_gds.py -rd def_file=$< \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd top=$(DESIGN) -rd black_boxes="fakeram_256x64 fakeram_256x128" -rd out=$@ > $(LOGS)/stream_3_pdn.log 2>&1 \
	  || { tail -20 $(LOGS)/stream_3_pdn.log; exit 1; }
	@tail -1 $(LOGS)/stream_3_pdn.log

# The SRAMs have no layout in the kit and stay black boxes.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(call stamp,final_gds,flow/lib/stream_gds.py)
	klayout -zz -r flow/lib/stream_gds.py -rd def_file=$(BUILD_DIR)/final.def \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd top=$(DESIGN) -rd black_boxes="fakeram_256x64 fakeram_256x128" -rd out=$@ > $(LOGS)/stream.log 2>&1 \
	  || { tail -20 $(LOGS)/stream.log; exit 1; }
	@tail -1 $(LOGS)/stream.log

# The GUI cannot write images on this machine (GUI-0078), so the picture comes from KLayout on a DEF.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)

$(BUILD_DIR)/5_place.def: $(BUILD_DIR)/5_place.odb $(call stamp,place_def,flow/lib/write_def.tcl)
	IMAGE_DB=$< IMAGE_DEF=$@ $(OPENROAD) flow/lib/write_def.tcl > $(LOGS)/5_place_def.log 2>&1 \
	  || { tail -20 $(LOGS)/5_place_def.log; exit 1; }

$(BUILD_DIR)/place.png: $(BUILD_DIR)/5_place.def $(call stamp,place_image,flow/lib/layout_image.py)
	klayout -zz -r flow/lib/layout_image.py -rd def_file=$< -rd lefs="$(PICTURE_LEFS)" \
	  -rd image=$@ > $(LOGS)/place_image.log 2>&1 || { tail -20 $(LOGS)/place_image.log; exit 1; }
	@test -s $@

$(BUILD_DIR)/route.png: $(BUILD_DIR)/final.odb $(call stamp,route_image,flow/lib/layout_image.py)
	klayout -zz -r flow/lib/layout_image.py -rd def_file=$(BUILD_DIR)/final.def -rd lefs="$(PICTURE_LEFS)" \
	  -rd layers="M2 M3 M4 M5 M6 M7" -rd image=$@ > $(LOGS)/route_image.log 2>&1 || { tail -20 $(LOGS)/route_image.log; exit 1; }
	@test -s $@

# README picture: cell density, macros, M8/M9 straps, clock trunks and pins
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.odb $(call stamp,layout_image,flow/lib/overview_image.py \
    flow/lib/picture_lib.py)
	klayout -zz -r flow/lib/overview_image.py -rd def_file=$(BUILD_DIR)/final.def -rd lefs="$(PICTURE_LEFS)" \
	  -rd image=$@ > $(LOGS)/layout_image.log 2>&1 || { tail -20 $(LOGS)/layout_image.log; exit 1; }
	@tail -1 $(LOGS)/layout_image.log
	@test -s $@

# Detail picture of the clock trunk wire by layer in a window of the final DEF (TRUNK_WINDOW in um), outside `final`
TRUNK_WINDOW ?= 10 50 25 65
TRUNK_TITLE  ?= final database
trunk-image: $(BUILD_DIR)/final.odb $(call stamp,trunk_image,flow/lib/trunk_image.py flow/lib/picture_lib.py)
	klayout -zz -r flow/lib/trunk_image.py -rd def_file=$(BUILD_DIR)/final.def -rd lefs="$(PICTURE_LEFS)" \
	  -rd window="$(TRUNK_WINDOW)" -rd title="$(TRUNK_TITLE)" -rd width=560 -rd image=$(BUILD_DIR)/trunk.png \
	  > $(LOGS)/trunk_image.log 2>&1 || { tail -20 $(LOGS)/trunk_image.log; exit 1; }
	@tail -1 $(LOGS)/trunk_image.log
	@test -s $(BUILD_DIR)/trunk.png

$(BUILD_DIR)/density.png: $(BUILD_DIR)/5_place.def $(call stamp,density_image,flow/lib/density_image.py \
    flow/lib/picture_lib.py)
	klayout -zz -r flow/lib/density_image.py -rd def_file=$< -rd lefs="$(PICTURE_LEFS)" \
	  -rd image=$@ > $(LOGS)/density_image.log 2>&1 || { tail -20 $(LOGS)/density_image.log; exit 1; }
	@tail -1 $(LOGS)/density_image.log
	@test -s $@

$(BUILD_DIR)/congestion.png: $(BUILD_DIR)/7_grt.odb $(call stamp,congestion_image,flow/lib/congestion_image.py)
	openroad -python -exit flow/lib/congestion_image.py $< $@ 2>&1 | grep -E "^congestion" | tee $(LOGS)/congestion_image.log
	@test -s $@

# Drop map of both rails from sign-off's ir files (IR_DIR), with the SRAMs outlined
IR_DIR   ?= build/signoff/$(DESIGN)/ir
IR_IMAGE ?= build/ir_map.png
IR_TITLE ?=
ir-image:
	openroad -python -exit flow/lib/ir_image.py $(BUILD_DIR)/2_floorplan.odb $(IR_DIR) $(IR_IMAGE) "$(IR_TITLE)" 2>&1 \
	  | grep -E "^ir_image"; exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Global placement stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply.
ci-flow: $(BUILD_DIR)/4_gpl.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/4_gpl.odb

CHECK_DB ?= $(BUILD_DIR)/5_place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^(pass|FAIL|      |check_floorplan|Error)"; \
	  exit $${PIPESTATUS[0]}

# The ECO stage's trunk reroute, run on purpose on the trunk stage's database (scripts/trunk_eco_trial.tcl).
# Not part of make signoff: it routes the named trunk nets again, which takes a whole-die trunk route.
trunk-eco-trial: $(BUILD_DIR)/7_trunk.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/trunk_eco_trial.tcl > $(LOGS)/trunk_eco_trial.log 2>&1; status=$$?; \
	  grep -E "^trunk (trial|route: [0-9]+ violations)" $(LOGS)/trunk_eco_trial.log; exit $$status

# Damaged copy of the last trial's wires: passes only if the trial then fails on its own faults.
trunk-eco-trial-fault:
	@mkdir -p $(LOGS)
	@TRIAL_DAMAGE=1 $(OPENROAD) scripts/trunk_eco_trial.tcl > $(LOGS)/trunk_eco_trial_fault.log 2>&1 \
	  && { echo "trunk-eco-trial-fault: the damaged copy passed"; exit 1; }; \
	  grep -E "^trunk trial: (damaged|FAIL)" $(LOGS)/trunk_eco_trial_fault.log \
	  && grep -q "^trunk trial: FAIL trunk net .* changed" $(LOGS)/trunk_eco_trial_fault.log \
	  && grep -q "^trunk trial: FAIL .* outside its pin-access windows" $(LOGS)/trunk_eco_trial_fault.log \
	  && echo "trunk-eco-trial-fault: the damaged copy failed as it should"

# Each damage script spoils a copy of the database; the target passes only if the check then fails.
FAULTS := $(wildcard tests/faults/*.tcl)
check-floorplan-fault:
	@test -n "$(FAULTS)" || { echo "no fault scripts"; exit 1; }
	@mkdir -p $(BUILD_DIR)/faults
	@for fault in $(FAULTS); do \
	  name=$$(basename $$fault .tcl); \
	  CHECK_DB=$(CHECK_DB) FAULT_DB=$(BUILD_DIR)/faults/$$name.odb $(OPENROAD) $$fault > $(BUILD_DIR)/faults/$$name.log 2>&1 \
	    || { echo "$$name: damage script failed"; tail -5 $(BUILD_DIR)/faults/$$name.log; exit 1; }; \
	  if CHECK_DB=$(BUILD_DIR)/faults/$$name.odb FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb \
	       $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/faults/$$name.check.log 2>&1; then \
	    echo "$$name: check passed a damaged database"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(BUILD_DIR)/faults/$$name.check.log || { echo "$$name: check did not run"; exit 1; }; \
	  echo "$$name: caught"; grep "^FAIL" $(BUILD_DIR)/faults/$$name.check.log; \
	done

# ---------------------------------------------------------------------------
# Verification and continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci bench model signoff

# The test command: reference model, bench and mutants, flow to global placement, early sign-off
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

bench:
	signoff run signoff/tegu_bin.toml --only lock,design,bench --out build/signoff-bench

# Release build from a clean checkout, outside CI: the flow to GDS, then the project's own checks beside
# sign-off in full, which runs in the background from the same views (release 1.0 ran them one after the
# other; a second sign-off run beside its own checks gave the same report). Each step runs even if an
# earlier check failed, and the target fails if any did. The clock report reads the hand-off SPEF of the slow
# and fast corners; the other checks read the final database.
SIGNOFF_THREADS := 12
OWN_CHECKS := check-rules check-rules-fault clock-report clock-report-fault design-figures design-figures-fault \
  scan-flush scan-flush-fault four-state four-state-fault core-status core-status-fault check-handoff \
  check-handoff-fault check-rules-handoff check-rules-handoff-fault check-via-enclosure check-via-enclosure-cases \
  check-via-enclosure-fault bench-mesh
signoff:
	$(MAKE) --no-print-directory final THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory -j2 handoff
	@mkdir -p build/checks; failed=""; \
	signoff run signoff/tegu_bin.toml > build/checks/signoff.log 2>&1 & signoff_run=$$!; \
	for check in $(OWN_CHECKS); do \
	  wires=""; test $$check = clock-report && wires="SPEF_SLOW=$(VIEW).SS.spef SPEF_FAST=$(VIEW).FF.spef"; \
	  if $(MAKE) --no-print-directory -j2 $$check THREADS=$(SIGNOFF_THREADS) $$wires > build/checks/$$check.log 2>&1; \
	  then echo "$$check: pass"; else echo "$$check: FAIL (build/checks/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	wait $$signoff_run; status=$$?; tail -3 build/checks/signoff.log; \
	test -z "$$failed" -a $$status -eq 0

# Own checks of the final views
include scripts/sims.mk
include scripts/checks.mk
include scripts/handoff.mk

# Murphi models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model model

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean:
	rm -rf $(BUILD_DIR)
