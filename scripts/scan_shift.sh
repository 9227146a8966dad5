#!/bin/bash
# Usage: scripts/scan_shift.sh DATABASE.odb
set -euo pipefail

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: scripts/scan_shift.sh DATABASE.odb" >&2
  exit 2
fi
database=$(realpath "$1")
cd "$(dirname "$0")/.."
work=$(pwd)/build/dft/scan
rm -rf "$work"
mkdir -p "$work"

# netlist and traced chains
SCAN_DB=$database SCAN_NETLIST=$work/pimc.v SCAN_CHAINS=$work/chains.txt \
  openroad -exit -no_init -no_splash -threads 2 scripts/scan_trace.tcl > "$work/trace.log" 2>&1 || {
  grep '^scan_trace\|^Error' "$work/trace.log"
  echo "scan_shift: chains cannot be traced in $database"
  exit 1
}
grep '^scan_trace' "$work/trace.log"

# cell models from the kit's Liberty
# Liberty describes the clock gate by a state table, which read_liberty leaves out, so its model is written here.
yosys -q -p "read_liberty -ignore_miss_func $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
cat > "$work/clock_gate.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 2 --top-module scan_shift_tb --Mdir "$work/obj" -o bench \
  tb/scan_shift_tb.sv "$work/cells.v" "$work/clock_gate.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$work/pimc.v" > "$work/build.log" 2>&1 || {
  echo "scan_shift: the netlist does not build, see $work/build.log"
  exit 1
}

# shift from a random start state
"$work/obj/bench" "+chains=$work/chains.txt" +verilator+rand+reset+2 > "$work/run.log" 2>&1 || true
grep '^scan_shift\|^SCAN' "$work/run.log"
test "$(grep '^SCAN' "$work/run.log" | tail -n 1)" = "SCAN PASS"
