#!/usr/bin/env bash
# ============================================================================
# four_state.sh : Icarus X run of the flat elaborated cck_top
# ============================================================================
# Icarus cannot compile the seen table's RTL, so Yosys elaborates the whole
# RTL into one flat netlist of its word-level cells without optimising it.
# Flops and macro contents start unknown, and the clock gates use the kit's
# own ICG model.

set -u -o pipefail

fail() {
    echo "four-state: FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
OUT_DIR=${FOUR_STATE_DIR:-build/checks/four_state}
RAM_MODEL=${FOUR_STATE_RAM:-sim/fakeram_256x64.v}
REGFILE_MODEL=${FOUR_STATE_REGFILE:-sim/fakeregfile_128x64.v}
# The gates netlist takes about eight minutes, so it needs a longer limit
NETLIST_KIND=${FOUR_STATE_NETLIST:-words}
LIMIT=${FOUR_STATE_TIMEOUT:-300}
FILE_LIST=flow/rtl.f

for tool in yosys iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
ICG_MODEL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in $ICG_MODEL $FILE_LIST $RAM_MODEL $REGFILE_MODEL \
            scripts/four_state.tcl scripts/four_state_bench.sv; do
    [ -f "$file" ] || fail "missing $file"
done
case $NETLIST_KIND in
    words|gates) ;;
    *) fail "FOUR_STATE_NETLIST must be words or gates" ;;
esac

mkdir -p $OUT_DIR
rm -f $OUT_DIR/cck_top_flat.v $OUT_DIR/bench.vvp $OUT_DIR/run.log

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
OUT_DIR=$OUT_DIR FILE_LIST=$FILE_LIST NETLIST_KIND=$NETLIST_KIND \
    timeout $LIMIT yosys -q -l $OUT_DIR/yosys.log -c scripts/four_state.tcl \
    > $OUT_DIR/yosys.out 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after $LIMIT s"
[ $status -eq 0 ] || { tail -n 20 $OUT_DIR/yosys.out; fail "yosys elaboration ($OUT_DIR/yosys.log)"; }
[ -s $OUT_DIR/cck_top_flat.v ] || fail "no netlist written"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# Icarus ignores the cells' specify blocks, which it reports once per path
timeout $LIMIT iverilog -g2012 -o $OUT_DIR/bench.vvp -s four_state_bench \
    scripts/four_state_bench.sv $OUT_DIR/cck_top_flat.v \
    $RAM_MODEL $REGFILE_MODEL $ICG_MODEL \
    > $OUT_DIR/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after $LIMIT s"
[ $status -eq 0 ] || { grep -v 'sorry: ifnone' $OUT_DIR/compile.log | tail -n 20; fail "compile ($OUT_DIR/compile.log)"; }

timeout $LIMIT vvp -n $OUT_DIR/bench.vvp > $OUT_DIR/run.log 2>&1
status=$?
grep -E '^four-state|^FOUR-STATE' $OUT_DIR/run.log
[ $status -eq 124 ] && fail "simulation timed out after $LIMIT s"
[ $status -eq 0 ] || fail "simulation exited with $status ($OUT_DIR/run.log)"
grep -q '^FOUR-STATE PASS$' $OUT_DIR/run.log || fail "no pass line in $OUT_DIR/run.log"
grep -q 'FOUR-STATE FAIL' $OUT_DIR/run.log && fail "failure reported in $OUT_DIR/run.log"
echo "four-state: pass ($NETLIST_KIND netlist, $RAM_MODEL, $REGFILE_MODEL)"
