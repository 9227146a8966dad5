Nonthaburi-PIMC specification
=============================

Nonthaburi-PIMC cancels the passive intermodulation (PIM) that two downlink
carriers leave in the uplink of one receive antenna. It forms a third-order and
a fifth-order basis signal from the two carriers, aligns them with the PIM path,
filters them with N adaptive complex coefficients and subtracts the estimate from
the uplink. The coefficients follow recursive least squares (RLS) with a
forgetting factor lambda = 1 - 2^-K. The inverse covariance P is kept as 16-bit
complex mantissas with one shared 6-bit exponent in a flop register file.

The block runs on one clock, ``clk``, at 122.88 MHz. Every stream carries one
sample in each slot of 8 cycles (15.36 MSPS). The ports, the configuration
packets and the register map are given in the Nonthaburi-PIMC interface
description. The reference model is bit-exact to this specification, and its
results depend only on the order of the words on the three input streams, never
on their cycle timing.

Parameters
----------

========== ============================ ==================================
Symbol     Value                        Meaning
========== ============================ ==================================
N          6 to 10, 6 at hand-off       filter taps
N3         ceil(N/2)                    taps of b3
N5         floor(N/2)                   taps of b5
NE         N(N+1)/2 (21 at N = 6)       covariance entries, upper triangle
RB_DEPTH   2N                           largest readback count
M          see `Update schedule`_       update interval in samples
D_MIN      8                            least coarse delay
D_MAX      504                          largest delay of any delay line
========== ============================ ==================================

Rounding rule
-------------

Every rounding point uses one rule, written R(v, s, w). The exact integer v is
divided by 2^s and rounded to the nearest integer, with ties to even. The
result is then saturated to the w-bit two's-complement range. A shift s = 0 is
exact and a negative s is a left shift. A complex value is rounded part by
part. Where a saturation raises a status flag, the flag is named at the step.
Right shifts written ``>>`` and the function floor are arithmetic, that is,
toward minus infinity.

Some steps also use sh(x, a), which is x * 2^a for a >= 0 and floor(x / 2^-a)
for a < 0. Where a step says that a value is held to 48 bits, it is saturated
to the 48-bit two's-complement range, part by part, and raises no flag.

Number formats
--------------

============================ ========= ==================== =======================
Quantity                     Width     Value                Stored in
============================ ========= ==================== =======================
carrier and uplink sample    16 + 16   int * 2^-15          stream words
basis sample b3, b5          16 + 16   int * 2^-15          basis histories
coefficient w_i              18 + 18   int * 2^-16          active and staged sets
covariance mantissa m_ij     16 + 16   m * 2^(E-47)         register file
covariance exponent E        6         0 to 63              sequencer
pi_i                         18 + 18   pi * 2^(E-48)        vector registers
gain k_i                     18 + 18   k * 2^(31-z)         vector registers
error e                      16 + 16   int * 2^-15          output word, snapshot
============================ ========= ==================== =======================

A sample word carries I in bits 15:0 and Q in bits 31:16. A covariance entry
holds the real part in bits 15:0 and the imaginary part in bits 31:16. Only the
upper triangle (i <= j) is stored. Entry (i, j) is at index
i*N - i*(i-1)/2 + (j - i), and below the diagonal P_ji = conj(P_ij). The
imaginary part of every diagonal entry is 0 at every write.

Data flow
---------

The carrier samples are written into their delay lines as they arrive and are
read back D0 and D1 samples later, so that the pair is aligned. The basis
generator forms one b3 and one b5 sample from each aligned pair and writes them
into the basis histories. Each history is read D samples later into a holding
register. At the first cycle of each filter pass the holding register shifts
into a short tap window, so the window holds the regressor u(n) for the whole
pass. The filter computes the cancelled sample from u(n) and the active
coefficient set. The RLS update engine takes a snapshot of u(n) and e(n) once
every M samples and computes the next coefficient set and the next P.

Sample indices count from 0 when ``CTRL.run`` rises. Uplink sample 0 is the
first uplink sample word after the data word that sets ``run``, even while its
packet is still open. Carrier sample 0 of each carrier is its first transfer at
or after the transfer of uplink sample 0, so carrier sample k belongs with
uplink sample k. Carrier samples that transfer while ``run`` is low, or before
uplink sample 0, are accepted and dropped.

