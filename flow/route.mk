# ============================================================================
# route.mk : clock tree, routing and GDS of cck_bank
# ============================================================================

ROUTE_LEVELS := cck_bank
ROUTE_COMMON := $(addprefix $(FLOW_DIR)/lib/,kit.tcl outline.tcl guard.tcl corners.tcl)
KLAYOUT      ?= klayout

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
# Digests as in flow.mk: a stage restarts only when its inputs change in
# content.
define route_level

.PHONY: $(1)-cts $(1)-route $(1)-final
$(1)-cts:   $(FLOW_BUILD)/$(1)/cts.odb
$(1)-route: $(FLOW_BUILD)/$(1)/route.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final.gds

$(FLOW_BUILD)/$(1)/cts.digest: $(FLOW_BUILD)/$(1)/place.odb FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$< constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,eco.tcl report.tcl clock_tree.tcl) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/cts.tcl

$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/cts.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/cts.log $(FLOW_DIR)/$(1)/cts.tcl

$(FLOW_BUILD)/$(1)/route.digest: $(FLOW_BUILD)/$(1)/cts.odb FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$< constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,eco.tcl report.tcl route.tcl) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/route.tcl

$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/route.log $(FLOW_DIR)/$(1)/route.tcl

$(FLOW_BUILD)/$(1)/final.digest: $(FLOW_BUILD)/$(1)/route.odb FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$< constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,report.tcl finish.tcl stream.py) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/finish.tcl

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/final.log $(FLOW_DIR)/$(1)/finish.tcl

$(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.def: $(FLOW_BUILD)/$(1)/final.odb

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def $(FLOW_DIR)/lib/stream.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/stream.py -rd design=$(1) -rd def_file=$$< \
	    -rd out=$$@ -rd lefs="$$(FLOW_LEFS)" -rd gds="$$(FLOW_GDS)" \
	    -rd abstracts="$$($(1)_ABSTRACTS)" > $$(@D)/stream.log 2>&1 \
	    || { tail -20 $$(@D)/stream.log; exit 1; }
	@tail -5 $$(@D)/stream.log

endef

# ----------------------------------------------------------------------------
# Stream inputs
# ----------------------------------------------------------------------------
# The register files ship a LEF and no layout, so their cells stay as the
# abstract drawn from the LEF.
KIT_DIR        := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeregfile_128x64.lef
FLOW_GDS       := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cck_bank_ABSTRACTS := fakeregfile_128x64

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_level,$(level))))
