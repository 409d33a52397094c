#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cell_list_cost.sh
# Synthesis on the reduced and the full cell list
# ----------------------------------------------------------------------
# Every variant is the flow's own synthesis (make synth) in a folder of
# its own. Only the cell list differs between reduced and full. The
# third variant adds the kit's adder map, without which Yosys never
# places a full or half adder cell.
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=$(realpath -m "${1:-build/cell_list_cost}")
mkdir -p "$out"
: > "$out/kit_only.txt"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=sky130_sram_2kbyte_1rw1r_32x512_8
adder_map=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/cells_adders_hd.v
test -s "$adder_map"

declare -A settings=(
  [reduced]=""
  [full]="DONT_USE_LIST=$out/kit_only.txt"
  [full_adders]="DONT_USE_LIST=$out/kit_only.txt ADDER_MAP_FILE=$adder_map"
)
variants=(reduced full full_adders)
declare -A pids

# ----------------------------------------------------------------------
# Synthesis, two threads each
# ----------------------------------------------------------------------
for variant in "${variants[@]}"; do
  rm -rf "$out/$variant"
  make --no-print-directory -C "$root" synth NUM_CORES=2 FLOW_BUILD="$out/$variant" \
    ${settings[$variant]} > "$out/$variant.synth.log" 2>&1 &
  pids[$variant]=$!
done
for variant in "${variants[@]}"; do
  wait "${pids[$variant]}" || { tail -20 "$out/$variant.synth.log"; echo "error: synthesis of $variant failed"; exit 1; }
done

# ----------------------------------------------------------------------
# Cells by unit, cells outside the reduced list, logic depth
# ----------------------------------------------------------------------
for variant in "${variants[@]}"; do
  build=$out/$variant
  odb=$build/results/sky130hd/hunter_sync/base/1_synth.odb
  grep -q -- "-dont_use sky130_fd_sc_hd__probe_p_8" "$build/logs/sky130hd/hunter_sync/base/1_2_yosys.log"

  make --no-print-directory -C "$root" cells_by_unit PATH_STAGE=1_synth.odb FLOW_BUILD="$build" \
    > "$out/$variant.units.log" 2>&1
  cp "$build/reports/sky130hd/hunter_sync/base/cells_by_unit_1_synth.rpt" "$out/$variant.units.rpt"

  # Fails on the full list by design, so only a missing verdict stops here
  make --no-print-directory -C "$root" cell_list FLOW_BUILD="$build" REPORTS_DIR="$build/cell_list" \
    CELL_LIST_DESIGN="$odb" > "$out/$variant.cell_list.log" 2>&1 || true
  grep -qE '^(PASS|FAIL)  cell_list' "$build/cell_list/cell_list.rpt"
  cp "$build/cell_list/cell_list.rpt" "$out/$variant.cell_list.rpt"

  COST_LIBERTY=$liberty COST_SRAM_LIBERTY=$build/views/${sram}_TT_1p8V_25C.lib COST_ODB=$odb \
    COST_REPORT=$out/$variant.depth.rpt \
    openroad -no_init -no_splash -threads 1 -exit flow/scripts/cell_list_cost.tcl > "$out/$variant.depth.log" 2>&1 \
    || { tail -20 "$out/$variant.depth.log"; echo "error: logic depth of $variant failed"; exit 1; }
done

# ----------------------------------------------------------------------
# Side-by-side table
# ----------------------------------------------------------------------
python3 - "$out" "${variants[@]}" > "$out/cell_list_cost.rpt" <<'EOF'
import re
import sys

out, variants = sys.argv[1], sys.argv[2:]
units, depth, withdrawn = {}, {}, {}
for variant in variants:
    units[variant] = {}
    for line in open(f"{out}/{variant}.units.rpt"):
        match = re.match(r"(\S+(?: \S+)*?)\s+(\d+)\s+([\d.]+)$", line.rstrip())
        if match:
            units[variant][match[1]] = (int(match[2]), float(match[3]))
    depth[variant] = {}
    for line in open(f"{out}/{variant}.depth.rpt"):
        match = re.match(r"(\w+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+\S+ -> \S+$", line.rstrip())
        if match:
            depth[variant][match[1]] = (float(match[3]), int(match[4]))
    withdrawn[variant] = {}
    for line in open(f"{out}/{variant}.cell_list.rpt"):
        match = re.match(r"sky130_fd_sc_hd__(\w+)\s+(\d+)\s+withdrawn$", line.rstrip())
        if match:
            withdrawn[variant][match[1]] = int(match[2])
    if len(units[variant]) < 10 or len(depth[variant]) != 4:
        sys.exit(f"error: {variant}: {len(units[variant])} units, {len(depth[variant])} depth groups read")

print(f"{'unit':<20}" + "".join(f"{v + ' cells':>20}{v + ' um2':>20}" for v in variants))
for name in sorted(units[variants[0]], key=lambda n: -units[variants[0]][n][1]):
    row = f"{name:<20}"
    for variant in variants:
        cells, area = units[variant].get(name, (0, 0.0))
        row += f"{cells:>20,}{area:>20,.1f}"
    print(row)
total = f"{'all standard cells':<20}"
for variant in variants:
    total += f"{sum(c for c, a in units[variant].values()):>20,}{sum(a for c, a in units[variant].values()):>20,.1f}"
print(total)
print()
print(f"{'group':<22}" + "".join(f"{v + ' ns':>18}{v + ' levels':>20}" for v in variants))
for group in depth[variants[0]]:
    print(f"{group:<22}" + "".join(f"{depth[v][group][0]:>18.3f}{depth[v][group][1]:>20}" for v in variants))
print()
for variant in variants:
    cells = ", ".join(f"{name} {count}" for name, count in sorted(withdrawn[variant].items())) or "none"
    print(f"withdrawn cells in {variant}: {cells}")
EOF
cat "$out/cell_list_cost.rpt"