The uplink port makes this pairing unambiguous. After a configuration word,
uplink TREADY stays low until 8 cycles after the previous sample word, so
uplink sample 0 transfers at least 8 cycles after the sample ahead of the
packet. Every carrier word of that earlier sample transfers within 7 cycles of
it, and therefore before uplink sample 0, and is dropped. A carrier word that
shares a cycle with uplink sample 0 is carrier sample 0. The pacing rules are
given with the uplink stream in the Nonthaburi-PIMC interface description.

While ``CTRL.run`` is low, a carrier word waits in its port until the filter
pass of the last uplink sample word that transferred at or before it has
started, so carrier TREADY can be low for up to 5 cycles inside the carrier
window, and those words are dropped. With ``run`` high, carrier TREADY is high
for every word offered in its window while uplink sample words transfer at
least 7 cycles apart, as from a source at a spacing of 8, or of 9 and 7 in
turn. After sample words that come closer it can be low inside the window. A
word offered in its window always transfers within it.

Basis generator
---------------

For basis index j, x0 is carrier-0 sample j - D0 and x1 is carrier-1 sample
j - D1, where a sample with a negative index is 0. Let a0, q0 be the I and Q of
x0 and a1, q1 those of x1. The steps are:

======== ====================================================== =====
Value    Definition                                             Width
======== ====================================================== =====
sq_re    R(a0*a0 - q0*q0, 14, 18)                               18
sq_im    R(a0*q0, 13, 18)                                       18
pw       R(a0*a0 + q0*q0 + a1*a1 + q1*q1, 15, 18)               18
t3_re    R(sq_re*a1 + sq_im*q1, 15, 18)                         18
t3_im    R(sq_im*a1 - sq_re*q1, 15, 18)                         18
t5       R(t3 * pw, 15, 18), part by part                       18
r3, r5   rotator applied to t3 and t5                           exact
b3       R(r3, 16 - SHIFT3, 16)                                 16
b5       R(r5, 16 - SHIFT5, 16)                                 16
======== ====================================================== =====

This gives b3 = x0^2 conj(x1) and b5 = b3 (``|x0|^2 + |x1|^2``), each rotated by its
own frequency. A saturation at any step of basis sample j, in either basis,
raises BASIS_SAT. The flag is raised at pass j + D, the first filter pass that
uses the sample, so that a readback can predict it. The 19 real products of one
basis sample share three multipliers over the 8-cycle slot.

Each basis has its own rotator. Its phase is phase(j) = (j * FREQ) mod 2^24,
with FREQ3 for b3 and FREQ5 for b5, so phase(0) = 0 at every rise of ``run``.
The quarter-wave table holds T[i] = round(32767 sin((pi/2)(i + 0.5)/128)) for
i = 0 to 127, rounded half away from zero (T[0] = 201, T[127] = 32766). With
quad = phase[23:22] and idx = phase[21:15]:

====== ============== ==============
quad   s              c
====== ============== ==============
0      T[idx]         T[127-idx]
1      T[127-idx]     -T[idx]
2      -T[idx]        -T[127-idx]
3      -T[127-idx]    T[idx]
====== ============== ==============

The rotated value is r_re = t_re*c - t_im*s and r_im = t_re*s + t_im*c.

Delay lines and D_MIN
---------------------

Each delay line holds 512 samples. D0 and D1 range over 0 to D_MAX, and D
over D_MIN to D_MAX. A value outside its range is clamped by the delay line,
and the register still reads back the value written. Every location not
written since ``run`` rose reads 0 (fill mask), because the SRAMs are never
cleared.

A carrier sample transfers between 0 and 7 cycles after the uplink sample of
the same index (the carrier window, stated in the integration notes). The pass
of uplink sample n starts at least one cycle after its transfer, and the pass
of sample n + D starts at least 8D cycles after the pass of sample n. Basis
sample n must therefore be in its holding register no later than 8D - 6 cycles
after carrier sample n transfers. With D = D_MIN = 8, the latency L_b from a
carrier transfer at the port to the basis sample in the holding register must
be at most 58 cycles. D_MIN is fixed at 8, which leaves room for a second SRAM
read and a deeper basis pipeline without a change of interface.

In the RTL the history read for pass n + D is timed from the start of pass
n + D - 1, and the holding registers take the sample at least 2 cycles before
pass n + D starts. L_b therefore reaches 56 cycles when the later carrier word
transfers 7 cycles after its uplink sample and the passes start 8 cycles
apart. At D = D_MIN the basis pipeline could take 21 more cycles and still
write each sample into its history before it is read.

