SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
FLOW_DIR ?= build/flow
CORE_SIZE ?= 2501.76 1950.48
MODES := func shift capture

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
DESIGN_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

export FLOW_DIR THREADS CORE_SIZE DESIGN_FILES DESIGN_INCLUDES
export QT_QPA_PLATFORM := offscreen

LOGS := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps
SDC := constraints/common.sdc $(MODES:%=constraints/%.sdc)
OPENROAD_COMMON := flow/load.tcl flow/rc.tcl constraints/common.sdc constraints/func.sdc

# A stage reruns when the content of its inputs changes. Each stamp holds a hash of the
# inputs and is rewritten only when the hash differs, so make compares stamps, not files.
# The new hash goes to a file named by the shell's process, since CI's lanes run make
# side by side on the same stages.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; { cat $(1) | sha256sum; echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define run_openroad
	@mkdir -p $(LOGS)
	@echo "$(1): openroad flow/$(1).tcl, log $(LOGS)/$(1).log"
	@/usr/bin/time -f "$(1) %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place report cts clocks flow-ci clean-flow FORCE
FORCE:

synth: $(FLOW_DIR)/synth/tumen_dc.v $(FLOW_DIR)/synth/units.txt
floorplan: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/8_detail_place.odb report
report: $(MODES:%=$(FLOW_DIR)/reports/timing_%.txt) $(FLOW_DIR)/reports/summary.txt $(FLOW_DIR)/synth/units.txt
cts: $(FLOW_DIR)/9_cts.odb $(MODES:%=$(FLOW_DIR)/reports/cts/timing_%.txt) $(FLOW_DIR)/reports/cts/summary.txt
clocks: $(FLOW_DIR)/reports/clocks.txt

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(DESIGN_FILES) flow/synth.tcl flow/abc.script flow/abc.constr,$(DESIGN_FILES) $(DESIGN_INCLUDES))

$(FLOW_DIR)/synth/tumen_dc.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@echo "synth: yosys flow/synth.tcl, log $(LOGS)/synth.log"
	@/usr/bin/time -f "synth %e s" -a -o $(LOGS)/times.txt \
	  yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

$(STAMPS)/synth_units: FORCE
	$(call stamp,$(DESIGN_FILES) flow/synth_units.tcl flow/abc.script flow/abc.constr,$(DESIGN_FILES) $(DESIGN_INCLUDES))

$(FLOW_DIR)/synth/units.txt: $(STAMPS)/synth_units
	@mkdir -p $(LOGS) $(FLOW_DIR)/synth
	@echo "synth_units: yosys flow/synth_units.tcl, log $(LOGS)/synth_units.log"
	@/usr/bin/time -f "synth_units %e s" -a -o $(LOGS)/times.txt \
	  yosys -c flow/synth_units.tcl > $(LOGS)/synth_units.log 2>&1 || { tail -20 $(LOGS)/synth_units.log; exit 1; }

# floorplan, macros, pins, scan, power grid
$(STAMPS)/floorplan: $(FLOW_DIR)/synth/tumen_dc.v FORCE
	$(call stamp,flow/floorplan.tcl $(OPENROAD_COMMON) $< $(FLOW_DIR)/synth/dont_touch.txt,$(CORE_SIZE))
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_openroad,floorplan)

$(STAMPS)/macros: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,flow/macros.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/2_macros.odb: $(STAMPS)/macros
	$(call run_openroad,macros)

