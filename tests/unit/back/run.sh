#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/back
out=$root/build/rtl_back/unit
mkdir -p "$out"
failures=0

# BENCH RUNNER
run() {
    local name=$1
    shift
    local log=$out/$name.log
    if ! vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1; then
        echo "FAIL $name $*: simulator error"
        failures=$((failures + 1))
        return
    fi
    local verdict
    verdict=$(grep -E "^UNIT (PASS|FAIL)" "$log" | tail -1)
    if [[ "$verdict" != UNIT\ PASS* ]]; then
        echo "FAIL $name $*: ${verdict:-no verdict}"
        grep -E "^(MISS|INFO)" "$log" | head -5
        failures=$((failures + 1))
    else
        echo "PASS $name $*"
        grep -E "^INFO" "$log" | head -3
    fi
}

build() {
    local name=$1
    shift
    if ! iverilog -g2012 -o "$out/$name.vvp" -I "$root/rtl" "$@" > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name: build error"
        cat "$out/$name.build.log"
        failures=$((failures + 1))
        return 1
    fi
}

# UNION-FIND, AT THE ENDS AND MIDDLE OF THE LANE RANGE
for lanes in 22 24 26 27 28; do
    build union_find_$lanes -P tb_union_find.MAC_LANES=$lanes "$here/tb_union_find.v" \
        "$root/rtl/tjb_union_find.v" "$root/rtl/tjb_clock_gate.v" "$here/ICGx1_ASAP7_75t_L.v" \
        && for seed in 1 2; do run union_find_$lanes +seed=$seed; done
done

# JET BUILD AND SORT
build jets "$here/tb_jets.v" "$root/rtl/tjb_jet_build.v" "$root/rtl/tjb_jet_sort.v" \
    "$root/rtl/tjb_clock_gate.v" "$here/ICGx1_ASAP7_75t_L.v" \
    && for seed in 1 2 3; do run jets +seed=$seed; done

# RING, CONFIGURATION AND WEIGHT RAM ON TWO CLOCKS
build settings "$here/tb_settings.v" "$root/rtl/tjb_config.v" "$root/rtl/tjb_ring.v" \
    "$root/rtl/tjb_wt_ram.v" "$root/rtl/tjb_sync.v" "$root/models/fakeregfile_128x64.v" \
    && for seed in 1 2 3; do run settings +seed=$seed; done

if [ $failures -ne 0 ]; then
    echo "UNIT TESTS: $failures failed"
    exit 1
fi
echo "UNIT TESTS: all passed"