=============================================== ===========
Figure                                          Cycles
=============================================== ===========
limit on L_b at D = D_MIN                       58
L_b counted from the RTL                        56
=============================================== ===========

Regressor and filter
--------------------

At pass n the regressor is u_i = b3(n - D - i) for i = 0 to N3-1 and
u_(N3+i) = b5(n - D - i) for i = 0 to N5-1, where a basis sample with a negative
index is 0. The filter forms the exact sum y = sum_i conj(w_i) u_i over the
active set, and the output word is e = R(d * 2^16 - y, 16, 16), where d is the
uplink sample. While ``CTRL.run`` is low the output word is d, unchanged.
Every uplink sample word gives exactly one output sample word.

The filter pass of sample n starts when d(n) leaves the uplink skid register,
in the cycle given in `Latency`_.

RLS update
----------

An update takes its snapshot at pass s: u = u(s), e = e(s), K = ``CTRL.K`` (K
values below 4 are used as 4), and div = (E < CEIL), with E and CEIL as they are
at the snapshot. All sums are exact integers.

1. pi. acc_i = sum_j Pt_ij u_j, where Pt_ij = m_ij for i <= j and
   conj(m_ji) for i > j. Then pi_i = R(acc_i, 14, 18). A saturation raises
   PI_SAT.

2. gamma. q = sum_i Re(conj(u_i) pi_i) and
   G = q * 2^16 + (2^16 - 2^(16-K)) * 2^(63-E), so gamma = G * 2^(E-79).
   If G < 2^(75-E) (gamma below 2^-4), GAMMA_FLOOR is raised, steps 3 to 5
   are skipped, P is reloaded to its initial diagonal and the staged set is
   the active set.

   Otherwise the reciprocal is formed as follows. z = floor(log2 G) and
   gm = floor(G * 2^(17-z)), which lies in [2^17, 2^18). With t = gm[16:11],
   the seed is y0 = round(2^24 / (129 + 2t)), rounded half up (a 64-entry
   table of 18-bit values, y0[0] = 130056, y0[63] = 65793). Then
   p = gm * y0, t2 = 2^35 - p and y = R(y0 * t2, 34, 18). The relative error
   of y * gm / 2^34 is below 1e-4.

3. Gain. k_i = R(pi_i * y, 17, 18), a complex value times a real one. The gain
   is k_i * 2^(31-z). It cannot saturate, because y < 2^17.

4. Covariance. For every stored entry (i <= j), W_ij = m_ij * 2^20 -
   sh(k_i conj(pi_j), 50 - z), where the shifted product and W_ij are each held
   to 48 bits. The imaginary part of W_ii is set to 0 first.

   When div is true, L(W) = W + floor(W/2^K) + floor(W/2^2K) + floor(W/2^3K),
   part by part. When div is false, L(W) = W and DIV_SKIP is raised.

   V is the largest real part of L(W_ii). If V <= 0, COV_INDEF is raised and P
   is reloaded to its initial diagonal, while step 5 still runs. Otherwise
   d = floor(log2 V) - 34 and E' = E + d, clamped to 0 to 63, with d then set to
   E' - E. Every entry is written as m'_ij = R(L(W_ij), 20 + d, 16), with the
   diagonal imaginary part 0, and E becomes E'. A saturation raises COV_SAT.

5. Coefficients. w'_i = R(w_i * 2^20 + sh(k_i conj(e), 52 - z), 20, 18), where
   the shifted product and the sum are each held to 48 bits and w_i is the
   active set. A saturation raises W_SAT. The result is written to the staged
   set.

The initial diagonal is m_ii = INIT_M, taken as a signed 16-bit value, with 0
off the diagonal and E = INIT_E. INIT_M must be positive for normal operation.

A negative INIT_M is the one way from the ports to a gamma below the floor in
normal traffic (the limits case does it). The first update finds q < 0, raises
GAMMA_FLOOR and reloads P, so every later update does the same and w stays 0.
While the regressor is still 0, the same setting reaches COV_INDEF instead,
because the diagonal of W is negative. INIT_M = 0 gives COV_INDEF at every
update.

COV_SAT can only come from rounding, because the largest diagonal mantissa lies
in [2^14, 2^15) after renormalization and no off-diagonal entry of a positive
definite P exceeds it. A diagonal value within half an LSB of 2^15 rounds up to
it and saturates.

Update schedule
---------------

