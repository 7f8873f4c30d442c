# Revision 1.1: a metal-only change of release 1.0's routed database.
#
# The change is held as patches (eco/*.patch, for patch -p1 with no fuzz) to the RTL, the
# reference model, the testbench and doc/interface.rst. They are applied to a copy in
# $(ECO1_SRC); release 1.0's own files stay as they are, so that the flow still rebuilds
# release 1.0's database. A patch that no longer applies stops the build.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_TREES := rtl model tb doc
ECO1_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DIR)/design.json"))["files"]))')

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-release10

eco1-src: $(ECO1_DIR)/design.json

# The copy is remade whenever a patch or a release 1.0 source changes.
$(ECO1_DIR)/design.json: $(ECO1_PATCHES) design.json eco/design.py $(shell find $(ECO1_TREES) -type f)
	@rm -rf $(ECO1_SRC) $@; mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_TREES) design.json $(ECO1_SRC)/
	@for p in $(ECO1_PATCHES); do \
	  echo "eco1: patch -p1 --fuzz=0 < $$p"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO1_SRC) < $$p \
	    || { echo "FAIL eco1: $$p does not apply to release 1.0's files"; exit 1; }; \
	done
	@if find $(ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "FAIL eco1: rejected hunks in $(ECO1_SRC)"; exit 1; fi
	@python3 eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.new && mv $@.new $@
	@echo "eco1: revision 1.1 sources in $(ECO1_SRC), design description $@"

# the revision's bench on the patched RTL, as sign-off runs it
eco1-bench: $(ECO1_DIR)/design.json
	signoff run signoff/tumen_dc_eco1.toml --only lock,design,bench --out $(ECO1_DIR)/bench -j $(THREADS)

# The same bench on release 1.0's RTL must fail, on the revision's own checks.
$(ECO1_DIR)/design_release10.json: $(ECO1_DIR)/design.json
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open("design.json"))["files"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

eco1-bench-release10: $(ECO1_DIR)/design_release10.json
	@if signoff run signoff/tumen_dc_eco1.toml -D design=$< --only bench --out $(ECO1_DIR)/bench_release10 -j $(THREADS) \
	  > $(ECO1_DIR)/bench_release10.log 2>&1; then \
	  cat $(ECO1_DIR)/bench_release10.log; echo "FAIL eco1 bench: revision 1.1's bench passed release 1.0's RTL"; exit 1; fi
	@grep -E "fail run/" $(ECO1_DIR)/bench_release10.log | cut -c1-300
	@if grep -qE "fail run/.*H2\[31:29\]" $(ECO1_DIR)/bench_release10.log && grep -qE "fail run/.*\bID\b" $(ECO1_DIR)/bench_release10.log; then \
	  echo "PASS eco1 bench: revision 1.1's bench fails on release 1.0's RTL, on H2[31:29] and on ID, as it must"; \
	else echo "FAIL eco1 bench: the bench failed on release 1.0's RTL, but not on H2[31:29] and ID"; exit 1; fi

# synthesis of the patched RTL with release 1.0's script, the reference for equivalence
eco1-synth: $(ECO1_DIR)/design.json
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) DESIGN_FILES="$(ECO1_DESIGN_FILES)" DESIGN_INCLUDES= \
	  $(ECO1_FLOW)/synth/tumen_dc.v

$(ECO1_FLOW)/synth/tumen_dc.v: eco1-synth
	@:

# Before routing, the paths through the patch are timed on release 1.0's database, with its
# extraction on every net the patch leaves alone and wire estimates at 1, 2 and 4 times the
# fitted RC on the nets it touches.
ECO1_PATCH := eco/spares.tcl
ECO1_TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ECO1_SCALES := 1 2 4
ECO1_BEFORE := $(foreach corner,$(ECO1_TIMING_CORNERS),$(MODES:%=$(ECO1_DIR)/timing_before/%.$(corner).txt))
ECO1_AFTER := $(foreach corner,$(ECO1_TIMING_CORNERS),$(MODES:%=$(ECO1_DIR)/timing_after/%.$(corner).txt))

.PHONY: eco1-timing-before eco1-timing-after
eco1-timing-before: $(ECO1_BEFORE)
	@cat $^ | grep -E "slack|no path"
eco1-timing-after: $(ECO1_AFTER)
	@cat $^ | grep -E "slack|no path"

