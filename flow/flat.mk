# ============================================================================
# flat.mk
# Flat timing across the levels and slice port table
# ============================================================================
# Included by the Makefile, so BUILD, LEVELS and PARTITIONS are defined here.

FLAT_DIR             := $(BUILD)/flat
FLAT_DEV_DIR         := $(FLAT_DIR)/dev
FLAT_TOP             := $(filter-out $(PARTITIONS),$(LEVELS))
FLAT_PORT_LEVEL      := tme_slice
FLAT_MODES           := func shift
FLAT_CORNERS         := SS FF
FLAT_THREADS         := 2

# Drivers with a load that may be left without parasitics, each one listed
# in the session's report
FLAT_UNANNOTATED_MAX := 10

# Loads of one driver, flat across the levels. The kit's Liberty and the
# constraints set no fanout limit; the largest repair buffer inside a
# partition drives 71 loads.
FLAT_MAX_FANOUT      := 100

# Development switch: placed netlists, no parasitics and ideal clocks, with
# results under $(FLAT_DEV_DIR). flat-timing never uses it.
FLAT_DEV             ?= 0

FLAT_STA             := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_OPENROAD        := openroad -no_init -no_splash -threads 1 -exit

# The flat sessions of every mode and corner, named MODE_CORNER, then the
# slice alone in every mode and corner, named with its level
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner):$(FLAT_TOP):$(mode):$(corner))) \
                 $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_PORT_LEVEL)_$(mode)_$(corner):$(FLAT_PORT_LEVEL):$(mode):$(corner)))

# ============================================================================
# Sessions
# ============================================================================

# $(1) development switch, $(2) output folder
define flat_environment
BUILD=$(BUILD) FLAT_DEV=$(1) FLAT_DEV_DIR=$(FLAT_DEV_DIR) FLAT_OUT=$(2) \
FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_MAX_FANOUT=$(FLAT_MAX_FANOUT)
endef

# Placed netlists of every level for a development run
define flat_dev_netlists
	@mkdir -p $(FLAT_DEV_DIR)
	@for level in $(LEVELS); do \
	  CHECKPOINT_DB=$(BUILD)/$$level/4_place.odb NETLIST=$(FLAT_DEV_DIR)/$$level.v \
	    $(FLAT_OPENROAD) flow/flat_netlist.tcl > $(FLAT_DEV_DIR)/$$level.netlist.log 2>&1 \
	  || { echo "[flat] no placed netlist of $$level, see $(FLAT_DEV_DIR)/$$level.netlist.log"; exit 1; }; \
	done
endef

# Every session runs even after one has failed, and the target fails at
# the end.
# $(1) development switch, $(2) output folder
define flat_run
	@mkdir -p $(2)
	@rm -f $(2)/*.rpt $(2)/*.summary $(foreach corner,$(FLAT_CORNERS),$(2)/*_$(corner).log) \
	  $(2)/ports_*.txt $(2)/summary.txt \
	  $(2)/run_times.txt $(2)/$(FLAT_PORT_LEVEL:tme_%=%)_ports.*
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  IFS=: read -r name design mode corner <<< "$$session"; \
	  levels="$$design"; \
	  if [ "$$design" = "$(FLAT_TOP)" ]; then levels="$(LEVELS)"; fi; \
	  start=$$(date +%s); \
	  $(call flat_environment,$(1),$(2)) PORT_LEVEL=$(FLAT_PORT_LEVEL) \
	    DESIGN=$$design FLAT_LEVELS="$$levels" MODE=$$mode CORNER=$$corner \
	    $(FLAT_STA) flow/flat_ports.tcl > $(2)/$$name.log 2>&1 || status=1; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  echo "$$name $$elapsed s" >> $(2)/run_times.txt; \
	  echo "[flat] $$(tail -1 $(2)/$$name.log) ($$elapsed s)"; \
	done; \
	FLAT_OUT=$(2) FLAT_DEV=$(1) FLAT_TOP=$(FLAT_TOP) PORT_LEVEL=$(FLAT_PORT_LEVEL) FLAT_MODES="$(FLAT_MODES)" \
	  FLAT_SESSIONS="$(foreach session,$(FLAT_SESSIONS),$(firstword $(subst :, ,$(session))))" \
	  tclsh flow/flat_tables.tcl || status=1; \
	exit $$status
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: flat-timing flat-timing-dev flat-timing-fault

flat-timing:
	$(call flat_run,0,$(FLAT_DIR))

flat-timing-dev:
	$(flat_dev_netlists)
	$(call flat_run,1,$(FLAT_DEV_DIR))

# A top SDC whose match clock is tightened must fail the flat check on
# setup slack. Any other outcome, a run that cannot be made included, fails
# this target. FLAT_DEV=1 runs it on the placed netlists.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
FLAT_FAULT_SDC := tests/cases/flat_tight_clock.func.sdc

flat-timing-fault:
	$(if $(filter 1,$(FLAT_DEV)),$(flat_dev_netlists))
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(FLAT_FAULT_DIR)
	@status=0; \
	$(call flat_environment,$(FLAT_DEV),$(FLAT_FAULT_DIR)) DESIGN=$(FLAT_TOP) FLAT_LEVELS="$(LEVELS)" \
	  MODE=func CORNER=SS FLAT_SDC=$(FLAT_FAULT_SDC) \
	  $(FLAT_STA) flow/flat_timing.tcl > $(FLAT_FAULT_DIR)/func_SS.log 2>&1 || status=$$?; \
	tail -1 $(FLAT_FAULT_DIR)/func_SS.log; \
	if [ $$status -eq 0 ] || ! grep -q "negative setup slack" $(FLAT_FAULT_DIR)/func_SS.summary 2>/dev/null; then \
	  echo "flat-timing-fault FAIL: the flat check did not fail on setup slack with $(FLAT_FAULT_SDC) (status $$status)"; exit 1; \
	fi; \
	echo "flat-timing-fault PASS: the flat check fails on setup slack with $(FLAT_FAULT_SDC)"
