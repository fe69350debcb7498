#!/bin/bash
set -uo pipefail

odb=build/flow/final/tjb.odb
out=build/checks/clock
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "clock_report: unknown argument $1" >&2; exit 2 ;;
    esac
done
mkdir -p "$out"

failed=""
for mode in func shift; do
    log=$out/report_$mode.log
    TJB_CHECK_ODB=$odb TJB_MODE=$mode openroad -no_init -threads 3 -exit scripts/clock_report.tcl >"$log" 2>&1
    status=$?
    grep -E "^clock_report:" "$log" | grep -v " row "
    if [ $status -ne 0 ]; then
        failed="$failed $mode"
        continue
    fi
    rows=$(grep -c "^clock_report: row " "$log")
    if [ "$rows" -ne 4 ]; then
        echo "clock_report: $mode gave $rows of 4 rows"
        failed="$failed $mode"
    fi
done

# TABLE
printf "%-6s %-5s %-9s %10s %10s %9s\n" mode corner clock early_ps late_ps skew_ps
cat "$out"/report_*.log | awk '/^clock_report: row / {printf "%-6s %-5s %-9s %10s %10s %9s\n", $3, $4, $5, $7, $9, $12}'

if [ -n "$failed" ]; then
    reason=$(grep -h -m 1 -E "^clock_report: no clock tree" "$out"/report_*.log | head -1 | sed 's/^clock_report: //')
    echo "CHECK clock_report: FAIL${reason:+ $reason,} modes:$failed"
    exit 1
fi
worst=$(cat "$out"/report_*.log | awk '/^clock_report: row / {if ($12 + 0 >= worst) {worst = $12 + 0; where = $5 " " $3 " " $4}} END {printf "%.1f ps (%s)", worst, where}')
late=$(cat "$out"/report_*.log | awk '/^clock_report: row / {if ($9 + 0 >= late) {late = $9 + 0; where = $5 " " $3 " " $4}} END {printf "%.1f ps (%s)", late, where}')
echo "CHECK clock_report: PASS 8 rows (2 clocks, 2 modes, 2 corners), worst skew $worst, largest insertion $late"
