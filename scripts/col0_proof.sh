#!/bin/sh
# usage: scripts/col0_proof.sh [N]
# Proves by k-induction (Yosys sat -tempinduct) that mutant 20 of the mutants check, which inverts bit 0 of
# u_mac0's column pointer col0 in every cycle in which u_mac0 does not advance, changes no operation that the
# sequencer issues at N = 6 (formal/pimc_seq_col0.sv), from the zero state and from reset, under free inputs.
# At N = 7 a pass takes u_mac0 for 7 cycles, an odd number, and the proof must fail. Exit 0 only when it succeeds.
set -eu
cd "$(dirname "$0")/.."
n=${1:-6}
steps=${COL0_STEPS:-40}
work=build/col0_proof
mkdir -p "$work"
cat > "$work/col0_$n.ys" <<EOT
read_slang --top pimc_seq -G N=$n --ignore-timing --ignore-assertions rtl/pimc_seq.sv
proc
flatten
opt_clean
expose w:col0 w:advance0 w:held0_now w:mac0_pi w:take0
read_verilog -formal -sv formal/pimc_seq_col0.sv
chparam -set N $n pimc_seq_col0
hierarchy -top pimc_seq_col0
proc
flatten
setundef -undriven -anyseq
async2sync
dffunmap
opt -fast
sat -tempinduct -prove-asserts -set-init-zero -maxsteps $steps -verify -show col0 -show shadow -show advance0 -show held0_now -show mac0_pi -show take0
EOT
yosys -q -s "$work/col0_$n.ys" -l "$work/col0_$n.log" > /dev/null
grep "^Base case for induction length\|^Induction step proven" "$work/col0_$n.log" | tail -2
echo "col0_proof: proved at N = $n ($work/col0_$n.log)"