$(ECO1_DIR)/timing_before/%.txt: $(FINAL_DIR)/tumen_dc.odb $(ECO1_PATCH) flow/spare_timing.tcl flow/spare_procs.tcl \
  $(CORNERS:%=$(VIEWS_DIR)/tumen_dc_%.spef)
	@mkdir -p $(@D)
	@MODE=$(basename $*) CORNER=$(patsubst .%,%,$(suffix $*)) DATABASE=$(FINAL_DIR)/tumen_dc.odb PATCH=$(ECO1_PATCH) \
	  SPEF=$(VIEWS_DIR)/tumen_dc$(patsubst .%,_%,$(suffix $*)).spef SCALES="$(ECO1_SCALES)" REPORT=$@.new THREADS=2 \
	  openroad -no_init -no_splash -exit flow/spare_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

$(ECO1_DIR)/timing_after/%.txt: $(ECO1_FLOW)/final/tumen_dc.odb flow/spare_timing.tcl flow/spare_procs.tcl \
  $(CORNERS:%=$(ECO1_FLOW)/views/tumen_dc_%.spef)
	@mkdir -p $(@D)
	@MODE=$(basename $*) CORNER=$(patsubst .%,%,$(suffix $*)) DATABASE=$(ECO1_FLOW)/final/tumen_dc.odb PATCH= \
	  SPEF=$(ECO1_FLOW)/views/tumen_dc$(patsubst .%,_%,$(suffix $*)).spef REPORT=$@.new THREADS=2 \
	  openroad -no_init -no_splash -exit flow/spare_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	@mv $@.new $@

# The patch through the spares on release 1.0's final database. Its detailed route runs on
# a thread count of its own, whatever THREADS says.
ECO1_ROUTE_THREADS := 4
ECO1_STAMPS := $(ECO1_FLOW)/stamps
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_FINAL := $(ECO1_FLOW)/final
ECO1_VIEWS := $(ECO1_FLOW)/views

.PHONY: eco1 eco1-views
eco1: $(ECO1_FINAL)/tumen_dc.gds
eco1-views: $(CORNERS:%=$(ECO1_VIEWS)/tumen_dc_%.lib) $(CORNERS:%=$(ECO1_VIEWS)/tumen_dc_%.spef) \
  $(ECO1_VIEWS)/tumen_dc.lef $(ECO1_VIEWS)/tumen_dc.v $(ECO1_VIEWS)/tumen_dc.gds $(MODES:%=$(ECO1_VIEWS)/sdc/%.sdc)

$(ECO1_STAMPS)/spare_eco: $(FINAL_DIR)/tumen_dc.odb FORCE
	@mkdir -p $(@D)
	$(call stamp,flow/spare_eco.tcl flow/spare_procs.tcl $(ECO1_PATCH) $(OPENROAD_COMMON) $<,$(ECO1_ROUTE_THREADS))
$(ECO1_FINAL)/tumen_dc.odb $(ECO1_FINAL)/tumen_dc.def &: $(ECO1_STAMPS)/spare_eco
	@mkdir -p $(ECO1_FINAL) $(ECO1_LOGS)
	@echo "eco1 spare_eco: openroad flow/spare_eco.tcl, log $(ECO1_LOGS)/spare_eco.log"
	@ECO_DIR=$(ECO1_FLOW) PATCH=$(ECO1_PATCH) THREADS=$(ECO1_ROUTE_THREADS) \
	  /usr/bin/time -f "spare_eco %e s" -a -o $(ECO1_LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/spare_eco.tcl > $(ECO1_LOGS)/spare_eco.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/spare_eco.log; exit 1; }
	@cat $(ECO1_FLOW)/eco.txt

$(ECO1_FINAL)/tumen_dc.gds: $(ECO1_FINAL)/tumen_dc.def
	@echo "eco1 gds: klayout flow/gds.py, log $(ECO1_LOGS)/gds.log"
	@/usr/bin/time -f "gds %e s" -a -o $(ECO1_LOGS)/times.txt \
	  klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd in_def=$< -rd top=tumen_dc -rd out=$@ \
	    > $(ECO1_LOGS)/gds.log 2>&1 || { tail -20 $(ECO1_LOGS)/gds.log; exit 1; }

