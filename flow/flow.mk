# ============================================================================
# flow.mk : synthesis, floorplan and placement of every level
# ============================================================================

FLOW_DIR    := flow
FLOW_BUILD  ?= build/flow
FILE_LIST   ?= $(FLOW_DIR)/rtl.f
THREADS     ?= 8
OPENROAD    ?= openroad
YOSYS       ?= yosys
PYTHON      ?= python3

FLOW_LEVELS := cck_bank cck_ingress cck_top
FLOW_DIGEST := $(PYTHON) $(FLOW_DIR)/lib/digest.py
FLOW_ENV     = FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS)

# Files that every OpenROAD stage reads
FLOW_COMMON := $(addprefix $(FLOW_DIR)/lib/,kit.tcl outline.tcl setup.tcl guard.tcl)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# Each stage has a digest of its inputs, rewritten only when their content
# changes, and its outputs depend on that digest alone.
define flow_level

$(1)_SDC := constraints/$(1).func.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-place
$(1)-synth:     $(FLOW_BUILD)/$(1)/synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/floorplan.odb
$(1)-place:     $(FLOW_BUILD)/$(1)/place.odb

$(FLOW_BUILD)/$(1)/synth.digest: FORCE
	@$(FLOW_DIGEST) $$@ -F $(FILE_LIST) \
	    $(FLOW_DIR)/lib/synth.tcl $(FLOW_DIR)/lib/kit.tcl $(FLOW_DIR)/lib/outline.tcl \
	    $(FLOW_DIR)/$(1)/setup.tcl

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) FILE_LIST=$(FILE_LIST) \
	    $(YOSYS) -q -l $$(@D)/synth.log -c $(FLOW_DIR)/lib/synth.tcl
	$(PYTHON) $(FLOW_DIR)/lib/cell_count.py $$(@D)/synth_stat.txt $(1) > $$(@D)/synth_cells.txt
	@cat $$(@D)/synth_cells.txt

$(FLOW_BUILD)/$(1)/floorplan.digest: $(FLOW_BUILD)/$(1)/synth.v $$($(1)_PARTITION_VIEWS) FORCE
	@$(FLOW_DIGEST) $$@ $(FLOW_COMMON) $$(filter-out FORCE,$$^) $$($(1)_SDC) \
	    $(addprefix $(FLOW_DIR)/lib/,pins.tcl pdn.tcl scan.tcl) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/floorplan.tcl $(wildcard $(FLOW_DIR)/$(1)/grid.tcl)

$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/floorplan.log $(FLOW_DIR)/$(1)/floorplan.tcl

$(FLOW_BUILD)/$(1)/place.digest: $(FLOW_BUILD)/$(1)/floorplan.odb FORCE
	@$(FLOW_DIGEST) $$@ $(FLOW_COMMON) $$< $$($(1)_SDC) \
	    $(addprefix $(FLOW_DIR)/lib/,scan.tcl repair.tcl report.tcl) \
	    $(addprefix $(FLOW_DIR)/$(1)/,setup.tcl place.tcl clock.tcl resize.tcl)

$(FLOW_BUILD)/$(1)/place.odb: $(FLOW_BUILD)/$(1)/place.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/place.log $(FLOW_DIR)/$(1)/place.tcl
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/resize.log $(FLOW_DIR)/$(1)/resize.tcl

endef

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Abstract LEF and Liberty at SS, TT and FF, each corner in a session of its
# own: trial views from the placed partition in trial/, for the top's
# floorplan and placement, and hand-off views from the routed one, for the
# top's clock tree, routing and sign-off.
define flow_views

.PHONY: $(1)-views $(1)-handoff-views
$(1)-views:         $(FLOW_BUILD)/$(1)/trial/$(1)_SS.lib
$(1)-handoff-views: $(FLOW_BUILD)/$(1)/$(1)_SS.lib

$(FLOW_BUILD)/$(1)/views.digest: $(FLOW_BUILD)/$(1)/place.odb FORCE
	@$(FLOW_DIGEST) $$@ $(FLOW_COMMON) $$< constraints/$(1).func.sdc \
	    $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/$(1)/setup.tcl

$(FLOW_BUILD)/$(1)/trial/$(1)_SS.lib: $(FLOW_BUILD)/$(1)/views.digest
	for corner in FF TT SS; do \
	    $(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D)/.. VIEW_STAGE=place VIEW_CORNER=$$$$corner \
	        $(OPENROAD) -exit -no_init -log $$(@D)/../views_$$$$corner.log $(FLOW_DIR)/lib/views.tcl \
	        || exit 1; \
	done

$(FLOW_BUILD)/$(1)/trial/$(1).lef: $(FLOW_BUILD)/$(1)/trial/$(1)_SS.lib

$(FLOW_BUILD)/$(1)/handoff_views.digest: $(FLOW_BUILD)/$(1)/final.odb FORCE
	@$(FLOW_DIGEST) $$@ $(FLOW_COMMON) $$< $(FLOW_BUILD)/$(1)/final.spef \
	    constraints/$(1).func.sdc $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/$(1)/setup.tcl

$(FLOW_BUILD)/$(1)/$(1)_SS.lib: $(FLOW_BUILD)/$(1)/handoff_views.digest
	for corner in FF TT SS; do \
	    $(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) VIEW_STAGE=final VIEW_CORNER=$$$$corner \
	        $(OPENROAD) -exit -no_init -log $$(@D)/handoff_views_$$$$corner.log $(FLOW_DIR)/lib/views.tcl \
	        || exit 1; \
	done

$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1)_SS.lib
$(FLOW_BUILD)/$(1)/$(1)_SS_clock.txt: $(FLOW_BUILD)/$(1)/$(1)_SS.lib

endef

cck_top_PARTITION_VIEWS := $(foreach partition,cck_bank cck_ingress,\
    $(FLOW_BUILD)/$(partition)/trial/$(partition).lef $(FLOW_BUILD)/$(partition)/trial/$(partition)_SS.lib)
cck_top_HANDOFF_VIEWS   := $(foreach partition,cck_bank cck_ingress,\
    $(FLOW_BUILD)/$(partition)/$(partition).lef $(FLOW_BUILD)/$(partition)/$(partition)_SS.lib \
    $(FLOW_BUILD)/$(partition)/$(partition)_SS_clock.txt)

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach partition,cck_bank cck_ingress,$(eval $(call flow_views,$(partition))))

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# CHECK_SETTINGS="name value ..." overrides the flow's settings for a trial
.PHONY: check-floorplan $(addprefix check-floorplan-,$(FLOW_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(FLOW_LEVELS))

$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%: $(FLOW_BUILD)/%/place.odb
	$(FLOW_ENV) LEVEL=$* $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/check_floorplan.tcl

# The same checks on the routed database: pin sides, macros, scan chains and
# the SLVT share, with utilization reported
.PHONY: check-final $(addprefix check-final-,$(FLOW_LEVELS))
check-final: $(addprefix check-final-,$(FLOW_LEVELS))

$(addprefix check-final-,$(FLOW_LEVELS)): check-final-%: $(FLOW_BUILD)/%/final.odb
	$(FLOW_ENV) LEVEL=$* CHECK_STAGE=final $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/check_floorplan.tcl
