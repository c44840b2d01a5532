# ============================================================================
# eco/layout.mk
# Layout ECO of the entry on its released database
# ============================================================================
# Included from eco/eco.mk, which the Makefile reads ahead of its own
# rules, so every list below is spelled out here and the stage scripts run
# in a second make, once the patched copy exists.

ECO_LEVEL     := tme_entry
ECO_DIR       := $(ECO_BUILD)/$(ECO_LEVEL)
# Pinned, since the router's result follows the thread count: make signoff
# lays the ECO out beside the top's build, on the cores that the
# partitions' sign-off runs leave.
ECO_THREADS   := 4
ECO_OPENROAD  := openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# The released entry is read, never rebuilt from here: the ECO starts from
# the signed-off database, and a rule on it would rerun the whole release.
# Its files are hashed into the stamps instead.
ECO_RELEASED  := $(BUILD)/$(ECO_LEVEL)
ECO_START     := $(ECO_RELEASED)/6_final.odb
ECO_RELEASE_NETLISTS := $(ECO_RELEASED)/1_synth.v $(ECO_RELEASED)/6_final.v
ECO_START_SPEF := $(ECO_RELEASED)/6_final.spef
ECO_RELEASE_LAYOUT   := $(ECO_START) $(ECO_START_SPEF) $(ECO_RELEASED)/reports/5_2_cts_chains.rpt

ECO_DESIGN    := $(ECO_BUILD)/designs/$(ECO_LEVEL).json
eco_rtl_files  = $(if $(wildcard $(ECO_DESIGN)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))