After ``run`` rises, pass 0 takes a snapshot, or, with freeze set, the first
pass after freeze is cleared. The update of snapshot s commits its staged set
and its flags at pass s + M, and the next snapshot is taken at the same pass.
At a commit pass the commit takes place before the filter of that pass reads w,
so that pass uses the new set. If an update has not ended by pass s + M, the
commit and the next snapshot wait for the first pass that finds it ended, and
OVERRUN is raised. With the schedule below this does not happen at full rate.

The update is counted in multiply operations issued to the MAC units:

===================== ==========================
Phase                 Operations
===================== ==========================
1, pi = P u           N^2
2, gamma              N, then the reciprocal
3, gain               N
4, covariance         N(N+1)/2
5, coefficients       N
===================== ==========================

The reciprocal is a pipeline of 8 cycles. It starts in the cycle that the
gamma sum is complete in the accumulator of ``u_mac1`` and holds y from the
eighth cycle on. The gain operations issue from the seventh cycle, because
their operands are read one cycle after issue.

M is the least interval whose 8M cycles hold the update, counted from the
first cycle of the snapshot pass to the last covariance or coefficient write,
while the filter keeps its priority on ``u_mac0`` at full stream rate. The
RTL schedule is the longest update measured by the testbench in the workload at
each size.

The sequencer decides the snapshot and the commit from registers and loads the
update state in the cycle after the snapshot pass starts, and the first pi
operation issues on ``u_mac1`` in that cycle.

Phase 1 runs on both MAC units, one row of P at a time, and rows are handed out
in order. ``u_mac1`` takes the next row whenever it has issued the last
operation of its own. ``u_mac0`` takes the next row only when it holds none and
the filter has no tap left to issue in that cycle. Each unit sums a row in its
own chain accumulator. On ``u_mac0`` that is a second accumulator beside the
filter's, and the kind that every operation carries through the pipeline
selects the accumulator, so a filter operation never touches a chain sum and a
pi operation never touches the filter's. R0 gives ``u_mac0`` the multiplicand
P_ij, or conj(P_ji) below the diagonal, as R2 does for ``u_mac1``. The
conjugate is applied after the operand register, so the read path is the
address register, the 36-to-1 multiplexer and the operand register.

A pass start is known only in its own cycle, so the next pi operation of
``u_mac0`` is formed in every cycle without it, and its address is loaded into
R0's address register in any case. A pass that starts in that cycle takes the
operation register for the filter, and the row and column pointers of
``u_mac0`` hold. They advance only when the pi operation is issued, so the
operation is issued in the next cycle that the filter leaves free. The filter
never waits, and its timing and the latency are those of release 1.0.

A row is finished by the unit that started it, with one exception. When
``u_mac1`` finds no row left while ``u_mac0`` still holds one, it takes that
row over and issues it again from its first operation. The first of the two
copies to write its result squashes the other: the other copy's operations in
flight and those not yet issued are dropped, and that unit is released. When
both copies write in the same cycle, the value of ``u_mac1`` is written and the
copy of ``u_mac0`` is squashed. The chain accumulator of ``u_mac0`` is cleared
when its copy is squashed, when the last pi element of the update is written
(the end of phase 1) and at every snapshot, so no row outlives its update.
``u_mac1`` never issues more than the N^2 pi operations of release 1.0, and
every cycle that ``u_mac0`` gives can only shorten phase 1. The accumulator of
``u_mac1`` is not cleared, because a squashed copy is its last pi row and its
next chain operation starts a gamma chain, which loads the accumulator afresh.

Gamma issues on ``u_mac1`` once that unit has no row left to issue. It takes
the rows in the order in which their pi values are written, not in index
order, because a row taken over is written last and would otherwise hold up the
chain. The sum is exact, so the order does not change q. Gain, covariance and
coefficient operations keep the rules of release 1.0: ``u_mac0`` takes them only
in a cycle where no pass can start, so that their issue never waits for the
uplink. The covariance entries issue at least three cycles after the last
diagonal operation, which covers the leading-one and maximum stages of the
exponent decision and the copies of the write-back shift held beside each MAC
unit.

==== ====== ======================== ============ ============
N    ops    cycles, RTL schedule     M, samples   8M, cycles
==== ====== ======================== ============ ============
6    75     89                       12           96
7    98     114                      16           128
8    124    144                      20           160
9    153    195                      27           216
10   185    269                      35           280
==== ====== ======================== ============ ============

