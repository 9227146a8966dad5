Run cg2: clock gates with short enables copied beside their registers
=====================================================================

Design review entry IF-3 found the clock gates' own clock pins early in the
tree. The tree builder balances the registers behind each gate against the
free registers, so the gate's clock pin comes before them by the gate's own
delay and the insertion delay of the tree below it. An enable launched from a
free register loses that much of the period. Run cg2 tried the fixes that the
entry and run cg1 name, each on a copy of run f8's placed database (commit
5097351, the same flow and RTL as f8), with ``make cts`` starting at the tree
stage, and judged them at the tree stage after repair.

Every figure below comes from one reading, ``flow/report_gates.tcl``, of the
database that the tree stage wrote: the slow corner alone, the parasitics of
``flow/layer_rc.tcl`` estimated at placement, the functional constraints with
``scan_en`` held low, and propagated clocks. "Early" is how far a gate's
clock pin comes before the mean arrival at its registers. Hold is read the
same way at the fast corner. The reading is made from the top of the
checkout by::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
    FLOW_VARIANT=report NUM_CORES=4 CORNERS=slow run RUN_SCRIPT=$PWD/flow/report_gates.tcl \
    PIMC_REPORT_DB=$PWD/build/flow/results/ihp-sg13g2/pimc/base/4_1_cts.odb PIMC_REPORT_OUT=build/gates

The report stops on a database without a clock tree (it was run on a placed
database to see it fail) and on an ideal clock.

Baseline
--------

Run f8's own tree stage gave WNS -0.937 ns and TNS -46.3 ns. Three gate
enables failed, the worst on ``u_tap_window.u_window5_gate`` at -0.619 ns with
its clock pin 1.42 ns early, and 315 of the 395 failing endpoints were file
writes (worst -0.366 ns). The worst path of the design does not end on a gate.
It runs into ``u_basis_gen.sum_square_re[27]`` through 17 ``sg13g2_buf_1``
rebuffer cells that the repair after the tree inserted, and the worst file
write passes 19 of them.

The discrepancy of run cg1
--------------------------

Run cg1's tree stage was repeated from its own placed database and scripts,
with the repair's setup and hold passes apart and a database written after
each. The repeat wrote a database identical to cg1's (same hash in the flow's
log), and read:

=========================================== =========== ==========
point in the tree stage                      WNS (ns)    TNS (ns)
=========================================== =========== ==========
after the setup repair                       +0.001      0.0
after the hold repair (619 buffers)          +0.001      0.0
after the legalization that follows          -0.438      -56.06
=========================================== =========== ==========

Cg1's database read -0.438 ns with one corner or both loaded and with
``scan_en`` free or held low, so the way of reading was not the cause. The
repair had strung 24 ``sg13g2_buf_1`` cells on one spot on the path into
``u_cov_file/g_entry[20].value[1]``, at 0.092 ns a stage. Legalization spread
them over about 20 um, each stage's load rose from 0.002 pF to between 0.004
and 0.008 pF and its delay to about 0.11 ns, and the path lost 0.47 ns. Run cg2 shows the same on the current flow: try (a) read -0.402 ns
after the setup repair and -0.747 ns after legalization, and run f8's own
repair reported -0.622 ns for a database that reads -0.937 ns.

Tries
-----

a. Before the tree, each gate whose enable slack on ideal clocks is under
   1.5 ns (just over the most that a gate's clock pin came early in runs f4b
   and f8) is
   split where its registers spread beyond 300 um, as run cg1 did for every
   gate. Six gates qualified and got 19 copies::

     clock gates: u_tap_window.u_window5_gate.u_cell, enable slack 0.443 ns, 96 registers in 6 clusters
     clock gates: u_vectors.u_gate_active.u_cell, enable slack 0.572 ns, 216 registers in 4 clusters

   The tap window copies came 0.49 to 0.69 ns early, against 1.18 and 1.42 ns
   for the original gates.
b. After the tree, buffers (``sg13g2_buf_2``, 0.109 ns each) go ahead of the
   clock pin of each gate whose enable fails, up to the slack of the paths that
   its registers launch less 0.1 ns. The delay moves the gate's registers
   later with it.
c. Every gate is split as in run cg1 (101 gates, 238 copies).
d. Tries (a) and (b) together.
e. Try (a), with the setup repair made once more after the legalization.

==================================== ========= ========= ========= ========= ========= =========
figure                               f8        a         b         c         d         e
==================================== ========= ========= ========= ========= ========= =========
gates                                125       144       125       363       144       144
early mean, worst (ns)               0.82,     0.77,     0.82,     0.54,     0.77,     0.77,
                                     1.42      1.34      1.43      0.78      1.34      1.34
worst enable slack (ns)              -0.619    -0.234    -0.677    -0.309    -0.240    -0.221
failing enables                      3         7         1         6         1         8
WNS (ns)                             -0.937    -0.747    -0.937    -0.925    -0.749    -0.506
TNS (ns)                             -46.3     -18.2     -46.4     -37.9     -16.6     -11.2
failing endpoints                    395       179       395       308       163       113
worst file write (ns)                -0.366    -0.223    -0.366    -0.364    -0.222    -0.257
hold at the fast corner (ns)         +0.040    +0.043    -0.033    +0.039    -0.017    +0.043
hold buffers                         770       700       1,492     577       1,517     700
tree buffers                         3,309     3,285     3,338     2,843     3,414     3,285
==================================== ========= ========= ========= ========= ========= =========

Try (a) helped every figure but the count of failing enables, which are now
short by less. Try (b) fixed the enables that it could reach, but it moved the
tap window registers about 1 ns later, and the hold repair then doubled its
buffers and still left misses at both corners. Its early figures are those of
the tree, since the buffers shift a gate and its registers together. Try (c)
repeated cg1's result: the enables improved, but the file writes did not, so
repair after the tree does not win them back once the chains are legalized.
Try (d) gained 1.6 ns of TNS over (a) for twice the hold buffers and hold
misses. After try (e) the eight short enables are all on copies of the two tap
window gates and the skid gate, by at most 0.221 ns. Try (e) is now the flow: ``flow/clock_gates.tcl`` from
``flow/pre_cts.tcl``, and the second repair in ``flow/post_cts.tcl``.

The uplink skid gate (``u_in_ul.u_skid_gate``) is placed at x = 46 um, beside
the nor gate that drives its enable, and its 34 registers near x = 1,400 um.
The tree builder moved the gate to x = 742 um, which left 700 um of its enable
net on a ``sg13g2_nor2_1`` (2.4 ns of slew) until the repair. That placement
is the cause of the skid gate's short enable, not the tree.

Not checked
-----------

Only the tree stage was run. Nothing was routed or extracted, and no
equivalence or sign-off run was made on the copied gates. The copies were
held by a structural check that every copy has its gate's clock, enable and
test enable and that together they clock exactly the gate's registers (seen to
fail on a register taken off a copy and on a test enable moved to another
net). Port skew was not read. Run f8's tree stage ran at 8 threads and the
tries at 2. Try (e) was repeated with the committed flow by ``make cts`` at 4
threads (42 minutes, synthesis and placement kept), and it wrote the same
database as the try (same hash in the flow's log).
