#!/bin/sh
# usage: scripts/op_bound.sh [BOUND]
# Proves by induction that the sequencer's operation queue (head, ahead, third, fourth) at N = 6 only ever
# holds indices from 0 to BOUND (default N - 1 = 5), with i < j in the entry phase, from any state that
# the reset or a zero start reaches, under free inputs. entry_index() then never takes its loop's step
# r >= N, which is where signoff's mutant 2 changes an adder. Exit 0 only when the proof succeeds.
# OP_BOUND_STEPS (default 20) limits the induction's length and the base case's depth. A bound of 2 fails at
# step 4; a bound of 4 fails at step 28, so it needs OP_BOUND_STEPS of 28 or more to show its counterexample.
set -eu
cd "$(dirname "$0")/.."
bound=${1:-5}
steps=${OP_BOUND_STEPS:-20}
scripts/seq_proof.sh build/op_bound "op_bound_$bound" 6 formal/pimc_seq_ops.sv \
  "w:head w:ahead w:third w:fourth" "-set BOUND $bound" \
  "-tempinduct -prove-asserts -set-init-zero -maxsteps $steps -verify -show-all"
echo "op_bound: proved for BOUND = $bound (build/op_bound/op_bound_$bound.log)"