At full stream rate ``u_mac0`` has 8 - N free cycles a pass below N = 8 and
none from N = 8 on, so the longest update of the workload is that of release
1.0 at N = 7 to 10. At N = 6 it is 89 cycles, at full rate, where release 1.0
had the stopped stream's 95. At N = 8 and above ``u_mac0``
takes a row in every pass-start cycle, the pass displaces it, and ``u_mac1``
takes that row over at the end of phase 1, so the take-over then costs nothing
against release 1.0.

With the stream stopped after the snapshot pass, the filter of that pass holds
``u_mac0`` for its first min(N, 8) cycles (cycles 0 to min(N, 8) - 1, counted
from the first cycle of the snapshot pass), and above N = 8 the filter's
remainder holds ``u_mac1`` in cycles 1 to N - 8. ``u_mac1`` starts row 0 in
cycle 1, or in cycle N - 7 above N = 8, and ``u_mac0`` takes the next row in
cycle min(N, 8). From then on the rows alternate between the units. A pi value
is written 5 cycles after its last operation is formed (operation register,
operand, product, combine and accumulate), and the figures below count to the
cycle after that write, in which the last pi element reads as written. At
N = 6, ``u_mac1`` runs rows 0, 2 and 4 and ``u_mac0`` rows 1, 3 and 5 from
cycle 6. The last operation of row 5 is formed in cycle 23, ``u_mac1`` takes
row 5 over in cycle 19 and is squashed when ``u_mac0`` writes pi_5 in cycle 28,
and gamma issues in cycles 25 to 30 against 37 to 42 in release 1.0. The later
phases are those of release 1.0, so the update shortens by exactly the cycles
that gamma gains.

==== ================== ================== ============= ===================
N    rows on u_mac1     rows on u_mac0     end of        UPDATE_CYCLES,
                                           phase 1       stopped stream
==== ================== ================== ============= ===================
6    0 2 4              1 3 5              29 (42)       83 (95)
7    0 2 4 6            1 3 5              34 (55)       97 (118)
8    0 2 4 6            1 3 5 7            45 (70)       120 (144)
9    0 2 4 6 8          1 3 5 7            52 (88)       138 (174)
10   0 2 4 6 8          1 3 5 7 9          63 (108)      166 (207)
==== ================== ================== ============= ===================

Release 1.0's figures are in parentheses. The stopped stream at N = 7 took
118 cycles in release 1.0, more than the 114 of its workload, and stayed
within 8M. ``scripts/run_schedule.sh`` holds the RTL to both columns.

The workload prints the longest update as ``FIGURE update_cycles``. It is read
from UPDATE_CYCLES, which counts from the first cycle of the snapshot pass to
the last covariance or coefficient write.

Modes
-----

Freeze, re-initialize and a new K take effect at snapshots, never inside an
update.

``CTRL.freeze`` set
    At the first scheduled snapshot after the packet, the pending update
    commits and no snapshot is taken. No snapshot is taken while freeze is
    set. When freeze is cleared, the first pass after the packet takes a
    snapshot. Freeze set and cleared again before the scheduled snapshot has
    no effect.

``CTRL.reinit`` written 1
    The request is held until the first snapshot after the packet. There the
    staged set is discarded, P is reloaded to its initial diagonal, the active
    set is kept, and the new update starts from the reloaded P. While frozen
    the request waits for the snapshot that follows the unfreeze. The bit reads
    0.

``CTRL.K``
    Latched at each snapshot. Values 0 to 3 are used as 4.

``CTRL.run`` rising
    The sample counts restart at 0, and the tap windows, holding registers,
    fill masks, rotator phases, snapshot and staged set clear. P is reloaded to
    its initial diagonal, w becomes 0, UPDATE_COUNT and UPDATE_CYCLES become 0
    and EXPONENT becomes INIT_E. Every update, MAC operation, basis sample and
    SRAM read in flight is discarded.

``CTRL.run`` falling
    The update in flight is aborted as above and the uplink passes through.
    The active set and STATUS are kept.

A discarded or aborted update never commits, so its flags never join STATUS and
UPDATE_COUNT does not count it. EXPONENT changes only at a commit and at a rise
of ``run``, so a re-initialize leaves it until the next commit.

Concurrent requests
-------------------

Every place where two requests can meet on one address or resource is listed
here with its outcome.

============================================ ===============================================
Requests                                     Outcome
============================================ ===============================================
both file write ports on one entry           never issued by the sequencer, and asserted
                                             against in ``pimc_cov_file``
file read and write of one entry, one cycle  the read returns the old value
file read port claimed twice                 cannot happen, because every MAC owns its two
                                             read ports and its write port
