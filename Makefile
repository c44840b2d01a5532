# ============================================================================
# Makefile
# Synthesis and physical build of every level
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := place
.NOTPARALLEL:

LEVELS       := tme_slice tme_entry tme_top
PARTITIONS   := tme_slice tme_entry
BUILD        := build

# Each level's stages run on a fixed thread count, at which the placer and
# the routers repeat exactly: the partitions on seven, the top on eight.
# THREADS=N on the command line sets one count for every level.
THREADS_tme_slice := 7
THREADS_tme_entry := 7
THREADS_tme_top   := 8
level_threads  = $(or $(THREADS),$(THREADS_$(1)))
level_openroad = openroad -no_init -no_splash -threads $(call level_threads,$(1)) -exit

export FLOW_HOME ?= /opt/orfs/flow

YOSYS        := yosys
OPENROAD     := openroad -no_init -no_splash -threads $(or $(THREADS),6) -exit

# Partitions' views at the top come from their final databases.
ABSTRACT_FROM := 6_final

-include model/model.mk

# ============================================================================
# Inputs of each level
# ============================================================================

# A level's own file list wins over the design's, and DESIGN_<level> on the
# command line wins over both.
design_json   = $(or $(DESIGN_$(1)),$(wildcard designs/$(1).json),design.json)
rtl_files     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))

