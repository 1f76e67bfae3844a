# ============================================================================
# signoff.mk : hand-off views, flat timing and the full sign-off run
# ============================================================================

SIGNOFF_DIR ?= build/signoff
HANDOFF_DIR ?= build/handoff

.PHONY: handoff handoff-selftest signoff flat-timing flat-timing-selftest
.PHONY: $(addprefix signoff-,$(LEVELS)) $(addprefix handoff-,$(LEVELS))
.PHONY: scan-flush-final $(addprefix scan-flush-final-,$(LEVELS))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# One folder per level with its GDS, abstract LEF, Liberty at SS, TT and FF,
# netlist, SPEF, the SDC of both modes and its pin table, the flat timing
# reports with the top, and a manifest of the whole. Nothing here builds a
# flow stage or a view: each view is checked against the database it was
# written from, and a stale or missing one fails with the target that
# rebuilds it.
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
HANDOFF_CHECK   = $(HANDOFF_PYTHON) scripts/handoff.py

# The kit has one extraction rule set, so one SPEF a level serves every
# corner and is not copied three times
HANDOFF_NOTES := --note "LEVEL.spef: one file serves SS, TT and FF, because the kit has one extraction rule set" \
                 --note "cck_top.lef and cck_top_CORNER.lib describe the whole checker as one block" \
                 --note "the memories have typical timing views only (derated 10%), so figures through them are estimates"

# The pin tables and flat timing reports go in as their last runs left them,
# passed or not: their verdicts stand in the manifest and in the steps of
# make signoff
handoff: $(addprefix handoff-,$(LEVELS))
	@grep -q 'passed, ' $(PINS_DIR)/check.log 2>/dev/null || { echo "handoff: no finished pin-assignment run ($(PINS_DIR)/check.log)"; exit 1; }
	@for level in $(LEVELS); do \
	    $(HANDOFF_CHECK) newer "pin table of $$level (make pin-assignment)" \
	        --outputs $$(ls $(PINS_DIR)/$$level*.csv 2>/dev/null) --inputs $(FLOW_BUILD)/$$level/final.odb || exit 1; \
	    cp $(PINS_DIR)/$$level*.csv $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	@$(HANDOFF_CHECK) newer "flat timing (make flat-timing)" \
	    --outputs $(foreach corner,SS FF,$(FLAT_DIR)/$(corner).rpt $(FLAT_DIR)/$(corner).log) \
	    --inputs $(FLAT_INPUTS) $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/final.v)
	@for corner in SS FF; do \
	    grep -q '^FLAT-TIMING' $(FLAT_DIR)/$$corner.log || { echo "handoff: flat timing at $$corner did not finish ($(FLAT_DIR)/$$corner.log)"; exit 1; }; \
	    cp $(FLAT_DIR)/$$corner.rpt $(HANDOFF_DIR)/cck_top/flat_timing_$$corner.rpt || exit 1; \
	done
	$(HANDOFF_CHECK) manifest $(HANDOFF_DIR) --flow $(FLOW_BUILD) $(HANDOFF_NOTES) \
	    --note "flat_timing_SS.rpt: $$(grep '^FLAT-TIMING' $(FLAT_DIR)/SS.log)" \
	    --note "flat_timing_FF.rpt: $$(grep '^FLAT-TIMING' $(FLAT_DIR)/FF.log)" \
	    --note "LEVEL.pins.csv: pin-assignment check $$(tail -n 1 $(PINS_DIR)/check.log)" $(LEVELS)
	$(HANDOFF_CHECK) verify $(HANDOFF_DIR)

# The top's GDS must hold each partition's own layout, merged in by the stream
$(addprefix handoff-,$(LEVELS)): handoff-%:
	$(HANDOFF_CHECK) views $* $(FLOW_BUILD)
	@mkdir -p $(HANDOFF_DIR)/$*
	cp $(FLOW_BUILD)/$*/final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(FLOW_BUILD)/$*/final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(FLOW_BUILD)/$*/final.spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(FLOW_BUILD)/$*/$*.lef $(HANDOFF_DIR)/$*/$*.lef
	for corner in SS TT FF; do cp $(FLOW_BUILD)/$*/$*_$$corner.lib $(HANDOFF_DIR)/$*/; done
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF_DIR)/$*/
	$(HANDOFF_CHECK) gds $(HANDOFF_DIR)/$*/$*.gds $* \
	    $(if $(filter cck_top,$*),$(foreach partition,cck_bank cck_ingress,--partition $(partition)=$(FLOW_BUILD)/$(partition)/final.gds))

# The top's views come from its routed database like the partitions'
$(eval $(call flow_views,cck_top))