filter and update on ``u_mac0``              the filter wins. Pi operations take any cycle
                                             that the filter leaves free, and gain,
                                             covariance and coefficient operations only
                                             cycles where no pass can start
pass start against a pi operation on         the pass takes the operation register for the
``u_mac0``                                   filter, R0 is read for nothing, and the pi
                                             pointers hold, so the operation issues in the
                                             next free cycle
both copies of a pi row write in one cycle   the value of ``u_mac1`` is written, the copy of
                                             ``u_mac0`` is squashed, and pi_i is written
                                             once
configuration word and an update in flight   a register write takes effect at its word.
                                             K, freeze and reinit wait for the next snapshot,
                                             run-locked registers are refused while ``run`` is
                                             high, and ``run`` cleared aborts the update
readback and a commit                        the reply is copied into the readback buffer in
                                             the cycle its request word is registered, so it
                                             shows the state after the last uplink sample
                                             ahead of the request, and a later commit does not
                                             change it
two read requests                            one reply is outstanding at a time. A request
                                             that arrives while any word of the previous reply
                                             has not entered the output FIFO is discarded and
                                             raises READ_DROPPED
cancelled sample and readback at the output  the sample enters the FIFO first. A readback word
                                             enters only while two FIFO entries are free and
                                             no sample enters in that cycle. A sample that
                                             finds the FIFO full is dropped and counted
flag raised and STATUS cleared, one word     the clear acts on every flag raised by words ahead
                                             of it in the uplink stream, never on a later one.
                                             Within one cycle a set wins over a clear
sample dropped and DROP_COUNT written        the drop is counted after the clear
============================================ ===============================================

The outcome of a readback and of every update is therefore fixed by the order
of the words on the three streams. The fields that depend on cycle timing are
STATUS bits 7, 9 and 10, DROP_COUNT and UPDATE_CYCLES, and the testbench does
not compare them.

Latency
-------

The latency is counted from the cycle an uplink sample word transfers into the
block to the cycle its cancelled sample transfers out, when the output is not
held by backpressure. It is the wait for the filter pass plus min(N, 8) + 6
cycles. ``u_mac0`` issues at most eight filter taps from the first cycle of the
pass. The taps above eight run on ``u_mac1`` one cycle later, in the second
accumulator, which is read at the error stage.

============================================ ==================
Step                                         Cycles
============================================ ==================
transfer to the start of the pass            1 to 5
filter issues on ``u_mac0``                  min(N, 8)
operand, product, combine and accumulate     4
error, round and saturate                    1
output register                              1
============================================ ==================

The pass of a sample starts in the cycle after its transfer, unless one of
these rules holds it back:

- Passes start at least 8 cycles apart.
- A pass starts no earlier than 2 cycles after the configuration word directly
  ahead of the sample is registered. A sample that transfers in the cycle after
  a configuration word therefore starts its pass a cycle late. A change of
  ``CTRL.run`` takes effect in the cycle held this way and adds no delay of its
  own.
- A read request header can wait before it is registered (Nonthaburi-PIMC
  interface description, section Streams), and the sample behind it waits
  with it.

The wait is at most 5 cycles, so the latency is at most min(N, 8) + 11 cycles.

A sample without contention starts its pass in the cycle after its transfer,
and its latency of min(N, 8) + 7 cycles is within the limit of 16 cycles. With
no configuration word between samples, a gap of 7 cycles adds a cycle to the
wait of the sample before it and a gap of 9 cycles takes one off, down to 1,
so at a spacing of exactly 8 every sample waits as long as the one before it.
A source at a spacing of 8, or of 9 and 7 in turn, with no configuration word
between samples therefore stays within 16 cycles from its first sample without
contention on.

The longest figures below come from the workload, at a spacing of 8 counted
from each transfer. Its uplink sample 0 transfers directly behind the packet
that sets ``run``, so that sample and every later one wait 2 cycles.

==== ======================== =====================
N    without contention       longest, measured
==== ======================== =====================
6    13                       14
7    14                       15
8    15                       16
9    15                       16
10   15                       16
==== ======================== =====================

Reset
-----

``rst_n`` is asserted asynchronously and released through the two-flop
``pimc_reset_sync``. It must be held low for at least 2 cycles of ``clk``. The
assertion clears every control and valid register at once, so the length only
has to cover the synchronizer, which needs two clock edges with ``rst_n`` low
to hold its output low through the release. Every TREADY is low from the
assertion until the first cycle after the synchronized release, and the first
word may be accepted in that cycle.