# The flow times the functional mode. Its SDC sources the shared files.
sdc_files     = constraints/$(1).func.sdc
sdc_inputs    = $(sort $(wildcard constraints/$(1).*.sdc constraints/*.tcl))

common_inputs = flow/kit.tcl flow/$(1).tcl
# The top's OpenROAD stages read the partitions' abstract and their Liberty
# at every corner, so each of its stamps lists them: a partition whose timing
# changes and whose outline does not still reruns the top's stages.
level_views   = $(if $(filter tme_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef $(foreach c,SS FF TT,$(BUILD)/$(p)/abstract/$(p)_$(c).lib)))
or_inputs     = $(call common_inputs,$(1)) flow/common.tcl $(call level_views,$(1))

# ============================================================================
# Stamps
# ============================================================================
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on content, never on dates.

define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "[stamp] $(@F) of $(word 2,$(subst /, ,$@)) changed"; fi
endef

# Run one stage with its log, and keep its wall time. The target is dated
# after the stage, since a stage may copy its input's file (the fix stage
# with nothing to repair), which would leave it older than its stamp.
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if ! { $(3); } > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  tail -30 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ -e "$@" ]; then touch "$@"; fi; \
	sed -i "/^$(2) /d" $(BUILD)/$(1)/reports/run_times.txt 2>/dev/null || true; \
	echo "$(2) $$elapsed s" >> $(BUILD)/$(1)/reports/run_times.txt; \
	echo "[$(1)] $(2) done in $$elapsed s"
endef

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(call level_threads,$(1)) SDC_FILES="$(call sdc_files,$(1))"

.PHONY: FORCE
FORCE:

# ============================================================================
# Rules of one level
# ============================================================================

define level_rules

# ---------------------------------------------------------------- synthesis
$(BUILD)/$(1)/stamps/synth: $(sort $(call rtl_files,$(1)) $(wildcard rtl/*.sv)) $(call design_json,$(1)) flow/synth.tcl $(call common_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call run_stage,$(1),1_synth,$(call stage_env,$(1)) RTL_FILES="$(call rtl_files,$(1))" $(YOSYS) -c flow/synth.tcl)

# ---------------------------------------------------------------- floorplan
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v $(call sdc_inputs,$(1)) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan_replace.tcl $(call or_inputs,$(1)) $(if $(filter tme_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef $(BUILD)/$(p)/abstract/$(p)_SS.lib)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),2_floorplan,$(call stage_env,$(1)) $(call level_openroad,$(1)) flow/floorplan.tcl)

# ---------------------------------------------------------------- power grid
$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_stage,$(1),3_pdn,$(call stage_env,$(1)) $(call level_openroad,$(1)) flow/pdn.tcl)

# ---------------------------------------------------------------- placement
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_pdn.odb $(call sdc_inputs,$(1)) flow/place.tcl flow/mirror.tcl flow/report.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_stage,$(1),4_place,$(call stage_env,$(1)) $(call level_openroad,$(1)) flow/place.tcl)

# ---------------------------------------------------------------- abstract
$(BUILD)/$(1)/stamps/abstract: $(BUILD)/$(1)/$(ABSTRACT_FROM).odb $(call sdc_inputs,$(1)) flow/abstract.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. Sign-off reads the typical view for power.
$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1)_SS.lib $(BUILD)/$(1)/abstract/$(1)_FF.lib $(BUILD)/$(1)/abstract/$(1)_TT.lib &: $(BUILD)/$(1)/stamps/abstract
	$$(call run_stage,$(1),5_abstract_SS,$(call stage_env,$(1)) CORNER=SS CHECKPOINT=$(ABSTRACT_FROM) $(call level_openroad,$(1)) flow/abstract.tcl)
	$$(call run_stage,$(1),5_abstract_FF,$(call stage_env,$(1)) CORNER=FF CHECKPOINT=$(ABSTRACT_FROM) $(call level_openroad,$(1)) flow/abstract.tcl)
	$$(call run_stage,$(1),5_abstract_TT,$(call stage_env,$(1)) CORNER=TT CHECKPOINT=$(ABSTRACT_FROM) $(call level_openroad,$(1)) flow/abstract.tcl)

# ---------------------------------------------------------------- targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) abstract-$(1) check-floorplan-$(1)
synth-$(1):     $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1):       $(BUILD)/$(1)/3_pdn.odb
place-$(1):     $(BUILD)/$(1)/4_place.odb
abstract-$(1):  $(BUILD)/$(1)/abstract/$(1).lef

check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb
	LEVEL=$(1) $(OPENROAD) tests/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Whole design
# ============================================================================

.PHONY: synth place picture picture-final ci-flow ci clean
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# Every landing's checks
ci:
	bash tests/ci.sh

# The main partition through placement, held to its constraints, its macros
# and its supplies.
ci-flow: place-tme_slice
	$(call run_stage,tme_slice,ci_checks,$(call stage_env,tme_slice) $(OPENROAD) flow/ci_checks.tcl)

# Layout picture of the placed top, with the partitions drawn inside
picture: place
	mkdir -p $(BUILD)/picture
	for level in $(LEVELS); do LEVEL=$$level OUTPUT=$(BUILD)/picture/$$level.txt $(OPENROAD) flow/picture.tcl > $(BUILD)/picture/$$level.log; done
	DUMP_DIR=$(BUILD)/picture OUTPUT=runs/tme_top_place.png klayout -zz -r flow/picture.py

# Layout picture of the routed top from its GDS, drawn by flow/picture_final.py
picture-final: $(BUILD)/tme_top/6_final.gds
	$(KLAYOUT) -zz -rd gds=$< -rd png=runs/tme_top_final.png \
	  -rd sram_lef=$(KIT_DIR)/lef/fakeram_256x128.lef -r flow/picture_final.py

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ============================================================================
# Sign-off and hand-off views
# ============================================================================

.PHONY: views signoff handoff handoff-only handoff-fault pins
views: $(foreach level,$(LEVELS),finish-$(level) abstract-$(level))

# The script builds the views itself, the two partitions side by side, and
# signs the partitions off while the top is built.
signoff:
	bash flow/signoff.sh

# ---------------------------------------------------------------- hand-off views
# Each level's GDS, netlist, abstract and Liberty are copied, its SPEF is
# extracted at each corner and its SDC written for each mode and corner with
# every arrival resolved to a number. Every view is then read back and timed
# against the level's report from make signoff, in SIGNOFF_DIR. VIEWS is
# the build that they are read from.
VIEWS        ?= $(BUILD)
HANDOFF_DIR  ?= $(BUILD)/handoff
SIGNOFF_DIR  ?= $(BUILD)/signoff
HANDOFF_JOBS := 3

handoff_run = VIEWS=$(VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
              LEVELS="$(LEVELS)" HANDOFF_JOBS=$(HANDOFF_JOBS) bash flow/handoff.sh

handoff: views
	$(handoff_run)

# The same steps on the views of another build, which is only read
handoff-only:
	$(handoff_run)

# The read-back must fail on an SDC that sources a file outside the
# hand-off folder, on a missing SPEF and on a cell that no LEF holds.
handoff-fault:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FAULT_DIR=$(BUILD)/handoff_fault bash tests/handoff_fault.sh

# ---------------------------------------------------------------- pin assignment
# doc/pins.rst from the final layouts and the constraints. PINS_SOURCE
# names the layouts in the document's opening sentence.
PINS_DIR    := $(BUILD)/pins
PINS_LEVELS := tme_top tme_slice tme_entry
PINS_SOURCE ?=

pins: $(foreach level,$(LEVELS),$(VIEWS)/$(level)/6_final.odb)
	@mkdir -p $(PINS_DIR)
	@for level in $(PINS_LEVELS); do for mode in func shift; do \
	  LEVEL=$$level MODE=$$mode VIEWS=$(VIEWS) PINS_DIR=$(PINS_DIR) \
	    openroad -no_init -no_splash -threads 2 -exit flow/pins.tcl > $(PINS_DIR)/$$level.$$mode.log 2>&1 \
	  || { echo "[pins] $$level $$mode failed, see $(PINS_DIR)/$$level.$$mode.log"; exit 1; }; \
	done; done
	PINS_DIR=$(PINS_DIR) OUTPUT=doc/pins.rst LEVELS="$(PINS_LEVELS)" PINS_SOURCE="$(PINS_SOURCE)" tclsh flow/pins_doc.tcl

# Later stages and the project's own checks use the rules above.
-include flow/backend.mk flow/flat.mk tests/checks.mk tests/levels.mk tests/scan.mk

# Supply bump sites of the top, pasted into signoff/tme_top.toml
.PHONY: bumps
bumps: $(BUILD)/tme_top/3_pdn.odb
	DATABASE=$< $(OPENROAD) flow/bumps.tcl | sed -n '/^# V/p;/^sources/,/^\]/p'
