#!/bin/bash
set -uo pipefail

design=design.json
netlist=build/flow/results/1_synth.v
cycles=4000
out=build/checks/xprop
while [ $# -gt 0 ]; do
    case "$1" in
        --design) design=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "xprop: unknown argument $1" >&2; exit 2 ;;
    esac
done
mkdir -p "$out"
python=${PYTHON:-python3}
bench="tests/xprop/tjb_xprop_tb.sv"
failed=0
summary=""

# Build, simulate and read the verdict
run() {
    local name=$1
    shift
    local log=$out/$name.log
    if ! iverilog -g2012 -o "$out/$name.vvp" -s tjb_xprop_tb "$@" >"$out/${name}_build.log" 2>&1; then
        echo "xprop: $name does not build, see $out/${name}_build.log"
        grep -m 5 -i "error" "$out/${name}_build.log"
        failed=1
        summary="$summary $name no build"
        return
    fi
    timeout 3600 vvp -n "$out/$name.vvp" +cycles="$cycles" >"$log" 2>&1
    local status=$?
    local figures
    figures=$(grep -E "^xprop: [0-9]+ edges checked" "$log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$figures" ] || ! grep -q "^XPROP PASS" "$log"; then
        failed=1
        grep -E "^xprop: unknown|XPROP FAIL" "$log" | head -5
    fi
    if [ -z "$figures" ]; then
        summary="$summary $name no verdict (exit $status)"
        return
    fi
    local edges unknown words
    edges=$(echo "$figures" | awk '{print $2}')
    unknown=$(echo "$figures" | awk '{print $5}')
    words=$(echo "$figures" | awk '{print $11}')
    grep -E "^xprop: (case|[0-9]+ edges)" "$log" | sed "s/^xprop: /xprop: $name: /"
    summary="$summary $name $unknown/$edges edges unknown ($words jet words)"
}

# RTL
if ! files=$($python flow/design_files.py "$design" files) || ! includes=$($python flow/design_files.py "$design" inc); then
    echo "CHECK xprop: FAIL cannot read $design"
    exit 1
fi
include_flags=""
for dir in $includes; do
    include_flags="$include_flags -I $dir"
done
run rtl $include_flags "$bench" tests/xprop/ICGx1_ASAP7_75t_L.v models/*.v $files

# SYNTHESIZED NETLIST
# The kit ships its cell models in RVT only. Run-time copies are renamed for LVT and
# SLVT, with the UDP guards renamed to match, and without the ifnone paths, which
# Icarus rejects.
if [ "$netlist" != none ]; then
    cells=$out/cells
    models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    mkdir -p "$cells"
    rm -f "$cells"/*.v
    for vt in R L SL; do
        for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "s/\baltos_/altos_${vt}_/g" \
                -e "s/_udp_def_altos_/_udp_def_altos_${vt}_/g" -e "/^\s*ifnone\b/d" \
                "$file" >"$cells/${vt}_$(basename "$file")"
        done
    done
    if [ ! -s "$netlist" ] || ! ls "$cells"/*.v >/dev/null 2>&1; then
        echo "xprop: netlist $netlist or the kit's cell models are missing"
        failed=1
        summary="$summary netlist missing"
    else
        run netlist "$bench" models/*.v "$netlist" "$cells"/*.v
    fi
fi

if [ $failed -eq 0 ]; then
    echo "CHECK xprop: PASS$summary"
else
    echo "CHECK xprop: FAIL$summary"
    exit 1
fi
