#!/bin/sh
# Runs cases of tests/cases that the bench list of design.json leaves out, since sign-off's design check
# allows 12 bench runs, on the same bench (tb/pimc_tb.sv) and RTL at the top's own N. Each case runs at
# an uplink spacing of 8, and at random spacing with random TREADY on the output and random carrier phases. Usage:
# scripts/run_cases.sh [CASE ...], default rounding. Fails unless every run ends with BENCH PASS.
set -eu

cd "$(dirname "$0")/.."

cases=${*:-rounding}
work=build/cases
rm -rf "$work"
mkdir -p "$work"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for name in $cases; do
  if [ ! -f "tests/cases/$name/count.mem" ]; then
    echo "run_cases: no case tests/cases/$name" >&2
    exit 1
  fi
done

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
  $rtl $bench > "$work/build.log" 2>&1 || { echo "run_cases: the bench does not build, see $work/build.log" >&2; exit 1; }

failed=""
runs=0
for name in $cases; do
  for timing in "+space=8" "+space=random +bp=random +phase=random +seed=4"; do
    runs=$((runs + 1))
    log=$work/$name.$runs.log
    # shellcheck disable=SC2086
    "$work/obj/bench" "+case=$name" $timing "+period_ns=$period" > "$log" 2>&1 || true
    grep '^ERROR\|^summary\|^BENCH' "$log" | sed "s/^/$name, $timing: /"
    verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep . | tail -n 1)
    if [ "$verdict" != "BENCH PASS" ]; then
      failed="$failed $name($timing)"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "run_cases: failed:$failed"
  exit 1
fi
echo "run_cases: $runs runs passed: $cases, each at a spacing of 8 and at random spacing and phases"
