# ============================================================================
# scan.mk
# Scan shift simulation of every level
# ============================================================================
# Included by the Makefile, so BUILD, LEVELS and PARTITIONS are defined here.
# SCAN_NETLIST_<module> and SCAN_REPORT_<module> point a run at other files.

SCAN_SHIFT_RUN := tests/scan_shift/run.sh

scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(BUILD)/$(1)/6_final.v)
scan_report  = $(or $(SCAN_REPORT_$(1)),$(BUILD)/$(1)/reports/5_2_cts_chains.rpt)

# The top holds the partitions as cells, so their netlists and reports come
# with it.
scan_modules = $(1) $(if $(filter tme_top,$(1)),$(PARTITIONS))
scan_inputs  = $(foreach module,$(call scan_modules,$(1)),--netlist $(module)=$(call scan_netlist,$(module)) --report $(module)=$(call scan_report,$(module)))

.PHONY: check-scan-shift check-scan-shift-fault $(addprefix check-scan-shift-,$(LEVELS))

# ============================================================================
# Every chain of every level
# ============================================================================

$(addprefix check-scan-shift-,$(LEVELS)): check-scan-shift-%:
	$(SCAN_SHIFT_RUN) $* $(call scan_inputs,$*)

# Every level is run, and the target fails if any of them fails.
check-scan-shift:
	@status=0; \
	$(foreach level,$(LEVELS),$(SCAN_SHIFT_RUN) $(level) $(call scan_inputs,$(level)) || status=1; ) \
	exit $$status

# ============================================================================
# Fault cases
# ============================================================================
# Each passes only when the check fails on its bad input and names the fault.
# A run that cannot be made exits with 2 and fails the target too. The
# netlist case breaks scan inputs in a copy of the netlist, the report case
# drops a flop from a copy of the chain report.

SCAN_FAULT_DIR     := $(BUILD)/checks/scan_shift
SCAN_NETLIST_CASE  := tests/cases/scan_shift_faults.txt
SCAN_REPORT_CASE   := tests/cases/scan_shift_report_drop.sed
SCAN_FAULT_LEVEL   := tme_slice

# $(1) case name, $(2) run.sh arguments, $(3) line that the verdict must hold
define scan_fault_case
	@mkdir -p $(SCAN_FAULT_DIR)
	@status=0; \
	$(SCAN_SHIFT_RUN) $(SCAN_FAULT_LEVEL) $(2) > $(SCAN_FAULT_DIR)/$(1).log 2>&1 || status=$$?; \
	cat $(SCAN_FAULT_DIR)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q '$(3)' $(SCAN_FAULT_DIR)/$(1).log; then \
	  echo "$(1) FAIL: the check did not fail as the case requires (status $$status)"; exit 1; \
	fi; \
	echo "$(1) PASS: the check fails on the bad input"
endef

check-scan-shift-fault:
	$(call scan_fault_case,netlist_faults,$(call scan_inputs,$(SCAN_FAULT_LEVEL)) --fault $(SCAN_NETLIST_CASE),^every faulted chain failed)
	@mkdir -p $(SCAN_FAULT_DIR)
	sed -f $(SCAN_REPORT_CASE) $(call scan_report,$(SCAN_FAULT_LEVEL)) > $(SCAN_FAULT_DIR)/report_drop.rpt
	$(call scan_fault_case,report_drop,$(call scan_inputs,$(SCAN_FAULT_LEVEL)) --report $(SCAN_FAULT_LEVEL)=$(SCAN_FAULT_DIR)/report_drop.rpt --case report_drop,flops not in any chain)
