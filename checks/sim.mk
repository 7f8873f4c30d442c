SIM_DIR := build/simchecks
FLOW_DIR ?= build/flow
VIEWS_DIR ?= $(FLOW_DIR)/views
SCAN_NETLIST ?= $(VIEWS_DIR)/tumen_dc.v
OCC_NETLIST ?= $(FLOW_DIR)/synth/tumen_dc.v
SIM_DESIGN_FILES := $(or $(DESIGN_FILES),rtl/tumen_pkg.sv rtl/*.sv)

.PHONY: check-scan check-scan-damaged check-occ check-occ-damaged check-four-state check-four-state-damaged \
  check-four-state-id-damaged

# Every check ends on one PASS or FAIL line. The netlists are read as they are, so a missing one
# fails the check instead of starting the flow.
define need_tclsh
	@command -v tclsh > /dev/null || { echo "FAIL $(1): tclsh not found"; exit 1; }
	@mkdir -p $(SIM_DIR)
endef

# A damaged input must fail its check, and on the error that the damage causes.
define expect_failure
	$(call need_tclsh,$(1))
	@if $(4) > $(SIM_DIR)/$(2).log 2>&1; then \
	  cat $(SIM_DIR)/$(2).log; echo "FAIL $(1): the check passed a damaged input"; exit 1; fi
	@cat $(SIM_DIR)/$(2).log
	@if grep -qE '$(3)' $(SIM_DIR)/$(2).log; then \
	  echo "PASS $(1): the check failed on the damaged input, as it must"; \
	else echo "FAIL $(1): the check failed, but not on the damage"; exit 1; fi
endef

# scan shift through all twelve chains
check-scan:
	$(call need_tclsh,scan shift)
	@tclsh checks/scan_shift.tcl $(SIM_DIR)/scan $(SCAN_NETLIST)

check-scan-damaged:
	$(call expect_failure,scan shift damaged,scan_damaged,^chain +[0-9]+ error,\
	  tclsh checks/scan_shift.tcl -damage $(SIM_DIR)/scan_damaged $(SCAN_NETLIST))

# the chains as stitched in placement, before the routed views exist
$(SIM_DIR)/7_chains.v: $(FLOW_DIR)/7_chains.odb
	@mkdir -p $(SIM_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | openroad -no_init -no_splash -exit > $(SIM_DIR)/7_chains.log 2>&1

# clock controller pulses on the zero-delay netlist
check-occ:
	$(call need_tclsh,occ pulses)
	@tclsh checks/occ_pulses.tcl $(SIM_DIR)/occ $(OCC_NETLIST)

check-occ-damaged:
	$(call expect_failure,occ pulses damaged,occ_damaged,error: trigger [0-9]+: 3 pulses in clk_core,\
	  tclsh checks/occ_pulses.tcl -damage $(SIM_DIR)/occ_damaged $(OCC_NETLIST))

# no unknown output after reset, RTL in Icarus, and ID as FOUR_STATE_ID
FOUR_STATE_ID ?= 7D0C0101
check-four-state:
	$(call need_tclsh,four-state)
	@tclsh checks/four_state.tcl -id $(FOUR_STATE_ID) $(SIM_DIR)/four_state $(SIM_DESIGN_FILES)

# ID read against release 1.0's
check-four-state-id-damaged:
	$(call expect_failure,four-state id damaged,four_state_id_damaged,^FAIL four-state: ID reads differ,\
	  tclsh checks/four_state.tcl -id 7D0C0100 $(SIM_DIR)/four_state_id_damaged $(SIM_DESIGN_FILES))

check-four-state-damaged:
	$(call expect_failure,four-state damaged,four_state_damaged,^  cfg_ack +unknown,\
	  tclsh checks/four_state.tcl -damage $(SIM_DIR)/four_state_damaged $(SIM_DESIGN_FILES))
