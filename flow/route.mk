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
  $(VIEWS_DIR)/sdc/common.sdc $(MODES:%=$(VIEWS_DIR)/sdc/%.sdc)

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
	$(call stamp,flow/eco.tcl flow/clock_procs.tcl $(OPENROAD_COMMON) $<,$(ECO_THREADS))
$(FLOW_DIR)/11_eco.odb: override THREADS = $(ECO_THREADS)
$(FLOW_DIR)/11_eco.odb: $(STAMPS)/eco
	$(call run_openroad,eco)

# last fixes by sizing, strong buffers and hold cells, from a fresh extraction
$(STAMPS)/eco_final: $(FLOW_DIR)/11_eco.odb FORCE
	$(call stamp,flow/eco_final.tcl flow/clock_procs.tcl $(OPENROAD_COMMON) $<,$(ECO_THREADS))
$(FLOW_DIR)/12_eco_final.odb: override THREADS = $(ECO_THREADS)
$(FLOW_DIR)/12_eco_final.odb: $(STAMPS)/eco_final
	$(call run_openroad,eco_final)

# fill, final database and DEF
$(STAMPS)/finish: $(FLOW_DIR)/12_eco_final.odb FORCE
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

$(STAMPS)/views_%: $(FINAL_DIR)/tumen_dc.odb FORCE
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

$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Sign-off of the final database, then the project's own checks on it. Every check runs
# even when one fails. SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from the run.
signoff: $(FINAL_DIR)/tumen_dc.odb $(FINAL_DIR)/tumen_dc.gds $(FLOW_DIR)/synth/tumen_dc.v \
  $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef) $(VIEWS_DIR)/tumen_dc.v
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run signoff/tumen_dc.toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	echo "floorplan: checks/floorplan.tcl, log $(LOGS)/signoff_floorplan.log"; \
	DATABASE=$(FINAL_DIR)/tumen_dc.odb openroad -no_init -no_splash -exit checks/floorplan.tcl \
	  > $(LOGS)/signoff_floorplan.log 2>&1 || { grep -E "^FAIL" $(LOGS)/signoff_floorplan.log; status=1; }; \
	echo "clocks: checks/clocks.tcl, log $(LOGS)/signoff_clocks.log"; \
	DATABASE=$(FINAL_DIR)/tumen_dc.odb SPEF_slow=$(VIEWS_DIR)/tumen_dc_slow_1p08V_125C.spef \
	  SPEF_typ=$(VIEWS_DIR)/tumen_dc_typ_1p20V_25C.spef SPEF_fast=$(VIEWS_DIR)/tumen_dc_fast_1p32V_m40C.spef \
	  openroad -no_init -no_splash -exit checks/clocks.tcl > $(LOGS)/signoff_clocks.log 2>&1 \
	  || { grep -E "^FAIL" $(LOGS)/signoff_clocks.log; status=1; }; \
	tail -1 $(LOGS)/signoff_clocks.log; \
	for check in four-state occ scan; do \
	  echo "$$check: make check-$$check, log $(LOGS)/signoff_$$check.log"; \
	  $(MAKE) --no-print-directory check-$$check > $(LOGS)/signoff_$$check.log 2>&1 || status=1; \
	  tail -1 $(LOGS)/signoff_$$check.log; \
	done; \
	exit $$status
