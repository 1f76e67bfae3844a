# ============================================================================
# bench.mk : build and run the top-level testbench
# ============================================================================

BENCH_DIR     ?= build/tb
BENCH_JOBS    ?= 4
BENCH_PERIOD  ?= 1
BENCH_RUNS    ?= workload review reset config trace storm wrap window seen lines epochs
BENCH_RANDOM  ?= reset workload
BENCH_SEED    ?= 7
BENCH_FLAGS   ?=
BENCH_ICG     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL     := rtl/cck_pkg.sv $(filter-out rtl/cck_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) $(sort $(wildcard sim/*.v)) model/cck_model_pkg.sv \
                 tb/cck_tb_pkg.sv tb/cck_tb.sv

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/cck_tb

# The ICG cell model is read from the platform at build time, never copied.
# The random-start runs rely on --x-initial unique, Verilator's default, which
# is named here in case the default changes.
$(BENCH_DIR)/obj/cck_tb: $(BENCH_SOURCES) tb/bench.mk
	@test -f "$(BENCH_ICG)" || { echo "bench: missing $(BENCH_ICG)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module cck_tb --x-initial unique $(BENCH_FLAGS) \
	  -Mdir $(BENCH_DIR)/obj -o cck_tb $(BENCH_SOURCES) $(BENCH_ICG) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it exits cleanly and its last line, Verilator's own
# closing report aside, is BENCH PASS. A run NAME:random starts from random
# flop and memory values, with a fixed seed.
bench: $(BENCH_DIR)/obj/cck_tb
	@failed=0; \
	for run in $(BENCH_RUNS) $(BENCH_RANDOM:%=%:random); do \
	  test=$${run%:random}; \
	  start_args=""; \
	  [ "$$test" = "$$run" ] || start_args="+verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)"; \
	  log=$(BENCH_DIR)/$${run/:/.}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/cck_tb +test=$$test $$start_args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-16s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-16s FAIL %6.2f s (%s)\n' $$run $$seconds $$log; \
	    grep -E 'MISMATCH|MODEL|BENCH|watchdog|%Error' $$log | head -n 8; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
