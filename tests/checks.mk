# ============================================================================
# checks.mk
# Project checks of targets outside sign-off
# ============================================================================
# Included by the Makefile, so BUILD and the level rules are defined here.

CHECKS_DIR        := $(BUILD)/checks
PASSTHROUGH_FAULT := $(CHECKS_DIR)/passthrough_bypass

.PHONY: check-four-state check-four-state-fault check-passthrough check-passthrough-fault check-floorplan-fault

# ============================================================================
# Four-state reset simulation
# ============================================================================

check-four-state:
	tests/four_state/run.sh

# Passes only when the check reports the unknown output that the patch
# causes. A run that cannot be made exits with 2 and fails this target too.
check-four-state-fault:
	@status=0; tests/four_state/run.sh tests/cases/four_state_lost_reset.patch || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-four-state-fault FAIL: the check did not fail on the patched copy (status $$status)"; exit 1; \
	fi; \
	echo "check-four-state-fault PASS: the check fails on the patched copy"

# ============================================================================
# Pass-through stations
# ============================================================================

check-passthrough: $(BUILD)/tme_top/1_synth.v
	python3 tests/check_passthrough.py --netlist $<

# The patched top is synthesized by the level's own rule in a build folder
# of its own, from a copy of the design's file list.
check-passthrough-fault:
	rm -rf $(PASSTHROUGH_FAULT)
	mkdir -p $(PASSTHROUGH_FAULT)/src
	cp --parents $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(PASSTHROUGH_FAULT)/src/
	patch -p1 --batch --forward -d $(PASSTHROUGH_FAULT)/src < tests/cases/passthrough_bypass.patch
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/src/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(PASSTHROUGH_FAULT)
	$(MAKE) --no-print-directory BUILD=$(PASSTHROUGH_FAULT)/build DESIGN_tme_top=$(PASSTHROUGH_FAULT)/design.json synth-tme_top
	@status=0; python3 tests/check_passthrough.py --netlist $(PASSTHROUGH_FAULT)/build/tme_top/1_synth.v || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-passthrough-fault FAIL: the check did not fail on the patched copy (status $$status)"; exit 1; \
	fi; \
	echo "check-passthrough-fault PASS: the check fails on the patched copy"

# ============================================================================
# Floorplan and pin sides
# ============================================================================

# Passes only when the check reports the clock pin that the case moves to
# the south edge of the placed top.
check-floorplan-fault: $(BUILD)/tme_top/4_place.odb
	@mkdir -p $(CHECKS_DIR); status=0; LEVEL=tme_top CHECK_CASE=tests/cases/floorplan_clock_south.tcl $(OPENROAD) tests/check_floorplan.tcl \
	  > $(CHECKS_DIR)/floorplan_fault.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/floorplan_fault.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL pin clk_match on the south edge' $(CHECKS_DIR)/floorplan_fault.log; then \
	  echo "check-floorplan-fault FAIL: the check did not report the moved clock pin (status $$status)"; exit 1; \
	fi; \
	echo "check-floorplan-fault PASS: the check fails on the moved clock pin"
