#!/usr/bin/env bash
# ----------------------------------------------------------------------
# idle_power.sh
# Workload activity on the netlist and idle power ratio
# ----------------------------------------------------------------------
set -euo pipefail

POWER_ODB=${POWER_ODB:?database to simulate}
POWER_SPEF=${POWER_SPEF:-}
POWER_OUT=${POWER_OUT:-build/h4/power}
POWER_THREADS=${POWER_THREADS:-3}
POWER_LIMIT_PCT=${POWER_LIMIT_PCT:-15}
PYTHON=${PYTHON:-python3}
OPENROAD=${OPENROAD:-openroad}
SRAM_LIB=${SRAM_LIB:-build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib}
CELL_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
HERE=$(dirname "$0")

fail() {
  echo "FAIL  idle_power: $*"
  exit 1
}
trap 'echo "FAIL  idle_power: stopped at line $LINENO"' ERR

for file in "$POWER_ODB" "$SRAM_LIB" "$CELL_LIB" ${POWER_SPEF:+"$POWER_SPEF"}; do
  [[ -s $file ]] || fail "missing $file"
done
rm -rf "$POWER_OUT"
mkdir -p "$POWER_OUT"
start=$(date +%s)

# ----------------------------------------------------------------------
# Cell models and netlist
# ----------------------------------------------------------------------
yosys -q -l "$POWER_OUT/cells.log" -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $POWER_OUT/cells.v"
POWER_ODB=$POWER_ODB POWER_NETLIST=$POWER_OUT/netlist.v \
  $OPENROAD -no_init -no_splash -exit "$HERE/sim_netlist.tcl" > "$POWER_OUT/netlist.log" 2>&1 \
  || fail "netlist not written, see $POWER_OUT/netlist.log"
tail -1 "$POWER_OUT/netlist.log"

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------
if [[ -n ${POWER_BENCH:-} ]]; then
  read -ra bench <<< "$POWER_BENCH"
else
  mapfile -t bench < <(jq -r '.bench.files[]' design.json)
fi
run_args=$(jq -r '.bench.plusargs[] | select(test("case=workload"))' design.json | head -1)
period=$(jq -r '.clocks[0].period_ns' design.json)
[[ -n $run_args ]] || fail "no workload run in design.json"

verilator --cc --exe --build -j "$POWER_THREADS" --timing --trace-saif --trace-underscore \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module hunter_sync_tb --Mdir "$POWER_OUT/obj" -o sim \
  "$HERE/public.vlt" "${bench[@]}" "$POWER_OUT/netlist.v" "$HERE/sram_model.v" \
  "$HERE/clock_gate_cells.v" "$POWER_OUT/cells.v" "$HERE/power_main.cpp" \
  > "$POWER_OUT/build.log" 2>&1 || fail "simulator build failed, see $POWER_OUT/build.log"
built=$(date +%s)
echo "simulator built in $((built - start)) s"

# ----------------------------------------------------------------------
# First run: windows
# ----------------------------------------------------------------------
# shellcheck disable=SC2086
"$POWER_OUT/obj/sim" $run_args +period_ns=$period > "$POWER_OUT/run_windows.log" 2>&1 \
  || fail "first run failed, see $POWER_OUT/run_windows.log"
grep -qx "BENCH PASS" "$POWER_OUT/run_windows.log" || fail "first run did not pass the bench"
first=$(date +%s)
echo "first run in $((first - built)) s"

