#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : flush every scan chain of a placed level
# ============================================================================

set -u -o pipefail

LEVEL=${1:-}

fail() {
    echo "scan-flush $LEVEL: FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
case $LEVEL in
    cck_bank|cck_ingress|cck_top) ;;
    *) fail "usage: scan_flush.sh cck_bank|cck_ingress|cck_top" ;;
esac

# The top's chains run through the partitions, which are flushed first. By
# default each partition is simulated as shift registers of its traced
# chains, which keeps the run to seconds. SCAN_FLUSH_PARTITIONS=netlist
# simulates their placed netlists instead, in about five minutes.
PARTITIONS=${SCAN_FLUSH_PARTITIONS:-stub}
case $PARTITIONS in
    stub|netlist) ;;
    *) fail "SCAN_FLUSH_PARTITIONS must be stub or netlist" ;;
esac

ROOT_DIR=${SCAN_FLUSH_DIR:-build/checks/scan_flush}
OUT_DIR=$ROOT_DIR/$LEVEL
if [ $LEVEL = cck_top ] && [ $PARTITIONS = netlist ]; then
    OUT_DIR=$ROOT_DIR/cck_top_assembled
fi
DATABASE=${SCAN_FLUSH_DATABASE:-build/flow/$LEVEL/place.odb}
LIMIT=${SCAN_FLUSH_TIMEOUT:-600}

for tool in openroad iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
CELL_MODELS=$(ls $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
[ -n "$CELL_MODELS" ] || fail "no cell models in the platform"
MACRO_MODELS="sim/fakeram_256x64.v sim/fakeregfile_128x64.v"
for file in $MACRO_MODELS scripts/scan_netlist.tcl scripts/scan_chains.py scripts/scan_flush_bench.sv; do
    [ -f $file ] || fail "missing $file"
done

mkdir -p $OUT_DIR
rm -f $OUT_DIR/netlist.v $OUT_DIR/chains.vh $OUT_DIR/chains.json $OUT_DIR/bench.vvp \
      $OUT_DIR/run.log $OUT_DIR/passed

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# SCAN_FLUSH_NETLIST runs an edited netlist instead of the placed database
if [ -n "${SCAN_FLUSH_NETLIST:-}" ]; then
    [ -f "$SCAN_FLUSH_NETLIST" ] || fail "missing $SCAN_FLUSH_NETLIST"
    source_netlist=$SCAN_FLUSH_NETLIST
else
    [ -f $DATABASE ] || fail "missing $DATABASE (run the flow's place stage)"
    DATABASE=$DATABASE NETLIST=$OUT_DIR/placed.v \
        timeout $LIMIT openroad -exit -no_init -threads 4 -log $OUT_DIR/netlist.log \
        scripts/scan_netlist.tcl > /dev/null 2>&1
    status=$?
    [ $status -eq 124 ] && fail "netlist export timed out after $LIMIT s"
    [ $status -eq 0 ] && [ -s $OUT_DIR/placed.v ] || fail "netlist export ($OUT_DIR/netlist.log)"
    source_netlist=$OUT_DIR/placed.v
fi

# The kit has Verilog models for RVT only, and the three flavours of a cell
# share its function, so LVT and SLVT cells are simulated as RVT
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $source_netlist > $OUT_DIR/netlist.v \
    || fail "cannot rewrite $source_netlist"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Partitions of the top, from their own flush
blocks=()
partition_netlists=()
if [ $LEVEL = cck_top ]; then
    for partition in cck_bank cck_ingress; do
        summary=$ROOT_DIR/$partition/chains.json
        [ -f $ROOT_DIR/$partition/passed ] && [ -f $summary ] \
            || fail "no passing flush of $partition in $ROOT_DIR"
        blocks+=(--block $partition=$summary)
        case $PARTITIONS in
            netlist)
                partition_netlists+=($ROOT_DIR/$partition/netlist.v) ;;
            stub)
                python3 scripts/scan_stub.py $ROOT_DIR/$partition/netlist.v $summary \
                    $OUT_DIR/${partition}_stub.v || fail "stub of $partition"
                partition_netlists+=($OUT_DIR/${partition}_stub.v) ;;
        esac
    done
fi

python3 scripts/scan_chains.py $OUT_DIR/netlist.v $OUT_DIR/chains.vh $OUT_DIR/chains.json \
    "${blocks[@]}" | tee $OUT_DIR/chains.log
[ ${PIPESTATUS[0]} -eq 0 ] || fail "chain trace"

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------
timeout $LIMIT iverilog -g2012 -DDESIGN=$LEVEL -I $OUT_DIR -o $OUT_DIR/bench.vvp \
    -s scan_flush_bench scripts/scan_flush_bench.sv $OUT_DIR/netlist.v \
    "${partition_netlists[@]}" $MACRO_MODELS $CELL_MODELS > $OUT_DIR/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after $LIMIT s"
[ $status -eq 0 ] || { grep -v 'sorry: ifnone' $OUT_DIR/compile.log | tail -n 20; fail "compile ($OUT_DIR/compile.log)"; }

timeout $LIMIT vvp -n $OUT_DIR/bench.vvp > $OUT_DIR/run.log 2>&1
status=$?
grep -E '^chain|^scan-flush|^SCAN-FLUSH' $OUT_DIR/run.log
[ $status -eq 124 ] && fail "simulation timed out after $LIMIT s"
[ $status -eq 0 ] || fail "simulation exited with $status ($OUT_DIR/run.log)"
grep -q '^SCAN-FLUSH PASS$' $OUT_DIR/run.log || fail "no pass line in $OUT_DIR/run.log"
touch $OUT_DIR/passed
if [ $LEVEL = cck_top ]; then
    echo "scan-flush $LEVEL: pass (partitions as $PARTITIONS)"
else
    echo "scan-flush $LEVEL: pass"
fi