# revision 1.1's hand-off views, one session for each corner
define eco1_views
	@mkdir -p $(ECO1_LOGS) $(ECO1_VIEWS)
	@echo "eco1 views $(1): openroad flow/views.tcl, log $(ECO1_LOGS)/views_$(1).log"
	@FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) CORNER=$(1) /usr/bin/time -f "views_$(1) %e s" -a -o $(ECO1_LOGS)/times.txt \
	  openroad -no_init -no_splash -exit flow/views.tcl > $(ECO1_LOGS)/views_$(1).log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/views_$(1).log; exit 1; }
endef

$(CORNERS:%=$(ECO1_STAMPS)/views_%): $(ECO1_STAMPS)/views_%: $(ECO1_FINAL)/tumen_dc.odb FORCE
	$(call stamp,flow/views.tcl constraints/common.sdc constraints/func.sdc $<)
$(ECO1_VIEWS)/tumen_dc_%.lib $(ECO1_VIEWS)/tumen_dc_%.spef: $(ECO1_STAMPS)/views_%
	$(call eco1_views,$*)
$(ECO1_VIEWS)/tumen_dc_typ_1p20V_25C.lib $(ECO1_VIEWS)/tumen_dc_typ_1p20V_25C.spef $(ECO1_VIEWS)/tumen_dc.lef \
  $(ECO1_VIEWS)/tumen_dc.v &: $(ECO1_STAMPS)/views_typ_1p20V_25C
	$(call eco1_views,typ_1p20V_25C)
$(ECO1_VIEWS)/tumen_dc.gds: $(ECO1_FINAL)/tumen_dc.gds
	@mkdir -p $(@D)
	cp $< $@

$(MODES:%=$(ECO1_STAMPS)/handoff_sdc_%): $(ECO1_STAMPS)/handoff_sdc_%: $(ECO1_FINAL)/tumen_dc.odb \
  $(ECO1_VIEWS)/tumen_dc_slow_1p08V_125C.spef FORCE
	$(call stamp,flow/handoff_sdc.tcl constraints/common.sdc constraints/$*.sdc $< $(ECO1_VIEWS)/tumen_dc_slow_1p08V_125C.spef)
$(ECO1_VIEWS)/sdc/%.sdc: $(ECO1_STAMPS)/handoff_sdc_%
	@mkdir -p $(ECO1_LOGS)
	@echo "eco1 handoff sdc $*: openroad flow/handoff_sdc.tcl, log $(ECO1_LOGS)/handoff_sdc_$*.log"
	@FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) MODE=$* SDC_DUMP=$(ECO1_LOGS)/handoff_sdc_$*.signoff.sdc \
	  openroad -no_init -no_splash -exit flow/handoff_sdc.tcl > $(ECO1_LOGS)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/handoff_sdc_$*.log; exit 1; }
	@grep "^sign-off SDC" $(ECO1_LOGS)/handoff_sdc_$*.log

# Everything the revision's sign-off and own checks read. The revision's sign-off judges
# its database with the patched RTL's synthesis as the reference and the patched bench.
.PHONY: eco1-build signoff-run-eco1 checks-eco1 check-handoff-eco1
eco1-build: $(ECO1_DIR)/design.json $(ECO1_FLOW)/synth/tumen_dc.v $(ECO1_FINAL)/tumen_dc.gds eco1-views \
  eco1-timing-before eco1-timing-after

signoff-run-eco1: eco1-build
	signoff run signoff/tumen_dc_eco1.toml --out build/signoff/tumen_dc_eco1 -j $(THREADS) $(SIGNOFF_FLAGS)

check-handoff-eco1: $(ECO1_VIEWS)/tumen_dc.v $(HANDOFF_CORNERS:%=$(ECO1_VIEWS)/tumen_dc_%.spef) $(MODES:%=$(ECO1_VIEWS)/sdc/%.sdc)
	$(call check_handoff,$(ECO1_VIEWS),$(ECO1_LOGS))

# The simulations run on the revision's hand-off netlist, so that they see the spares.
ECO1_SIM := SIM_DIR=$(ECO1_DIR)/simchecks SIM_DESIGN_FILES=$(ECO1_VIEWS)/tumen_dc.v OCC_NETLIST=$(ECO1_VIEWS)/tumen_dc.v \
  SCAN_NETLIST=$(ECO1_VIEWS)/tumen_dc.v FOUR_STATE_ID=7D0C0101

checks-eco1: eco1-build
	$(call own_checks,$(ECO1_FINAL)/tumen_dc.odb,$(ECO1_VIEWS),$(ECO1_LOGS),$(ECO1_DIR)/checks,four-state occ scan handoff-eco1,$(ECO1_SIM))
