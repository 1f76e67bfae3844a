# ============================================================================
# signoff.mk : hand-off views, flat timing and the full sign-off run
# ============================================================================

SIGNOFF_DIR ?= build/signoff
HANDOFF_DIR ?= build/handoff

.PHONY: handoff signoff flat-timing flat-timing-selftest
.PHONY: $(addprefix signoff-,$(LEVELS)) $(addprefix handoff-,$(LEVELS))
.PHONY: scan-flush-final $(addprefix scan-flush-final-,$(LEVELS))

# ----------------------------------------------------------------------------
# Hand-off views of each level
# ----------------------------------------------------------------------------
# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
# both modes, copied into one folder per level
handoff: $(addprefix handoff-,$(LEVELS))

# (one % to a prerequisite word: the views come through their own target)
$(addprefix handoff-,$(LEVELS)): handoff-%: $(FLOW_BUILD)/%/final.gds %-handoff-views
	@mkdir -p $(HANDOFF_DIR)/$*
	cp $(FLOW_BUILD)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(FLOW_BUILD)/$*/final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(FLOW_BUILD)/$*/final.spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(FLOW_BUILD)/$*/$*.lef $(HANDOFF_DIR)/$*/$*.lef
	for corner in SS TT FF; do cp $(FLOW_BUILD)/$*/$*_$$corner.lib $(HANDOFF_DIR)/$*/; done
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF_DIR)/$*/
	@ls -l $(HANDOFF_DIR)/$*

# The top's views come from its routed database like the partitions'
$(eval $(call flow_views,cck_top))

# ----------------------------------------------------------------------------
# The sign-off command at each level, in every mode and corner
# ----------------------------------------------------------------------------
signoff-cck_bank signoff-cck_ingress: signoff-%: $(FLOW_BUILD)/%/final.gds
	signoff run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_DIR)/$*

signoff-cck_top: $(FLOW_BUILD)/cck_top/final.gds $(cck_top_HANDOFF_VIEWS)
	signoff run signoff/cck_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/cck_top

# ----------------------------------------------------------------------------
# Flat timing across both levels, at SS (setup) and FF (hold)
# ----------------------------------------------------------------------------
FLAT_DIR := build/checks/flat_timing
# It reads the flow's final netlists and the parasitics that the sign-off
# runs extracted
FLAT_INPUTS = $(foreach level,$(LEVELS),$(SIGNOFF_DIR)/$(level)/parasitics/SS.spef)

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; for corner in SS FF; do \
	    CORNER=$$corner SIGNOFF_DIR=$(SIGNOFF_DIR) NETLIST_DIR=$(FLOW_BUILD) FLOW_DIR=$(FLOW_DIR) REPORT=$(FLAT_DIR)/$$corner.rpt \
	        THREADS=$(THREADS) timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	        > $(FLAT_DIR)/$$corner.log 2>&1; \
	    status=$$?; tail -n 3 $(FLAT_DIR)/$$corner.log; \
	    [ $$status -eq 0 ] || { echo "flat-timing $$corner: FAIL (exit $$status, $(FLAT_DIR)/$$corner.log)"; failed=1; }; \
	done; [ $$failed -eq 0 ]

# The ingress reset net slowed to 400 ps must add exactly one miss to the
# clean run at SS, the budget of u_ingress rst_n. The clean run's log is the
# reference, so it must be newer than the script, the case and the inputs.
FLAT_CASE      := tests/cases/flat_timing_slow_reset.sdf
FLAT_CASE_MISS := u_ingress rst_n budget:
FLAT_MISSES    := awk '/^FAIL/ {print $$2, $$3, $$4}'

