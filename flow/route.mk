FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR ?= $(FLOW_DIR)/views
SIGNOFF_DIR ?= build/signoff/tumen_dc
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ROUTE_THREADS := 6
ECO_THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export VIEWS_DIR

.PHONY: route gds views signoff

route: $(FINAL_DIR)/tumen_dc.odb
gds: $(FINAL_DIR)/tumen_dc.gds
views: $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.lib) $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef) \
  $(VIEWS_DIR)/tumen_dc.lef $(VIEWS_DIR)/tumen_dc.v $(VIEWS_DIR)/tumen_dc.gds \
  $(MODES:%=$(VIEWS_DIR)/sdc/%.sdc)

# global route, repair and antenna diodes
$(STAMPS)/global_route: $(FLOW_DIR)/9_cts.odb FORCE
	$(call stamp,flow/global_route.tcl $(OPENROAD_COMMON) $<)
$(FLOW_DIR)/10_global_route.odb: $(STAMPS)/global_route
	$(call run_openroad,global_route)

# Detailed routing always runs on ROUTE_THREADS, whatever THREADS says, and a new count
# reruns it.
$(STAMPS)/detail_route: $(FLOW_DIR)/10_global_route.odb FORCE
	$(call stamp,flow/detail_route.tcl $(OPENROAD_COMMON) $<,$(ROUTE_THREADS))
$(FLOW_DIR)/11_detail_route.odb: override THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/11_detail_route.odb: $(STAMPS)/detail_route
	$(call run_openroad,detail_route)

# Timing and electrical repair at extracted parasitics, then an incremental route. Like
# detailed routing, it runs on a thread count of its own.
$(STAMPS)/eco: $(FLOW_DIR)/11_detail_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/clock_procs.tcl $(OPENROAD_COMMON) $< $(FLOW_DIR)/synth/triples.txt,$(ECO_THREADS))
$(FLOW_DIR)/11_eco.odb: override THREADS = $(ECO_THREADS)
$(FLOW_DIR)/11_eco.odb: $(STAMPS)/eco
	$(call run_openroad,eco)

# last fixes by sizing, strong buffers and hold cells, from a fresh extraction
$(STAMPS)/eco_final: $(FLOW_DIR)/11_eco.odb FORCE
	$(call stamp,flow/eco_final.tcl flow/clock_procs.tcl $(OPENROAD_COMMON) $< $(FLOW_DIR)/synth/triples.txt,$(ECO_THREADS))
$(FLOW_DIR)/12_eco_final.odb: override THREADS = $(ECO_THREADS)
$(FLOW_DIR)/12_eco_final.odb: $(STAMPS)/eco_final
	$(call run_openroad,eco_final)

# hold in shift mode, where the crossings between domains are timed on scan_clk
$(STAMPS)/eco_shift: $(FLOW_DIR)/12_eco_final.odb FORCE
	$(call stamp,flow/eco_shift.tcl constraints/shift.sdc $(OPENROAD_COMMON) $< $(FLOW_DIR)/synth/triples.txt,$(ECO_THREADS))
$(FLOW_DIR)/12_eco_shift.odb: override THREADS = $(ECO_THREADS)
$(FLOW_DIR)/12_eco_shift.odb: $(STAMPS)/eco_shift
	$(call run_openroad,eco_shift)

# fill, final database and DEF
$(STAMPS)/finish: $(FLOW_DIR)/12_eco_shift.odb FORCE
	$(call stamp,flow/finish.tcl $(OPENROAD_COMMON) $<)
$(FINAL_DIR)/tumen_dc.odb $(FINAL_DIR)/tumen_dc.def &: $(STAMPS)/finish
	$(call run_openroad,finish)

# GDS, with the kit's cell and SRAM layouts merged
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)

$(STAMPS)/gds: $(FINAL_DIR)/tumen_dc.def FORCE
	$(call stamp,flow/gds.py $<)
$(FINAL_DIR)/tumen_dc.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	@echo "gds: klayout flow/gds.py, log $(LOGS)/gds.log"
	@/usr/bin/time -f "gds %e s" -a -o $(LOGS)/times.txt \
	  klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd in_def=$(FINAL_DIR)/tumen_dc.def -rd top=tumen_dc -rd out=$@ \
	    > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# hand-off views, one openroad session for each corner
