#!/bin/sh
# Directed runs of the update schedule on tb/pimc_schedule_tb.sv. Each size is built from a copy of the RTL
# whose top has its default N changed, in BUILD_DIR (default build/schedule). Exits non-zero when a run
# fails or a figure that a run must show is missing.
set -eu

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/schedule}
mkdir -p "$build"

# stopped-stream figures at N = 6 to 10, as derived in the specification, section Update schedule ("-" prints the figure only)
expect_phase1="29 34 45 52 63"
expect_update="83 97 120 138 166"

default=$(sed -nE 's/^[[:space:]]*parameter[[:space:]]+int[[:space:]]+N[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p' rtl/pimc.sv)
if [ "$(echo "$default" | wc -w)" -ne 1 ]; then
  echo "run_schedule: rtl/pimc.sv has no single 'parameter int N = <taps>' line" >&2
  exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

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

# one build a size, skipped when its sources have not changed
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
    echo "run_schedule: N = $taps not set in the copy of rtl/pimc.sv" > "$work/build.log"
    return 1
  fi

  sources=""
  for file in $rtl; do
    sources="$sources $work/rtl/$(basename "$file")"
  done
  stamp=$(cat $sources tb/pimc_schedule_tb.sv "$build/clock_gate.sv" scripts/run_schedule.sh | sha1sum | cut -c1-40)
  if [ -x "$work/obj/bench" ] && [ "$(cat "$work/stamp" 2>/dev/null || true)" = "$stamp" ]; then
    return 0
  fi
  rm -f "$work/stamp"

  # the runs are short, so the C++ is compiled without optimization to save build time
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 2 --coverage-user \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module pimc_schedule_tb --Mdir "$work/obj" -o bench \
    "$build/clock_gate.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    $sources tb/pimc_schedule_tb.sv > "$work/build.log" 2>&1 || return 1
  echo "$stamp" > "$work/stamp"
}

# builds, two at a time with two threads each
failed=""
for pair in "6 7" "8 9" "10"; do
  for taps in $pair; do
    build_size "$taps" &
  done
  wait
  for taps in $pair; do
    if [ ! -f "$build/n$taps/stamp" ]; then
      echo "run_schedule: N = $taps does not build, see $build/n$taps/build.log" >&2
      exit 1
    fi
  done
done
echo "run_schedule: benches built for N = 6 to 10 in $build"

# run list: name, N, case, options
runs=$build/runs.txt
: > "$runs"
# After the run packet each pass starts two cycles after its sample, so the gap of 10 opens the one pass
# interval of 9 cycles that CR-1 needs.
echo "cr1 8 schedule_n8 +gaps=8 +after_snapshot=3:10,5:24" >> "$runs"
for taps in 6 8; do
  for shift in 0 1 2 3 4 5 6 7; do
    echo "cr2_n${taps}_8_$shift $taps schedule_n$taps +gaps=8 +shift=$shift" >> "$runs"
    echo "cr2_n${taps}_97_$shift $taps schedule_n$taps +gaps=9,7 +shift=$shift" >> "$runs"
  done
done
index=1
for taps in 6 7 8 9 10; do
  phase1=$(echo "$expect_phase1" | cut -d' ' -f$index)
  update=$(echo "$expect_update" | cut -d' ' -f$index)
  options="+gaps=8 +stop=1 +after_snapshot=4:400"
  if [ "$phase1" != "-" ]; then
    options="$options +expect_phase1=$phase1"
  fi
  if [ "$update" != "-" ]; then
    options="$options +expect_update=$update"
  fi
  echo "cr3_n$taps $taps schedule_stop_n$taps $options" >> "$runs"
  index=$((index + 1))
done
for gaps in 8 9,7; do
  label=$(echo "$gaps" | tr -d ,)
  echo "restart_$label $default schedule_restart +gaps=$gaps +restart=mac0,mac1,mac0,mac1,mac0,mac1,mac0,mac1" >> "$runs"
  echo "reinit_$label $default schedule_reinit +gaps=$gaps +reinit=mac0,mac0,mac0,mac0" >> "$runs"
done
echo "floor_8 $default schedule_floor +gaps=8 +shift=3" >> "$runs"
echo "floor_97 $default schedule_floor +gaps=9,7 +shift=5" >> "$runs"
for taps in 6 7 8 9 10; do
  name=workload_n$taps
  if [ "$taps" -eq "$default" ]; then
    name=workload
  fi
  echo "workload_n${taps}_8 $taps $name +gaps=8" >> "$runs"
  echo "workload_n${taps}_97 $taps $name +gaps=9,7" >> "$runs"
done

# runs, four at a time
count=0
while read -r name taps case options; do
  rm -f "$build/$name.dat"
  "$build/n$taps/obj/bench" "+case=$case" $options "+verilator+coverage+file+$build/$name.dat" > "$build/$name.log" 2>&1 &
  count=$((count + 1))
  if [ $((count % 4)) -eq 0 ]; then
    wait
  fi
