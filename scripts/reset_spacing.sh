#!/bin/sh
# usage: scripts/reset_spacing.sh (build folder BUILD_DIR, default build/reset_spacing)
set -eu

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/reset_spacing}
rm -rf "$build"
mkdir -p "$build"

sizes="6 10"
seeds="1 2 3"
case_name=reset_spacing

default=$(sed -nE 's/^[[:space:]]*parameter[[:space:]]+int[[:space:]]+N[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p' rtl/pimc.sv)
if [ "$(echo "$default" | wc -w)" -ne 1 ]; then
  echo "reset_spacing: FAIL, rtl/pimc.sv has no single 'parameter int N = <taps>' line"
  exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the case's output words replayed through the model at each size
if ! python3 - "$case_name" $sizes > "$build/model.log" 2>&1 <<'EOF'
import sys

sys.path.insert(0, "model")
import pimc_model as pm

folder = "tests/cases/%s/" % sys.argv[1]


def words(name):
    with open(folder + name + ".mem") as handle:
        return [int(line, 16) for line in handle if line.strip()]


uplink = [((word >> 34) & 1, (word >> 32) & 3, word & 0xFFFFFFFF) for word in words("ul")]
for taps in sys.argv[2:]:
    out, readback = pm.run_case(uplink, words("tx0"), words("tx1"), taps=int(taps))
    if out != words("out") or readback:
        sys.exit("the model's output words at N = %s differ from out.mem" % taps)
EOF
then
  echo "reset_spacing: FAIL, the case does not match the model, see $build/model.log"
  exit 1
fi

# a behavioural clock gate stands in for the kit's cell model, whose specify-delayed nets Verilator leaves undriven
cat > "$build/clock_gate.sv" <<'EOF'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = GATE || SCE;
  end
  assign GCLK = open_q & CLK;
endmodule
EOF

build_size() {
  taps=$1
  work=$build/n$taps
  mkdir -p "$work/rtl"
  for file in $rtl; do
    cp "$file" "$work/rtl/"
  done
  sed -i -E "s/^([[:space:]]*parameter[[:space:]]+int[[:space:]]+N[[:space:]]*=[[:space:]]*)$default\b/\1$taps/" \
    "$work/rtl/pimc.sv"
  if ! grep -qE "^[[:space:]]*parameter[[:space:]]+int[[:space:]]+N[[:space:]]*=[[:space:]]*$taps\b" "$work/rtl/pimc.sv"; then
    echo "N = $taps not set in the copy of rtl/pimc.sv" > "$work/build.log"
    return 1
  fi
  sources=""
  for file in $rtl; do
    sources="$sources $work/rtl/$(basename "$file")"
  done

  # the runs are short, so the C++ is compiled without optimization to save build time
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module pimc_reset_spacing_tb --Mdir "$work/obj" -o bench \
    "$build/clock_gate.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    $sources tb/pimc_reset_spacing_tb.sv > "$work/build.log" 2>&1
}

# both sizes at once, one thread each
for taps in $sizes; do
  build_size "$taps" &
done
wait
for taps in $sizes; do
  if [ ! -x "$build/n$taps/obj/bench" ]; then
    echo "reset_spacing: FAIL, N = $taps does not build, see $build/n$taps/build.log"
    exit 1
  fi
done

# Verilator stops at the first failed assertion and prints its time in ps. Cycle C holds the rising edge at
# (C + 0.5) periods, as the bench counts.
failures=""
runs=0
outputs=0
resets=0
tight=0
for taps in $sizes; do
  for run in directed $seeds; do
    options=""
    label="N = $taps directed"
    if [ "$run" != directed ]; then
      options="+seed=$run"
      label="N = $taps seed $run"
    fi
    log=$build/n${taps}_$run.log
    # shellcheck disable=SC2086
    "$build/n$taps/obj/bench" "+case=$case_name" $options "+period_ns=$period" > "$log" 2>&1 || true
    runs=$((runs + 1))

    assertion=$(grep -a -m 1 'Assertion failed in' "$log" || true)
    summary=$(grep -a -m 1 '^summary:' "$log" || true)
    if [ -n "$assertion" ]; then
      time_ps=$(echo "$assertion" | sed -n 's/^\[\([0-9]*\)\].*/\1/p')
      cycle=$(awk -v time="$time_ps" -v period="$period" 'BEGIN { printf "%d", time / (period * 1000) }')
      module=$(echo "$assertion" | sed -n 's/.* \([a-z0-9_]*\)\.sv:[0-9]*: Assertion failed.*/\1/p')
      name=$(echo "$assertion" | sed -n 's/.*Assertion failed in [^ ]*\.\([a-z0-9_]*\):.*/\1/p')
      failures="${failures:+$failures; }$label: $module.$name failed in cycle $cycle"
    elif [ "$(grep -a '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ] || [ -z "$summary" ]; then
      error=$(grep -a -m 1 '^ERROR' "$log" || echo "no verdict")
      failures="${failures:+$failures; }$label: $error"
    else
      outputs=$((outputs + $(echo "$summary" | sed -n 's/.* \([0-9]*\) output words checked.*/\1/p')))
      resets=$((resets + $(echo "$summary" | sed -n 's/.* in \([0-9]*\) resets.*/\1/p')))
      tight=$((tight + $(echo "$summary" | sed -n 's/.* resets (\([0-9]*\) with a pass start.*/\1/p')))
    fi
  done
done

if [ -n "$failures" ]; then
  echo "reset_spacing: FAIL, $failures (logs in $build)"
  exit 1
fi
echo "reset_spacing: PASS, $runs runs at N = $(echo "$sizes" | sed 's/ / and /'), $outputs output words as the model's, $resets resets ($tight a cycle after a pass start and before a sample in the first ready cycle)"
