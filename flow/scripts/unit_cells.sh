#!/usr/bin/env bash
# ----------------------------------------------------------------------
# unit_cells.sh
# Cell count of each unit from a quick synthesis
# ----------------------------------------------------------------------
# Yosys with ABC on the ss Liberty, the withdrawn cells excluded. The
# count sets CP_CANDIDATES, so it runs each unit alone.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/unit_cells}
mkdir -p "$out"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
files=$(jq -r '.files[]' design.json | tr '\n' ' ')

# Kit cells and the macro as black boxes
cat > "$out/boxes.v" <<'EOV'
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_fd_sc_hd__mux2_1(input A0, input A1, input S, output X); endmodule
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1); endmodule
EOV

units=(
  "fe_nco" "fe_derotator" "fe_farrow" "gi_delay_line" "gi_correlator"
  "cp_correlator -G CP_CANDIDATES=65" "cp_correlator -G CP_CANDIDATES=97"
  "sp_estimator" "loop_filters" "sym_timing" "ahb_slave" "reg_bridge" "reg_file"
  "hunter_sync -G CP_CANDIDATES=65" "hunter_sync -G CP_CANDIDATES=97"
)

printf "%-36s %8s\n" unit cells > "$out/unit_cells.txt"
for entry in "${units[@]}"; do
  set -- $entry
  top=$1
  shift
  tag=$(echo "$entry" | tr ' =' '__')
  cat > "$out/$tag.ys" <<EOY
read_verilog -lib $out/boxes.v
read_slang $files --top $top $*
synth -top $top
dfflibmap -liberty $lib
abc -liberty $lib -dont_use *__fa_* -dont_use *__ha_* -dont_use *__maj3_* -dont_use *__mux4_* -dont_use *__fah* -dont_use *__a2bb2* -dont_use *__o2bb2* -dont_use *_16
opt_clean
tee -o $out/$tag.stat stat
EOY
  TMPDIR=/tmp yosys -q "$out/$tag.ys" > "$out/$tag.log" 2>&1
  cells=$(awk '/cells$/ {print $1; exit}' "$out/$tag.stat")
  test -n "$cells"
  printf "%-36s %8s\n" "$entry" "$cells" >> "$out/unit_cells.txt"
done
cat "$out/unit_cells.txt"
