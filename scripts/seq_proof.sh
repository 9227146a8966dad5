#!/bin/sh
# usage: scripts/seq_proof.sh WORK NAME N WRAPPER EXPOSE PARAMS SAT
# The common part of scripts/op_bound.sh and scripts/col0_proof.sh. Builds pimc_seq at N taps with the internal
# wires EXPOSE (Yosys selections) made ports, reads the formal wrapper WRAPPER, whose module is named after its file,
# sets the wrapper's parameters with chparam PARAMS, leaves every undriven signal free, and runs Yosys's sat with the
# options SAT. Writes WORK/NAME.ys and WORK/NAME.log, prints the base-case and induction lines of the log, and exits
# non-zero when sat does (with -verify, whenever the proof fails or is not reached within its steps).
set -eu
cd "$(dirname "$0")/.."
if [ $# -ne 7 ]; then
  echo "usage: scripts/seq_proof.sh WORK NAME N WRAPPER EXPOSE PARAMS SAT" >&2
  exit 2
fi
work=$1
name=$2
taps=$3
wrapper=$4
expose=$5
params=$6
sat=$7
top=$(basename "$wrapper" .sv)
mkdir -p "$work"
cat > "$work/$name.ys" <<EOT
read_slang --top pimc_seq -G N=$taps --ignore-timing --ignore-assertions rtl/pimc_seq.sv
proc
flatten
opt_clean
expose $expose
read_verilog -formal -sv $wrapper
chparam $params $top
hierarchy -top $top
proc
flatten
setundef -undriven -anyseq
async2sync
dffunmap
opt -fast
sat $sat
EOT
yosys -q -s "$work/$name.ys" -l "$work/$name.log" > /dev/null
grep "^Base case for induction length\|^Induction step proven" "$work/$name.log" | tail -2
