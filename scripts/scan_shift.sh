#!/bin/bash
set -uo pipefail

odb=build/flow/7_scan_stitch.odb
out=build/checks/scan
threads=3
seed=1
extra=""
while [ $# -gt 0 ]; do
    case "$1" in
        --odb) odb=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --plusargs) extra=$2; shift 2 ;;
        *) echo "scan_shift: unknown argument $1" >&2; exit 2 ;;
    esac
done
mkdir -p "$out"
fail() {
    echo "CHECK scan_shift: FAIL $*"
    exit 1
}

# CHAINS AND NETLIST
rm -f "$out/chains.txt" "$out/tjb_scan.v"
TJB_SCAN_ODB=$odb TJB_SCAN_OUT=$out openroad -no_init -threads "$threads" -exit scripts/scan_chains.tcl >"$out/chains.log" 2>&1
status=$?
grep -E "^(chain|not on|scan_chains|[0-9]+ scan flops)" "$out/chains.log"
if [ $status -ne 0 ] || [ ! -s "$out/tjb_scan.v" ] || [ "$(wc -l <"$out/chains.txt")" -ne 8 ]; then
    fail "chain trace of $odb (exit $status), see $out/chains.log"
fi

# CELL MODELS FROM LIBERTY
# The clock gate has no function in Liberty, so the behavioural model stands in for it
libs=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
reads=""
for lib in $libs; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
done
if ! yosys -q -p "$reads write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1; then
    fail "Liberty models, see $out/cells.log"
fi

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
        -j "$threads" --build-jobs "$threads" --Mdir "$out/obj" --top-module tjb_scan_tb -o scan_bench \
        tests/scan/tjb_scan_tb.sv tests/xprop/ICGx1_ASAP7_75t_L.v models/*.v "$out/cells.v" "$out/tjb_scan.v" \
        >"$out/build.log" 2>&1; then
    grep -m 5 "%Error" "$out/build.log"
    fail "Verilator build, see $out/build.log"
fi

# SHIFT AND EXIT
plusargs=""
while read -r chain length invert first last; do
    plusargs="$plusargs +length$chain=$length +invert$chain=$invert"
done <"$out/chains.txt"
timeout 1800 "$out/obj/scan_bench" +verilator+rand+reset+2 +verilator+seed+"$seed" $plusargs $extra >"$out/shift.log" 2>&1
status=$?
grep -E "^scan:" "$out/shift.log"
lengths=$(awk '{printf "%s%d", (NR > 1 ? "," : ""), $2}' "$out/chains.txt")
memory=$(grep -E "^scan: [0-9]+ shift cycles" "$out/shift.log" | sed 's/^scan: //')
exit_result=$(grep -E "^scan: exit " "$out/shift.log" | sed 's/^scan: //')
if [ $status -ne 0 ] || [ -z "$memory" ] || [ -z "$exit_result" ] || ! grep -q "^SCAN PASS" "$out/shift.log"; then
    fail "chains $lengths, ${memory:-no shift verdict (exit $status)}; ${exit_result:-no exit verdict}"
fi
echo "CHECK scan_shift: PASS 8 chains of $lengths flops, $memory; $exit_result"
