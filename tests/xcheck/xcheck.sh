#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh
# Four-state reset check in Icarus Verilog
# ----------------------------------------------------------------------
# Usage: xcheck.sh NETLIST|rtl OUTPUT_DIR [PLUSARG ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:-}
out=${2:-}
shift 2 2> /dev/null
plusargs=("$@")

finish() {
  if [ "$1" = PASS ]; then
    echo "xcheck: PASS ($2)"
    exit 0
  fi
  echo "xcheck: FAIL ($2)"
  exit 1
}

# Inputs
[ -n "$design" ] && [ -n "$out" ] || finish FAIL "usage: xcheck.sh NETLIST|rtl OUTPUT_DIR [PLUSARG ...]"
[ -n "${PDK_ROOT:-}" ] || finish FAIL "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -s "$file" ] || finish FAIL "$file not found"
done
for tool in iverilog vvp timeout jq; do
  command -v $tool > /dev/null || finish FAIL "$tool not on PATH"
done
if [ "$design" = rtl ]; then
  sources=()
  while read -r file; do
    sources+=("$root/$file")
  done < <(jq -r '.files[]' "$root/design.json")
  [ ${#sources[@]} -gt 0 ] || finish FAIL "no RTL files in design.json"
else
  [ -s "$design" ] || finish FAIL "netlist $design not found"
  sources=("$(realpath "$design")")
fi
case $(realpath -m "$out") in
  / | "$root" | "$root/build" | "$HOME") finish FAIL "output folder $out would remove sources" ;;
esac
rm -rf "$out"
mkdir -p "$out"
cd "$out"
echo "design ${sources[*]}"
start=$SECONDS

# The kit's macro model reads its memory before declaring it, which Icarus
# rejects, so the run uses a copy with the declaration moved up.
awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
     { print }
     /output \[DATA_WIDTH-1:0\] dout1;/ { print "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];" }' \
  "$sram" > sram_model.v
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' sram_model.v)" -eq 1 ] || finish FAIL "macro model not as expected"

# UNIT_DELAY gives every kit flop and latch 1 ns from clock to output, so
# gated and free clock branches do not race in zero delay.
timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o xcheck.vvp \
  "$here/xcheck_tb.v" "${sources[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" sram_model.v \
  > compile.log 2>&1
status=$?
grep -v -e 'warning: macro UNIT_DELAY' -e 'constant selects in always_\* processes' compile.log | head -20
[ $status -eq 0 ] || finish FAIL "Icarus compile failed (status $status), see $out/compile.log"

timeout 1800 vvp -n xcheck.vvp "${plusargs[@]}" > run.log 2>&1
status=$?
grep '^xcheck_tb:' run.log
elapsed=$((SECONDS - start))
[ $status -eq 0 ] || finish FAIL "simulation ended with status $status, ${elapsed} s, see $out/run.log"
verdicts=$(grep -c -E '^xcheck_tb: (PASS|FAIL)$' run.log)
[ "$verdicts" -eq 1 ] || finish FAIL "no verdict from the testbench, ${elapsed} s"
grep -q '^xcheck_tb: PASS$' run.log || finish FAIL "unknown output or bad read, ${elapsed} s"
finish PASS "no unknown control output after reset, ID read OKAY, ${elapsed} s"
