Run f16: release run of version 1.1, SIGNOFF OPEN
=================================================

Run f16 is ``make signoff NUM_CORES=8`` from a clean clone of commit fc526d1
into an empty folder, with nothing pulled into the checkout while it ran
(276 minutes). It is the fifth attempt to close release 1.1's change (the pi
phase on both multiply-accumulate units, through read port R0) and the
release run of version 1.1. Against run f15 (commit 3933639) the flow differs
only in the late ECO round of commit 6bd4e72, which repairs setup by sizing
and pin swaps alone.

Synthesis, placement, the tree and global routing repeated runs f13 to f15.
The global placement, the detailed placement, the tree-stage database and the
routed database before the ECO (5_2_route_pre_eco.odb) are byte for byte those
of run f15, and the routed DEF ``6_final.def`` is byte for byte that of trial
e10 (runs/f15.rst), which ran 6bd4e72's late round on f15's routed database.

Stages
------

============================ ============ ============ ==========================================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ==========================================
placement, repaired          -0.262       -16.1        as f12 to f15
tree, second repair          -0.431       -8.5         as f12 to f15
global route, repaired       -0.176       -10.9        as f12 to f15, 0 overflow
routed, before the ECO       -1.579       -57.1        as f13 to f15, 138 slew and 6 capacitance
                                                       misses
first round, repair          .            .            23 drivers mended (17 buffers upsized, 6
                                                       added), as f15
first round, routed          +0.089       0.0          every signal net routed again, hold
                                                       +0.044 ns, 0 capacitance misses
late round, repair           .            .            sizing and pin swaps only: 3 cells
                                                       upsized, 7 pin swaps, 2 hold buffers
late round, routed           +0.096       0.0          29 nets routed again, hold +0.049 ns
sign-off                     +0.096       0.0          slow corner, functional
============================ ============ ============ ==========================================

Synthesis took 4 minutes, global placement 17, placement repair and detailed
placement 17, the tree 18, global routing 21, the route stage with the first
ECO round 91, and the filler stage with the late round 11 (flow logs, elapsed
time).

runs/f16/placed.png shows the placed database (3_place.odb) coloured by unit,
with the ten worst setup paths at the slow corner from the placement estimate
(worst -0.597 ns, from ``u_seq.write_shift0[0]`` to the register file, as in
runs f12 to f15). It was made by ``openroad -python -exit -threads 4
scripts/placed_picture.py build/flow/results/ihp-sg13g2/pimc/base/3_place.odb
runs/f16/placed.png --run f16`` in the run's checkout. runs/f16/routed.png is
Metal1 to TopMetal1 of the GDS, made by ``klayout -zz -r
scripts/layout_picture.py -rd gds_file=.../6_final.gds -rd
png_file=runs/f16/routed.png``.

Sign-off
--------

Signoff 1.6d, as ``make signoff`` calls it (``--record``, 8 threads)::

    PASS  electrical   19 of 19 items passed, 186 s
    PASS  slack        42 of 42 items passed, 188 s
    PASS  clocks       10 of 10 items passed, 317 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  lvs          10 of 10 items passed, 804 s
    OPEN  mutants      1 of 2 items passed, 816 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 3979 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pimc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the design passed: design, size, bench, coverage, gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc (clean with no waiver, the SRAMs as the kit's black boxes,
density not checked), lvs (the SRAMs as black boxes), corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. The lock
check has nothing to compare in a folder outside the project's tree;
``signoff lock`` in the project's own checkout passed on the same day. Mutants
stayed open as the tool item of ``signoff/pending``, with the same 25 of 30
and the same five survivors as runs m3 to m6; the project's own proof of
mutant 2 (``scripts/op_bound.sh``, runs/r11_survivors.rst) stands in for the
proof that sign-off stops at 20 s. The verdict is therefore SIGNOFF OPEN, not
SIGNOFF PASS. The run's ``--record`` wrote runs/signoff.csv. Commit d95b844,
after fc526d1, reworded the pending row to name the project's proof; its key
and item are unchanged, and it changes no flow input.

Setup is +0.096 ns at the slow corner in the functional mode, +2.038 ns at
typical and +2.561 ns at fast; hold is +0.173, +0.104 and +0.049 ns. The
shift mode meets setup and hold at every corner. The largest load on a pin is
``u_dl_b3.u_macro/A_DOUT[15]`` with 61.05 fF against 64 at the slow corner,
and the worst slew 0.371 ns on ``u_dl_tx1.u_macro/A_DIN[8]`` against
0.595 ns. Clock slew is 106.4 ps at the typical corner, port skew 0.373 ns,
power 96.7 mW at the typical corner with the workload's activity (clock
40.1 mW), static IR drop 0.127% (1.52 mV) on VSS and 0.081% (0.97 mV) on VDD,
78,535 logic cells by sign-off's count, and 0 router violations.

