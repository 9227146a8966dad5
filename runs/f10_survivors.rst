Run f10: the three surviving mutants
====================================

``signoff run --release`` on run f10's build (with the pending list emptied)
caught every drawn mutant but three, and sign-off's proof of equivalence
decided none of the three within its time limit::

  3,all,survived,,rtl/pimc_clock_gate.sv:8: u_basis_gen.u_rotator3.u_gate.test_en inverted at pin SCE of u_mac1.u_gate_s6.u_cell
  24,all,survived,,rtl/pimc_seq.sv:942: u_seq.recip_setup inverted
  27,all,survived,,"rtl/pimc_seq.sv:726: '!inject_busy1' stuck at 0, in the logic of u_seq.inject1_next"

By the arguments below, none of them changes an output of the block at N = 6
under any input that the interface allows, so no test can catch them. The
bench and the cases were left as they were.

Mutant 3, scale-stage gate of u_mac1 held open
----------------------------------------------

The net is ``scan_en``, named after one of its loads. With ``SCE`` high the
gate of ``u_mac1`` stage 6 passes every clock, so ``s6_diag``, ``s6_tag``,
``s6_re`` and ``s6_im`` load in every cycle instead of only after a cycle with
``s5_valid`` or ``inject_valid``. ``s6_valid`` is registered from that same
enable, so in every cycle where ``s6_valid`` is high both designs loaded the
same values at the previous edge. The registers differ only while
``s6_valid`` is low.

Every load of the stage qualifies it with ``s6_valid``. The file writes
through ``write_valid1 && write_enable``, the covariance saturation flag
through ``write_valid1``, and the diagonal holding registers of
``pimc_vectors`` through ``diag_valid1``. The sequencer registers
``leading_one(diag_value1)`` in every cycle, but reads the result only
together with ``diag_positive[1]``, which is registered at the same edge from
``diag_valid1``. No output can differ.

Mutant 24, reciprocal setup enable inverted
-------------------------------------------

``recip_setup`` opens the gates of ``lambda_term`` and ``floor_limit`` in
``pimc_recip`` for the one cycle S + 1 after the snapshot cycle S in which
``take_q`` is high. Inverted, the two registers load in every cycle except
S + 1. The original holds the functions of ``update_k`` and ``exponent`` as
they stand in cycle S + 1, and the mutant those of the cycle before the last
edge. ``lambda_term`` is read only at an edge where ``r0_valid`` is high, one
cycle after ``recip_start``, and ``floor_limit`` only where ``r2_valid`` is
high, two cycles later.

``recip_start`` needs ``busy`` and the gamma chain of ``u_mac1``, which
issues after the N^2 pi operations of the update loaded at S. Abort and
``flush`` clear the reciprocal and the chain in flight, and an update only
ends after its reciprocal has returned, so every use lies at least
N^2 cycles after the S of its own update. Between S + 1 and that use neither
input moves. ``update_k`` loads only at ``take_q``. ``exponent`` changes at a
reload, which coincides with ``take_q``, at a rise of ``run``, which aborts
the update and clears ``busy``, at the reciprocal's floor result and at the
exponent decision, both of which follow the use. Both designs therefore
present the same ``lambda_term`` and ``floor_limit`` at every edge that reads
them.

Mutant 27, no held-diagonal write-back on u_mac1
------------------------------------------------

``inject1_next`` stays low, so each of the N held diagonal values is written
through ``u_mac0`` in a cycle where its scale stage is free, instead of
through ``u_mac1`` when only ``u_mac0`` is busy. The values and addresses are
the same. Only the cycle of some diagonal writes moves. No covariance read
meets the moved writes, because the pi phase of the next update is the first
to read a diagonal entry again, and the next snapshot waits for ``ended``,
which waits for all N writes. An abort stops the write-backs in both designs,
and P is reloaded at the next rise of ``run`` before it is read. The register map has no covariance register.
What could show is the cycle of the last write of an update, through
UPDATE_CYCLES, ``ended`` and OVERRUN.

Let d be the cycle in which the last diagonal operation issues. The exponent
decision is ready at d + 11 in every update. ``u_mac0`` takes update
operations only in the two cycles of each pass after its filter taps
(spacing 2 and 1), and passes start at least 8 cycles apart, so its scale
stage is busy in at most two of any eight consecutive cycles. The mutant
therefore issues its last write-back by d + 18, which writes at d + 20. After
d there are N + N(N-1)/2 = 21 coefficient and entry operations, one a cycle
on ``u_mac1`` from d + 1 and at most two in eight on ``u_mac0`` from d, so the
last of them issues at d + 16 or later and writes at d + 24 or later. The last
write of every update is an entry write at least 4 cycles after the last
diagonal write in both designs, and UPDATE_CYCLES, ``ended`` and the commit
are unchanged.

This holds at N = 6, the size that is built. Above N = 8 the filter also takes
``u_mac1``, and the margin was not worked out.

Side-by-side simulation
-----------------------

The unmutated and the mutated RTL were built with Verilator into one top that
drove the bench from the unmutated copy, and every output of the block was
compared in every cycle from the first reset on. Each mutant ran the twelve
runs of the bench and 126 more (150 for mutant 27), over the cases with
random, burst, irregular and fixed spacings of 8 to 15 cycles, random carrier
phases, random output backpressure and two seeds each. No output differed.
In about 16,000 updates with write-backs the least margin of mutant 27 was
4 cycles, the same as in the unmutated RTL, as the count above predicts. The
harness instantiates the design twice and reads its internal nets, so it is
not part of the repository.

======== ================================================ ================
Mutant   Outputs it reaches                               Caught
======== ================================================ ================
3        none, every load of stage 6 is qualified by      no, equivalent
         ``s6_valid``
24       none, both registers are read only after their   no, equivalent
         inputs have settled for the update
27       none at N = 6, the last write of an update is    no, equivalent
         an entry write
======== ================================================ ================

No formal proof was run on the block. The mutant run of the unchanged bench
repeats f10's result::

  PASS  mutants      2 of 2 items passed, 349 s
  all: 90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 1 set aside)
  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The bench and coverage pass as before (lines 99.1%, branches 98.9%).
