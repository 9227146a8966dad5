Nonthaburi-PIMC design review
=============================

The plan was reviewed before design work against the requirements alone. Every
fault below was shown with a concrete failing case and is fixed in the
specification. A second review of the fixed plan found the five cases in the
second table. Case names refer to the test vectors under ``tests/cases``, and
model tests to the reference model's own tests. Every testbench run is at
N = 6, the default of the top, and the short workloads at N = 7 to 10 are run
by ``scripts/run_taps.sh``, each at an uplink spacing of 8 and of 9 then 7.
The RTL assertions are checked in every run. An entry marked not yet covered
stays open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A pi row started on ``u_mac0`` in one idle cycle (uplink spacing 9 then
       7) is stranded when the filter takes ``u_mac0`` in every later cycle. At
       N = 10 the filter's remainder on ``u_mac1`` crosses every pi chain in its
       one accumulator.
     - serious
     - Multi-op chains issue only to ``u_mac1``. ``u_mac0`` takes single ops in
       idle cycles. Above N = 8 the filter remainder uses a second accumulator.
     - workload at a sample spacing of 8 and at the alternating spacing of 9
       and 7. workload_n7 to workload_n10 at both spacings, against the
       model, through ``scripts/run_taps.sh`` (passed at commit babf28d).
   * - DR-2
     - A coefficient readback requested just before a commit sends some words
       from the old set and some from the new. Update flags make STATUS
       readback cycle-dependent.
     - serious
     - The readback buffer is loaded in the cycle the request is registered.
       Update flags join STATUS at the commit.
     - readback, with register and coefficient reads at every offset of the
       update interval, also with long backpressure
   * - DR-3
     - A re-initialize landing inside phase 4 is overwritten, and the commit
       writes old w plus k conj(e) over zero. A new lambda is seen by phase 4
       but not by gamma.
     - serious
     - Freeze, re-initialize and K take effect at the first snapshot after the
       packet. K is latched there and re-initialize discards the staged set.
     - modes, with freeze, re-initialize and K changes at every offset of
       the update interval and a re-initialize while frozen
   * - DR-4
     - With carriers at slot phase 3, one more cycle of parser latency makes a
       different carrier transfer sample 0. A carrier 7 cycles late also needs
       one more sample of delay than D_MIN gave.
     - serious
     - Carrier sample 0 is each carrier's first transfer at or after uplink
       sample 0. D_MIN covers the carrier window of 0 to 7 cycles.
     - phases, a run start at D = D_MIN replayed with carrier 0 at phases 0
       to 7 and carrier 1 at phases 7 to 0
   * - DR-5
     - At N = 8 ``u_mac0`` reads the tap window in every cycle of back-to-back
       passes, so a window shifted when the history read lands feeds the last
       ops of one pass with taps of the next.
     - serious
     - A holding register receives the history read, and the window shifts
       only at the first cycle of a pass.
     - assertions ``window_still`` (the taps hold in every cycle without a
       pass start) and ``pass_apart`` in ``pimc_tap_window``, workload
   * - DR-6
     - After reset and a rise of ``run``, window entries keep power-up values
       and the rotator phases start anywhere.
     - serious
     - Windows, holding registers, rotator phases, snapshot, staged set and
       exponent clear when ``run`` rises.
     - restart. restart and reset_traffic also run from random values in
       every register (``+verilator+rand+reset+2``, seeds 12 and 11). The
       power-on reset is held for 2 cycles, its least length, and asserted
       again for 2 cycles as the synchronizer releases, because the
       simulator clears a register behind a closed clock gate only on an
       edge of its reset net. An uplink word follows in the first cycle that
       TREADY is high. ``scripts/random_start.sh`` shows that each unit
       starts from other values in the two runs (commit babf28d). At gate
       level, sign-off's gatesim check passed every run on the synthesized
       and final netlists of run f4b from three random starts and from all
       ones. That RTL
       predates commits 1fe4a79 and a5f5292, and the gate-level runs are not
       repeated until the next full sign-off.
   * - DR-7
     - Clamping gamma to the floor with an indefinite P (u^H P u = -1) makes P
       run away, and w saturates within four updates.
     - serious
     - A gamma below the floor raises GAMMA_FLOOR, skips phases 3 to 5 and
       reloads P. A negative INIT_M reaches it from the ports.
     - model test of the gamma floor from a negative INIT_M, limits
       (negative INIT_M, and INIT_M = 0)
   * - DR-8
     - After a reset between a header and its data word, the data word is
       decoded as a header and can write any register.
     - serious
     - TUSER bit 1 marks a header, and the parser discards configuration words
       until the next one.
     - reset_packet (between a write header and its data word),
       reset_traffic (during an update, right after a read request, with a
       write packet as the first word after release)
   * - DR-9
     - A snapshot that waits for e(s) at cycle 12 of the pass leaves 2 spare
       cycles at N = 8 and overruns at N = 10.
     - serious
     - u(s) is taken at the first cycle of pass s, and e(s) is latched when it
       appears.
     - ``FIGURE update_cycles`` of workload and of workload_n7 to
       workload_n10. A late commit also fails the sample comparison with the
       model.
   * - DR-10
     - A 36-entry file cannot hold N = 9 or 10, and N/2 taps a basis is 4.5 at
       N = 9.
     - serious
     - The file holds N(N+1)/2 entries. b3 takes ceil(N/2) taps and b5
       floor(N/2).
     - workload (N = 6) and workload_n7 to workload_n10 through
       ``scripts/run_taps.sh`` (passed at commit babf28d). The longest
       update takes 114 of 128 cycles at N = 7 and 195 of 216 at N = 9.
   * - DR-11
     - A placement region that also holds the vectors needs 63% density.
     - serious
     - The region holds only the register file and both MAC units.
     - The floorplan check on the legalized global placement (CI run of
       commit f2c89a1, frozen outline): the fence holds the 41,109 cells of
       the file and both MACs, with 181 other cells that global placement
       left inside it, at 50.0% density (planned 50%) on 36.4% of the core.
       The check on the final database, with the region at 37.5% of the
       core: run f18 holds all 47,482 engine cells in the region
       (runs/f18.rst), run f17 left 1 outside, and release 1.1's layout,
       rebuilt as trial e11, 68 (runs/f17.rst).
   * - DR-12
     - With TREADY low for 8 cycles during a 9-word reply, the output fills and
       the next sample is dropped.
     - minor
     - A readback word enters the FIFO only while two entries are free.
     - readback with long backpressure (an 8-cycle stall 0 to 7 cycles after
       every reply header), workload with random backpressure. Every run
       fails on a nonzero DROP_COUNT or SAMPLE_DROPPED, except for the
       samples that reset_packet drops on purpose into a held output and
       then clears.
   * - DR-13
     - With one carrier off, P grows by 1/lambda every update and fills the
       exponent in about 0.9 ms at K = 4.
     - minor
     - At E >= CEIL the division by lambda is skipped and DIV_SKIP is raised.
     - limits (silent carrier at K = 4 until the exponent reaches COV_CEIL),
       idle, model test of idle recovery
   * - DR-14
     - 32,000 cells with 63.5 um^2 scan flops give 55.6% on the planned core.
     - minor
     - The core is sized from 32,000 cells, and utilization leaves out the
       SRAM halos.
     - The outline is sized from the synthesized cell area instead (run f1:
       77,839 logic cells at N = 6, die 2086.56 x 1606.50 um at 51.9%), and
       the floorplan check passes on it (utilization, fence share 36.4%).
   * - DR-15
     - A one-stage 18 x 18 complex product is not shown to close at the slow
       corner.
     - minor
     - A trial synthesis of ``pimc_cmac`` fixes the stage count before the
       schedule. A second stage still leaves about 10 cycles at N = 8.
     - Trial synthesis of the MAC (two product stages). Placed at the frozen
       RTL (run f3r), the product stage misses by at most 0.04 ns at the slow
       corner; the worst placed paths (-0.71 ns) are the write-back rounding
       into the file. Closed after routing: run f10 meets setup at sign-off
       (+0.080 ns at the slow corner) with every read port positive.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the carriers idle, every update divides P by lambda. The exponent
       climbs until the mantissas saturate, and cancellation does not come back
       when traffic resumes.
     - serious
     - The division by lambda is skipped once E reaches COV_CEIL, and P is
       renormalized every update. A P that still loses definiteness meets the
       gamma floor or COV_INDEF, and both reload the initial diagonal.
     - idle, model test of idle recovery
   * - SR-2
     - Separate rounding of the real and imaginary parts of k_i leaves a small
       imaginary part on each diagonal entry. It accumulates, and P stops
       being Hermitian.
     - serious
     - The imaginary part of every diagonal W is set to 0 before the division,
       and again at the write.
     - model test of the diagonal over the workload and idle cases,
       workload, idle
   * - SR-3
     - ``run`` cleared, a delay written and ``run`` set, back to back, during
       phase 4. The aborted update keeps writing covariance entries over the
       reloaded P.
     - serious
     - A rise or fall of ``run`` aborts the update, its MAC operations and
       every SRAM read in flight. Filter operations in flight finish, so the
       tap windows clear at the next pass. P is reloaded when ``run`` rises.
     - restart, with ``run`` cleared, a delay written and ``run`` set at
       offsets 0, 1, 3, 6, 9 and 11 of the update interval
   * - SR-4
     - A carrier 7 cycles behind its uplink sample lands its basis sample in
       the holding register after the pass at D = D_MIN has started.
     - serious
     - Basis history reads are timed from the filter pass, and writes keep
       clear of the read slots. The specification bounds the latency from a
       carrier transfer to the holding register at D_MIN = 8 and states the
       carrier window for integration.
     - phases, as for DR-4. The workload with random backpressure draws
       each carrier's phase at random for every sample, with uplink samples
       in bursts of two 4 cycles apart. The other runs hold both carriers at
       one phase per run (0 to 3 and 5 to 7), and limits also runs at
       D = D_MIN after clamping. ``scripts/basis_latency.sh`` replays limits
       and phases at every carrier phase and counts L_b from the RTL, 56
       cycles against the limit of 58. It also checks that every basis sample
       is written before its read and held before its pass (passed at commit
       babf28d).
   * - SR-5
     - A second read request while the first reply drains reloads the
       readback buffer, so the first reply ends with words of the second.
     - minor
     - One reply is outstanding at a time. The later request is discarded and
       raises READ_DROPPED.
     - readback, with a status request directly behind a coefficient
       request. No reply to it is expected, and READ_DROPPED itself is masked
       as cycle-dependent.

