#!/bin/bash
# Usage: scripts/xprop.sh [iverilog option ...], for example -Ppimc_xprop_tb.RESET_CYCLES=0
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/dft/xprop
rm -rf "$work"
mkdir -p "$work/rtl"

# Icarus 13 cannot parse the RTL's concurrent assertions that use implication, $stable or $past, nor keyed
# struct patterns, nor an assignment of a whole net array. The copy drops the assertions and spells the
# other two out position by position, which leaves every register's behaviour as it is.
copies=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  copy=$work/rtl/$(basename "$file")
  perl -0pe '
    s/^\s*\w+\s*:\s*assert\s+property\b.*?;\n//gms;
    s/\x27\{phase: ([^,]*), i: ([^,]*), j: ([^}]*)\}/{$1, $2, $3}/g;
    s/^(\s*)snapshot <= tap;/$1for (int i = 0; i < N; i++) snapshot[i] <= tap[i];/gm;
  ' "$file" > "$copy"
  copies="$copies $copy"
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -o "$work/bench.vvp" -s pimc_xprop_tb "$@" tb/pimc_xprop_tb.sv $copies \
  -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -l "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" > "$work/build.log" 2>&1 || {
  grep -v 'sorry: ifnone\|sorry: constant selects' "$work/build.log" >&2
  echo "xprop: the RTL does not build in Icarus, see $work/build.log" >&2
  exit 1
}

vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || true
grep '^xprop\|^XPROP' "$work/run.log"
test "$(grep '^XPROP' "$work/run.log" | tail -n 1)" = "XPROP PASS"
