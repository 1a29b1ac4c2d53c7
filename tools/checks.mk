# ----------------------------------------------------------------------
# checks.mk
# Four-state reset and scan shift runs
# ----------------------------------------------------------------------

CHECKS_DIR    ?= build/checks
SYNTH_NETLIST ?= build/synth/adwa_srch.v
SCAN_NETLIST  ?= build/pnr/3_place.v
FINAL_NETLIST ?= build/pnr/final.v

FOUR_STATE = CHECKS_DIR=$(CHECKS_DIR) tools/four_state.sh

.PHONY: reset-x-rtl reset-x-synth reset-x-final scan-shift four-state-cases

# ----------------------------------------------------------------------
# Design runs
# ----------------------------------------------------------------------

reset-x-rtl:
	$(FOUR_STATE) reset rtl

reset-x-synth: $(SYNTH_NETLIST)
	$(FOUR_STATE) reset $(SYNTH_NETLIST)

reset-x-final:
	$(FOUR_STATE) reset $(FINAL_NETLIST)

scan-shift: $(SCAN_NETLIST)
	$(FOUR_STATE) scan $(SCAN_NETLIST)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each of these must be rejected by its check, for the reason named in
# its FAIL line, so the target passes only when the check fails.
four-state-cases:
	mkdir -p $(CHECKS_DIR)
	$(FOUR_STATE) reset tests/cases/reset_x_unreset.v > $(CHECKS_DIR)/case_reset_x.out 2>&1; \
	  test $$? -ne 0 && grep -q 'RESET X CHECK FAIL' $(CHECKS_DIR)/case_reset_x.out
	$(FOUR_STATE) scan tests/cases/scan_enable_open.v > $(CHECKS_DIR)/case_scan_shift.out 2>&1; \
	  test $$? -ne 0 && grep -q 'SCAN SHIFT FAIL' $(CHECKS_DIR)/case_scan_shift.out
	@echo "four-state cases: both bad inputs rejected"