$(STAMPS)/pins: $(FLOW_DIR)/2_macros.odb FORCE
	$(call stamp,flow/pins.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/3_pins.odb: $(STAMPS)/pins
	$(call run_openroad,pins)

$(STAMPS)/scan: $(FLOW_DIR)/3_pins.odb FORCE
	$(call stamp,flow/scan.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/4_scan.odb: $(STAMPS)/scan
	$(call run_openroad,scan)

$(STAMPS)/pdn: $(FLOW_DIR)/4_scan.odb FORCE
	$(call stamp,flow/pdn.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/5_pdn.odb: $(STAMPS)/pdn
	$(call run_openroad,pdn)

# placement and scan chains
$(STAMPS)/global_place: $(FLOW_DIR)/5_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/6_global_place.odb: $(STAMPS)/global_place
	$(call run_openroad,global_place)

$(STAMPS)/chains: $(FLOW_DIR)/6_global_place.odb FORCE
	$(call stamp,flow/chains.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/7_chains.odb: $(STAMPS)/chains
	$(call run_openroad,chains)

# spare cells for metal-only changes, placed beside the logic after global placement
$(STAMPS)/spares: $(FLOW_DIR)/7_chains.odb FORCE
	$(call stamp,flow/spares.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/7_spares.odb: $(STAMPS)/spares
	$(call run_openroad,spares)

$(STAMPS)/detail_place: $(FLOW_DIR)/7_spares.odb FORCE
	$(call stamp,flow/detail_place.tcl $(OPENROAD_COMMON) $< $(FLOW_DIR)/synth/triples.txt)
$(FLOW_DIR)/8_detail_place.odb: $(STAMPS)/detail_place
	$(call run_openroad,detail_place)

# reports of the placed design, one session for each mode
$(STAMPS)/report_%: $(FLOW_DIR)/8_detail_place.odb FORCE
	$(call stamp,flow/report.tcl $(OPENROAD_COMMON) constraints/$*.sdc $<)
$(FLOW_DIR)/reports/timing_%.txt: $(STAMPS)/report_%
	@mkdir -p $(LOGS)
	@echo "report $*: log $(LOGS)/report_$*.log"
	@MODE=$* REPORT_STAGE=8_detail_place /usr/bin/time -f "report_$* %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/report.tcl > $(LOGS)/report_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/report_$*.log; exit 1; }

$(STAMPS)/summary: $(FLOW_DIR)/8_detail_place.odb FORCE
	$(call stamp,flow/summary.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/reports/summary.txt: $(STAMPS)/summary
	$(call run_openroad,summary)

# clock tree and its repairs, then hold in shift, where scan_clk times the crossings
$(STAMPS)/cts: $(FLOW_DIR)/8_detail_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_procs.tcl flow/cts_shift.tcl constraints/shift.sdc $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/9_cts.odb: $(STAMPS)/cts
	$(call run_openroad,cts)
	$(call run_openroad,cts_shift)

$(STAMPS)/cts_report_%: $(FLOW_DIR)/9_cts.odb FORCE
	$(call stamp,flow/report.tcl $(OPENROAD_COMMON) constraints/$*.sdc $<)
$(FLOW_DIR)/reports/cts/timing_%.txt: $(STAMPS)/cts_report_%
	@mkdir -p $(LOGS)
	@echo "cts report $*: log $(LOGS)/cts_report_$*.log"
	@MODE=$* REPORT_STAGE=9_cts /usr/bin/time -f "cts_report_$* %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/report.tcl > $(LOGS)/cts_report_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/cts_report_$*.log; exit 1; }

$(STAMPS)/cts_summary: $(FLOW_DIR)/9_cts.odb FORCE
	$(call stamp,flow/summary.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/reports/cts/summary.txt: $(STAMPS)/cts_summary
	@mkdir -p $(LOGS)
	@echo "cts summary: log $(LOGS)/cts_summary.log"
	@SUMMARY_STAGE=9_cts /usr/bin/time -f "cts_summary %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/summary.tcl > $(LOGS)/cts_summary.log 2>&1 \
	  || { tail -20 $(LOGS)/cts_summary.log; exit 1; }

# Insertion delay and skew of every domain in every mode and corner, held to the targets
# at the slow corner. Extracted parasitics are read from SPEF_slow, SPEF_typ and SPEF_fast
# when they are set.
$(STAMPS)/clocks: $(FLOW_DIR)/9_cts.odb FORCE
	$(call stamp,checks/clocks.tcl $(SDC) $<,$(SPEF_slow) $(SPEF_typ) $(SPEF_fast))
$(FLOW_DIR)/reports/clocks.txt: $(STAMPS)/clocks
	@mkdir -p $(LOGS)
	@echo "clocks: checks/clocks.tcl, log $(LOGS)/clocks.log"
	@DATABASE=$(FLOW_DIR)/9_cts.odb /usr/bin/time -f "clocks %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit checks/clocks.tcl > $(LOGS)/clocks.log 2>&1 \
	  || { grep -E "^FAIL" $(LOGS)/clocks.log; tail -1 $(LOGS)/clocks.log; exit 1; }
	@cp $(LOGS)/clocks.log $@
	@tail -1 $@

# CI: through global placement and stitching, then the flow's own checks in every mode
flow-ci: $(FLOW_DIR)/7_chains.odb
	@mkdir -p $(LOGS)
	@for mode in $(MODES); do \
	  echo "checks $$mode: log $(LOGS)/checks_$$mode.log"; \
	  MODE=$$mode CHECK_STAGE=7_chains openroad -no_init -no_splash -exit flow/checks.tcl \
	    > $(LOGS)/checks_$$mode.log 2>&1 || { tail -20 $(LOGS)/checks_$$mode.log; exit 1; }; \
	done

clean-flow:
	rm -rf $(FLOW_DIR)

# own checks of the placed design against the floorplan and scan targets
.PHONY: check-floorplan check-floorplan-bounds check-floorplan-damaged test-descriptors ci
CHECK_DATABASE ?= $(FLOW_DIR)/8_detail_place.odb
CHECKS_DIR ?= build/checks

# The final database is held to the specification's 51.5% to 52%. A placed database has
# not yet had the tree and the repairs after placement, so its lower bound is looser.
UTILIZATION_MIN ?= 49.5
export UTILIZATION_MIN

check-floorplan: $(CHECK_DATABASE)
	DATABASE=$(CHECK_DATABASE) openroad -no_init -no_splash -exit checks/floorplan.tcl

# The utilization item must fail on a copy with 2% of the core's area in buffers removed,
# and on one with buffers of 3% of the core's area added.
check-floorplan-bounds: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	@for side in below above; do \
	  DATABASE=$(CHECK_DATABASE) DAMAGED=$(CHECKS_DIR)/$$side.odb SIDE=$$side \
	    openroad -no_init -no_splash -exit checks/floorplan_bounds.tcl > $(CHECKS_DIR)/$$side.log 2>&1 || exit 1; \
	  DATABASE=$(CHECKS_DIR)/$$side.odb openroad -no_init -no_splash -exit checks/floorplan.tcl \
	    > $(CHECKS_DIR)/$$side.check.log 2>&1; \
	  if grep -E "^FAIL utilization" $(CHECKS_DIR)/$$side.check.log; then \
	    echo "utilization check failed $$side its bounds, as it must"; \
	  else echo "utilization check passed a database $$side its bounds"; exit 1; fi; \
	done

# The same check must fail on a copy with a turned bank, copies of one register bit, of
# one reset synchronizer stage and of one published pointer bit side by side, a copy reset
# from its sibling's synchronizer, and a spare cell missing. Each of those items must fail.
DAMAGE_ITEMS := orientation bank 2|triplicated registers|triplicated reset synchronizers|triplicated published pointers|copy resets|spare clusters
check-floorplan-damaged: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(CHECK_DATABASE) DAMAGED=$(CHECKS_DIR)/damaged.odb \
	  openroad -no_init -no_splash -exit checks/floorplan_damage.tcl > $(CHECKS_DIR)/damage.log 2>&1
	@if DATABASE=$(CHECKS_DIR)/damaged.odb openroad -no_init -no_splash -exit checks/floorplan.tcl \
	  > $(CHECKS_DIR)/damaged.log 2>&1; then \
	  echo "floorplan check passed a damaged database"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS_DIR)/damaged.log
	@items='$(DAMAGE_ITEMS)'; IFS='|'; missing=0; for item in $$items; do \
	  grep -q "^FAIL $$item:" $(CHECKS_DIR)/damaged.log || { echo "floorplan check did not fail $$item"; missing=1; }; \
	done; test $$missing -eq 0
	@echo "floorplan check failed on the damaged database, item by item, as it must"

# descriptor queue upsets, unit level
test-descriptors:
	@mkdir -p build/tests
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module desc_queue_tb \
	  --Mdir build/tests/desc_queue rtl/tumen_pkg.sv rtl/tmr_vote.sv rtl/tmr_reg.sv rtl/secded_encode.sv \
	  rtl/secded_decode.sv rtl/desc_queue.sv tests/desc_queue_tb.sv > build/tests/desc_queue.build.log 2>&1
	build/tests/desc_queue/Vdesc_queue_tb > build/tests/desc_queue.log 2>&1
	@grep -B1 -m1 "^BENCH" build/tests/desc_queue.log
	@grep -q "^BENCH PASS" build/tests/desc_queue.log && ! grep -q "BENCH FAIL" build/tests/desc_queue.log

# Every step runs, and the last line counts them, so a failure shows beside what passed.
# The steps run in three lanes side by side: the RTL steps; after the flow to the stitched
# chains, the placement checks; and beside them early sign-off and the simulations. Each
# step's output is printed whole when it ends, and a step runs its own parts one at a
# time. A step without a result counts as failed.
CI_STEPS := function descriptors fifo seeds flow early floorplan damaged simulation simulation-damaged
CI_DIR := build/ci/steps
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j 3 $(CI_STEPS:%=ci-run-%) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== ci step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(CI_STEPS:%=ci-run-%)
$(CI_STEPS:%=ci-run-%): ci-run-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 ci-$* > $(CI_DIR)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	echo "== ci step $* ($$(( $$(date +%s) - start )) s)"; cat $(CI_DIR)/$*.log; \
	[ $$result = passed ] || echo "== ci step $* failed"; \
	echo $$result > $(CI_DIR)/$*.result

# lane order
ci-run-descriptors: | ci-run-function
ci-run-fifo: | ci-run-descriptors
ci-run-seeds: | ci-run-fifo
ci-run-early ci-run-floorplan: | ci-run-flow
ci-run-damaged: | ci-run-floorplan
ci-run-simulation: | ci-run-early
ci-run-simulation-damaged: | ci-run-simulation

.PHONY: $(CI_STEPS:%=ci-%)
ci-function:
	signoff run signoff/tumen_dc.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS)
ci-descriptors: test-descriptors
ci-fifo: test-fifo test-fifo-damaged
ci-seeds:
	$(MAKE) --no-print-directory test-seeds SEEDS_FIRST=1 SEEDS_LAST=50
ci-flow: flow-ci
ci-early: $(FLOW_DIR)/7_chains.odb
	signoff run signoff/tumen_dc.toml --early $(FLOW_DIR)/7_chains.odb --out build/ci/early -j $(THREADS)
ci-floorplan: check-floorplan
ci-damaged: check-floorplan-damaged check-floorplan-bounds

# own simulations: four-state on the RTL, controller pulses on the synthesized netlist, and
# scan shift on the chains as stitched in placement
ci-simulation: build/simchecks/7_chains.v
	$(MAKE) --no-print-directory check-four-state check-occ
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/simchecks/7_chains.v
ci-simulation-damaged: build/simchecks/7_chains.v
	$(MAKE) --no-print-directory check-four-state-damaged check-four-state-id-damaged check-occ-damaged
	$(MAKE) --no-print-directory check-scan-damaged SCAN_NETLIST=build/simchecks/7_chains.v

# own simulation checks
include checks/sim.mk

# asynchronous FIFO upsets, unit level
include tests/fifo.mk

# the system bench over many seeds
include tests/seeds.mk

# routing, GDS, hand-off views and sign-off
include flow/route.mk

