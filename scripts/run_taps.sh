#!/bin/sh
# The bench of design.json may not override a parameter, so each size is built from a copy of the RTL
# whose top has its default N changed. Usage: scripts/run_taps.sh [N ...], default the sizes of 6 to 10
# other than the top's own. Each size runs its workload at an uplink spacing of 8 and at 9 then 7.
set -eu

cd "$(dirname "$0")/.."

pattern='^[[:space:]]*parameter[[:space:]]+(int[[:space:]]+(unsigned[[:space:]]+)?)?N[[:space:]]*=[[:space:]]*[0-9]+'
default=$(grep -E "$pattern" rtl/pimc.sv | grep -oE '[0-9]+$' || true)
if [ "$(echo "$default" | wc -w)" -ne 1 ]; then
  echo "run_taps: expected one line 'parameter ... N = <taps>' in rtl/pimc.sv" >&2
  exit 1
fi

sizes=${*:-}
if [ -z "$sizes" ]; then
  for taps in 6 7 8 9 10; do
    if [ "$taps" -ne "$default" ]; then
      sizes="$sizes $taps"
    fi
  done
  sizes=${sizes# }
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

failed=""
for taps in $sizes; do
  work=build/taps/n$taps
  rm -rf "$work"
  mkdir -p "$work/rtl"

  # copy of the RTL with the top's default N
  copies=""
  for file in $rtl; do
    cp "$file" "$work/rtl/"
    copies="$copies $work/rtl/$(basename "$file")"
  done
  sed -E -i "s/(parameter[[:space:]]+(int[[:space:]]+(unsigned[[:space:]]+)?)?N[[:space:]]*=[[:space:]]*)$default\b/\1$taps/" \
    "$work/rtl/pimc.sv"
  changed=$(diff rtl/pimc.sv "$work/rtl/pimc.sv" | grep -c '^>' || true)
  if [ "$taps" -ne "$default" ] && [ "$changed" -ne 1 ]; then
    echo "run_taps: expected one line 'parameter ... N = $default' in rtl/pimc.sv, changed $changed" >&2
    exit 1
  fi

  # the kit's cell model needs specify-delayed nets, which Verilator leaves undriven
  cat > "$work/models.sv" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 2 \
    --top-module pimc_tb --Mdir "$work/obj" -o bench \
    "$work/models.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    $copies $bench > "$work/build.log" 2>&1 || { echo "run_taps: N = $taps does not build, see $work/build.log" >&2; exit 1; }

  name=workload_n$taps
  if [ "$taps" -eq "$default" ]; then
    name=workload
  fi
  for space in 8 irregular; do
    log=$work/run_$space.log
    "$work/obj/bench" "+case=$name" "+space=$space" "+taps=$taps" "+period_ns=$period" > "$log" 2>&1 || true
    grep '^FIGURE\|^ERROR\|^summary\|^BENCH' "$log" | sed "s/^/N = $taps, spacing $space: /"

    # UPDATE_CYCLES is the fourth register of the final read, in hex
    cycles=$(grep '^final registers:' "$log" | sed -E 's/.*UPDATE_CYCLES ([0-9a-f]+).*/\1/' || true)
    if [ -n "$cycles" ]; then
      echo "N = $taps, spacing $space: longest update $(( 0x$cycles & 65535 )) cycles"
    fi

    verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep . | tail -n 1)
    if [ "$verdict" != "BENCH PASS" ]; then
      failed="$failed $taps/$space"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "run_taps: failed at N/spacing$failed"
  exit 1
fi
echo "run_taps: passed at N = $sizes, each at a spacing of 8 and of 9 then 7"