ECO_SDC       := $(sort $(wildcard constraints/$(ECO_LEVEL).*.sdc constraints/*.tcl))
ECO_FLOW      := flow/kit.tcl flow/$(ECO_LEVEL).tcl flow/common.tcl flow/corners.tcl flow/report.tcl flow/reroute.tcl

ECO_LIBERTY   := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
                   OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

eco_env = LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_DIR) THREADS=$(ECO_THREADS) SDC_FILES="constraints/$(ECO_LEVEL).func.sdc"

# A stamp as the base flow writes it, with the released files that $(1)
# names hashed in
define eco_stamp
	$(if $(1),@for file in $(1); do \
	  test -e $$file || { echo "[eco] $$file missing: build the released levels first"; exit 1; }; \
	done)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "[stamp] $(@F) of $(patsubst $(BUILD)/%/stamps,%,$(@D)) changed"; fi
endef

.PHONY: eco-entry eco-entry-stages eco-entry-synth eco-entry-cones eco-entry-layout eco-entry-swap eco-entry-views eco-entry-report

eco-entry: eco-sources
	$(MAKE) --no-print-directory eco-entry-stages

eco-entry-stages: eco-entry-views $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/eco_changes.rpt

# ---------------------------------------------------------------- synthesis
# The released settings on the patched copy. Flops are swapped for scan
# flops in the layout stage, as the base flow does before its floorplan.
$(ECO_DIR)/stamps/synth: $(sort $(call eco_rtl_files) $(wildcard $(ECO_BUILD)/rtl/*.sv)) $(ECO_DESIGN) flow/synth.tcl flow/kit.tcl flow/$(ECO_LEVEL).tcl FORCE
	$(call eco_stamp,)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	$(call run_stage,eco/$(ECO_LEVEL),1_synth,$(eco_env) RTL_FILES="$(call eco_rtl_files)" $(YOSYS) -c flow/synth.tcl)

# ---------------------------------------------------------------- changed registers and their cones
$(ECO_DIR)/stamps/cones: $(ECO_DIR)/1_synth.v eco/eco_cones.py FORCE
	$(call eco_stamp,$(ECO_RELEASE_NETLISTS))

$(ECO_DIR)/eco_patch.tcl: $(ECO_DIR)/stamps/cones
	$(call run_stage,eco/$(ECO_LEVEL),eco_cones,python3 eco/eco_cones.py \
	  --released $(ECO_RELEASED)/1_synth.v --new $(ECO_DIR)/1_synth.v --layout $(ECO_RELEASED)/6_final.v \
	  --liberty $(ECO_LIBERTY) --patch $@ --report $(ECO_DIR)/reports/eco_cones.rpt --work $(ECO_DIR)/eco_miter)

# ---------------------------------------------------------------- layout
$(ECO_DIR)/stamps/layout: $(ECO_DIR)/eco_patch.tcl eco/eco_entry.tcl eco/eco_extract.tcl eco/eco_guides.py eco/eco_spef_keep.py eco/eco_overlap.py $(ECO_SDC) $(ECO_FLOW) FORCE
	$(call eco_stamp,$(ECO_RELEASE_LAYOUT))

# The layout stage works in a folder of its own, and the threshold swaps
# below write the entry's final views from its database.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

$(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final.spef &: $(ECO_DIR)/stamps/layout
	$(call run_stage,eco/$(ECO_LEVEL),eco_layout,$(subst BUILD_DIR=$(ECO_DIR),BUILD_DIR=$(ECO_LAYOUT_DIR),$(eco_env)) \
	  ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_PATCH=$(ECO_DIR)/eco_patch.tcl \
	  $(ECO_OPENROAD) eco/eco_entry.tcl)

# ---------------------------------------------------------------- threshold swaps
# Setup that the layout's rounds leave short is repaired by swapping cells
# for flavours of the same size, planned in one session and applied to the
# routed database in a second, which keeps every wire and so the layout's
# extraction (eco/eco_swap.tcl).
$(ECO_DIR)/stamps/swap: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/6_final.spef $(ECO_DIR)/eco_patch.tcl eco/eco_swap.tcl $(ECO_SDC) $(ECO_FLOW) FORCE
	$(call eco_stamp,)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(ECO_DIR)/stamps/swap
	$(call run_stage,eco/$(ECO_LEVEL),eco_swap_plan,$(eco_env) ECO_SWAP_MODE=plan ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	  ECO_SWAP_LIST=$(ECO_DIR)/eco_swaps.txt ECO_PATCH=$(ECO_DIR)/eco_patch.tcl $(ECO_OPENROAD) eco/eco_swap.tcl)
	$(call run_stage,eco/$(ECO_LEVEL),eco_swap_apply,$(eco_env) ECO_SWAP_MODE=apply ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
	  ECO_SWAP_LIST=$(ECO_DIR)/eco_swaps.txt ECO_PATCH=$(ECO_DIR)/eco_patch.tcl $(ECO_OPENROAD) eco/eco_swap.tcl)
	@# The SPEF is the layout's, copied with its date: every output is dated
	@# after the stamp, or the next make would swap again.
	@touch $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def
	$(call run_stage,eco/$(ECO_LEVEL),6_gds,$(let BUILD,$(ECO_BUILD),$(call stream_gds,$(ECO_LEVEL))))

# ---------------------------------------------------------------- cells and nets changed
$(ECO_DIR)/stamps/changes: $(ECO_DIR)/6_final.odb eco/eco_changes.tcl FORCE
	$(call eco_stamp,$(ECO_START))

$(ECO_DIR)/reports/eco_changes.rpt: $(ECO_DIR)/stamps/changes
	$(call run_stage,eco/$(ECO_LEVEL),eco_changes,ECO_FINAL=$(ECO_DIR)/6_final.odb ECO_START=$(ECO_START) ECO_REPORT=$@ \
	  $(ECO_OPENROAD) eco/eco_changes.tcl)

# ---------------------------------------------------------------- timing views
$(ECO_DIR)/stamps/abstract: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef flow/abstract.tcl $(ECO_SDC) $(ECO_FLOW) FORCE
	$(call eco_stamp,)

# One corner a session, as for the released views
$(ECO_DIR)/abstract/$(ECO_LEVEL).lef $(ECO_DIR)/abstract/$(ECO_LEVEL)_SS.lib $(ECO_DIR)/abstract/$(ECO_LEVEL)_FF.lib $(ECO_DIR)/abstract/$(ECO_LEVEL)_TT.lib &: $(ECO_DIR)/stamps/abstract
	$(call run_stage,eco/$(ECO_LEVEL),5_abstract_SS,$(eco_env) CORNER=SS CHECKPOINT=6_final $(ECO_OPENROAD) flow/abstract.tcl)
	$(call run_stage,eco/$(ECO_LEVEL),5_abstract_FF,$(eco_env) CORNER=FF CHECKPOINT=6_final $(ECO_OPENROAD) flow/abstract.tcl)
	$(call run_stage,eco/$(ECO_LEVEL),5_abstract_TT,$(eco_env) CORNER=TT CHECKPOINT=6_final $(ECO_OPENROAD) flow/abstract.tcl)

eco-entry-synth:  $(ECO_DIR)/1_synth.v
eco-entry-cones:  $(ECO_DIR)/eco_patch.tcl
eco-entry-layout: $(ECO_LAYOUT_DIR)/6_final.odb
eco-entry-swap:   $(ECO_DIR)/6_final.odb
eco-entry-views:  $(ECO_DIR)/abstract/$(ECO_LEVEL).lef
eco-entry-report: $(ECO_DIR)/reports/eco_changes.rpt

# ---------------------------------------------------------------- frozen table
# Written from the change report of the ECO's layout and committed with it,
# so that sign-off keeps the placement of every other released cell.
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/reports/eco_changes.rpt
	python3 eco/eco_frozen.py --report $< --out signoff/tme_entry_eco.frozen.toml

# ---------------------------------------------------------------- layout picture
# The entry's cells, those that the ECO added, resized or moved in colour,
# drawn on its side into runs/tme_entry_eco.png
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/reports/eco_changes.rpt
	ECO_FINAL=$(ECO_DIR)/6_final.odb ECO_REPORT=$< OUTPUT=$(ECO_DIR)/reports/eco_picture.txt \
	  $(ECO_OPENROAD) eco/eco_picture.tcl > $(ECO_DIR)/logs/eco_picture.log 2>&1
	$(KLAYOUT) -zz -rd boxes=$(ECO_DIR)/reports/eco_picture.txt -rd png=runs/tme_entry_eco.png -r eco/eco_picture.py
