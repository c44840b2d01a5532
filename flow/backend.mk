# ============================================================================
# backend.mk
# Scan, clock tree, routing and final views of every level
# ============================================================================

KLAYOUT      := klayout
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeram_256x128.lef
KIT_GDS      := $(foreach tag,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The SRAM abstract has no layout of its own.
GDS_EMPTY    := fakeram.*

# The top merges the partitions' own GDS, found by their abstracts.
level_lefs   = $(KIT_LEFS) $(if $(filter tme_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef))
level_gds    = $(KIT_GDS) $(if $(filter tme_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds))

# The .lyt names its LEFs relative to the DEF's folder, so it is written
# beside the DEF.
# $(1) level
stream_gds   = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
                 --template $(KIT_DIR)/KLayout/asap7.lyt --output $(BUILD)/$(1)/6_final.lyt \
                 --lef-files $(call level_lefs,$(1)) --reference-dir $(BUILD)/$(1) && \
               GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) \
                 -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(call level_gds,$(1))" \
                 -rd tech_file=$(BUILD)/$(1)/6_final.lyt -rd layer_map= -rd seal_file= \
                 -rd out_file=$(BUILD)/$(1)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py

# ============================================================================
# Rules of one partition
# ============================================================================

# A level may wrap a stage's script in one of its own.
stage_script = $(or $(wildcard flow/$(2)_$(1).tcl),flow/$(2).tcl)

# The top's final views come from its repair on flat timing (flat_eco.tcl,
# below), the partitions' from their fix stage.
finish_from  = $(if $(filter $(FLAT_ECO_LEVEL),$(1)),5_6_flat,5_5_fix)
FLAT_ECO_LEVEL := tme_top

define backend_rules

# ---------------------------------------------------------------- scan
$(BUILD)/$(1)/stamps/scan: $(BUILD)/$(1)/4_place.odb flow/scan.tcl flow/report.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/5_1_scan.odb: $(BUILD)/$(1)/stamps/scan
	$$(call run_stage,$(1),5_1_scan,$(call stage_env,$(1)) $(call level_openroad,$(1)) flow/scan.tcl)

# ---------------------------------------------------------------- clock tree
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/5_1_scan.odb $(call sdc_inputs,$(1)) $(wildcard flow/cts_$(1).tcl) flow/cts.tcl flow/mirror.tcl flow/corners.tcl flow/report.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

# The tree and its repairs are run on four threads, at which they repeat
# exactly.
$(BUILD)/$(1)/5_2_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call run_stage,$(1),5_2_cts,$(call stage_env,$(1)) openroad -no_init -no_splash -threads 4 -exit $(call stage_script,$(1),cts))

# ---------------------------------------------------------------- routing
$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/5_2_cts.odb $(call sdc_inputs,$(1)) $(if $(wildcard flow/route_$(1).tcl),flow/route_$(1).tcl flow/over_partitions.tcl flow/lanes.tcl) flow/route.tcl flow/corners.tcl flow/report.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/5_3_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call run_stage,$(1),5_3_route,$(call stage_env,$(1)) $(call level_openroad,$(1)) $(call stage_script,$(1),route))

# ---------------------------------------------------------------- ECO on extracted parasitics
$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/5_3_route.odb $(call sdc_inputs,$(1)) $(or $(wildcard flow/eco_$(1).tcl),flow/eco.tcl) $(if $(wildcard flow/eco_$(1).tcl),flow/over_partitions.tcl flow/reroute.tcl flow/lanes.tcl flow/routed_paths.tcl) flow/corners.tcl flow/report.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/5_4_eco.odb: $(BUILD)/$(1)/stamps/eco
	$$(call run_stage,$(1),5_4_eco,$(call stage_env,$(1)) $(call level_openroad,$(1)) $(call stage_script,$(1),eco))

# ---------------------------------------------------------------- last repair on its own extraction
$(BUILD)/$(1)/stamps/fix: $(BUILD)/$(1)/5_4_eco.odb $(call sdc_inputs,$(1)) flow/fix.tcl flow/reroute.tcl $(if $(filter tme_top,$(1)),flow/over_partitions.tcl) flow/corners.tcl flow/report.tcl $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/5_5_fix.odb: $(BUILD)/$(1)/stamps/fix
	$$(call run_stage,$(1),5_5_fix,$(call stage_env,$(1)) $(call level_openroad,$(1)) flow/fix.tcl)

# ---------------------------------------------------------------- final views
$(BUILD)/$(1)/stamps/finish: $(BUILD)/$(1)/$(call finish_from,$(1)).odb $(call sdc_inputs,$(1)) flow/finish.tcl flow/corners.tcl flow/report.tcl flow/backend.mk $(call or_inputs,$(1)) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/stamps/finish
	$$(call run_stage,$(1),6_final,$(call stage_env,$(1)) FINISH_FROM=$(call finish_from,$(1)) $(call level_openroad,$(1)) flow/finish.tcl)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(if $(filter tme_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds))
	$$(call run_stage,$(1),6_gds,$(call stream_gds,$(1)))

# ---------------------------------------------------------------- targets
.PHONY: scan-$(1) cts-$(1) route-$(1) eco-$(1) fix-$(1) finish-$(1)
scan-$(1):   $(BUILD)/$(1)/5_1_scan.odb
cts-$(1):    $(BUILD)/$(1)/5_2_cts.odb
route-$(1):  $(BUILD)/$(1)/5_3_route.odb
eco-$(1):    $(BUILD)/$(1)/5_4_eco.odb
fix-$(1):    $(BUILD)/$(1)/5_5_fix.odb
finish-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# ============================================================================
# The top's last repair, from flat timing across the levels
# ============================================================================
# It times the top's routed database with each partition's final netlist and
# SPEF, as the flat check does, so those are among its inputs.

$(BUILD)/$(FLAT_ECO_LEVEL)/stamps/flat: $(BUILD)/$(FLAT_ECO_LEVEL)/5_5_fix.odb $(call sdc_inputs,$(FLAT_ECO_LEVEL)) \
    flow/flat_eco.tcl flow/flat_timing.tcl flow/routed_paths.tcl flow/reroute.tcl flow/lanes.tcl \
    flow/over_partitions.tcl flow/corners.tcl flow/report.tcl \
    $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.v $(BUILD)/$(p)/6_final.spef $(BUILD)/$(p)/abstract/$(p)_FF.lib) \
    $(call or_inputs,$(FLAT_ECO_LEVEL)) FORCE
	$(update_stamp)

$(BUILD)/$(FLAT_ECO_LEVEL)/5_6_flat.odb: $(BUILD)/$(FLAT_ECO_LEVEL)/stamps/flat
	$(call run_stage,$(FLAT_ECO_LEVEL),5_6_flat,$(call stage_env,$(FLAT_ECO_LEVEL)) $(call level_openroad,$(FLAT_ECO_LEVEL)) flow/flat_eco.tcl)

.PHONY: flat-eco-$(FLAT_ECO_LEVEL)
flat-eco-$(FLAT_ECO_LEVEL): $(BUILD)/$(FLAT_ECO_LEVEL)/5_6_flat.odb
