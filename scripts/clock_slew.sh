#!/bin/bash
set -uo pipefail

odb=build/flow/final/tjb.odb
out=build/checks/clock
sdc_dir=""
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --sdc-dir) sdc_dir=$2; shift 2 ;;
        *) echo "clock_slew: unknown argument $1" >&2; exit 2 ;;
    esac
done
mkdir -p "$out"
if [ -n "$sdc_dir" ]; then
    export TJB_SDC_DIR=$sdc_dir
fi

failed=""
limited=0
for mode in func shift; do
    log=$out/slew_$mode.log
    TJB_CHECK_ODB=$odb TJB_MODE=$mode openroad -no_init -threads 3 -exit scripts/clock_slew.tcl >"$log" 2>&1
    status=$?
    grep -E "^clock_slew:" "$log"
    if [ $status -ne 0 ] || ! grep -q "^clock_slew: $mode " "$log"; then
        failed="$failed $mode"
        continue
    fi
    if grep -q "^clock_slew: $mode sets no clock path limit" "$log"; then
        continue
    fi
    limited=1
    expected=$(( 2 * $(grep -c "^clock_slew: $mode limit " "$log") ))
    rows=$(grep -c "^clock_slew: row $mode " "$log")
    if [ "$rows" -ne "$expected" ]; then
        echo "clock_slew: $mode gave $rows of $expected rows"
        failed="$failed $mode"
    fi
    if grep "^clock_slew: row $mode " "$log" | awk '{if ($15 != 0) bad = 1} END {exit !bad}'; then
        failed="$failed $mode"
    fi
done

if [ -n "$failed" ]; then
    worst=$(cat "$out"/slew_*.log | awk '/^clock_slew: row / {if ($9 + 0 >= worst) {worst = $9 + 0; row = $3 " " $4 " " $5 " " $9 " ps against " $12 " ps, " $15 " pins over"}} END {print row}')
    echo "CHECK clock_slew: FAIL in$failed${worst:+, worst $worst}"
    exit 1
fi
if [ $limited -eq 0 ]; then
    echo "CHECK clock_slew: PASS no set_max_transition -clock_path in the func or shift SDC, so there is no clock slew limit to hold"
    exit 0
fi
worst=$(cat "$out"/slew_*.log | awk '/^clock_slew: row / {if ($9 + 0 >= worst) {worst = $9 + 0; row = $3 " " $4 " " $5 " " $9 " ps against " $12 " ps"}} END {print row}')
echo "CHECK clock_slew: PASS every clock tree pin within its limit, worst $worst"