define run_views
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	@echo "views $(1): openroad flow/views.tcl, log $(LOGS)/views_$(1).log"
	@CORNER=$(1) /usr/bin/time -f "views_$(1) %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/views_$(1).log; exit 1; }
endef

# The stamps are named as targets, so that make does not take them for intermediate
# files and rerun every session.
$(CORNERS:%=$(STAMPS)/views_%): $(STAMPS)/views_%: $(FINAL_DIR)/tumen_dc.odb FORCE
	$(call stamp,flow/views.tcl constraints/common.sdc constraints/func.sdc $<)
$(VIEWS_DIR)/tumen_dc_%.lib $(VIEWS_DIR)/tumen_dc_%.spef: $(STAMPS)/views_%
	$(call run_views,$*)

# the typical session also writes the abstract and the netlist
$(VIEWS_DIR)/tumen_dc_typ_1p20V_25C.lib $(VIEWS_DIR)/tumen_dc_typ_1p20V_25C.spef $(VIEWS_DIR)/tumen_dc.lef $(VIEWS_DIR)/tumen_dc.v &: \
  $(STAMPS)/views_typ_1p20V_25C
	$(call run_views,typ_1p20V_25C)

$(VIEWS_DIR)/tumen_dc.gds: $(FINAL_DIR)/tumen_dc.gds
	@mkdir -p $(@D)
	cp $< $@

# Each hand-off SDC is read back in a fresh sta session on the hand-off netlist, alone.
# At the slow corner its constraints as read must equal the sign-off SDC's as the
# generator read them.
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_VIEWS := $(VIEWS_DIR)/tumen_dc.v $(HANDOFF_CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef) $(MODES:%=$(VIEWS_DIR)/sdc/%.sdc)

handoff_read = NETLIST=$(or $(4),$(VIEWS_DIR))/tumen_dc.v SPEF=$(or $(4),$(VIEWS_DIR))/tumen_dc_$(2).spef CORNER=$(2) SDC=$(1) SDC_DUMP=$(3) \
  sta -no_init -no_splash -exit -threads $(THREADS) checks/handoff_read.tcl

