Run f12: first full run of the shared pi phase
==============================================

Run f12 is ``make signoff NUM_CORES=8`` from a clean clone of commit 3f75840
into an empty folder, with nothing pulled into the checkout while it ran
(242 minutes). It is the first full run of release 1.1's change, which
gives ``u_mac0`` a share of the pi phase through read port R0. Against release
1.0 the flow inputs differ only in the RTL.

Synthesis and placement
-----------------------

The change adds 1,059 logic cells (39,414 against 39,369 in the top, 17,607
against 16,655 in ``u_mac0``, 16,587 against 16,525 in ``u_mac1``) and
89 flops, for 77,476 to 78,535 logic cells and 8,685 to 8,774 flops at the
first synthesis (scripts/cell_count.py). The outline step reads 1,392,550 um2
of cells against 1,369,458 um2, 52.6% of the frozen outline against 51.7%.
The engine fence takes 37.5% of the core at 50.0% density (36.3% at 50.0% in
run f11) and holds 42,074 cells.

Global placement of f12 is byte for byte that of the working build's first
placement of the change. Its picture, runs/f12/placed.png (from
scripts/placed_picture.py with the functional constraints and placement
parasitics), shows ``u_mac0`` and ``u_mac1`` each in two parts,
on either side of the register file, where run f11 had each unit in one
L-shaped part (runs/r11/placed_f11.png). flow/report_place.tcl on the placed
databases, with the functional constraints and placement parasitics:

============================ ================ ================
figure                       run f11          run f12
============================ ================ ================
WNS, flow's repair table     -0.364 ns        -0.262 ns
TNS, flow's repair table     -12.1 ns         -16.1 ns
WNS, report_place            -0.838 ns        -0.597 ns
TNS, report_place            -14.9 ns         -29.9 ns
R0 worst setup slack         +0.233 ns        +0.027 ns
R1                           -0.002 ns        +0.552 ns
R2                           +0.101 ns        -0.209 ns
R3                           +0.666 ns        +0.863 ns
============================ ================ ================

Stages
------

============================ ============ ============ ===========================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ===========================
placement, repaired          -0.262       -16.1        f11: -0.364, -12.1
tree, first repair           -0.448       -9.9         1,050 hold buffers
tree, second repair          -0.431       -8.5         clock-gate enable of the active set
global route, repaired       -0.176       -10.9        0 overflow, 305 hold buffers
routed, before the ECO       -1.579       .            138 slew misses (f11: -0.212, 39)
routed, ECO repair           +0.045       -7.3         repair table, before the new route
routed, after the ECO        -0.450       -1.175       every signal wire routed again
sign-off                     -0.450       -1.175       slow corner, functional
============================ ============ ============ ===========================

The tree's second repair ended on the clock gate of the active coefficient
set, whose enable comes from ``cfg_run`` through the run-change term and the
pass start. Its enable had 0.497 ns of slack on ideal clocks before the tree
against 0.870 ns in run f11, and the clock-gate step copied it for 7 clusters
of its registers against 4.

Sign-off
--------

::

    FAIL  slack        41 of 42 items passed, 243 s
          fail setup/func/slow_1p08V_125C: -0.45041 ns (at least 0), u_seq.b_index0[0]$_DFF_PN0_/Q to u_mac0/s0_im_b_re[2]$_DFF_P_/D; 5 of 17836 endpoints miss, by 1.175 ns in all
    FAIL  clocks       8 of 10 items passed, 430 s
          fail slew/func/typ_1p20V_25C: 194.35 ps (at most 150), u_mac1/s4_tag[5]$_DFF_P_/CLK; 3 of 8774 pins over
          fail slew/shift/typ_1p20V_25C: 194.35 ps (at most 150), u_mac1/s4_tag[5]$_DFF_P_/CLK; 3 of 8774 pins over
    OPEN  mutants      1 of 2 items passed, 841 s
    PASS  drc          3 of 3 items passed, 3927 s
    SIGNOFF FAIL pimc (not signed off): 25 passed; failed: slack, clocks; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, bench, placement, structure,
antenna, coverage, grid, equiv, macros, crossings, parasitics, electrical,
corners, exceptions, constrained, sdc, power, routing, gatesim, ir, rtl, lvs
and drc (clean with no waiver, the SRAMs as the kit's black boxes, density
not checked). Setup is -0.450 ns at the slow corner in the
functional mode (5 endpoints, TNS -1.175 ns), +2.038 ns at typical and
+2.560 ns at fast. Hold is +0.177, +0.099 and +0.042 ns at the slow, typical
and fast corners (f11: +0.048 ns at fast). The shift mode meets setup and hold
at every corner. The mutants row is the pending tool item
(runs/r11_survivors.rst).

