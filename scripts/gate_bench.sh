#!/usr/bin/env bash
# ============================================================================
# gate_bench.sh : testbench runs on the routed assembled top
# ============================================================================

set -u -o pipefail

fail() {
    echo "gate-bench: FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
OUT_DIR=${GATE_BENCH_DIR:-build/checks/gate_bench}
NETLIST_DIR=${GATE_BENCH_NETLISTS:-build/flow}
TOP_NETLIST=${GATE_BENCH_TOP:-$NETLIST_DIR/cck_top/final.v}
BANK_NETLIST=${GATE_BENCH_BANK:-$NETLIST_DIR/cck_bank/final.v}
INGRESS_NETLIST=${GATE_BENCH_INGRESS:-$NETLIST_DIR/cck_ingress/final.v}
RUNS=${GATE_BENCH_RUNS:-workload reset}
SEED=${GATE_BENCH_SEED:-1}
JOBS=${GATE_BENCH_JOBS:-2}
BUILD_LIMIT=${GATE_BENCH_BUILD_TIMEOUT:-3600}
RUN_LIMIT=${GATE_BENCH_TIMEOUT:-900}

# GATE_BENCH_SHELL names a module cck_top that wraps the routed top, which is
# then renamed cck_top_routed (the self-test's late verdict bit)
SHELL_MODULE=${GATE_BENCH_SHELL:-}

# Design specification, section 13: the verdict of an event sampled at edge n
# is sampled by the receiver at edge n + 13
SPEC_LATENCY=13

for tool in verilator python3 tclsh timeout md5sum bc; do
    command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
LIBERTY=$(echo 'source flow/lib/kit.tcl; puts [join [kit_liberty TT] \n]' | tclsh) \
    || fail "no Liberty list from flow/lib/kit.tcl"
MACRO_MODELS="sim/fakeram_256x64.v sim/fakeregfile_128x64.v"
BENCH_SOURCES="rtl/cck_pkg.sv model/cck_model_pkg.sv tb/cck_tb_pkg.sv tb/cck_tb.sv"
for file in $TOP_NETLIST $BANK_NETLIST $INGRESS_NETLIST $MACRO_MODELS $BENCH_SOURCES $SHELL_MODULE \
            $LIBERTY scripts/liberty_cells.py; do
    [ -f $file ] || fail "missing $file"
done
for pair in cck_top:$TOP_NETLIST cck_bank:$BANK_NETLIST cck_ingress:$INGRESS_NETLIST; do
    grep -q "^module ${pair%%:*} " ${pair#*:} || fail "no module ${pair%%:*} in ${pair#*:}"
done

mkdir -p $OUT_DIR
rm -f $OUT_DIR/passed

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
# Fillers and tap cells have no pins and are dropped
rename_top=""
[ -n "$SHELL_MODULE" ] && rename_top='s/^module cck_top /module cck_top_routed /'
cat $TOP_NETLIST $BANK_NETLIST $INGRESS_NETLIST \
    | sed -E -e '/^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL) \S+ \(\);$/d' \
             -e "$rename_top" \
    > $OUT_DIR/netlist.v.new || fail "cannot rewrite the netlists"
[ -s $OUT_DIR/netlist.v.new ] || fail "empty netlist"
echo "gate-bench: $(grep -c '^module ' $OUT_DIR/netlist.v.new) modules from $TOP_NETLIST, $BANK_NETLIST, $INGRESS_NETLIST"

# The kit's Verilog models build flops from UDP tables, which Verilator
# evaluates with the clock tree's logic, so a flop deep in the tree samples
# what a shallower one launched on the same edge. The models are therefore
# written from the typical Liberty of every flavour, without delays.
python3 scripts/liberty_cells.py $OUT_DIR/cells.v --netlist $OUT_DIR/netlist.v.new \
    $(printf -- '--liberty %s ' $LIBERTY) || fail "cell models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The build takes many minutes, so it is skipped when the netlist and
# every source are unchanged since the last good one
BUILD_FLAGS="--binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique"
SOURCES="$BENCH_SOURCES $MACRO_MODELS $SHELL_MODULE $OUT_DIR/cells.v"
digest=$( (md5sum $OUT_DIR/netlist.v.new $SOURCES | awk '{print $1}'; \
           echo $BUILD_FLAGS; verilator --version) | md5sum | cut -c1-32)
if [ -x $OUT_DIR/obj/cck_tb ] && [ "$(cat $OUT_DIR/build.digest 2>/dev/null)" = "$digest" ]; then
    rm -f $OUT_DIR/netlist.v.new
    echo "gate-bench: build up to date ($OUT_DIR/obj/cck_tb)"
else
    mv $OUT_DIR/netlist.v.new $OUT_DIR/netlist.v
    rm -rf $OUT_DIR/obj $OUT_DIR/build.digest
    start=$(date +%s)
    timeout $BUILD_LIMIT verilator $BUILD_FLAGS -j $JOBS --top-module cck_tb -Mdir $OUT_DIR/obj -o cck_tb \
        rtl/cck_pkg.sv $MACRO_MODELS model/cck_model_pkg.sv tb/cck_tb_pkg.sv tb/cck_tb.sv \
        $OUT_DIR/netlist.v $SHELL_MODULE $OUT_DIR/cells.v > $OUT_DIR/build.log 2>&1
    status=$?
    [ $status -eq 124 ] && fail "build timed out after $BUILD_LIMIT s ($OUT_DIR/build.log)"
    [ $status -eq 0 ] && [ -x $OUT_DIR/obj/cck_tb ] \
        || { grep '%Error' $OUT_DIR/build.log | head -n 10; fail "build ($OUT_DIR/build.log)"; }
    echo $digest > $OUT_DIR/build.digest
    echo "gate-bench: built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Flops and macro contents power up random. Every run must end in BENCH PASS
# and print its latency line with the specified figure.
failed=0
for run in $RUNS; do
    log=$OUT_DIR/$run.log
    start=$(date +%s.%N)
    timeout $RUN_LIMIT $OUT_DIR/obj/cck_tb +test=$run +period_ns=1 \
        +verilator+rand+reset+2 +verilator+seed+$SEED > $log 2>&1
    status=$?
    seconds=$(printf '%.1f' $(echo "$(date +%s.%N) - $start" | bc))
    last=$(grep -v '^- ' $log | tail -n 1)
    latency=$(grep '^BENCH LATENCY west-to-east ' $log)
    figure=$(echo "$latency" | awk 'NR == 1 && $5 == "cycles" {print $4}')

    problems=()
    [ $status -eq 124 ] && problems+=("timed out after $RUN_LIMIT s")
    [ $status -ne 0 ] && [ $status -ne 124 ] && problems+=("exited with $status")
    [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log || problems+=("no BENCH PASS")
    if [ -z "$latency" ]; then
        problems+=("no latency line")
    elif [ "$(echo "$latency" | wc -l)" -ne 1 ] || [ -z "$figure" ]; then
        problems+=("unparsed latency line: $(echo "$latency" | head -n 1)")
    elif [ "$figure" != "$SPEC_LATENCY" ]; then
        problems+=("latency $figure cycles, specified $SPEC_LATENCY")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        printf 'gate-bench: %-10s pass %7s s, latency %s cycles\n' $run $seconds $figure
    else
        failed=1
        grep -E '^MISMATCH|^MODEL|^watchdog' $log | head -n 5
        for problem in "${problems[@]}"; do
            echo "gate-bench: $run: $problem ($log)"
        done
    fi
done

[ $failed -eq 0 ] || fail "runs failed: see above"
touch $OUT_DIR/passed
echo "gate-bench: pass ($RUNS)"
