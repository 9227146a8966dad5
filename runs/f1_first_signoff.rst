First whole run
===============

Run f1 was the first ``make signoff`` from a clean checkout: the pipelined RTL
of commit 14e3e1a through synthesis, scan, floorplan, placement with setup
repair, the clock tree with its repair, global and detailed routing, fill, the
hand-off views and the whole ``signoff run``. Two hooks were pulled into the
checkout before their steps ran: lifting the fence before global routing
(b41a65a) and the floorplan check's own legalization (113cea9). It decided the
repair after global routing, one RTL change in the sequencer, one in the basis
generator and two entries of the sign-off configuration, all made before runs
f2 and f3.

Stages
------

================================= ============ ================================
Step                              time (min)   result
================================= ============ ================================
synthesis (ABC delay script)      4.3          77,839 logic cells, 8,733 flops
floorplan, grid, pins             1.2          die 2086.56 x 1606.50 um, 51.9%
global placement                  7.0
repair_design                     2.4
setup repair, legalization        9.7          WNS -1.56 ns, TNS -841 ns
clock tree and its repair         17.2         WNS -1.18 ns, TNS -167 ns
global routing, antenna repair    6.6          no overflow (43.1% used), 0 left
detailed routing (8 threads)      35.5         0 violations
fill, extraction, final report    5.4          WNS -2.60 ns, TNS -599 ns
================================= ============ ================================

The figures up to the tree are the flow's own, with both corners loaded and
parasitics estimated from placement. The final report reads the flow's own
extraction.

From the tree to the routed database
------------------------------------

Setup lost 1.4 ns between the tree and the extracted routed database. The
worst path was a read of register-file port R2 into ``u_mac1``'s operand
register, where weak gates drove long wires::

     8    0.20    1.90    2.15    8.86 v u_cov_file/_05792_/Y (sg13g2_nand2_1)
     1    0.18    2.76    2.82   11.72 ^ u_cov_file/_09093_/Y (sg13g2_o21ai_1)
                                 12.85   data arrival time
                                 -2.60   slack (VIOLATED)

The flow skipped the repair after global routing (SKIP_INCREMENTAL_REPAIR = 1),
because its legalization could not join new buffers to the engine fence. The
fence is now lifted before global routing, so the repair runs there again.

Sign-off
--------

``signoff run`` on f1 gave SIGNOFF FAIL after 77 minutes, most of them in
DRC. It passed 21 checks: design, size, bench, placement, antenna, grid,
equiv, macros, coverage, parasitics, corners, constrained, exceptions, sdc,
gatesim, power, routing, ir, lvs and drc (every deck clean, no waiver). It
failed:

- slack: setup -3.51 ns at the slow corner (1,922 of 17,654 endpoints, the
  same R2 read path), hold -0.022 ns at the fast corner on 3 SRAM data inputs
- electrical: slew, capacitance and fanout in every mode and corner, among
  them the SRAM address pins (1.34 ns against their 0.476 ns limit at the
  typical corner) and a gated clock branch of the reciprocal with fanout 16
- clocks: clock slew of 360 ps against 150 ps at the reciprocal's result
  registers, behind the same gate
- structure: ``s_axis_ul_tlast`` unread. The interface leaves it
  uninterpreted, and the configuration now lists it under [[allow]]
- crossings: the shift-mode entry for ``rst_n`` matched nothing, since
  sign-off does not search shift mode. The entry was removed
- rtl: the next states of ``u_basis_gen.b3`` and ``b5`` differed from the
  RTL. Synthesis had merged the rounding's fit-mask registers into the
  complements of the sticky-mask registers, which the check cannot pair. The
  masks are now derived from the sticky mask without registers of their own
- mutants: 23 of 30, from the bench before its last extension (27 of 30 on
  the current bench)
- record: runs/signoff.csv did not exist, since the run was made without
  --record. The signoff target now records

The project's own checks on f1 (``make checks``) all passed: the scan shift
through 8 chains of 1,086 and 1,087 flops (2,238 shift cycles at 40 ns), no
control output unknown after reset in the synthesized netlist, and the
floorplan check. flow/report_final.tcl on the flow's extraction gave:

================================== ======================= ==================
Measure                            slow corner             fast corner
================================== ======================= ==================
utilization of the routed design   62.9% (102,421 cells)   .
file and MAC span                  36.4% of the core       .
clock latency, registers and SRAMs 2.48 to 3.36 ns         1.16 to 1.56 ns
spread of clock latency            0.88 ns                 0.39 ns
read port R0 worst setup slack     -2.140 ns               +3.852 ns
read port R1 worst setup slack     -1.327 ns               +4.230 ns
read port R2 worst setup slack     -2.598 ns               +3.576 ns
read port R3 worst setup slack     -0.913 ns               +4.394 ns
worst setup, worst hold            -2.598 ns, .            +2.572 ns, -0.003 ns
================================== ======================= ==================

The SRAM timing views are the kit's slow and fast Liberty; nothing here rests
on a typical-only model.

Changes for the next runs
-------------------------

- repair after global routing (flow/config.mk)
- the sequencer's leading-one search as a halving search (the tree's worst
  path, 1.20 ns short through a 20-gate priority chain)
- the basis rounding masks without registers
- the sign-off configuration's [[allow]] entry and crossing entries

Run f2 has the first two changes, run f3 all of them.