# Each hand-off SDC of views folder $(1) read back alone, logs in $(2)
define check_handoff
	@mkdir -p $(2)
	@status=0; \
	for mode in $(MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(2)/handoff_read_$${mode}_$$corner.log; \
	    $(call handoff_read,$(1)/sdc/$$mode.sdc,$$corner,$(2)/handoff_read_$${mode}_$$corner.sdc,$(1)) \
	      > $$log 2>&1 || { grep -E "^FAIL" $$log; status=1; continue; }; \
	    tail -1 $$log; \
	  done; \
	  if cmp -s $(2)/handoff_sdc_$$mode.signoff.sdc $(2)/handoff_read_$${mode}_slow_1p08V_125C.sdc; then \
	    echo "handoff sdc $$mode: constraints as read equal the sign-off SDC's"; \
	  else \
	    diff $(2)/handoff_sdc_$$mode.signoff.sdc $(2)/handoff_read_$${mode}_slow_1p08V_125C.sdc | head -10; \
	    echo "handoff sdc $$mode: constraints as read differ from the sign-off SDC's"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: check-handoff check-handoff-damaged
check-handoff: $(HANDOFF_VIEWS)
	$(call check_handoff,$(VIEWS_DIR),$(LOGS))

# The same read must fail on the functional SDC as sign-off reads it, which still sources
# the sign-off tool's sdc.tcl.
check-handoff-damaged: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	@sed -e '/^source \[file join/{r constraints/common.sdc' -e 'd}' constraints/func.sdc > $(LOGS)/handoff_damaged.sdc
	@if $(call handoff_read,$(LOGS)/handoff_damaged.sdc,slow_1p08V_125C,) > $(LOGS)/handoff_read_damaged.log 2>&1; then \
	  echo "handoff read passed an SDC that sources sdc.tcl"; exit 1; \
	else grep -E "^FAIL" $(LOGS)/handoff_read_damaged.log; echo "handoff read failed on the SDC that sources sdc.tcl, as it must"; fi

# hand-off SDC of each mode, with the reference registers of at_mean_arrival written in
HANDOFF_SPEF := $(VIEWS_DIR)/tumen_dc_slow_1p08V_125C.spef

$(MODES:%=$(STAMPS)/handoff_sdc_%): $(STAMPS)/handoff_sdc_%: $(FINAL_DIR)/tumen_dc.odb $(HANDOFF_SPEF) FORCE
	$(call stamp,flow/handoff_sdc.tcl constraints/common.sdc constraints/$*.sdc $< $(HANDOFF_SPEF))
$(VIEWS_DIR)/sdc/%.sdc: $(STAMPS)/handoff_sdc_%
	@mkdir -p $(LOGS)
	@echo "handoff sdc $*: openroad flow/handoff_sdc.tcl, log $(LOGS)/handoff_sdc_$*.log"
	@MODE=$* SDC_DUMP=$(LOGS)/handoff_sdc_$*.signoff.sdc /usr/bin/time -f "handoff_sdc_$* %e s" -a -o $(LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_sdc_$*.log; exit 1; }
	@grep "^sign-off SDC" $(LOGS)/handoff_sdc_$*.log

# Sign-off of the final database beside the project's own checks on it. Every check runs
# even when one fails.
SIGNOFF_LOGS := build/signoff_logs
.PHONY: signoff signoff-run checks-final
signoff: $(FINAL_DIR)/tumen_dc.odb $(FINAL_DIR)/tumen_dc.gds $(FLOW_DIR)/synth/tumen_dc.v \
  $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef) $(VIEWS_DIR)/tumen_dc.v
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	echo "sign-off beside the own checks, logs in $(SIGNOFF_LOGS)"; \
	$(MAKE) --no-print-directory signoff-run > $(SIGNOFF_LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory checks-final > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	wait $$checks || status=1; echo "== own checks"; cat $(SIGNOFF_LOGS)/checks.log; \
	wait $$run || status=1; cat $(SIGNOFF_LOGS)/signoff.log; \
	exit $$status

signoff-run: $(FINAL_DIR)/tumen_dc.odb $(FINAL_DIR)/tumen_dc.gds $(FLOW_DIR)/synth/tumen_dc.v \
  $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef) $(VIEWS_DIR)/tumen_dc.v
	signoff run signoff/tumen_dc.toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS)

# own checks on a final database ($(1)), its views ($(2)), logs in $(3), checks folder $(4)
define own_checks
	@mkdir -p $(3) $(4)
	@status=0; \
	echo "floorplan: checks/floorplan.tcl, log $(3)/signoff_floorplan.log"; \
	DATABASE=$(1) UTILIZATION_MIN=51.5 openroad -no_init -no_splash -exit checks/floorplan.tcl \
	  > $(3)/signoff_floorplan.log 2>&1 || { grep -E "^FAIL" $(3)/signoff_floorplan.log; status=1; }; \
	grep -E "^(PASS|FAIL) (utilization|spare)" $(3)/signoff_floorplan.log; \
	$(MAKE) --no-print-directory check-floorplan-bounds CHECK_DATABASE=$(1) UTILIZATION_MIN=51.5 CHECKS_DIR=$(4) \
	  > $(3)/signoff_floorplan_bounds.log 2>&1 || status=1; \
	tail -2 $(3)/signoff_floorplan_bounds.log; \
	echo "clocks: checks/clocks.tcl, log $(3)/signoff_clocks.log"; \
	DATABASE=$(1) SPEF_slow=$(2)/tumen_dc_slow_1p08V_125C.spef \
	  SPEF_typ=$(2)/tumen_dc_typ_1p20V_25C.spef SPEF_fast=$(2)/tumen_dc_fast_1p32V_m40C.spef \
	  openroad -no_init -no_splash -exit checks/clocks.tcl > $(3)/signoff_clocks.log 2>&1 \
	  || { grep -E "^FAIL" $(3)/signoff_clocks.log; status=1; }; \
	tail -1 $(3)/signoff_clocks.log; \
	for check in $(5); do \
	  echo "$$check: make check-$$check, log $(3)/signoff_$$check.log"; \
	  $(MAKE) --no-print-directory check-$$check $(6) > $(3)/signoff_$$check.log 2>&1 || status=1; \
	  tail -1 $(3)/signoff_$$check.log; \
	done; \
	exit $$status
