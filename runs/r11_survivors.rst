Release 1.1 change: the five surviving mutants
==============================================

``signoff run --only coverage,mutants`` on commit 5999087, the first commit
with pi rows on both MAC units, caught 25 of the 30 mutants of the general
draw (83.3% against the bar of 85%) and 100% of the control draw. It ran twice
more, once with ``patience = 3`` in a copy of the configuration, with the
same five survivors::

  2,all,survived,,"rtl/pimc_seq.sv:205: bit 0 of a constant inverted in 'value + N', in the logic of u_seq.ahead_op_next (Yosys's $add, pin B, bit 0 of 4)"
  3,all,survived,,rtl/pimc_clock_gate.sv:8: u_basis_gen.u_rotator3.u_gate.test_en inverted at pin SCE of u_mac1.u_gate_s6.u_cell
  20,all,survived,,"rtl/pimc_seq.sv:801: bit 0 of the value after 'if (mac0_pi && take0) begin' inverted in 'if (advance0) begin', in the logic of u_seq.col0 (Yosys's $mux, pin A, bit 0 of 3)"
  27,all,survived,,rtl/pimc_seq.sv:1139: u_seq.recip_setup inverted
  30,all,survived,,"rtl/pimc_seq.sv:923: '!inject_busy1' stuck at 0, in the logic of u_seq.inject1_next"

Mutants 3, 27 and 30 are release 1.0's survivors 3, 24 and 27 under new
numbers, and runs/f10_survivors.rst argues each of them. The arguments hold
after the change. Mutant 27's needs only that the gamma chain issues well
after the cycle S + 1 that follows the snapshot. With phase 1 shortened it
still starts in cycle 25 of the update with the stream stopped at N = 6, where
``u_mac0`` gives phase 1 the most cycles.
Mutant 30's counts the single operations of ``u_mac0``, whose rules are those
of release 1.0. Mutant 2 is the same
change as release 1.0's mutant 2, which sign-off proved equivalent then. Each
proof runs under ``prlimit --cpu=20`` (mutants/proofs/proof2.log.cmd), and
``patience = 3`` left that limit at 20 s, although sign-off's help says that
patience multiplies every tool's time-out. Mutant 20 is new. By the arguments
below, neither changes an output of the block at N = 6, so no test at the
top's size can catch them. The bench and the design were left as they were.

Mutant 2
--------

Signoff's mutated netlist of run m6 (mutants/mutated.v) places the change in
step r = 6 of the loop of ``entry_index()``, ``value + N - r``. That sum is
selected only when ``6 < low``, and ``low`` there is a register of three bits
loaded from bits 5:3 of an operation, the index ``i``, which the same netlist
compares with 5 and 4 and increments by 1 and 2, as ``successor()`` does. It
is therefore the index of one of the operation queue's registers (``head``,
``ahead``, ``third`` and ``fourth``, the only registers of type ``op_t``), and
``entry_index(i, i)`` of a diagonal operation, whose ``low`` is ``i``.

``scripts/op_bound.sh`` proves with Yosys's ``sat -tempinduct`` that the four
queue registers only ever hold indices from 0 to N - 1 = 5 at N = 6, with
i < j in the entry phase and j = 0 in the others, from the zero state and from
reset, with every input of ``pimc_seq`` free (formal/pimc_seq_ops.sv). The
property is inductive in one step, and the proof takes about 10 s. With
``low`` at most 5, ``6 < low`` never holds, the mutated sum is never selected,
and mutant 2 changes no output. With a smaller bound the script fails, as
it must. With a bound of 2 (``scripts/op_bound.sh 2``) the base case fails
at step 4 from the zero state, where the first snapshot has loaded the queue
with indices 0 to 3 (34 s). With a bound of 4 and the default of 20 steps
(``scripts/op_bound.sh 4``), the induction step fails at every length and
the base case holds, so the script stops without a proof and fails (239 s);
an earlier version of this record called that a counterexample, which it is
not. Given 60 steps (``OP_BOUND_STEPS=60 scripts/op_bound.sh 4``) the base
case fails at step 28, where ``fourth`` holds a gain operation with index 5
(466 s).

This proof stands in for the one that sign-off could not decide in its 20 s.
With mutant 2 counted as equivalent, the general draw would read 25 caught of
29 (86.2%, at least 85 needed). An earlier argument, that the change sat in
the branch of ``describe(third)`` that issues to ``u_mac0`` alone, was a
reading of the RTL and not of the netlist; the proof above does not rest on
it. An RTL copy with the change in both ``describe(third)`` calls fails all 12
bench runs, and with it in that branch alone passes them and all 54 runs of
``scripts/run_schedule.sh``.

