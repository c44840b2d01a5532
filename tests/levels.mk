# ============================================================================
# levels.mk
# Utilization and SLVT share of every level
# ============================================================================
# Included by the Makefile, which defines BUILD, LEVELS and PARTITIONS.

LEVELS_CHECK_DIR  := $(BUILD)/checks/levels
LEVELS_CHECKPOINT ?= 6_final
LEVELS_OPENROAD   := openroad -no_init -no_splash -threads 1 -exit

# LEVELS_DB_<level> points one level at another database.
levels_database    = $(or $(LEVELS_DB_$(1)),$(BUILD)/$(1)/$(LEVELS_CHECKPOINT).odb)
levels_env         = LEVELS="$(LEVELS)" PARTITIONS="$(PARTITIONS)" \
                     DATABASES="$(foreach level,$(LEVELS),$(level) $(call levels_database,$(level)))"

.PHONY: check-levels check-levels-fault

# ============================================================================
# Level figures
# ============================================================================
# The script exits with 1 on a figure over its limit and with 2 when a level
# cannot be measured. The databases are not rebuilt here, so a missing one
# is reported as such.

check-levels:
	$(levels_env) OUTPUT=$(LEVELS_CHECK_DIR)/levels.txt $(LEVELS_OPENROAD) tests/check_levels.tcl

# Each case alters the databases in memory before they are counted, and
# must make the check fail, with status 1, on its own quantity at every
# level named.
# $(1) case, $(2) quantity in the failure line, $(3) levels
define levels_fault
	@rm -f $(LEVELS_CHECK_DIR)/$(1)/levels.txt
	@status=0; \
	$(levels_env) OUTPUT=$(LEVELS_CHECK_DIR)/$(1)/levels.txt HOOK=tests/cases/$(1).tcl \
	  $(LEVELS_OPENROAD) tests/check_levels.tcl > /dev/null || status=$$?; \
	cat $(LEVELS_CHECK_DIR)/$(1)/levels.txt 2>/dev/null || true; \
	if [ $$status -ne 1 ]; then \
	  echo "check-levels-fault FAIL: $(1) gave status $$status, not 1"; exit 1; \
	fi; \
	for level in $(3); do \
	  if ! grep -q "^FAIL $$level: $(2)" $(LEVELS_CHECK_DIR)/$(1)/levels.txt; then \
	    echo "check-levels-fault FAIL: $(1) did not fail $$level on $(2)"; exit 1; \
	  fi; \
	done
endef

check-levels-fault:
	$(call levels_fault,levels_slvt_swap,SLVT share,$(LEVELS))
	$(call levels_fault,levels_cell_twins,utilization,$(PARTITIONS))
	@echo "check-levels-fault PASS: the check fails on both cases"
