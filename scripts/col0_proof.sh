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
scripts/seq_proof.sh build/col0_proof "col0_$n" "$n" formal/pimc_seq_col0.sv \
  "w:col0 w:advance0 w:held0_now w:mac0_pi w:take0" "-set N $n" \
  "-tempinduct -prove-asserts -set-init-zero -maxsteps $steps -verify -show col0 -show shadow -show advance0 -show held0_now -show mac0_pi -show take0"
echo "col0_proof: proved at N = $n (build/col0_proof/col0_$n.log)"