figure() { sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$2" | tail -1; }
event() { sed -n "s/^EVENT $1 \([0-9.]*\)$/\1/p" "$2" | tail -1; }

log=$POWER_OUT/run_windows.log
full_begin=$(figure full_load_start_ns "$log")
full_end=$(figure full_load_end_ns "$log")
idle_begin=$(figure idle_start_ns "$log")
idle_end=$(figure idle_end_ns "$log")
if [[ -n $full_begin && -n $full_end && -n $idle_begin && -n $idle_end ]]; then
  source_note="windows from the bench's FIGURE lines"
else
  # Without window figures the run's own port events set them: full load
  # while carriers arrive (samples stream throughout), idle from 1,000
  # cycles after the last sample to 10 cycles before the next AHB transfer.
  carrier_first=$(event car_valid_first_ns "$log")
  carrier_last=$(event car_valid_last_ns "$log")
  sample_last=$(event fe_valid_last_ns "$log")
  transfer=$(event transfer_after_samples_ns "$log")
  [[ -n $carrier_first && -n $carrier_last && -n $sample_last && -n $transfer ]] \
    || fail "no window figures and no port events in $log"
  full_begin=$carrier_first
  full_end=$carrier_last
  idle_begin=$(echo "$sample_last + 1000 * $period" | bc -l)
  idle_end=$(echo "$transfer - 10 * $period" | bc -l)
  source_note="windows from the run's port events (the bench prints no window figures)"
fi
for pair in "$full_begin $full_end" "$idle_begin $idle_end"; do
  read -r low high <<< "$pair"
  (( $(echo "$high > $low" | bc -l) )) || fail "empty window $low to $high ns"
done
echo "$source_note"
printf "full load %.1f to %.1f ns, idle %.1f to %.1f ns\n" "$full_begin" "$full_end" "$idle_begin" "$idle_end"

# ----------------------------------------------------------------------
# Second run: activity
# ----------------------------------------------------------------------
# shellcheck disable=SC2086
"$POWER_OUT/obj/sim" $run_args +period_ns=$period +power_saif="$POWER_OUT/activity" \
  +power_full="$full_begin:$full_end" +power_idle="$idle_begin:$idle_end" \
  > "$POWER_OUT/run_activity.log" 2>&1 || fail "second run failed, see $POWER_OUT/run_activity.log"
grep -qx "BENCH PASS" "$POWER_OUT/run_activity.log" || fail "second run did not pass the bench"
diff <(grep '^EVENT' "$POWER_OUT/run_windows.log") <(grep '^EVENT' "$POWER_OUT/run_activity.log") > /dev/null \
  || fail "the two runs differ in their port events"
second=$(date +%s)
echo "second run in $((second - first)) s"

for window in full idle; do
  read -r _ _ opened closed < <(grep "^WINDOW $window " "$POWER_OUT/run_activity.log") \
    || fail "window $window not traced"
  $PYTHON "$HERE/saif_window.py" --start "$POWER_OUT/activity_${window}_start.saif" \
    --window "$POWER_OUT/activity_${window}_window.saif" --begin "$opened" --end "$closed" \
    --output "$POWER_OUT/$window.saif"
done

# ----------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------
pids=()
for window in full idle; do
  POWER_WINDOW=$window POWER_ODB=$POWER_ODB POWER_SPEF=$POWER_SPEF POWER_SAIF=$POWER_OUT/$window.saif \
    POWER_LIBERTY="$CELL_LIB $SRAM_LIB" POWER_SDC=constraints/hunter_sync_func.sdc \
    POWER_SCOPE=TOP/hunter_sync_tb/dut POWER_REPORT=$POWER_OUT/power_$window.rpt \
    $OPENROAD -no_init -no_splash -threads 1 -exit "$HERE/power.tcl" > "$POWER_OUT/power_$window.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "power analysis failed, see $POWER_OUT/power_*.log"
done
# Pins that the SAIF misses would fall back to default activity.
for window in full idle; do
  [[ -s $POWER_OUT/power_$window.json ]] || fail "no power report for $window"
  read -r annotated unannotated < <(sed -n 's/^annotated *\([0-9]*\) pins from SAIF, \([0-9]*\) pins without activity$/\1 \2/p' \
    "$POWER_OUT/power_$window.rpt") || fail "no annotation count for $window"
  (( annotated > 1000 && unannotated * 100 <= annotated )) \
    || fail "$window window: $annotated pins annotated, $unannotated without activity"
done
end=$(date +%s)

# ----------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------
period_cycles() { echo "($2 - $1) / $period" | bc; }
{
  printf "%-12s %s\n" database "$POWER_ODB"
  printf "%-12s %s\n" parasitics "$(sed -n 's/^parasitics *//p' "$POWER_OUT/power_full.rpt")"
  printf "%-12s %s\n" activity "$source_note"
  printf "%-12s %.1f to %.1f ns (%s cycles)\n" "full load" "$full_begin" "$full_end" "$(period_cycles "$full_begin" "$full_end")"
  printf "%-12s %.1f to %.1f ns (%s cycles)\n" idle "$idle_begin" "$idle_end" "$(period_cycles "$idle_begin" "$idle_end")"
  printf "%-12s %s\n" annotation "$(sed -n 's/^annotated *//p' "$POWER_OUT/power_full.rpt")"
  printf "%-12s build %d s, first run %d s, second run %d s, power %d s, all %d s\n" times \
    $((built - start)) $((first - built)) $((second - first)) $((end - second)) $((end - start))
  echo
} > "$POWER_OUT/idle_power.rpt"

trap - ERR
status=0
$PYTHON "$HERE/power_ratio.py" --full "$POWER_OUT/power_full.json" --idle "$POWER_OUT/power_idle.json" \
  --limit-pct "$POWER_LIMIT_PCT" --output "$POWER_OUT/ratio.rpt" > /dev/null || status=$?
[[ -s $POWER_OUT/ratio.rpt ]] || fail "no ratio computed"
cat "$POWER_OUT/ratio.rpt" >> "$POWER_OUT/idle_power.rpt"
cat "$POWER_OUT/idle_power.rpt"
exit $status
