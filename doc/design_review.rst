Nonthaburi-PIMC design review
=============================

The plan was reviewed before design work against the requirements alone. Every
fault below was shown with a concrete failing case and is fixed in the
specification. A second review of the fixed plan found the five cases in the
second table. Case names refer to the test vectors under ``tests/cases``, and
model tests to the reference model's own tests. An entry marked pending has no
test or run yet.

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
     - workload at spacing 9 and 7 (testbench run pending), workload_n6,
       workload_n10 (project script pending)
   * - DR-2
     - A coefficient readback requested just before a commit sends some words
       from the old set and some from the new. Update flags make STATUS
       readback cycle-dependent.
     - serious
     - The readback buffer is loaded in the cycle the request is registered.
       Update flags join STATUS at the commit.
     - readback (testbench run pending)
   * - DR-3
     - A re-initialize landing inside phase 4 is overwritten, and the commit
       writes old w plus k conj(e) over zero. A new lambda is seen by phase 4
       but not by gamma.
     - serious
     - Freeze, re-initialize and K take effect at the first snapshot after the
       packet. K is latched there and re-initialize discards the staged set.
     - modes (testbench run pending)
   * - DR-4
     - With carriers at slot phase 3, one more cycle of parser latency makes a
       different carrier transfer sample 0. A carrier 7 cycles late also needs
       one more sample of delay than D_MIN gave.
     - serious
     - Carrier sample 0 is each carrier's first transfer at or after uplink
       sample 0. D_MIN covers the carrier window of 0 to 7 cycles.
     - phases at carrier phases 0 to 7 (testbench run pending)
   * - DR-5
     - At N = 8 ``u_mac0`` reads the tap window in every cycle of back-to-back
       passes, so a window shifted when the history read lands feeds the last
       ops of one pass with taps of the next.
     - serious
     - A holding register receives the history read, and the window shifts
       only at the first cycle of a pass.
     - RTL assertion that no window shifts inside a pass (pending), workload
   * - DR-6
     - After reset and a rise of ``run``, window entries keep power-up values
       and the rotator phases start anywhere.
     - serious
     - Windows, holding registers, rotator phases, snapshot, staged set and
       exponent clear when ``run`` rises.
     - restart (testbench run pending), gate-level runs from random start
       states (pending)
   * - DR-7
     - Clamping gamma to the floor with an indefinite P (u^H P u = -1) makes P
       run away, and w saturates within four updates.
     - serious
     - A gamma below the floor raises GAMMA_FLOOR, skips phases 3 to 5 and
       reloads P. A negative INIT_M reaches it from the ports.
     - model test of the gamma floor, limits (negative INIT_M)
   * - DR-8
     - After a reset between a header and its data word, the data word is
       decoded as a header and can write any register.
     - serious
     - TUSER bit 1 marks a header, and the parser discards configuration words
       until the next one.
     - reset_packet (between header and data), reset_traffic (between two
       packets), testbench runs pending
   * - DR-9
     - A snapshot that waits for e(s) at cycle 12 of the pass leaves 2 spare
       cycles at N = 8 and overruns at N = 10.
     - serious
     - u(s) is taken at the first cycle of pass s, and e(s) is latched when it
       appears.
     - ``FIGURE update_cycles`` of the workload (pending), workload_n10
   * - DR-10
     - A 36-entry file cannot hold N = 9 or 10, and N/2 taps a basis is 4.5 at
       N = 9.
     - serious
     - The file holds N(N+1)/2 entries. b3 takes ceil(N/2) taps and b5
       floor(N/2).
     - workload_n6, workload_n10 (project script pending)
   * - DR-11
     - A placement region that also holds the vectors needs 63% density.
     - serious
     - The region holds only the register file and both MAC units.
     - floorplan check (pending)
   * - DR-12
     - With TREADY low for 8 cycles during a 9-word reply, the output fills and
       the next sample is dropped.
     - minor
     - A readback word enters the FIFO only while two entries are free.
     - backpressure run with a reply in flight (pending)
   * - DR-13
     - With one carrier off, P grows by 1/lambda every update and fills the
       exponent in about 0.9 ms at K = 4.
     - minor
     - At E >= CEIL the division by lambda is skipped and DIV_SKIP is raised.
     - limits (silent carrier), idle, model test of idle recovery
   * - DR-14
     - 32,000 cells with 63.5 um^2 scan flops give 55.6% on the planned core.
     - minor
     - The core is sized from 32,000 cells, and utilization leaves out the
       SRAM halos.
     - first synthesis and floorplan check (pending)
   * - DR-15
     - A one-stage 18 x 18 complex product is not shown to close at the slow
       corner.
     - minor
     - A trial synthesis of ``pimc_cmac`` fixes the stage count before the
       schedule. A second stage still leaves about 10 cycles at N = 8.
     - trial synthesis and placed timing report (pending)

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
     - The division is skipped at COV_CEIL, and P is renormalized every update,
       so it stays positive definite through the idle time.
     - idle, model test of idle recovery
   * - SR-2
     - Separate rounding of the real and imaginary parts of k_i leaves a small
       imaginary part on each diagonal entry. It accumulates, and P stops
       being Hermitian.
     - serious
     - The imaginary part of every diagonal W is set to 0 before the division,
       and again at the write.
     - model test of the diagonal over the workload and idle runs, workload
   * - SR-3
     - ``run`` cleared, a delay written and ``run`` set, back to back, during
       phase 4. The aborted update keeps writing covariance entries over the
       reloaded P.
     - serious
     - A rise or fall of ``run`` aborts the update, every MAC operation and
       every SRAM read in flight, and the reload of P follows the abort.
     - restart (testbench run pending)
   * - SR-4
     - A carrier 7 cycles behind its uplink sample lands its basis sample in
       the holding register after the pass at D = D_MIN has started.
     - serious
     - The specification bounds the carrier-to-holding-register latency at
       D_MIN and states the carrier window for integration.
     - phases at carrier phases 0 to 7 (testbench run pending)
   * - SR-5
     - A second read request while the first reply drains reloads the
       readback buffer, so the first reply ends with words of the second.
     - minor
     - One reply is outstanding at a time. The later request is discarded and
       raises READ_DROPPED.
     - readback, request directly behind another (testbench run pending)