The worst setup path at the slow corner, from sign-off's
timing/func/slow_1p08V_125C/setup.rpt (launch clock tree, capture clock and
library columns left out)::

    3.5388 ^ u_seq.b_index0[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    3.8651 ^ u_seq.b_index0[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    4.2888 ^ wire82412/X (sg13g2_buf_8)          243 fF
    4.6281 ^ wire82411/X (sg13g2_buf_8)          306 fF
    5.5125 ^ fanout89654/X (sg13g2_buf_2)        261 fF, slew 0.83 ns
    6.4341 ^ fanout82391/X (sg13g2_buf_1)        138 fF, slew 0.87 ns
    7.1520 ^ fanout82386/X (sg13g2_buf_1)
    7.8081 ^ fanout82384/X (sg13g2_buf_1)
    8.3070 ^ _095189_/Y (sg13g2_o21ai_1)
    9.5654 ^ wire73417/X (sg13g2_buf_4)          six wire buffers from 8.5387
    9.9185 ^ _095192_/Y (sg13g2_o21ai_1)
   10.6897 ^ u_mac0/wire71921/X (sg13g2_buf_4)   three wire buffers from 10.2897
   11.2401 ^ u_mac0/s0_im_b_re[2]$_DFF_P_/D      capture clock 11.4851, required 10.7897
                                                  slack -0.4504

The worst hold path at the fast corner, from
timing/func/fast_1p32V_m40C/hold.rpt, is ``u_config.cfg_freq5[10]`` to
``u_basis_gen.u_rotator5.increment[10]`` at +0.0418 ns.

Cause
-----

All five failing endpoints are operand registers of ``u_mac0`` behind the
multiplicand select, launched from the operation register's ``b_index0``. The
select net crosses from the sequencer to both parts of the split ``u_mac0``,
and after the last detailed route it is driven through a buffer tree of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells with slews of 0.83 to 0.87 ns. Before
the ECO the routed design read -1.579 ns with 138 slew misses, against
-0.212 ns and 39 in run f11. The ECO's repair read +0.045 ns and the design
after its new detailed route -0.450 ns. The three clock pins over the slew
limit are on the gated stage-4 clock of ``u_mac1``, which the new route also
laid out afresh.

The change is therefore not signed off in this run: setup and clock slew
miss. Two trials on the side did not close the gap. The placement of each unit
in one part (runs s2 and s3, runs/s2.rst) did better at placement and worse
at global routing. A second round of flow/eco.tcl on run f12's routed
database (trial e2, 6 threads, outside the repository) resized 4 cells, added
8 buffers and read +0.025 ns in its repair, but -0.568 ns (TNS -3.129 ns)
after its own new detailed route, so repeating the ECO does not converge. The
next attempt has to shorten the multiplicand select of ``u_mac0`` itself.

Other figures
-------------

Sign-off's figures: power 96.7 mW at the typical corner with the workload's
activity (clock 40.1 mW; f11: 90.7 and 37.6 mW), static IR drop 0.13%
(1.55 mV) on VSS and 0.08% (0.97 mV) on VDD, port skew 0.372 ns (f11:
0.196 ns), 78,535 logic cells and 64.5% utilization of the placed core by
sign-off's count. The project's checks after sign-off passed:
scan shift through all 8 chains (2,258 cycles at 40 ns), 0 of 7 control
outputs unknown after reset, and the floorplan check. flow/report_final.tcl
read the read ports at the slow corner at R0 +0.182, R1 +0.154, R2 +0.542 and
R3 +0.558 ns (f11: +0.206, +0.208, +0.162 and +0.840 ns), R0 now carrying the
pi operations of ``u_mac0``, and clock latency over registers and SRAMs from
2.97 to 4.36 ns at the slow corner and 1.32 to 1.93 ns at the fast.
``make signoff`` ended with an error, as it must when sign-off fails.

``make views`` wrote the hand-off views from this database and read them back:
the block's netlist and SPEF give -0.450, +2.038 and +2.560 ns of setup and
+0.177, +0.099 and +0.042 ns of hold at the slow, typical and fast corners, as
sign-off does, and two instances through the views read a worst port setup of
1.034, 2.155 and 2.641 ns and a worst port hold of 0.656, 0.369 and 0.188 ns.
These views are of a design that is not signed off and are not a release.
