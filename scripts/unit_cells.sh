#!/usr/bin/env bash
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:-$project/build/units}")
lanes=${MAC_LANES:-22}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
: "${DONT_USE_CELLS:?set DONT_USE_CELLS to DONT_USE of the Makefile, as make unit-cells does}"
export TMPDIR=${TMPDIR:-/tmp}

# SYNTHESIS WITH THE UNITS KEPT
# The flow's own synthesis settings, with one hook that keeps the boundary of every
# module placed in the top level
orfs=(make --no-print-directory -f "$flow_home/Makefile"
    DESIGN_CONFIG="$project/flow/config.mk" DESIGN_JSON="$project/design.json"
    WORK_HOME="$out/orfs" RESULTS_DIR="$out/results" LOG_DIR="$out/logs"
    REPORTS_DIR="$out/reports" OBJECTS_DIR="$out/objects" NUM_CORES="${NUM_CORES:-2}"
    "DONT_USE_CELLS=$DONT_USE_CELLS" MAC_LANES="$lanes"
    SYNTH_CANONICALIZE_TCL="$project/scripts/unit_keep.tcl")
mkdir -p "$out"
"${orfs[@]}" clean_synth > "$out/synth.log"
"${orfs[@]}" "$out/results/1_2_yosys.v" vars >> "$out/synth.log" 2>&1 || {
    tail -20 "$out/synth.log"
    echo "unit-cells: synthesis failed, see $out/synth.log"
    exit 1
}

# CELLS AND AREA OF EACH MODULE
lib_files=$(source "$out/objects/vars.sh" && echo "$LIB_FILES")
liberty_args=""
for lib in $lib_files; do
    liberty_args+=" -liberty $lib"
done
yosys -q -p "read_verilog $out/results/1_2_yosys.v; hierarchy -top tjb; tee -q -o $out/stat.txt stat -json $liberty_args" > "$out/stat.log" 2>&1

# UNIT TABLE
# A unit's count takes in the modules below it. Flattening lets the flow's synthesis
# optimize across unit boundaries, so its flat count is lower than this total.
python3 - "$out/stat.txt" "$lanes" <<'EOF'
import json
import re
import sys

text = open(sys.argv[1]).read()
modules = json.loads(text[text.index("\n{") + 1:])["modules"]

def name(module):
    return re.sub(r"^\\(\$paramod\\)?", "", module).split("\\")[0]

stats = {name(module): value for module, value in modules.items()}

def children(module):
    return {name(kind): count for kind, count in stats[module]["num_cells_by_type"].items() if name(kind) in stats}

def cells(module):
    return stats[module]["num_cells"] + sum(count * cells(child) for child, count in children(module).items())

rows = [(child, count, count * cells(child), count * stats[child]["area"]) for child, count in children("tjb").items()]
if not rows:
    sys.exit("unit-cells: the netlist is flat, so the hook in scripts/unit_keep.tcl did not apply")
rows.sort(key=lambda row: -row[2])
rows.append(("top-level logic", 1, stats["tjb"]["num_cells"], stats["tjb"]["area"] - sum(row[3] for row in rows)))
total_cells = sum(row[2] for row in rows)
total_area = stats["tjb"]["area"]

rule = "=" * 18 + "  " + "=" * 9 + "  " + "=" * 7 + "  " + "=" * 10
print(f"Units of tjb at MAC_LANES = {sys.argv[2]}, macros included")
print()
print(rule)
print(f"{'Module':<18}  {'Instances':>9}  {'Cells':>7}  {'Area (um2)':>10}")
print(rule)
for module, count, unit_cells, area in rows:
    print(f"{module:<18}  {count:>9}  {unit_cells:>7,}  {area:>10,.1f}")
print(f"{'total':<18}  {'':>9}  {total_cells:>7,}  {total_area:>10,.1f}")
print(rule)
EOF
