#!/bin/bash
set -u
build=${1:-build/rtl_mac}
here=tests/unit/mac
models="$here/clock_gate_model.v $here/fakeregfile_64x64.v"
array_rtl="rtl/tjb_mac_array.v rtl/tjb_mac_sequencer.v rtl/tjb_mac_loader.v rtl/tjb_mac_lane.v"
failures=0
mkdir -p "$build"

note() {
    echo "$1"
    [ "$2" = PASS ] || failures=$((failures + 1))
}

# LINT
for lanes in 22 24 28; do
    if verilator --lint-only -Wall -Irtl -GMAC_LANES=$lanes --top-module tjb_mac_array $here/lint.vlt $array_rtl \
        $here/clock_gate_model.v > "$build/lint_array_$lanes.log" 2>&1; then
        note "lint tjb_mac_array $lanes lanes: PASS" PASS
    else
        note "lint tjb_mac_array $lanes lanes: FAIL (see $build/lint_array_$lanes.log)" FAIL
    fi
    if verilator --lint-only -Wall -Irtl -GMAC_LANES=$lanes --top-module tjb_aggregate $here/lint.vlt \
        rtl/tjb_aggregate.v $here/clock_gate_model.v > "$build/lint_aggregate_$lanes.log" 2>&1; then
        note "lint tjb_aggregate $lanes lanes: PASS" PASS
    else
        note "lint tjb_aggregate $lanes lanes: FAIL (see $build/lint_aggregate_$lanes.log)" FAIL
    fi
done
if verilator --lint-only -Wall -Irtl --top-module tjb_emb_ram $here/lint.vlt rtl/tjb_emb_ram.v $models \
    > "$build/lint_emb_ram.log" 2>&1; then
    note "lint tjb_emb_ram: PASS" PASS
else
    note "lint tjb_emb_ram: FAIL (see $build/lint_emb_ram.log)" FAIL
fi

# CASES
rm -rf "$build/lane" "$build/aggregate" "$build/array"
python3 $here/reference.py lane --out "$build/lane" || note "lane case generation: FAIL" FAIL
python3 $here/reference.py aggregate --out "$build/aggregate" || note "neighbour sum case generation: FAIL" FAIL
python3 $here/reference.py array --out "$build/array" || note "array case generation: FAIL" FAIL

# verdict LOG WORD: the run passed only if its log holds the word's PASS line and no FAIL line
verdict() {
    if grep -q "^$2 PASS" "$1" && ! grep -q "FAIL" "$1"; then
        note "$3: PASS ($(grep -E '^(lane|lanes|emb ram) ' "$1" | tail -1))" PASS
    else
        note "$3: FAIL (see $1)" FAIL
    fi
}

# LANE TEST
# Every log is removed first and takes the build output too, so a failed build
# can never leave an older run's verdict behind.
log="$build/lane_icarus.log"
rm -f "$log" "$build/lane_tb.vvp"
{ iverilog -g2012 -Irtl -o "$build/lane_tb.vvp" $here/lane_tb.v rtl/tjb_mac_lane.v $here/clock_gate_model.v \
    && timeout 300 vvp -n "$build/lane_tb.vvp" +case="$build/lane"; } > "$log" 2>&1
verdict "$log" LANE "lane test, Icarus"
log="$build/lane_verilator.log"
rm -rf "$log" "$build/obj_lane"
{ verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module lane_tb -Mdir "$build/obj_lane" \
    $here/lane_tb.v rtl/tjb_mac_lane.v $here/clock_gate_model.v > "$build/lane_verilator_build.log" 2>&1 \
    && timeout 300 "$build/obj_lane/Vlane_tb" +case="$build/lane"; } > "$log" 2>&1
verdict "$log" LANE "lane test, Verilator"

# EMBEDDING RAM WRAPPER TEST
log="$build/emb_ram_icarus.log"
rm -f "$log" "$build/emb_ram_tb.vvp"
{ iverilog -g2012 -o "$build/emb_ram_tb.vvp" $here/emb_ram_tb.v rtl/tjb_emb_ram.v $models \
    && timeout 300 vvp -n "$build/emb_ram_tb.vvp"; } > "$log" 2>&1
