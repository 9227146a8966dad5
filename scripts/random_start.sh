#!/bin/sh
# Usage: scripts/random_start.sh
# Repeats the runs of design.json that start from random register values, with a probe that prints
# registers of every unit before the first reset, and fails unless they differ between the runs.
set -eu

cd "$(dirname "$0")/.."
work=build/random_start
rm -rf "$work"
mkdir -p "$work"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 -c '
import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    if "+verilator+rand+reset+2" in run.split():
        print(run)
' > "$work/runs.txt"
if [ "$(wc -l < "$work/runs.txt")" -lt 2 ]; then
  echo "random_start: design.json has fewer than two runs with +verilator+rand+reset+2"
  exit 1
fi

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
  $rtl $bench tb/pimc_random_start.sv > "$work/build.log" 2>&1 || {
  echo "random_start: the bench does not build, see $work/build.log" >&2
  exit 1
}

# a seed ahead of the run's own, as sign-off's bench adds one, shows that the run's seed is the one used
failed=""
number=0
while read -r run; do
  number=$((number + 1))
  log=$work/run$number.log
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || true
  grep '^random start\|^ERROR\|^summary\|^BENCH' "$log" | sed "s/^/$run: /"
  grep '^random start: [a-z_0-9]* [0-9a-f]' "$log" > "$work/state$number.txt" || true
  if ! grep -q '^BENCH PASS$' "$log" || [ ! -s "$work/state$number.txt" ] || grep -q '^ERROR random start' "$log" \
    || ! grep -q '^random start: uplink TREADY rises' "$log"; then
    failed="$failed $number"
  fi
done < "$work/runs.txt"

# every printed register must differ between two runs, and none may read zero in all of them
values=$(cat "$work"/state*.txt | sed 's/^random start: //' | tr ' ' '\n' | paste - - | sort | uniq -c | awk '$1 > 1')
if [ -n "$values" ]; then
  echo "random_start: registers with one value in several runs:"
  echo "$values"
  failed="$failed (same start)"
fi

if [ -n "$failed" ]; then
  echo "random_start: failed in$failed"
  exit 1
fi
echo "random_start: passed, $number runs from distinct random states"
