#!/bin/bash
# usage: scripts/handoff.sh RESULTS OUT READBACK
set -u -o pipefail

results=$(realpath "$1")
out=$(realpath -m "$2")
readback=$(realpath -m "$3")
root=$(realpath "$(dirname "$0")/..")
threads=${HANDOFF_THREADS:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_512x32_c2_bm_bist
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram
corners="slow typ fast"
declare -A cell_lib=(
  [slow]=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  [typ]=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  [fast]=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

# the functional mode's flow setting must not reach these sessions
unset PIMC_SCAN_EN_FREE

for file in "$results"/6_final.odb "$results"/6_final.gds "$results"/6_final.v \
  "$root"/flow/pimc_func.sdc "$root"/flow/pimc_shift.sdc; do
  if [ ! -s "$file" ]; then
    echo "handoff: $file is missing" >&2
    exit 1
  fi
done
rm -rf "$out" "$readback"
mkdir -p "$out" "$readback"

export HANDOFF_ODB=$results/6_final.odb HANDOFF_DIR=$out HANDOFF_WORK=$readback
status=0
step() {
  local log=$readback/$1.log
  shift
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "handoff: $(basename "$log" .log) done in $((SECONDS - start)) s"
  else
    echo "handoff: $(basename "$log" .log) FAILED, see $log" >&2
    status=1
  fi
}
openroad_run=(openroad -exit -no_init -threads "$threads")

# views
cp "$results"/6_final.gds "$out"/pimc.gds
cp "$root"/flow/pimc_func.sdc "$root"/flow/pimc_shift.sdc "$out"/
step extract env RCX_RULES="$platform"/rcx_patterns.rules HANDOFF_CORNERS="$corners" \
  "${openroad_run[@]}" "$root"/flow/handoff_extract.tcl
step antenna "${openroad_run[@]}" -python "$root"/flow/handoff_antenna.py
step abstract "${openroad_run[@]}" "$root"/flow/handoff_abstract.tcl
for corner in $corners; do
  step "timing_$corner" env HANDOFF_CORNER="$corner" HANDOFF_SDC="$root"/flow/pimc_func.sdc \
    HANDOFF_LIBS="${cell_lib[$corner]} ${sram_lib}_${sram_corner[$corner]}.lib" \
    "${openroad_run[@]}" "$root"/flow/handoff_timing.tcl
done
if [ $status != 0 ]; then
  exit 1
fi

commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)
cat >"$out"/README.txt <<EOF
Nonthaburi-PIMC hand-off views

Written from $results/6_final.odb,
the routed database that sign-off reads, in a checkout at commit $commit.

pimc.gds            layout, the flow's merged GDS with the kit's SRAM and cell layouts
pimc.lef            abstract: outline, signal pins on the block's edges with their antenna
                    areas, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1
                    and OVERLAP over the block less the keep-out at the north-east corner,
                    none on TopMetal2
pimc_slow.lib       timing views, functional mode, one corner each
pimc_typ.lib        (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
pimc_fast.lib
pimc.v              netlist of that database as sign-off exports it: fill cells left
                    out, antenna diodes kept
pimc_pg.v           the same netlist with VDD and VSS
pimc_slow.spef      parasitics of the routed database, one file a corner
pimc_typ.spef
pimc_fast.spef
pimc_func.sdc       constraints of the functional mode (122.88 MHz)
pimc_shift.sdc      constraints of the scan shift mode (25 MHz)

SRAM models
The block holds four $sram SRAMs of the IHP kit. Their
layout in pimc.gds, their function in simulation and their timing come from the kit's
own views, which were not checked against the layout here. Netlist and SPEF stop at the
SRAM pins, so every path that starts or ends at an SRAM is timed with the kit's Liberty
model, and its slack is an estimate. The arcs of the timing views run from ports to
registers and from registers to ports, and no worst path through a port crosses an SRAM.
The fast views use the SRAM's fast model, which the kit gives at -55 C, beside cells at
-40 C.

Antenna areas
Every signal pin of pimc.lef carries the antenna areas of its net inside the block, read
from the routed database: ANTENNAGATEAREA (OXIDE1) sums the kit's gate areas of the cell
inputs on the net, ANTENNADIFFAREA those of its driver and antenna diodes, and
ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA give the net's merged wire, via and pin
shapes on each layer. The gate and diffusion areas name the highest layer that the net
reaches inside the block, because the gates are joined to the pin only once that layer
is made. An input that drives nothing carries the metal area of its pin shape alone.

Timing views
Each view was written by write_timing_model in an OpenROAD session with only its corner
loaded, from pimc_func.sdc without a driving cell on clk, so that the chip's clock
driver is not counted twice. write_timing_model sets the SDC's derates aside, so the
arcs are nominal: apply the block's 5% to the instances' arcs (set_timing_derate
-cell_delay) for the clock-to-output paths. The setup and hold checks at the inputs stay
nominal and read better than the block's own timing with OCV (see Readback). scan_en is
held low, so the views carry no arc on it, and scan shift is timed from the netlist,
SPEF and pimc_shift.sdc. The block bounds rst_n by set_max_delay -ignore_clock_latency,
and the views turn that into a setup arc from clk that counts the clock latency, so the
chip must keep its own bound on rst_n.

Parasitics
The SPEF files were extracted by OpenRCX with the platform's rules, which hold one
process model, so the three files carry the same nominal RC. Sign-off's own extraction
scales it at the slow and fast corners.

Constraints
Both SDC files source /opt/signoff/sdc.tcl, which sets the port budgets against the
block's mean clock arrival. Read them after the netlist and the SPEF, with the Tcl
variable clock_tree_built set to 1.
EOF

# readback
for corner in $corners; do
  libs="${cell_lib[$corner]} ${sram_lib}_${sram_corner[$corner]}.lib"
  for mode in func views shift; do
    step "block_${mode}_$corner" env HANDOFF_CORNER="$corner" HANDOFF_MODE="$mode" HANDOFF_LIBS="$libs" \
      sta -no_init -exit -threads "$threads" "$root"/flow/handoff_read_block.tcl
  done
done

period=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' "$root"/flow/pimc_func.sdc)
setup_uncertainty=$(sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\) .*/\1/p' "$root"/flow/pimc_func.sdc)
hold_uncertainty=$(sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) .*/\1/p' "$root"/flow/pimc_func.sdc)
keepout="$(sed -n 's/^export PIMC_KEEPOUT_WIDTH = //p' "$root"/flow/config.mk) $(sed -n 's/^export PIMC_KEEPOUT_HEIGHT = //p' "$root"/flow/config.mk)"
for corner in $corners; do
  step "views_$corner" env HANDOFF_CORNER="$corner" HANDOFF_TECH_LEF="$platform"/lef/sg13g2_tech.lef \
    HANDOFF_CELL_LEF="$platform"/lef/sg13g2_stdcell.lef HANDOFF_LEF="${HANDOFF_LEF:-$out/pimc.lef}" \
    HANDOFF_CELL_LIB="${cell_lib[$corner]}" HANDOFF_LIB="$out/pimc_$corner.lib" HANDOFF_KEEPOUT="$keepout" \
    HANDOFF_PERIOD="$period" HANDOFF_UNCERTAINTY="$setup_uncertainty $hold_uncertainty" \
    "${openroad_run[@]}" "$root"/flow/handoff_read_views.tcl
done
step gds python3 "$root"/scripts/handoff_gds.py "$out"/pimc.gds "$out"/pimc.lef --map "$platform"/sg13g2.map \
  --keepout $keepout --macro $sram

# summary, also appended to the README
{
  echo
  echo "Readback"
  echo "corner  block WNS  TNS      hold    shift WNS  hold    view WNS  hold    view - netlist"
  for corner in $corners; do
    block=$readback/block_func_$corner.tsv
    shift_mode=$readback/block_shift_$corner.tsv
    views=$readback/views_$corner.tsv
    if [ -s "$block" ] && [ -s "$shift_mode" ] && [ -s "$views" ]; then
      awk -F'\t' -v corner="$corner" '
        FILENAME == ARGV[1] && $1 == "worst" { block[$2] = $3 }
        FILENAME == ARGV[1] && $1 == "total" { tns = $3 }
        FILENAME == ARGV[2] && $1 == "worst" { shift_mode[$2] = $3 }
        FILENAME == ARGV[3] && FNR > 1 {
          if (!($3 in view) || $6 < view[$3]) view[$3] = $6
          if ($2 != "rst_n") { d = $6 - $5; if (n++ == 0 || d < low) low = d; if (n == 1 || d > high) high = d }
        }
        END { printf "%-7s %-10s %-8s %-7s %-10s %-7s %-9s %-7s %+.3f to %+.3f ns\n", corner, block["setup"], tns,
              block["hold"], shift_mode["setup"], shift_mode["hold"], view["setup"], view["hold"], low, high }' \
        "$block" "$shift_mode" "$views"
    else
      echo "$corner  not read"
    fi
  done
  echo "Block figures: netlist and SPEF in OpenSTA with the handed-off SDC (ns)."
  echo "View figures: pimc.lef and the corner's view in OpenROAD, two instances in one top,"
  echo "port delays set from the netlist's own arrival and required times; the last column is"
  echo "the spread of port slacks through the view against the netlist, rst_n aside."
  echo
  grep -h "^note:\|^FAULT:" "$readback"/gds.log "$readback"/views_*.log 2>/dev/null | sort -u
} | tee -a "$out"/README.txt

exit $status
