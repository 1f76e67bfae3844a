# ============================================================================
# Makefile : checker bench, models, flow, views and sign-off
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
export TMPDIR := /tmp

LEVELS := cck_bank cck_ingress cck_top

.PHONY: all ci deps lock function early
all: ci

include flow/flow.mk
include flow/route.mk
include tb/bench.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/signoff.mk

# ----------------------------------------------------------------------------
# Packages that the bench, the models and the pictures need
# ----------------------------------------------------------------------------
DEBIAN_PACKAGES := rumur tcl

deps:
	@missing=""; \
	for package in $(DEBIAN_PACKAGES); do \
	    dpkg -s $$package >/dev/null 2>&1 || missing="$$missing $$package"; \
	done; \
	if [ -n "$$missing" ]; then \
	    apt-get update -qq && apt-get install -y -qq $$missing; \
	fi
	@for tool in signoff yosys openroad verilator iverilog; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Sign-off groups run at every landing
# ----------------------------------------------------------------------------
SIGNOFF_OUT := build/signoff-ci

lock:
	signoff lock

function: $(foreach level,$(LEVELS),function-$(level))

function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/$*.function

mutants-%:
	signoff run signoff/$*.toml -j $(THREADS) --only mutants \
	    --out $(SIGNOFF_OUT)/$*.mutants

coverage-%:
	signoff run signoff/$*.toml -j $(THREADS) --only coverage \
	    --out $(SIGNOFF_OUT)/$*.coverage

# Constraints and taps before routing: the bank on its placed database, the
# other levels on their synthesized netlists
early: early-cck_bank early-cck_ingress early-cck_top

early-cck_bank: build/flow/cck_bank/place.odb
	signoff run signoff/cck_bank.toml -j $(THREADS) --early $< \
	    --out $(SIGNOFF_OUT)/cck_bank.early

early-cck_ingress: build/flow/cck_ingress/synth.v
	signoff run signoff/cck_ingress.toml -j $(THREADS) --early $< \
	    --out $(SIGNOFF_OUT)/cck_ingress.early

# The top needs its partitions' hand-off abstracts and timing views at every
# corner, which exist only once both partitions are routed; CI therefore
# leaves this step out, and the full sign-off run covers the top
early-cck_top: build/flow/cck_top/synth.v cck_bank-handoff-views cck_ingress-handoff-views
	signoff run signoff/cck_top.toml -j $(THREADS) --early $< \
	    --out $(SIGNOFF_OUT)/cck_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step runs even when an earlier one failed, and the last line counts
# them for the CI runner.
CI_STEPS := function-cck_bank function-cck_ingress function-cck_top \
            mutants-cck_top coverage-cck_top four-state four-state-selftest \
            cck_bank-place check-floorplan-cck_bank check-floorplan-selftest scan-flush-cck_bank \
            early-cck_bank early-cck_ingress power-sources power-sources-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: step $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Bench at the smallest accepted size
# ----------------------------------------------------------------------------
.PHONY: bench-64
bench-64:
	$(MAKE) bench BENCH_DIR=build/tb64 BENCH_FLAGS=+define+CCK_BANK_LINES=64

# ----------------------------------------------------------------------------
# Layout pictures for the run records (committed, made by flow/lib/picture.py)
# ----------------------------------------------------------------------------
PICTURE_SIZE := 900

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/pictures/$(level).place.png)

runs/pictures/%.place.png: build/flow/%/place.odb flow/lib/picture.py
	@mkdir -p $(@D)
	openroad -python -exit -no_init flow/lib/picture.py $< $@ $(PICTURE_SIZE)

# Static IR drop map of the top from its sign-off run (scripts/ir_map.py):
# VDD and VSS side by side, 1 um a pixel, at 0.7 V against 2.25%
.PHONY: ir-map
ir-map: build/signoff/cck_top/ir/VDD.voltage.csv build/signoff/cck_top/ir/VSS.voltage.csv scripts/ir_map.py
	@mkdir -p runs/pictures
	$(PYTHON) scripts/ir_map.py build/signoff/cck_top/ir 0.7 2.25 runs/pictures/cck_top.ir.png 1
