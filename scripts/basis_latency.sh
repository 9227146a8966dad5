#!/bin/sh
# Usage: scripts/basis_latency.sh [case ...], default limits and phases, each replayed at carrier phases 0 to 7.
# The latency probe reaches inside the design, which the sign-off bench may not, so it is built here.
set -eu

cd "$(dirname "$0")/.."
work=build/latency
rm -rf "$work"
mkdir -p "$work"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the kit's cell model needs specify-delayed nets, which Verilator leaves undriven
cat > "$work/models.sv" <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 2 \
  --top-module pimc_tb --Mdir "$work/obj" -o bench \
  "$work/models.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  $rtl $bench tb/pimc_basis_latency.sv > "$work/build.log" 2>&1 || {
  echo "basis_latency: the bench does not build, see $work/build.log" >&2
  exit 1
}

failed=""
figures=""
for name in ${*:-limits phases}; do
  "$work/obj/bench" "+case=$name" +phase=all "+period_ns=$period" > "$work/$name.log" 2>&1 || true
  grep '^ERROR\|^summary\|^BENCH\|^basis latency\|^FIGURE\|^LATENCY' "$work/$name.log" | sed "s/^/$name: /"
  if ! grep -q '^BENCH PASS$' "$work/$name.log" || ! grep -q '^LATENCY PASS$' "$work/$name.log"; then
    failed="$failed $name"
  fi
  figures="$figures $(grep '^FIGURE basis_latency_cycles [0-9]' "$work/$name.log" | cut -d ' ' -f 3 || true)"
done

# at least one case must meet the condition the limit is derived for
if [ -z "$(echo $figures)" ]; then
  echo "basis_latency: no case reached pass j + D at 8D - 6 cycles after the later carrier word"
  failed="$failed (no figure)"
fi

if [ -n "$failed" ]; then
  echo "basis_latency: failed in$failed"
  exit 1
fi
echo "basis_latency: passed, longest$(echo $figures | tr ' ' '\n' | sort -n | tail -n 1 | sed 's/^/ /') cycles"
