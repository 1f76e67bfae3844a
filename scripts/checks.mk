# ============================================================================
# checks.mk : four-state run, scan flush and gate-level bench
# ============================================================================

CHECKS_DIR ?= build/checks

.PHONY: four-state four-state-selftest scan-flush
.PHONY: scan-flush-cck_bank scan-flush-cck_ingress scan-flush-cck_top scan-flush-assembled

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------
four-state:
	FOUR_STATE_DIR=$(CHECKS_DIR)/four_state scripts/four_state.sh

# A register file model that drops its writes must make the run fail on an
# unknown verdict, not on a build error
four-state-selftest:
	@log=$(CHECKS_DIR)/four_state_lost_write.log; \
	mkdir -p $(CHECKS_DIR); \
	if FOUR_STATE_DIR=$(CHECKS_DIR)/four_state_lost_write \
	   FOUR_STATE_REGFILE=tests/cases/four_state_lost_write.v \
	   scripts/four_state.sh > $$log 2>&1; then \
	    echo "four-state-selftest: FAIL: the lost-write model passed ($$log)"; exit 1; \
	fi; \
	if grep -q 'FOUR-STATE FAIL' $$log && grep -q 'out_verdict unknown' $$log; then \
	    echo "four-state-selftest: pass (lost writes seen as unknown verdicts)"; \
	else \
	    tail -n 5 $$log; \
	    echo "four-state-selftest: FAIL: the run failed for another reason ($$log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan chain flush on the placed databases
# ----------------------------------------------------------------------------
# The databases are read as they stand and never rebuilt from here. The top's
# chains run through its partitions, which are flushed first.
scan-flush: scan-flush-cck_top

scan-flush-cck_bank scan-flush-cck_ingress:
	SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush scripts/scan_flush.sh $(@:scan-flush-%=%)

scan-flush-cck_top: scan-flush-cck_bank scan-flush-cck_ingress
	SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush scripts/scan_flush.sh cck_top

# The top with its partitions' placed netlists in place of their stand-ins
scan-flush-assembled: scan-flush-cck_bank scan-flush-cck_ingress
	SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush SCAN_FLUSH_PARTITIONS=netlist \
	    scripts/scan_flush.sh cck_top

# ----------------------------------------------------------------------------
# Testbench on the routed netlists of the assembled top
# ----------------------------------------------------------------------------
.PHONY: gate-bench gate-bench-selftest

GATE_BENCH_NETLISTS ?= $(FLOW_BUILD)
GATE_BENCH_CASE     := tests/cases/gate_bench_late_verdict.v

gate-bench:
	GATE_BENCH_DIR=$(CHECKS_DIR)/gate_bench GATE_BENCH_NETLISTS=$(GATE_BENCH_NETLISTS) \
	    scripts/gate_bench.sh

# Verdict bit 0 held back one cycle must fail the workload on its latency
# line, at 14 cycles, and not on a build error
gate-bench-selftest:
	@log=$(CHECKS_DIR)/gate_bench_late_verdict.log; \
	mkdir -p $(CHECKS_DIR); \
	if GATE_BENCH_DIR=$(CHECKS_DIR)/gate_bench_late_verdict GATE_BENCH_NETLISTS=$(GATE_BENCH_NETLISTS) \
	   GATE_BENCH_SHELL=$(GATE_BENCH_CASE) GATE_BENCH_RUNS=workload \
	   scripts/gate_bench.sh > $$log 2>&1; then \
	    echo "gate-bench-selftest: FAIL: the late verdict bit passed ($$log)"; exit 1; \
	fi; \
	if grep -q '^gate-bench: workload: latency 14 cycles, specified 13 ' $$log && \
	   grep -q '^gate-bench: FAIL: runs failed' $$log; then \
	    echo "gate-bench-selftest: pass (the late verdict bit is seen at 14 cycles)"; \
	else \
	    tail -n 5 $$log; \
	    echo "gate-bench-selftest: FAIL: the run failed for another reason ($$log)"; exit 1; \
	fi

# The floorplan check against a bad setting: an SLVT limit below zero must
# fail its slvt_share line, and nothing else
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(FLOW_BUILD)/cck_bank/place.odb
	@log=$(CHECKS_DIR)/check_floorplan_selftest.log; mkdir -p $(CHECKS_DIR); \
	if CHECK_SETTINGS="slvt_limit -1" $(MAKE) --no-print-directory check-floorplan-cck_bank > $$log 2>&1; then \
	    echo "check-floorplan-selftest: FAIL: an SLVT limit of -1% passed ($$log)"; exit 1; \
	elif grep -q '^FAIL  slvt_share' $$log && grep -q ' 1 failed$$' $$log; then \
	    echo "check-floorplan-selftest: pass (the SLVT share fails a limit of -1%)"; \
	else echo "check-floorplan-selftest: FAIL: failed for another reason ($$log)"; exit 1; fi