flat-timing-selftest: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@clean=$(FLAT_DIR)/SS.log; \
	if [ ! -s $$clean ] || ! grep -q '^FLAT-TIMING' $$clean || \
	    [ -n "$$(find scripts/flat_timing.tcl $(FLAT_CASE) constraints $(FLAT_INPUTS) $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.v) \
	        -newer $$clean -print -quit)" ]; then \
	    echo "flat-timing-selftest: FAIL: no clean run at SS newer than its inputs (make flat-timing)"; exit 1; \
	fi; \
	CORNER=SS SIGNOFF_DIR=$(SIGNOFF_DIR) NETLIST_DIR=$(FLOW_BUILD) FLOW_DIR=$(FLOW_DIR) REPORT=$(FLAT_DIR)/selftest.rpt \
	    THREADS=$(THREADS) FLAT_EXTRA_SDF=$(FLAT_CASE) \
	    timeout 1800 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/selftest.log 2>&1; \
	status=$$?; \
	added=$$(comm -13 <($(FLAT_MISSES) $$clean | sort) <($(FLAT_MISSES) $(FLAT_DIR)/selftest.log | sort)); \
	lost=$$(comm -23 <($(FLAT_MISSES) $$clean | sort) <($(FLAT_MISSES) $(FLAT_DIR)/selftest.log | sort)); \
	if [ $$status -eq 1 ] && [ "$$added" = "$(FLAT_CASE_MISS)" ] && [ -z "$$lost" ]; then \
	    grep 'FAIL  $(FLAT_CASE_MISS)' $(FLAT_DIR)/selftest.log; \
	    echo "flat-timing-selftest: pass (the slowed reset net misses its budget, and nothing else changed)"; \
	else \
	    tail -n 5 $(FLAT_DIR)/selftest.log; \
	    echo "flat-timing-selftest: FAIL: exit $$status, misses added [$$added], lost [$$lost]"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan flush of the routed netlists
# ----------------------------------------------------------------------------
scan-flush-final: scan-flush-final-cck_top

scan-flush-final-cck_bank scan-flush-final-cck_ingress: scan-flush-final-%: $(FLOW_BUILD)/%/final.odb
	SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush_final SCAN_FLUSH_DATABASE=$< scripts/scan_flush.sh $*

# The routed top with its partitions' routed netlists in place
scan-flush-final-cck_top: $(FLOW_BUILD)/cck_top/final.odb scan-flush-final-cck_bank scan-flush-final-cck_ingress
	SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush_final SCAN_FLUSH_DATABASE=$< \
	    SCAN_FLUSH_PARTITIONS=netlist SCAN_FLUSH_TIMEOUT=1800 scripts/scan_flush.sh cck_top

# ----------------------------------------------------------------------------
# Full sign-off: every level rebuilt to GDS, the command at every level and
# the project's own checks. Each step runs even when an earlier one failed;
# the summary lists them.
# ----------------------------------------------------------------------------
# The two partitions are built side by side at seven threads each, and
# their sign-off runs too
PARTITION_THREADS ?= 7

.PHONY: partitions-final signoff-partitions
partitions-final:
	$(MAKE) --no-print-directory -j2 cck_bank-final cck_ingress-final THREADS=$(PARTITION_THREADS)

signoff-partitions:
	@status=0; \
	$(MAKE) --no-print-directory signoff-cck_bank THREADS=$(PARTITION_THREADS) > $(SIGNOFF_DIR)/cck_bank.out 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory signoff-cck_ingress THREADS=$(PARTITION_THREADS) > $(SIGNOFF_DIR)/cck_ingress.out 2>&1 & ingress=$$!; \
	wait $$bank || status=1; wait $$ingress || status=1; \
	tail -n 3 $(SIGNOFF_DIR)/cck_bank.out $(SIGNOFF_DIR)/cck_ingress.out; exit $$status

SIGNOFF_STEPS := partitions-final handoff-cck_bank handoff-cck_ingress \
                 cck_top-final handoff-cck_top \
                 signoff-partitions signoff-cck_top \
                 flat-timing flat-timing-selftest scan-flush-final \
                 check-final-cck_bank check-final-cck_ingress check-final-cck_top \
                 four-state four-state-selftest

signoff:
	@mkdir -p $(SIGNOFF_DIR); summary=$(SIGNOFF_DIR)/summary.txt; \
	echo "make signoff at $$(git rev-parse --short HEAD) $$(date -u +%FT%TZ)" > $$summary; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=pass; \
	    else \
	        failed=$$((failed + 1)); result=FAIL; \
	    fi; \
	    printf "%-28s %-5s %6d s\n" $$step $$result $$(( $$(date +%s) - start )) | tee -a $$summary; \
	done; \
	echo "signoff: $$passed passed, $$failed failed" | tee -a $$summary; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# The top's supply source points against their generator
# ----------------------------------------------------------------------------
.PHONY: power-sources power-sources-selftest
power-sources:
	$(PYTHON) scripts/power_sources.py --check signoff/cck_top.toml

# A copy with one point moved off its strap must be refused
power-sources-selftest:
	@if $(PYTHON) scripts/power_sources.py --check tests/cases/power_sources_moved.toml; then \
	    echo "power-sources-selftest: FAIL: a moved point passed"; exit 1; \
	else echo "power-sources-selftest: pass (the moved point is refused)"; fi