# A top GDS with an empty cell and an undefined one must fail on exactly
# those two, and a manifest must refuse a file changed after it was written.
# The manifest's case is a folder of small stand-ins under a digest of the
# top's SDC, so it needs no build.
HANDOFF_SELFTEST := $(CHECKS_DIR)/handoff_selftest

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)/out/cck_top $(HANDOFF_SELFTEST)/flow/cck_top; \
	log=$(HANDOFF_SELFTEST)/selftest.log; \
	$(HANDOFF_PYTHON) tests/cases/handoff_bad_gds.py $(HANDOFF_SELFTEST) > $$log 2>&1 || { cat $$log; echo "handoff-selftest: FAIL: no case written"; exit 1; }; \
	$(HANDOFF_CHECK) gds $(HANDOFF_SELFTEST)/good.gds cck_top >> $$log 2>&1 || { cat $$log; echo "handoff-selftest: FAIL: the good GDS failed"; exit 1; }; \
	$(HANDOFF_CHECK) gds $(HANDOFF_SELFTEST)/bad.gds cck_top >> $$log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'cell cck_ingress is referenced and empty' $$log || \
	    ! grep -q 'cell fakeram_256x64 is referenced and not defined' $$log || ! grep -q 'gds cck_top: FAIL (2)' $$log; then \
	    cat $$log; echo "handoff-selftest: FAIL: the bad GDS gave exit $$status, not its two faults"; exit 1; \
	fi; \
	folder=$(HANDOFF_SELFTEST)/out/cck_top; \
	for name in cck_top.gds cck_top.lef cck_top.v cck_top.spef cck_top_SS.lib cck_top_TT.lib cck_top_FF.lib \
	            cck_top.func.sdc cck_top.shift.sdc cck_top.pins.csv flat_timing_SS.rpt flat_timing_FF.rpt; do \
	    echo "$$name" > $$folder/$$name; \
	done; \
	$(FLOW_DIGEST) $(HANDOFF_SELFTEST)/flow/cck_top/handoff_views.digest constraints/cck_top.func.sdc; \
	$(HANDOFF_CHECK) manifest $(HANDOFF_SELFTEST)/out --flow $(HANDOFF_SELFTEST)/flow cck_top >> $$log 2>&1 && \
	    $(HANDOFF_CHECK) verify $(HANDOFF_SELFTEST)/out >> $$log 2>&1 || { cat $$log; echo "handoff-selftest: FAIL: the clean folder failed"; exit 1; }; \
	echo changed >> $$folder/cck_top_FF.lib; \
	$(HANDOFF_CHECK) verify $(HANDOFF_SELFTEST)/out >> $$log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL  cck_top/cck_top_FF.lib: differs from the manifest' $$log; then \
	    cat $$log; echo "handoff-selftest: FAIL: a changed Liberty file gave exit $$status"; exit 1; \
	fi; \
	echo "handoff-selftest: pass (an empty and an undefined cell fail the GDS, a changed file fails the manifest)"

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

SIGNOFF_STEPS := partitions-final cck_top-final cck_top-handoff-views \
                 signoff-partitions signoff-cck_top \
                 flat-timing flat-timing-selftest pin-assignment pin-assignment-selftest \
                 handoff handoff-selftest scan-flush-final gate-bench gate-bench-selftest \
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

# ----------------------------------------------------------------------------
# Pin assignment of every level from its routed database
# ----------------------------------------------------------------------------
# Pin tables for chip integration, checked against the specification's edges
# and against the pins they face across the top's margins and channels. The
# routed databases are read as they stand and never rebuilt from here.
PINS_DIR  ?= $(CHECKS_DIR)/pins
PINS_CASE := tests/cases/pin_assignment_faults.json
PINS_RUN   = timeout 1800 $(OPENROAD) -python -exit -no_init scripts/pin_assignment.py --build $(FLOW_BUILD)

.PHONY: pin-assignment pin-assignment-selftest
pin-assignment:
	@mkdir -p $(PINS_DIR)
	@$(PINS_RUN) --out $(PINS_DIR) 2>&1 | tee $(PINS_DIR)/check.log; exit $${PIPESTATUS[0]}

# Each fault of the case, applied alone to the layout read, must add exactly
# the failures that it names, and nothing may pass that failed before
pin-assignment-selftest:
	@mkdir -p $(PINS_DIR)
	@log=$(PINS_DIR)/selftest.log; \
	$(PINS_RUN) --selftest $(PINS_CASE) > $$log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|        FAIL|info  clean)' $$log; \
	if [ $$status -eq 0 ] && grep -Eq '^selftest: [1-9][0-9]* passed, 0 failed$$' $$log; then \
	    echo "pin-assignment-selftest: pass (every fault of $(PINS_CASE) is refused for its own reason)"; \
	else \
	    tail -n 3 $$log; echo "pin-assignment-selftest: FAIL: exit $$status ($$log)"; exit 1; \
	fi
