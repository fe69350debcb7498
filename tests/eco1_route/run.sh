#!/bin/bash
# Test bench of the ECO 1 route stage (flow/eco1.tcl, ROUTE PROCESS) on a small routed
# design: for each seed, buffers go onto some nets of the routed test design, the route
# stage routes the changed nets, and the router's checker then reads the whole design.
# A seed passes when the stage finishes, the checker reports no marker, and the nets
# routed again are at most twice the changed nets: the route may add only the nets
# that markers name, and this bound on them is the test bench's own choice.
# Usage: run.sh BUILD_FOLDER SEED...
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
threads=2
flow="make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$here/config.mk WORK_HOME=$out/flow NUM_CORES=$threads"
results=$out/flow/results/asap7/gcd/base
if [ ! -e "$results/5_route.odb" ]; then
    $flow route > "$out/flow.log" 2>&1 || { echo "ECO1 ROUTE TEST FAIL: the test design's flow failed (see $out/flow.log)"; exit 1; }
fi
$flow vars > "$out/vars.log" 2>&1 || { echo "ECO1 ROUTE TEST FAIL: the flow's variables (see $out/vars.log)"; exit 1; }
run_seed() {
    local seed=$1 dir=$out/seed$1
    rm -rf "$dir"
    mkdir -p "$dir/logs" "$dir/reports"
    TJB_TEST_IN=$results/5_route.odb TJB_TEST_OUT=$dir/edit.odb TJB_TEST_SEED=$seed TJB_TEST_COUNT=${TJB_TEST_COUNT:-12} \
        openroad -no_init -threads $threads -exit "$here/edit.tcl" > "$dir/edit.log" 2>&1 \
        || { echo "seed $seed: FAIL, the edit failed (see $dir/edit.log)"; return; }
    (cd "$root" && TJB_VARS=$here/vars.tcl TJB_TEST_FLOW_VARS=$out/flow/objects/asap7/gcd/base/vars.tcl TJB_BUILD=$dir TJB_ECO_BUILD=$dir \
        NUM_CORES=$threads TJB_ECO1_ROUTE_ODB=$dir/edit.odb TJB_ECO1_ROUTED_ODB=$dir/routed.odb \
        openroad -no_init -threads $threads -exit flow/eco1.tcl > "$dir/route.log" 2>&1) \
        || { echo "seed $seed: FAIL, the route stage failed: $(grep -h '^Error' "$dir/route.log" | head -1)"; return; }
    TJB_TEST_IN=$dir/routed.odb TJB_TEST_REPORT=$dir/reports/check.rpt \
        openroad -no_init -threads $threads -exit "$here/check.tcl" > "$dir/check.log" 2>&1
    if [ ! -e "$dir/reports/check.rpt" ]; then
        echo "seed $seed: FAIL, the checker wrote no report (see $dir/check.log)"
        return
    fi
    local markers
    markers=$(grep -c "violation type" "$dir/reports/check.rpt")
    local summary
    summary=$(grep -h "^ECO1 route:" "$dir/route.log")
    local rounds
    rounds=$(grep -c "^ECO1 round [0-9]*:" "$dir/route.log")
    local routed changed
    routed=$(echo "$summary" | sed -n 's/^ECO1 route: \([0-9]*\) nets routed again, \([0-9]*\) .*/\1/p')
    changed=$(echo "$summary" | sed -n 's/^ECO1 route: \([0-9]*\) nets routed again, \([0-9]*\) .*/\2/p')
    if [ -z "$routed" ] || [ -z "$changed" ]; then
        echo "seed $seed: FAIL, the route stage gave no count of the nets routed (see $dir/route.log)"
    elif [ "$markers" -ne 0 ]; then
        echo "seed $seed: FAIL, $markers markers of the checker after the route (see $dir/reports/check.rpt)"
    elif [ "$routed" -gt $((2 * changed)) ]; then
        echo "seed $seed: FAIL, $routed nets routed again, more than twice the $changed changed nets"
    else
        echo "seed $seed: pass, $rounds rounds, ${summary#ECO1 route: }"
    fi
}
rm -f "$out"/seed*.result
for seed in "$@"; do
    run_seed "$seed" > "$out/seed$seed.result" &
done
wait
cat "$out"/seed*.result
if grep -q FAIL "$out"/seed*.result; then
    echo "ECO1 ROUTE TEST FAIL"
    exit 1
fi
echo "ECO1 ROUTE TEST PASS"