Implementation findings
-----------------------

These faults were found by the bench, the reports and the flow after the RTL
was written. They were not part of a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IF-1
     - Uplink samples 1, 2 or 3 cycles apart, or 7 then 4, or 4, 4, 4. Before
       the first pass with ``run`` high, a carrier word waits until the pass
       of every uplink sample ahead of it has started, and passes start
       8 cycles apart, so a carrier word offered in time transfers 8 to
       10 cycles after its uplink sample, outside the carrier window.
     - serious
     - The uplink port holds TREADY low after a sample word until 3 cycles
       after that sample's pass starts, so no pass starts more than 5 cycles
       after its transfer. A source at a spacing of 8, or 9 and 7, is never
       held.
     - workload with random backpressure and burst plans of 1, 2, 3 and
       4 cycles, 7 then 4, and 4, 4, 4 at random carrier phases, with
       ``run`` low and across the run start. restart at random spacing with
       the same plans drawn at random. Every run checks the carrier window,
       TREADY low for 3 cycles after each sample word, and no stall of a
       sample at the spacings of 8 and 9 and 7.
   * - IF-2
     - Read port R0 feeds only the file operand of ``u_mac0``, which only pi
       operations select, and the sequencer of release 1.0 issues those to
       ``u_mac1`` alone. The port's 36-to-1 multiplexer therefore serves no
       operation, and with the stream stopped the whole update runs on
       ``u_mac1`` (95 of 96 cycles at N = 6).
     - minor
     - Release 1.1 hands pi rows to both units, and R0 gives ``u_mac0`` its
       multiplicand (specification, section Update schedule, and the review
       of the change below).
     - the runs that cover CR-1 to CR-3, and run f16, the release run of
       1.1, where R0 carries the pi operations of ``u_mac0`` (read port R0
       +0.605 ns at the slow corner). Closed by run f16: every sign-off check
       of the design passes, and its verdict is SIGNOFF OPEN only for the
       mutants check, a tool item.
   * - IF-3
     - The clock gates' own clock pins lie early in the clock tree, up to
       1.9 ns before the registers that launch their enables, so an enable
       path has that much less than a period.
     - serious
     - Before the tree, every gate whose enable has less than 1.5 ns of slack
       on ideal clocks is copied beside clusters of its registers, and the
       tree stage repairs setup again after legalizing its buffers (run cg2:
       6 of 125 gates, 19 copies, worst enable -0.619 to -0.221 ns and WNS
       -0.937 to -0.506 ns at the tree stage). Copying every gate (runs cg1
       and cg2) moved the file registers earlier and cost the file writes
       their slack.
     - clock tree of run s3c (runs/s3/clock_latency.txt), run f4b's sign-off
       (worst paths on the enables of ``u_vectors``, ``u_tap_window`` and
       ``u_in_ul``, -2.08 ns), run cg2 at the tree stage (runs/cg2.rst).
       In run f8, made before the copies, every enable meets at sign-off's
       parasitics (worst +0.837 ns on ``u_in_ul``'s skid gate, read from the
       final database with the hand-off's slow SPEF), and the worst paths lie
       elsewhere. Runs f9, f10 and f11 carry the copies through sign-off, and
       setup passes there (+0.032, +0.080 and +0.080 ns at the slow corner).
   * - IF-4
     - At carrier phase 7 and uplink spacing 9 then 7, a carrier word of the
       sample ahead of the run packet transfers in the same cycle as uplink
       sample 0 and becomes carrier sample 0, one sample early against the
       model.
     - serious
     - After a configuration word, uplink TREADY stays low until 8 cycles
       after the previous sample word. Both pacing rules need the port's
       TVALID and TUSER[0] in their transfer cycle, so a short gate path now
       stands between those inputs and the TREADY register, against the rule
       that every input meets a register first. The uplink's budget after its
       3.7 ns input delay is 4.19 ns for that path.
     - phases, with a sample between the setup and the run packet and the
       odd replays at spacing 9 then 7 (carrier 0 at phase 7 in replay 7).
       Every run checks that no uplink word transfers within 7 cycles of a
       sample with a configuration word between. The port paths meet their
       budgets at every corner at the sign-offs of runs f8 and f11.
   * - IF-5
     - A row that ``u_mac1`` takes over is written last, and gamma in index
       order then waits for it. At N = 8 and full rate, ``u_mac0`` takes row 1
       in the cycle that the next pass starts and never issues from it,
       ``u_mac1`` takes row 1 over after row 7, and gamma 1 waits for pi_1.
       An RTL copy with gamma in index order takes 147 cycles in workload_n8
       at spacings 8 and 9 then 7, against 144 in release 1.0.
     - minor
     - Gamma takes the rows in the order in which their pi values are
       written. The sum is exact, so q does not change.
     - workload_n8 at spacing 9 then 7 through ``scripts/run_taps.sh`` (144
       cycles) and every workload of ``scripts/run_schedule.sh``, which fails
       a run whose longest update exceeds release 1.0's figure.

Review of the change after release 1.0
--------------------------------------

The change that shares phase 1 between the MAC units was reviewed before it was
written, against the requirements, the plan and the specification and interface
description of release 1.0. Its three faults are fixed in the specification
(section Update schedule). Each is covered by a run of
``scripts/run_schedule.sh`` on ``tb/pimc_schedule_tb.sv``, against the model's
cases, with the sequencer's assertions (``pi_issue_open0``,
``pi_issue_open1``, ``pi_write_open``, ``pi_write_once0``, ``pi_write_once1``,
``pi_all_written``, ``filter_first0`` and ``filter_first1``) checked in every
run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Entry
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - N = 8 with uplink spacing 9 then 7. ``u_mac0`` takes row 1 in its only
       free cycle and issues (1,0), ``u_mac1`` takes row 1 over and writes
       pi_1, and ``u_mac0`` keeps the row with seven operations left. The
       update then waits for the stale copy, or the copy survives into the
       next update and writes a sum that mixes two updates.
     - serious
     - The first copy of a row to write squashes the other, with its
       operations in flight and not yet issued, and releases its unit. The
       chain state of ``u_mac0`` is also cleared at the end of phase 1 and at
       every snapshot.
     - run cr1: schedule_n8 at N = 8, full rate with one 10-cycle gap, then
       two update intervals at full rate and a pause. A 9-cycle gap gives
       ``u_mac0`` no free cycle, because every pass after the run packet
       starts one cycle late (specification, section Latency). Update 3 shows
       the case (one pi operation on ``u_mac0``, the row taken over, the copy
       of ``u_mac0`` squashed). The assertions fail on an RTL copy without the
       squash (``pi_write_open``) and without the clear at the end of phase 1
       (``pi_all_written``).
   * - CR-2
     - N = 6 at spacing 8 with ``u_mac0`` holding a row. The operation (1,2)
       is set up on R0 in the cycle in which the next sample transfers, and
       its pass starts in the next cycle. Counted as issued, P_12 u_2 is lost
       and pi_1 is wrong in every update; if the pass waited, the latency at
       N = 8 would reach 17.
     - serious
     - Every pi operation of ``u_mac0`` is speculative. Its pointers advance
       only when it is issued, and a pass that starts takes the operation
       register for the filter and holds them.
     - runs cr2: schedule_n6 and schedule_n8 at spacings 8 and 9 then 7, with
       the stream shifted 0 to 7 cycles against each update, 32 runs. A pass
       starts at every column of a held row (at N = 6: 72, 72, 118, 117, 119
       and 117 times), and the latency stays at 14 (N = 6) and 16 (N = 8).
       An RTL copy whose pointers advance under a pass start differs from the
       model from sample 40 on.
   * - CR-3
     - N = 6 with the stream stopped after the snapshot pass. The pass holds
       ``u_mac0`` for cycles 0 to 5, so the rows alternate from cycle 6 and
       phase 1 cannot end near half of release 1.0's 36 cycles.
     - minor
     - The figure is the one worked out for each N (specification, section
       Update schedule): phase 1 ends in cycle 29, 34, 45, 52 and 63 at
       N = 6 to 10, against 42, 55, 70, 88 and 108.
     - runs cr3_n6 to cr3_n10: schedule_stop_n6 to schedule_stop_n10 with the
       stream stopped after a snapshot pass. Each run fails unless the end of
       phase 1 and UPDATE_CYCLES equal the derived figures (83, 97, 120, 138
       and 166 cycles, against 95, 118, 144, 174 and 207).