Mutant 20
---------

With the mutant, bit 0 of ``col0`` inverts in every cycle in which ``u_mac0``
does not advance its pointers, and a row taken in a cycle in which a pass
starts begins at column 1. While ``u_mac0`` holds a row it fails to advance
only in the cycles that the filter takes: the pass-start cycle and the
``filter0_more`` cycles behind it, NF0 = min(N, 8) cycles in all, and passes
start at least 8 cycles apart, so these blocks never overlap. A change of
``run``, a squash, the end of phase 1 and a snapshot release the row. At N = 6
every block is 6 cycles long, so bit 0 inverts an even number of times and the
pointer is right again at the next issue, and a row taken at a pass start
(column 1 after the take) is back at column 0 after the 5 cycles that follow.
When ``u_mac0`` holds no row, ``col0`` is not read. The same holds at N = 8 to
10, where a block is 8 cycles long, but not at N = 7, where it is 7. An RTL copy with the change
passes the 12 bench runs and all 54 runs of ``scripts/run_schedule.sh``
against the model, and fails only the schedule script's count of pass starts
at column 0 of a held row, which it no longer sees.

``scripts/col0_proof.sh`` proves the part of this argument that lies inside
the sequencer. Its wrapper (formal/pimc_seq_col0.sv) runs ``pimc_seq`` at
N = 6 beside a shadow of ``col0`` that follows the mutant's rule, with every
input of the sequencer free, from the zero state and from reset, and asserts
that the shadow equals ``col0`` in every cycle in which ``u_mac0`` advances
while it holds its row. Yosys's ``sat -tempinduct`` proves it with an
induction of length 21 in 3 min 51 s on one core. The rest was read from the
RTL and not proved: ``col0`` is read only through ``op0_col``, which is zero
while ``u_mac0`` holds no row; ``op0_col`` reaches the next state only under
``advance0`` (the pointer's advance and the end of the row), and the outputs
through the pi op, which issues only under ``advance0``, and through the R0
address; ``pi_op()`` is the only operation with ``from_file`` set, ``u_mac0``
selects the R0 word (``file_word``) only under ``b_from_file`` and loads it
only at an edge of its stage-0 gate, which a valid issue opens, and the R0
word has no other load. The mutant therefore issues the same operations and
takes the same file words. At N = 7 (``scripts/col0_proof.sh 7``) the base
case fails at step 17, with ``col0`` at 1 and the shadow at 0 as ``u_mac0``
advances, as it must, since there a pass takes ``u_mac0`` for 7 cycles; that
run took about 4 minutes.

Status
------

With five survivors against four allowed, the mutants check fails, and it is
listed in ``signoff/pending`` with a reason that starts with 'tool:'. The
proof of ``scripts/op_bound.sh`` stands in for sign-off's proof of mutant 2,
that of ``scripts/col0_proof.sh`` with the reading of the RTL above for
mutant 20, and the arguments above and those of runs/f10_survivors.rst for
the other three (3, 27 and 30), for which no formal proof was run.

Signoff 1.6d ran the check again four times, ``signoff run signoff/pimc.toml
--only mutants`` on the sources of commits d45e573 (run m3), fb00c1c
(run m4), 3933639 (run m5) and fc526d1 (run m6): 25 of 30 caught each
time, with the same five survivors and the same 20 s limit on each proof (mutants/proofs/proof2.log.cmd).
Runs m7 and m8 repeated it on the sources of d95b844 and 83fbf40, whose RTL,
bench and cases are those of fc526d1: the same 25 of 30 and the same five
survivors, in 263 s and 261 s at 4 threads, with each proof still under
``prlimit --cpu=20``. Run m9, on the sources of 9fe2dbb, gave the same in 251 s, and run m10, on
the sources of ec7e259, in 393 s beside a layout run. Run m11, on the sources of 2f874ad
(RTL, bench and cases those of ec7e259), gave the same in 464 s beside a layout run.
Run m12, on the sources of 8859c97 (RTL, bench and cases those of ec7e259),
gave the same in 330 s with the machine otherwise idle, each proof still under
``prlimit --cpu=20``.
Run m13, on the sources of e64e484 (RTL, bench and cases those of ec7e259),
gave the same in 338 s with the machine otherwise idle, each proof still under
``prlimit --cpu=20``.
Run m14, on the sources of 81f59c8, whose bench list held a 13th run (the case
rounding), and run m15, on the sources of 4866e47, whose bench list is that of
ec7e259 again, gave the same in 194 s and 212 s, each beside another sign-off
run and each proof still under ``prlimit --cpu=20``.