done < "$runs"
wait

figure() {
  sed -n "s/^FIGURE $2 //p" "$build/$1.log" | tail -n 1
}

missed() {
  echo "run_schedule: $1" >&2
  failed="$failed $2"
}

# verdicts
while read -r name taps case options; do
  verdict=$(grep -a '^BENCH ' "$build/$name.log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ]; then
    missed "$name failed, see $build/$name.log" "$name"
  fi
  for key in update_cycles latency_cycles take_overs squashes_mac0 squashes_mac1; do
    if [ -z "$(figure "$name" "$key")" ]; then
      missed "$name printed no FIGURE $key" "$name"
    fi
  done
  printf '%-18s N = %-2s %-18s %-5s update %4s  latency %3s  take-overs %3s (%s started)  squashes %3s/%-3s  %s\n' \
    "$name" "$taps" "$case" "${verdict#BENCH }" "$(figure "$name" update_cycles)" "$(figure "$name" latency_cycles)" \
    "$(figure "$name" take_overs)" "$(figure "$name" take_overs_started)" "$(figure "$name" squashes_mac0)" \
    "$(figure "$name" squashes_mac1)" "$options"
done < "$runs"

# CR-1: in update 3, u_mac1 takes over the row that u_mac0 started in its one free cycle, and a copy is squashed
line=$(grep -a '^update 3:' "$build/cr1.log" || true)
echo "cr1: ${line:-update 3 did not end its phase 1}"
overs=$(echo "$line" | sed -n 's/.*started rows taken over \([0-9]*\),.*/\1/p')
squashes=$(echo "$line" | sed -n 's/.*squashes \([0-9]*\)\/\([0-9]*\)$/\1 + \2/p')
if [ "${overs:-0}" -lt 1 ] || [ $((${squashes:-0})) -lt 1 ]; then
  missed "cr1 shows no take-over of a started row or no squash in update 3" cr1
fi

# CR-2: a pass start at every column of a u_mac0 row, over the sweep
for taps in 6 8; do
  line="cr2 N = $taps, pass starts by column of the u_mac0 row:"
  column=0
  while [ "$column" -lt "$taps" ]; do
    total=0
    for log in "$build"/cr2_n${taps}_*.log; do
      hits=$(sed -n "s/^FIGURE pass_start_column_$column //p" "$log")
      total=$((total + ${hits:-0}))
    done
    line="$line $total"
    if [ "$total" -eq 0 ]; then
      missed "cr2 at N = $taps: no pass started at column $column of a u_mac0 row" "cr2_n$taps/$column"
    fi
    column=$((column + 1))
  done
  echo "$line"
done

# CR-3 figures against the release 1.0 schedule
index=1
for release in 95 114 144 195 269; do
  taps=$((index + 5))
  phase1=$(figure "cr3_n$taps" stopped_phase1_end)
  update=$(figure "cr3_n$taps" stopped_update_cycles)
  echo "cr3 N = $taps: phase 1 ends at cycle ${phase1:-?}, UPDATE_CYCLES ${update:-?} (release 1.0: $release)"
  if [ -z "$phase1" ] || [ -z "$update" ] || [ "$update" -lt 0 ] || [ "$update" -gt "$release" ]; then
    missed "cr3 at N = $taps: stopped-stream figures missing or above release 1.0" "cr3_n$taps"
  fi
  index=$((index + 1))
done

# the sequencer's cover points, summed over the runs of each size. Verilator counts the cover of each column of a
# held row as one point, whose columns the bench counts itself (CR-2 above).
for taps in 6 7 8 9 10; do
  files=$(while read -r name size case options; do
    if [ "$size" -eq "$taps" ]; then echo "$build/$name.dat"; fi
  done < "$runs")
  counts=$(cat $files 2>/dev/null | tr '\001\002' '|=' | sed -n "s/^C '.*|o=\([^|']*\)|h=[^|']*u_seq\.[^']*' \([0-9]*\)$/\1 \2/p" \
    | awk '{total[$1] += $2} END {for (point in total) print point, total[point]}' | sort)
  needed="r0_pi_read row_take_over copy_squash0"
  if [ "$taps" -eq 6 ] || [ "$taps" -eq 8 ]; then
    needed="$needed copy_squash1 pass_in_row"
  fi
  line="covers N = $taps:"
  for point in $needed; do
    hits=$(echo "$counts" | awk -v point="$point" '$1 == point {print $2}')
    line="$line $point ${hits:-0}"
    if [ "${hits:-0}" -eq 0 ]; then
      missed "cover point $point never hit at N = $taps" "cover_n$taps/$point"
    fi
  done
  echo "$line"
done

if [ -n "$failed" ]; then
  echo "run_schedule: FAIL:$failed"
  exit 1
fi
echo "run_schedule: PASS, $(wc -l < "$runs") runs"