Reset returns every register to its reset value and ``run`` to 0, and the
parser discards configuration words until the next header. The coefficient
sets and the covariance file have no reset, and the SRAMs are not cleared. The
W_I, W_Q and EXPONENT registers are undefined until ``run`` first rises, and
the testbench does not compare them before then. An update, a reply or
a sample in flight at the assertion is lost. The block has one clock and one
reset, so no domain is reset alone.

Clocking and test
-----------------

``clk`` comes from the chip's sample-clock PLL. Registers are gated in groups
through ``pimc_clock_gate``, one gate for each file entry, each vector
register, each tap window, each pipeline stage and the configuration registers.
The MAC stages from the operand registers to the addend registers have two
gates, one for the real and one for the imaginary half, because each half keeps
its own copy of the operands and controls. The gates take their test enable
from ``scan_en``. The SRAM read data is captured two cycles after the read (a
multicycle path of 2), and no access follows a read in the next cycle, because
``A_DOUT`` holds only until the next read.

The clock tree is built by the flow and balances the registers to one
latency, with two planned departures. Clock gates whose enable has less than
1.5 ns of slack before the tree are copied beside their register clusters, so
that each copy's clock pin sees nearly its registers' latency. After the tree,
a register that ends a failing path takes its clock up to three buffers later
(useful skew) where the slack of its own paths and the hold and removal slack
at its data, scan-enable and reset pins leave room; registers with a port in
their input cone or among their loads keep the tree's latency, since the port
budgets count from it. The hold repair that follows buffers the scan data
pins that the later clocks leave short.

Full scan uses eight chains, stitched by placement. In run f16 (release 1.1)
they hold 1,096 and 1,097 flops, 8,772 scan flops at N = 6. Shift runs at
25 MHz. The synchronizer flops stay out of the chains, and ``rst_n`` is held
high during shift.

======= ============= ===========================
Mode    Period        Use
======= ============= ===========================
func    8.138 ns      functional, 122.88 MHz
shift   40 ns         scan shift, 25 MHz
======= ============= ===========================

Floorplan
---------

The core is 2,064.00 x 1,583.82 um, sized at RTL freeze for 52% utilization
(1,372,884 um^2 of standard cells at N = 6, run f3). In run f16 (release 1.1)
it holds 78,535 logic cells and 1,392,550 um^2 of standard cells, at 52.6%
utilization. Utilization is the standard-cell area after scan insertion and
before the clock tree, over the core less the keep-out and the SRAMs with their
halos.

The keep-out covers the north-east corner, 30% of the die width by 25% of its
height, and holds no cells, straps or routing on any layer. The carrier SRAMs
(``u_dl_tx0``, ``u_dl_tx1``) sit on the north edge west of the keep-out with
their pins facing south, and the carrier ports enter between them. The basis
SRAMs (``u_dl_b3``, ``u_dl_b5``) sit on the south edge, mirrored so that their
pins face north. The register file and both MAC units, with the buffers and
gates that repair places between their cells, lie in one region on the west
side, between the uplink and output ports. The region spans x = 70.08 to
1,248.96 um and y = 282.68 to 1,323.82 um of the outline, 37.5% of the core,
against at most two fifths. Every stage of the flow holds them in it, and the
floorplan check judges the final layout. Buffers on nets that leave these
units are placed freely. The vector registers and the sequencer are placed
beside the region. The
basis generator lies between the two pairs of SRAMs, and the tap windows
between the basis SRAMs and the region.

Signals route on Metal2 to Metal5. Static IR drop must stay within 3% of the
supply on each rail.

Power grid
----------

The block is fed through its TopMetal1 straps, which are also its supply pins.
The straps are 4.0 um wide at a pitch of 75.6 um and run north to south across
the whole core, so no cell sits more than 37.8 um of Metal1 rail from a strap.
The Metal1 rails follow every row and are joined to each strap they cross by a
via stack. The SRAMs have their supply pins on Metal4, which Metal5 straps
(2.2 um wide at a pitch of 15.12 um) cross over each macro and join to
TopMetal1. Metal5 carries no straps over the logic and is left to signal
routing.

The grid is sized by the rail current. At the workload the block draws
96.7 mW, that is 81 mA at 1.20 V, spread over 1.39 mm^2 of cells, so one strap
feeds about 2.9 mA and one rail segment between two straps well under 0.1 mA.
The drop is therefore set by the Metal1 rails over their 37.8 um half-pitch
and stays far below the limit. Sign-off's static analysis of run f16, with
ideal supplies on the 28 TopMetal1 pin shapes of each rail, reads 0.127% on
VSS and 0.081% on VDD, so more than 2.8% of the budget is left to the chip's
grid (release 1.0, run f11: 90.7 mW, 0.055% and 0.065%). Full-core Metal5
straps would add nothing that the limit needs.

