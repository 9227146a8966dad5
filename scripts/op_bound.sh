#!/bin/sh
# usage: scripts/op_bound.sh [BOUND]
# Proves by induction that the sequencer's operation queue (head, ahead, third, fourth) at N = 6 only ever
# holds indices from 0 to BOUND (default N - 1 = 5), with i < j in the entry phase, from any state that
# the reset or a zero start reaches, under free inputs. entry_index() then never takes its loop's step
# r >= N, which is where signoff's mutant 2 changes an adder. Exit 0 only when the proof succeeds.
set -eu
cd "$(dirname "$0")/.."
bound=${1:-5}
work=build/op_bound
mkdir -p "$work"
cat > "$work/op_bound.ys" <<EOT
read_slang --top pimc_seq -G N=6 --ignore-timing --ignore-assertions rtl/pimc_seq.sv
proc
flatten
opt_clean
expose w:head w:ahead w:third w:fourth
read_verilog -formal -sv formal/pimc_seq_ops.sv
chparam -set BOUND $bound pimc_seq_ops
hierarchy -top pimc_seq_ops
proc
flatten
setundef -undriven -anyseq
async2sync
dffunmap
opt -fast
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 20 -verify -show-all
EOT
yosys -q -s "$work/op_bound.ys" -l "$work/op_bound_$bound.log" > /dev/null
grep "^Base case for induction length\|^Induction step proven" "$work/op_bound_$bound.log"
echo "op_bound: proved for BOUND = $bound ($work/op_bound_$bound.log)"