endef

checks-final: $(FINAL_DIR)/tumen_dc.odb $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef) $(VIEWS_DIR)/tumen_dc.v
	$(call own_checks,$(FINAL_DIR)/tumen_dc.odb,$(VIEWS_DIR),$(LOGS),build/checks,four-state occ scan handoff handoff-damaged,)

# Metal-only ECO through the spare cells (flow/spare_eco.tcl) on the final database, its
# GDS, and a sign-off run on the result. Not part of make signoff: the patch in
# SPARE_ECO_PATCH is a trial that keeps the function, so that sign-off's equivalence
# check compares the patched layout with the synthesized netlist.
SPARE_ECO_DIR ?= build/spare_eco
SPARE_ECO_PATCH ?= tests/cases/spare_eco_patch.tcl
.PHONY: spare-eco spare-eco-signoff
spare-eco: $(SPARE_ECO_DIR)/final/tumen_dc.gds

$(STAMPS)/spare_eco: $(FINAL_DIR)/tumen_dc.odb FORCE
	$(call stamp,flow/spare_eco.tcl flow/spare_procs.tcl $(SPARE_ECO_PATCH) $(OPENROAD_COMMON) $<)
$(SPARE_ECO_DIR)/final/tumen_dc.odb $(SPARE_ECO_DIR)/final/tumen_dc.def &: $(STAMPS)/spare_eco
	@mkdir -p $(SPARE_ECO_DIR)/final
	@echo "spare_eco: openroad flow/spare_eco.tcl, log $(SPARE_ECO_DIR)/spare_eco.log"
	@ECO_DIR=$(SPARE_ECO_DIR) PATCH=$(SPARE_ECO_PATCH) openroad -no_init -no_splash -exit flow/spare_eco.tcl \
	  > $(SPARE_ECO_DIR)/spare_eco.log 2>&1 || { tail -20 $(SPARE_ECO_DIR)/spare_eco.log; exit 1; }
	@cat $(SPARE_ECO_DIR)/eco.txt

$(SPARE_ECO_DIR)/final/tumen_dc.gds: $(SPARE_ECO_DIR)/final/tumen_dc.def
	@echo "spare_eco gds: klayout flow/gds.py, log $(SPARE_ECO_DIR)/gds.log"
	@klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd in_def=$< -rd top=tumen_dc -rd out=$@ \
	  > $(SPARE_ECO_DIR)/gds.log 2>&1 || { tail -20 $(SPARE_ECO_DIR)/gds.log; exit 1; }

# The stage must stop on a patch that adds a cell, and on one that moves a cell.
.PHONY: spare-eco-damaged
spare-eco-damaged: $(FINAL_DIR)/tumen_dc.odb
	@mkdir -p $(SPARE_ECO_DIR)_damaged
	@for item in adds_cell moves_cell; do \
	  log=$(SPARE_ECO_DIR)_damaged/$$item.log; \
	  if ECO_DIR=$(SPARE_ECO_DIR)_damaged PATCH=tests/cases/spare_eco_$$item.tcl openroad -no_init -no_splash -exit \
	    flow/spare_eco.tcl > $$log 2>&1; then \
	    echo "FAIL spare eco $$item: the stage passed the patch"; exit 1; fi; \
	  case $$item in adds_cell) want="cells before the patch";; moves_cell) want="cell spare_2_buf changed";; esac; \
	  if grep "metal-only: .*$$want" $$log; then \
	    echo "PASS spare eco $$item: the stage stopped on the damaged patch, as it must"; \
	  else tail -5 $$log; echo "FAIL spare eco $$item: the stage stopped, but not on the damage"; exit 1; fi; \
	done

spare-eco-signoff: $(SPARE_ECO_DIR)/final/tumen_dc.gds $(FLOW_DIR)/synth/tumen_dc.v
	@mkdir -p $(SPARE_ECO_DIR)/synth
	cp $(FLOW_DIR)/synth/tumen_dc.v $(SPARE_ECO_DIR)/synth/tumen_dc.v
	signoff run signoff/tumen_dc.toml -D flow=$(SPARE_ECO_DIR) --out build/signoff_spare_eco -j $(THREADS)