verdict "$log" EMB "embedding RAM wrapper test, Icarus"
log="$build/emb_ram_verilator.log"
rm -rf "$log" "$build/obj_emb_ram"
{ verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module emb_ram_tb -Mdir "$build/obj_emb_ram" \
    $here/emb_ram_tb.v rtl/tjb_emb_ram.v $models > "$build/emb_ram_verilator_build.log" 2>&1 \
    && timeout 300 "$build/obj_emb_ram/Vemb_ram_tb"; } > "$log" 2>&1
verdict "$log" EMB "embedding RAM wrapper test, Verilator"

# NEIGHBOUR SUM TESTS
for lanes in 22 24 28; do
    log="$build/aggregate_icarus_$lanes.log"
    rm -f "$log" "$build/aggregate_tb_$lanes.vvp"
    { iverilog -g2012 -Irtl -P aggregate_tb.MAC_LANES=$lanes -o "$build/aggregate_tb_$lanes.vvp" $here/aggregate_tb.v \
        rtl/tjb_aggregate.v $here/clock_gate_model.v \
        && timeout 300 vvp -n "$build/aggregate_tb_$lanes.vvp" +case="$build/aggregate"; } > "$log" 2>&1
    verdict "$log" SUM "neighbour sum test $lanes lanes, Icarus"
    log="$build/aggregate_verilator_$lanes.log"
    rm -rf "$log" "$build/obj_aggregate_$lanes"
    { verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl -GMAC_LANES=$lanes \
        --top-module aggregate_tb -Mdir "$build/obj_aggregate_$lanes" $here/aggregate_tb.v rtl/tjb_aggregate.v \
        $here/clock_gate_model.v > "$build/aggregate_verilator_build_$lanes.log" 2>&1 \
        && timeout 300 "$build/obj_aggregate_$lanes/Vaggregate_tb" +case="$build/aggregate"; } > "$log" 2>&1
    verdict "$log" SUM "neighbour sum test $lanes lanes, Verilator"
done

# ARRAY TESTS
# Each build runs once without and four times with a reset pulse: in the node load
# of window 2, on a neighbour-sum write, in the 22-lane tail and in the edge output.
resets="none 1108 1300 1522 1700"
for lanes in 22 24 28; do
    rm -rf "$build/array_tb_$lanes.vvp" "$build/obj_array_$lanes"
    iverilog -g2012 -Irtl -P array_tb.MAC_LANES=$lanes -o "$build/array_tb_$lanes.vvp" $here/array_tb.v \
        $array_rtl rtl/tjb_aggregate.v rtl/tjb_emb_ram.v $models > "$build/array_icarus_build_$lanes.log" 2>&1
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Irtl -GMAC_LANES=$lanes --top-module array_tb \
        -Mdir "$build/obj_array_$lanes" $here/array_tb.v $array_rtl rtl/tjb_aggregate.v rtl/tjb_emb_ram.v $models \
        > "$build/array_verilator_build_$lanes.log" 2>&1
    for reset in $resets; do
        plus=""
        [ "$reset" = none ] || plus="+reset_at=$reset"
        log="$build/array_icarus_${lanes}_$reset.log"
        rm -f "$log"
        { [ -f "$build/array_tb_$lanes.vvp" ] \
            && timeout 600 vvp -n "$build/array_tb_$lanes.vvp" +case="$build/array" $plus; } > "$log" 2>&1
        verdict "$log" ARRAY "array test $lanes lanes, reset $reset, Icarus"
        log="$build/array_verilator_${lanes}_$reset.log"
        rm -f "$log"
        { [ -x "$build/obj_array_$lanes/Varray_tb" ] \
            && timeout 600 "$build/obj_array_$lanes/Varray_tb" +case="$build/array" $plus; } > "$log" 2>&1
        verdict "$log" ARRAY "array test $lanes lanes, reset $reset, Verilator"
    done
done

echo "failures: $failures"
[ $failures -eq 0 ]
