#!/bin/bash
# Usage: scripts/xprop.sh NETLIST.v [iverilog option ...], for example -Ppimc_xprop_tb.RESET_CYCLES=0
# NETLIST.v is a gate-level netlist of pimc, such as the flow's 1_2_yosys.v or 6_final.v.
set -euo pipefail

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "usage: scripts/xprop.sh NETLIST.v [iverilog option ...]" >&2
  exit 2
fi
netlist=$(realpath "$1")
shift
cd "$(dirname "$0")/.."
work=build/dft/xprop
rm -rf "$work"
mkdir -p "$work"

# The netlist is simulated rather than the RTL, because Icarus 13 cannot elaborate the RTL's concurrent
# assertions, keyed struct patterns or struct members in constant functions. The netlist is what is built.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
iverilog -g2012 -o "$work/bench.vvp" -s pimc_xprop_tb "$@" tb/pimc_xprop_tb.sv "$netlist" \
  -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -l "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" > "$work/build.log" 2>&1 || {
  grep -v 'sorry: ifnone\|sorry: constant selects' "$work/build.log" >&2
  echo "xprop: the netlist does not build in Icarus, see $work/build.log" >&2
  exit 1
}

vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1 || true
grep '^xprop\|^XPROP' "$work/run.log"
test "$(grep '^XPROP' "$work/run.log" | tail -n 1)" = "XPROP PASS"
