# ============================================================================
# route.mk : clock tree, routing and GDS of every level
# ============================================================================

ROUTE_LEVELS := cck_bank cck_ingress cck_top
ROUTE_COMMON := $(addprefix $(FLOW_DIR)/lib/,kit.tcl outline.tcl guard.tcl corners.tcl)
KLAYOUT      ?= klayout

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------
# Digests as in flow.mk: a stage restarts only when its inputs change in
# content. Every stage of the top reads the partitions' hand-off views, so
# each of its digests takes them.
define route_level

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final
$(1)-cts:   $(FLOW_BUILD)/$(1)/cts.odb
$(1)-route: $(FLOW_BUILD)/$(1)/route.odb
$(1)-eco:   $(FLOW_BUILD)/$(1)/eco2.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final.gds

$(FLOW_BUILD)/$(1)/cts.digest: $(FLOW_BUILD)/$(1)/place.odb $$($(1)_HANDOFF_VIEWS) FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$(filter-out FORCE,$$^) constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,repair.tcl report.tcl clock_tree.tcl stage_cts.tcl) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(wildcard $(FLOW_DIR)/$(1)/clock_balance.tcl)

$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/cts.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/cts.log $(FLOW_DIR)/lib/stage_cts.tcl

$(FLOW_BUILD)/$(1)/route.digest: $(FLOW_BUILD)/$(1)/cts.odb $$($(1)_HANDOFF_VIEWS) FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$(filter-out FORCE,$$^) constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,repair.tcl report.tcl route.tcl stage_route.tcl) \
	    $(FLOW_DIR)/$(1)/setup.tcl

$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/route.log $(FLOW_DIR)/lib/stage_route.tcl

# ECO on the routed database, round 1: the level's own edits, only the
# touched nets routed again
$(FLOW_BUILD)/$(1)/eco.digest: $(FLOW_BUILD)/$(1)/route.odb $$($(1)_HANDOFF_VIEWS) FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$(filter-out FORCE,$$^) constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,repair.tcl report.tcl route.tcl stage_eco.tcl vt_swap.py) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/eco.tcl

# A session whose detailed route stopped ends with code 3, and the stage
# goes on in a new session (ECO_ATTEMPT; flow/lib/stage_eco.tcl says why)
$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/eco.digest
	@for attempt in 1 2 3 4 5; do \
	    log=$$(@D)/eco.log; [ $$$$attempt -eq 1 ] || log=$$(@D)/eco_$$$$attempt.log; \
	    echo "ECO stage of $(1), attempt $$$$attempt ($$$$log)"; \
	    $(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) OPENROAD=$(OPENROAD) ECO_ATTEMPT=$$$$attempt \
	        $(OPENROAD) -exit -no_init -log $$$$log $(FLOW_DIR)/lib/stage_eco.tcl; \
	    status=$$$$?; [ $$$$status -eq 3 ] || exit $$$$status; \
	done; exit 1

# Round 2 of the stage on round 1's database: slew and hold as its
# extracted wires show them
$(FLOW_BUILD)/$(1)/eco2.digest: $(FLOW_BUILD)/$(1)/eco.odb $$($(1)_HANDOFF_VIEWS) FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$(filter-out FORCE,$$^) $(FLOW_BUILD)/$(1)/eco.spef constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,repair.tcl report.tcl route.tcl stage_eco.tcl vt_swap.py clock_tree.tcl) \
	    $(FLOW_DIR)/$(1)/setup.tcl $(wildcard $(FLOW_DIR)/$(1)/eco2.tcl)

$(FLOW_BUILD)/$(1)/eco2.odb: $(FLOW_BUILD)/$(1)/eco2.digest
	@for attempt in 1 2 3 4 5; do \
	    log=$$(@D)/eco2.log; [ $$$$attempt -eq 1 ] || log=$$(@D)/eco2_$$$$attempt.log; \
	    echo "ECO stage of $(1), round 2, attempt $$$$attempt ($$$$log)"; \
	    $(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) OPENROAD=$(OPENROAD) ECO_ROUND=2 ECO_ATTEMPT=$$$$attempt \
	        $(OPENROAD) -exit -no_init -log $$$$log $(FLOW_DIR)/lib/stage_eco.tcl; \
	    status=$$$$?; [ $$$$status -eq 3 ] || exit $$$$status; \
	done; exit 1

$(FLOW_BUILD)/$(1)/final.digest: $(FLOW_BUILD)/$(1)/eco2.odb $$($(1)_HANDOFF_VIEWS) FORCE
	@$(FLOW_DIGEST) $$@ $(ROUTE_COMMON) $$(filter-out FORCE,$$^) constraints/$(1).func.sdc \
	    $(addprefix $(FLOW_DIR)/lib/,report.tcl route.tcl finish.tcl clock_tree.tcl stage_finish.tcl stream.py) \
	    $(FLOW_DIR)/$(1)/setup.tcl

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.digest
	$(FLOW_ENV) LEVEL=$(1) OUT_DIR=$$(@D) \
	    $(OPENROAD) -exit -no_init -log $$(@D)/final.log $(FLOW_DIR)/lib/stage_finish.tcl

$(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.def: $(FLOW_BUILD)/$(1)/final.odb

# The DEF has no recipe of its own, so make would not see it renewed: the
# database is named as well
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.odb $(FLOW_DIR)/lib/stream.py $$($(1)_GDS)
	$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/stream.py -rd design=$(1) -rd def_file=$$< \
	    -rd out=$$@ -rd lefs="$$(FLOW_LEFS) $$($(1)_LEFS)" -rd gds="$$(FLOW_GDS) $$($(1)_GDS)" \
	    -rd abstracts="$$($(1)_ABSTRACTS)" > $$(@D)/stream.log 2>&1 \
	    || { tail -20 $$(@D)/stream.log; exit 1; }
	@tail -5 $$(@D)/stream.log

endef

# ----------------------------------------------------------------------------
# Stream inputs
# ----------------------------------------------------------------------------
# The memories ship a LEF and no layout, so their cells stay as the abstract
# drawn from the LEF. The top takes each partition's own GDS.
KIT_DIR        := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x64.lef
FLOW_GDS       := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cck_bank_ABSTRACTS    := fakeregfile_128x64
cck_ingress_ABSTRACTS := fakeram_256x64
cck_top_LEFS          := $(foreach p,cck_bank cck_ingress,$(FLOW_BUILD)/$(p)/$(p).lef)
cck_top_GDS           := $(foreach p,cck_bank cck_ingress,$(FLOW_BUILD)/$(p)/final.gds)

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_level,$(level))))