Test vectors
------------

The reference model writes one folder for each case under ``tests/cases``. All
files hold hexadecimal words, one a line.

============ ====== ==============================================================
File         Digits Content
============ ====== ==============================================================
ul.mem       9      uplink words {tlast, tuser[1:0], tdata[31:0]}
tx0.mem      8      carrier-0 words, line k with the k-th sample word of ul.mem
tx1.mem      8      carrier-1 words, the same way
out.mem      8      expected output sample words (TUSER = 0) in order
rb.mem       9      expected readback words {tlast, tuser[1:0], tdata[31:0]}, echo
                    headers included
rb_mask.mem  8      for each readback word, the data bits that are compared
reset.mem    8      index of the ul.mem word before which reset is asserted for
                    its minimum length, FFFFFFFF for none
count.mem    8      four lines: ul words, carrier words, out words, rb words
============ ====== ==============================================================

Every sample word of ul.mem has a carrier line, whether ``run`` is high or low.
The testbench sends carrier k at a chosen phase of 0 to 7 cycles after the
transfer of uplink sample k. Configuration words are offered back to back, and
sample words one per 8 cycles on average: at a spacing of 8, of 9 and 7 in turn
(7 for a sample behind a configuration word), in bursts of 1, 2, 3 or 4 cycles
and in the sequences 7, 4 and 4, 4, 4, each followed by a long gap. When a case has a
reset, out.mem and rb.mem hold only what follows it. A read request that
expects a reply follows the previous one by at least four sample words. A read
request placed directly behind another is discarded by the block, and the
expected replies leave it out.

============== ==== ===============================================================
Case           N    Content
============== ==== ===============================================================
workload       6    two carriers at -12 dBFS, synthetic PIM path, status and
                    coefficient readback at the end
readback       6    register and coefficient reads at every offset in the update
                    interval, and a request directly behind another
modes          6    freeze, unfreeze, reinit and K changes at every offset, reinit
                    while frozen
phases         6    a run start at D = D_MIN, one sample between the setup and the
                    run packet, replayed at carrier phases 0 to 7
restart        6    run cleared, a delay written and run set, back to back, at
                    every third offset of the interval, then eight restarts with
                    new delays, rotator steps and every basis shift, at random
                    uplink spacing
reset_packet   6    reset between a write header and its data word
reset_traffic  6    reset during an update, with a configuration packet as the first
                    word after release
limits         6    format extremes, every malformed packet, clamped delays and the
                    flags they raise
idle           6    carriers idle until the exponent reaches COV_CEIL at K = 4, then
                    traffic again
rounding       6    400 samples of two carriers at -12 dBFS, then carrier pairs that
                    put each rounding point of the basis generator at half an LSB
                    and one unit either side, each with an even and an odd
                    quotient; a pair counts only if each one-unit move of its
                    exact value that rounds the other way changes the expected
                    words
workload_n7    7    short workload
workload_n8    8    short workload
workload_n9    9    short workload
workload_n10   10   short workload
============== ==== ===============================================================

Sign-off's bench replays the cases of N = 6 in the table but rounding, which
``scripts/run_cases.sh`` replays on the same testbench, since sign-off allows
12 bench runs. ``scripts/run_taps.sh`` replays the short workloads.

The cases below are replayed by ``tb/pimc_schedule_tb.sv`` through
``scripts/run_schedule.sh``, which paces the uplink around the pi phase of each
update and times configuration words to the state of the sequencer.

================= ======= ============================================================
Case              N       Content
================= ======= ============================================================
schedule_n6       6       workload of ten update intervals, replayed at spacings 8 and
                          9 then 7 with the stream shifted 0 to 7 cycles
schedule_n8       8       the same at N = 8, and the take-over case with one 10-cycle
                          gap
schedule_stop_n6  6 to 10 workload of six intervals, stopped after a snapshot pass
to _n10
schedule_restart  6       run cleared and set behind snapshot samples, half of them
                          with the write header ahead of the snapshot sample
schedule_reinit   6       re-initialize written behind snapshot samples
schedule_floor    6       a negative INIT_M, which reaches the gamma floor, then a
                          restart with the default setup
================= ======= ============================================================
