#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh
# Shift simulation of every scan chain
# ----------------------------------------------------------------------
# Usage: scan_shift.sh NETLIST OUTPUT_DIR [STITCH_REPORT]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-}
out=${2:-}
report=${3:-}
threads=${SCAN_THREADS:-2}

finish() {
  if [ "$1" = PASS ]; then
    echo "scan_shift: PASS ($2)"
    exit 0
  fi
  echo "scan_shift: FAIL ($2)"
  exit 1
}

# Inputs
[ -n "$netlist" ] && [ -n "$out" ] || finish FAIL "usage: scan_shift.sh NETLIST OUTPUT_DIR [STITCH_REPORT]"
[ -s "$netlist" ] || finish FAIL "netlist $netlist not found"
[ -z "$report" ] || [ -s "$report" ] || finish FAIL "stitch report $report not found"
[ -n "${PDK_ROOT:-}" ] || finish FAIL "PDK_ROOT is not set"
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
for file in "$cell_lib" "$sram_lib"; do
  [ -s "$file" ] || finish FAIL "$file not found"
done
for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || finish FAIL "$tool not on PATH"
done
netlist=$(realpath "$netlist")
[ -z "$report" ] || report=$(realpath "$report")
case $(realpath -m "$out") in
  / | "$root" | "$root/build" | "$HOME") finish FAIL "output folder $out would remove sources" ;;
esac
rm -rf "$out"
mkdir -p "$out"
cd "$out"
echo "netlist $netlist"
start=$SECONDS

# Cell views from the Liberty
timeout 300 yosys -q -l yosys.log -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr cells.v" \
  > /dev/null 2>&1 || finish FAIL "read_liberty failed, see $out/yosys.log"

# Chains as the netlist stitches them
timeout 600 python3 "$here/scan_chains.py" trace --netlist "$netlist" \
  --liberty "$cell_lib" --liberty "$sram_lib" --models cells.v --models "$here/scan_cells.v" \
  --stubs stubs.v --output trace.txt --members members.txt > trace.log 2>&1
status=$?
cat trace.log
[ $status -eq 0 ] || [ $status -eq 3 ] || finish FAIL "netlist trace did not finish (status $status), see $out/trace.log"
max_delay=$(awk '$1 == "chain" { for (i = 2; i < NF; i++) if ($i == "delay" && $(i + 1) > max) max = $(i + 1) } END { print max + 256 }' trace.txt)

# Model build. The run is short, so the C++ is compiled without
# optimization to save most of the build time.
timeout 1800 verilator --cc --exe --build -j "$threads" --top-module hunter_sync \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir model -o scan_shift cells.v stubs.v "$here/scan_cells.v" "$netlist" "$here/scan_shift.cpp" \
  > verilator.log 2>&1 || finish FAIL "Verilator build failed, see $out/verilator.log"

# Shift
timeout 600 ./model/scan_shift +max_delay="$max_delay" +compared=1024 +seed=1 > shift.txt 2> shift.log \
  || finish FAIL "shift simulation failed, see $out/shift.log"

# Measured against traced lengths
compare=(--trace trace.txt --result shift.txt)
[ -z "$report" ] || compare+=(--report "$report")
python3 "$here/scan_chains.py" compare "${compare[@]}" | tee compare.txt
result=${PIPESTATUS[0]}
elapsed=$((SECONDS - start))
[ "$result" -eq 0 ] || [ "$result" -eq 3 ] || finish FAIL "shift result not read (status $result), ${elapsed} s"
[ "$status" -eq 0 ] || finish FAIL "netlist trace found errors, ${elapsed} s"
[ "$result" -eq 0 ] || finish FAIL "a chain is broken, short, long, inverted or unknown, ${elapsed} s"
lengths=$(awk '$1 == "chain" { printf "%s%s", sep, $6; sep = "/" }' trace.txt)
finish PASS "8 chains of $lengths flops shifted, ${elapsed} s"