The worst setup path at the slow corner, from sign-off's
timing/func/slow_1p08V_125C/setup.rpt (clock tree left out), is that of runs
f14 and e10, from ``u_seq.write_shift1[0]`` through the rounding shifter of
``u_mac1`` to the register file::

    3.7976 ^ u_seq.write_shift1[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    4.2041 v u_seq.write_shift1[0]$_DFF_PN0_/Q
    5.0571 v u_mac1/fanout80908/X (sg13g2_buf_16)   after 6 buffers
    5.8221 ^ u_mac1/_23010_/X (sg13g2_mux4_1)       shift select
    8.4769 v u_mac1/_23524_/Y (sg13g2_nor2b_2)      after 13 cells of the rounding
   10.1870 ^ u_mac1/_23545_/X (sg13g2_mux2_2)       189 fF
   10.5938 ^ u_cov_file/fanout70489/X (sg13g2_buf_8)
   10.9220 ^ u_cov_file/g_entry[13].value[25]$_SDFF_PP0_/D
                                                    slack +0.0958

The worst setup path at the fast corner, from
timing/func/fast_1p32V_m40C/setup.rpt, ends at a scan output port::

    1.6682 ^ u_line_b3.sram_addr[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    1.8557 ^ u_line_b3.sram_addr[4]$_DFF_P_/Q
    2.2207 ^ hold86961/X (sg13g2_dlygate4sd3_1)
    2.5442 ^ output8598/X (sg13g2_buf_1)
    2.5476 ^ scan_out[3] (out)
                                                    slack +2.5608

The worst hold path at the slow corner, from
timing/func/slow_1p08V_125C/hold.rpt, is a scan path::

    3.1255 ^ u_config.snap_update_count[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    3.5246 v u_config.snap_update_count[22]$_DFF_P_/Q
    3.5264 v u_seq.count_high[4]$_DFFE_PN0P_/SCD
                                                    slack +0.1730

The worst hold path at the fast corner, from
timing/func/fast_1p32V_m40C/hold.rpt, is the same scan path::

    1.4181 ^ u_config.snap_update_count[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.5779 v u_config.snap_update_count[22]$_DFF_P_/Q
    1.5795 v u_seq.count_high[4]$_DFFE_PN0P_/SCD
                                                    slack +0.0490

Project checks and views
------------------------

``make checks`` passed after sign-off: scan shift through all 8 chains of
1,096 and 1,097 flops (2,258 cycles at 40 ns), 0 of 7 control outputs unknown
after reset, and the floorplan check (utilization 52.6% of the free core,
fence 37.5% of the core at 50.0% density, 238 other cells joined where they
stood, keep-out, pins, macros and layers as planned). flow/report_final.tcl
read the read ports at the slow corner at R0 +0.605, R1 +0.367, R2 +0.726 and
R3 +0.616 ns, R0 carrying the pi operations of ``u_mac0``, and clock latency
over registers and SRAMs from 2.96 to 4.41 ns at the slow corner and 1.33 to
1.94 ns at the fast.

``make views`` wrote the hand-off views from this database and read them back
(build/handoff/README.txt): the block's netlist and SPEF give +0.096, +2.038
and +2.561 ns of setup and +0.173, +0.104 and +0.049 ns of hold at the slow,
typical and fast corners, as sign-off does. Two instances through the views
read a worst port setup of 1.066, 2.155 and 2.642 ns and a worst port hold of
0.656, 0.356 and 0.180 ns, and each port's slack through the view lies
0.034 to 0.370 ns above the netlist's, ``rst_n`` aside.

Release bars
------------

``make signoff`` calls sign-off with ``--record`` and not with
``--release``, and ``make release`` (``signoff run --release``) cannot pass
while the mutants item is open, since the release bars allow nothing open.
It ran on run f16's finished build in the run's checkout, with its own output
folder and 8 threads, in 17 minutes (``signoff run signoff/pimc.toml
--release --out ... -j 8``)::

    PASS  drc          3 of 3 items passed, 796 s
    FAIL  mutants      1 of 2 items passed, 867 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  lvs          10 of 10 items passed, 984 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL pimc (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the pending list does not apply, so the open mutants
item fails, and that is the only failure. Every other check passed, among
them record, which compared the run's figures with the runs/signoff.csv that
its own ``--record`` had written, and DRC with the main rules (the kit's
extra rules are left out at this size, as at release 1.0).
