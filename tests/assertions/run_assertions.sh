#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_assertions.sh
# Bench runs with the RTL assertions enabled
# ----------------------------------------------------------------------
# Usage: run_assertions.sh OUTPUT_DIR [RTL_ROOT]
# RTL_ROOT holds the design.json RTL paths (default: the project root).
# ASSERT_RUNS names the runs to make (default: all).
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-}
rtl_root=${2:-$root}
threads=${ASSERT_THREADS:-3}
run_seconds=${ASSERT_RUN_SECONDS:-120}
build_seconds=${ASSERT_BUILD_SECONDS:-1800}

finish() {
  if [ "$1" = PASS ]; then
    echo "assertions: PASS ($2)"
    exit 0
  fi
  echo "assertions: FAIL ($2)"
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
[ -n "$out" ] || finish FAIL "usage: run_assertions.sh OUTPUT_DIR [RTL_ROOT]"
for tool in verilator yosys jq timeout make; do
  command -v $tool > /dev/null || finish FAIL "$tool not on PATH"
done
version=$(verilator --version | awk '{ print $2 }')
[ "${version%%.*}" = 5 ] || finish FAIL "Verilator 5 needed, found '$version'"
[ -n "${PDK_ROOT:-}" ] || finish FAIL "PDK_ROOT is not set"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
gates=$root/tests/power/clock_gate_cells.v
for file in "$sram" "$liberty" "$gates"; do
  [ -s "$file" ] || finish FAIL "$file not found"
done
[ -d "$rtl_root" ] || finish FAIL "RTL root $rtl_root not found"
rtl_root=$(realpath "$rtl_root")

design=$root/design.json
top=$(jq -er '.bench.top' "$design") || finish FAIL "no bench top in design.json"
period=$(jq -er '.clocks[0].period_ns' "$design") || finish FAIL "no clock period in design.json"
bench=()
while read -r file; do
  bench+=("$root/$file")
done < <(jq -r '.bench.files[]' "$design")
[ ${#bench[@]} -gt 0 ] || finish FAIL "no bench files in design.json"

# The update-latency checks reach into the design, which the sign-off
# bench must not do, so they are bound in here only.
bench+=("$root/tb/hunter_sync_update_checks.sv")
rtl=()
while read -r file; do
  rtl+=("$rtl_root/$file")
done < <(jq -r '.files[]' "$design")
[ ${#rtl[@]} -gt 0 ] || finish FAIL "no RTL files in design.json"
for file in "${bench[@]}" "${rtl[@]}"; do
  [ -s "$file" ] || finish FAIL "$file not found"
done
mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
[ ${#runs[@]} -gt 0 ] || finish FAIL "no bench runs in design.json"

# ASSERT_RUNS="1 5" keeps only those runs, numbered as in design.json
selected=()
for number in ${ASSERT_RUNS:-}; do
  [[ $number =~ ^[0-9]+$ ]] && [ "$number" -ge 1 ] && [ "$number" -le ${#runs[@]} ] \
    || finish FAIL "run $number of ASSERT_RUNS is not in design.json"
  selected+=("$number")
done
[ ${#selected[@]} -gt 0 ] || selected=($(seq 1 ${#runs[@]}))

case $(realpath -m "$out") in
  / | "$root" | "$root/build" | "$HOME") finish FAIL "output folder $out would remove sources" ;;
esac
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
echo "rtl $rtl_root, ${#selected[@]} of ${#runs[@]} runs, $run_seconds s each at most"
start=$SECONDS

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# Kit cells that the RTL instantiates are written from Liberty, except
# the clock gates, whose statetable Yosys skips. These come from the
# activity runs' models.
mapfile -t kit_cells < <(grep -h -o -E '\bsky130_fd_sc_hd__[a-z0-9_]+' "${rtl[@]}" \
                           | sort -u | grep -v -x -F -f <(grep -o -E 'sky130_fd_sc_hd__[a-z0-9_]+' "$gates"))
if [ ${#kit_cells[@]} -gt 0 ]; then
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; select ${kit_cells[*]}; write_verilog -noattr -selected $out/cells.v" \
    > /dev/null 2>&1 || finish FAIL "kit cells not written, see $out/cells.log"
  [ "$(grep -c '^module ' "$out/cells.v")" -eq ${#kit_cells[@]} ] \
    || finish FAIL "not every kit cell of the RTL (${kit_cells[*]}) is in Liberty"
else
  : > "$out/cells.v"
fi

# The kit's macro model prints every access, which floods the run logs,
# so the build uses a copy with its messages off.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$out/sram_model.v"
[ "$(grep -c 'parameter VERBOSE = 0 ;' "$out/sram_model.v")" -eq 1 ] \
  || finish FAIL "macro model not as expected"

timeout "$build_seconds" verilator --binary --timing --assert -j "$threads" -Wno-fatal \
  --top-module "$top" --Mdir "$out/obj" -o sim \
  "${bench[@]}" "${rtl[@]}" "$out/sram_model.v" "$gates" "$out/cells.v" > "$out/build.log" 2>&1
status=$?
[ $status -eq 0 ] || finish FAIL "Verilator build failed (status $status), see $out/build.log"
[ -x "$out/obj/sim" ] || finish FAIL "no simulator in $out/obj"
if grep -q -e '-march=native' "$out"/obj/*.mk; then
  finish FAIL "build flags hold -march=native"
fi
echo "built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# The error limit lets a run go on after a firing assertion, so its log
# counts every assertion that fires and not only the first.
ulimit -c 0
error_limit=100
failed=0
for number in "${selected[@]}"; do
  line=${runs[$((number - 1))]}
  log=$out/run_$number.log
  read -ra arguments <<< "$line"
  run_start=$SECONDS
  (cd "$root" && timeout "$run_seconds" "$out/obj/sim" "${arguments[@]}" \
    "+period_ns=$period" "+verilator+error+limit+$error_limit") > "$log" 2>&1
  status=$?
  elapsed=$((SECONDS - run_start))

  reasons=()
  if [ $status -eq 124 ]; then
    reasons+=("timed out after $run_seconds s")
  elif [ $status -ne 0 ]; then
    reasons+=("exit status $status")
  fi
  while read -r count place; do
    [ -n "$place" ] || continue
    file=${place%:*}
    row=${place##*:}
    text=""
    for source in "${rtl[@]}"; do
      [ "$(basename "$source")" = "$(basename "$file")" ] && text=$(sed -n "${row}p" "$source" | sed 's/^ *//')
    done
    first=$(grep -a -m 1 -F "$place: Assertion failed" "$log" | sed -n 's/^\[\([0-9]*\)\].*/\1/p')
    reasons+=("assertion $(basename "$file"):$row '${text:-?}' fired $count times, first at ${first:-?} ps")
  done < <(grep -a -o -E '%Error: [^ ]+:[0-9]+: Assertion failed' "$log" \
             | sed -E 's/^%Error: ([^ ]+): Assertion failed/\1/' | sort | uniq -c)
  asserted=$(grep -a -c 'Assertion failed' "$log")
  if [ "$asserted" -ge "$error_limit" ]; then
    reasons+=("error limit of $error_limit reached, run stopped")
  fi
  others=$(grep -a -E '%(Error|Fatal)' "$log" | grep -a -c -v -e 'Assertion failed' -e 'Verilog \$stop')
  if [ "$others" -gt 0 ]; then
    reasons+=("$others other simulator errors")
  fi
  if grep -a -q '^BENCH FAIL' "$log"; then
    reasons+=("BENCH FAIL")
  fi
  last=$(grep -a -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ]; then
    reasons+=("last line '${last:0:80}', not BENCH PASS")
  fi

  if [ ${#reasons[@]} -eq 0 ]; then
    echo "PASS  run $number ($line), ${elapsed} s"
  else
    failed=$((failed + 1))
    summary=$(printf '%s; ' "${reasons[@]}")
    echo "FAIL  run $number ($line): ${summary%; }, ${elapsed} s, see $log"
  fi
done

total=$((SECONDS - start))
[ $failed -eq 0 ] || finish FAIL "$failed of ${#selected[@]} runs failed, ${total} s"
finish PASS "${#selected[@]} runs, no assertion fired, ${total} s"
