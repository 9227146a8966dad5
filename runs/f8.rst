Run f8: the correlated flow to sign-off
=======================================

Run f8 is the first whole run with the flow's parasitics correlated with
sign-off's, on the RTL with the register bits taken out and the uplink paced
by TREADY. It is a checkout of commit 99a3164 started with ``make signoff`` at
8 threads. Synthesis and the floorplan were taken over from run f7 (commit
bccb2e7) by the stage keys, since the only synthesis input that differs
between the two commits is the bench's plusargs in design.json. Everything
from placement on ran in f8 itself. It is not the clean-checkout proof that
closure needs.

Stages
------

The fence is lifted before the first legalization (commit 93ff7dd), which
moved cells 3.0 um on average (HPWL +5%) where run f7 had moved them 74.4 um.

============================ ============ ============ ===========================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ===========================
placement, before repair     -5.499       -743.7       corrected estimate
placement, repaired          -0.381       -29.6        second legalization 0.1 um
tree, before repair          -2.907       -148.3       worst on a clock-gate enable
tree, repaired               -0.622       -39.4        492 buffers, 9 hold buffers
global route, repaired       -1.342       -199.8       0 overflow, 248 hold buffers
global route, after antennas -1.495       -489.2       92 antenna faults to 0
routed, extracted            -0.237       -7.08        before the ECO, hold -0.007
routed, ECO                  -0.256       -7.51        hold +0.043
sign-off                     -0.256       -7.5         122 of 17,590 endpoints
============================ ============ ============ ===========================

The tree stage's own figure is optimistic. Run cg2 read the same database at
-0.937 ns: the repair's chains of sg13g2_buf_1, stacked on one spot, lose
0.35 ns when legalized. The global-route estimate, with each layer's
capacitance raised 1.355 times, is pessimistic by about 1.2 ns against the
extracted routing, which sign-off then matched exactly.

The ECO repaired 35 slew, 3 capacitance and 206 setup misses on the extracted
database and reached -0.089 ns on its own estimate, with 107 hold buffers.
Every signal wire was then routed again, and the new routing read -0.256 ns,
so the ECO gained nothing on setup. Detailed routing left 0 violations both
times. Global routing used 69% of Metal2 and 63% of Metal3.

Sign-off
--------

``signoff run`` gave SIGNOFF FAIL. Setup misses at the slow corner in the
functional mode only. The typical and fast corners and the shift mode pass,
and hold passes everywhere.

::

    OPEN  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.256 ns (at least 0),
          u_basis_gen.p1_sum[8]$_DFF_P_/Q to u_basis_gen.sum_square_re[37]$_DFFE_PP_/D;
          122 of 17590 endpoints miss, by 7.5 ns in all
    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row pimc:electrical: remove the row
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row pimc:routing: remove the row
    FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row pimc:rtl: remove the row
    OPEN  drc          3 of 4 items passed
          fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (415.68, 768.01)
    SIGNOFF FAIL pimc (not signed off): 23 passed; failed: rtl, routing, electrical; open: drc, slack

Electrical limits, routing and the comparison with the RTL now pass, and fail
only on their stale pending rows, which are removed since. Equivalence,
gate-level simulation, LVS, antennas, IR drop, power, bench, coverage and
mutants pass.

The one DRC fault is a notch inside net ``u_mac0/_03521_``. The router reached
an sg13g2_a21o_1 pin at x = 415.675 um, 5 nm off the Metal2 track, joined it to
the via on the track at 415.680 um with a 5 nm jog, and the corner of that jog
stands 0.2099 um from the via's enclosure. The router's own check passes it.
The minimum-area faults of run f4b are gone, since the ECO's extraction runs
in a process of its own.

The project's checks after sign-off pass: scan shift through all 8 chains
(1,082 and 1,083 flops), no unknown control output after reset, and the
floorplan check. flow/report_final.tcl reads the read ports at R0 +0.396, R1
+1.023, R2 +0.326 and R3 +1.007 ns, and clock latency from 2.49 to 3.62 ns at
the slow corner and 1.11 to 1.58 ns at the fast. Power at the typical corner
is 89.5 mW (runs/signoff.csv, written by this run's ``--record``).

The worst path is the basis generator's sum stage, a four-row 38-bit addition
in one cycle: 7.18 ns of logic from p1_sum to sum_square_re, with 0.6 ns of
clock skew in its favour and the scan flop's 0.354 ns setup time. The next
four are register-file writes from ``u_seq.round_shift0`` (-0.152 to
-0.173 ns). No clock-gate enable misses: the worst, on ``u_in_ul``'s skid
gate, has +0.837 ns, read from the final database with the hand-off's slow
SPEF in OpenSTA.

``make views`` wrote the hand-off views of f8's database and read each back.
The block's own timing from its netlist and SPEF read -0.256 ns of setup at the
slow corner, +1.966 ns at typical and +2.509 ns at fast, with hold +0.168,
+0.101 and +0.039 ns (sign-off's hold figure is +0.033 ns, and the views'
own readback gives the same at the fast corner). The Liberty views with two instances read between the
ports, so the block's internal miss does not show in them (worst port setup
1.048 ns at the slow corner).

Not checked in this run: port skew against the chip, and the clean-checkout
proof.

What was tried on the way
-------------------------

Run t1 took commit 5097351 (the same RTL and flow) with ABC_AREA = 1, ABC's
mapping with delay targets, from synthesis to global routing at 4 threads.
Its logic came out 2.4% smaller (1,338,866 against 1,371,666 um2). Placement read
-1.262 ns after repair against f8's -0.381 ns, and the tree stage -2.184 ns
against -0.622 ns, with the same sum stage worst. It was stopped during the
repair of global routing and not taken.

Run e1 ran f8's route stage again with the ECO's setup margin raised from
0.05 to 0.3 ns. Its repair resized 504 cells instead of 60, reached the same
-0.089 ns on its estimate, and read -0.241 ns (TNS -8.62 ns) after the new
detailed route. The ECO's loss comes from routing every signal net again, not
from too little margin.

