#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_capture.sh
# Four-state scan capture check in Icarus Verilog
# ----------------------------------------------------------------------
# Usage: scan_capture.sh NETLIST STITCH_REPORT OUTPUT_DIR [PLUSARG ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-}
report=${2:-}
out=${3:-}
shift 3 2> /dev/null
plusargs=("$@")

finish() {
  if [ "$1" = PASS ]; then
    echo "scan_capture: PASS ($2)"
    exit 0
  fi
  echo "scan_capture: FAIL ($2)"
  exit 1
}

# Inputs
[ -n "$netlist" ] && [ -n "$report" ] && [ -n "$out" ] \
  || finish FAIL "usage: scan_capture.sh NETLIST STITCH_REPORT OUTPUT_DIR [PLUSARG ...]"
[ -s "$netlist" ] || finish FAIL "netlist $netlist not found"
[ -s "$report" ] || finish FAIL "stitch report $report not found"
[ -n "${PDK_ROOT:-}" ] || finish FAIL "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$cell_lib" "$sram_lib"; do
  [ -s "$file" ] || finish FAIL "$file not found"
done
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || finish FAIL "$tool not on PATH"
done
netlist=$(realpath "$netlist")
report=$(realpath "$report")
case $(realpath -m "$out") in
  / | "$root" | "$root/build" | "$HOME") finish FAIL "output folder $out would remove sources" ;;
esac
rm -rf "$out"
mkdir -p "$out"
cd "$out"
echo "netlist $netlist"
echo "stitch report $report"
start=$SECONDS

# Chains as the netlist stitches them, checked against the stitch report
timeout 300 python3 "$here/scan_chains.py" trace --netlist "$netlist" \
  --liberty "$cell_lib" --liberty "$sram_lib" --models "$cells/sky130_fd_sc_hd.v" --models "$here/capture_sram.v" \
  --stubs stubs.v --output trace.txt --members members.txt > trace.log 2>&1
status=$?
[ $status -eq 0 ] || { cat trace.log; finish FAIL "netlist trace failed or found errors (status $status), see $out/trace.log"; }
python3 "$here/scan_chains.py" stitch --trace trace.txt --report "$report" | tee stitch.txt
[ "${PIPESTATUS[0]}" -eq 0 ] || finish FAIL "traced chains differ from the stitch report or were not read"
lengths=($(awk '$1 == "chain" { print $6 }' stitch.txt))
[ ${#lengths[@]} -eq 8 ] || finish FAIL "expected 8 chain lengths, read ${#lengths[@]}"
shift_cycles=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
flops=$(wc -l < members.txt)

# One check per scan flop, by hierarchical name
awk 'NF != 5 { exit 1 }
     { printf "check_flop(%d, %d, dut.\\%s .Q, \"%s\");\n", $1, $2, $5, $5 }' members.txt > scan_flops.vh \
  || finish FAIL "members.txt not read"

# UNIT_DELAY gives every kit flop and latch 1 ns from clock to output, as
# in the reset check, so gated and free clock branches do not race.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_capture_tb -I . -o scan_capture.vvp \
  "$here/scan_capture_tb.v" "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" stubs.v "$here/capture_sram.v" \
  > compile.log 2>&1
status=$?
grep -v -e 'warning: macro UNIT_DELAY' -e 'constant selects in always_\* processes' compile.log | head -20
[ $status -eq 0 ] || finish FAIL "Icarus compile failed (status $status), see $out/compile.log"

lengths_args=()
for chain in 0 1 2 3 4 5 6 7; do
  lengths_args+=("+length$chain=${lengths[$chain]}")
done
timeout 900 vvp -n scan_capture.vvp +shift="$shift_cycles" +flops="$flops" "${lengths_args[@]}" "${plusargs[@]}" \
  > run.log 2>&1
status=$?
grep '^scan_capture_tb:' run.log
elapsed=$((SECONDS - start))
[ $status -eq 0 ] || finish FAIL "simulation ended with status $status, ${elapsed} s, see $out/run.log"

# Unknown flops after capture, by register
awk '$1 == "unknown_flop" && !seen[$5]++ { name = $5; sub(/\$_.*$/, "", name); sub(/(\[[0-9]+\])+$/, "", name); count[name]++ }
     END { for (name in count) printf "%6d  %s\n", count[name], name }' run.log | sort -k1,1nr -k2 > unknown_registers.txt
if [ -s unknown_registers.txt ]; then
  echo "flops unknown after capture, by register (first 20 of $(wc -l < unknown_registers.txt) registers, see $out/unknown_registers.txt)"
  head -20 unknown_registers.txt
fi

verdicts=$(grep -c -E '^scan_capture_tb: (PASS|FAIL)$' run.log)
[ "$verdicts" -eq 1 ] || finish FAIL "no verdict from the testbench, ${elapsed} s"
summary=$(awk '$1 == "scan_capture_tb:" && $3 == "patterns," && $7 == "after" {
                 printf "%s patterns, %s flops unknown after capture", $2, $9; selects = $12; accesses = $16 }
               $1 == "scan_capture_tb:" && $3 == "unknown" && $5 == "unloaded" { unload = $2 }
               END { printf ", %s unloaded bits unknown, SRAM ports selected at %s clock edges and accessed %s times in test mode",
                     unload, selects, accesses }' run.log)
grep -q '^scan_capture_tb: PASS$' run.log || finish FAIL "$summary, ${elapsed} s"
finish PASS "$summary, ${elapsed} s"
