Run f13: the ECO in two rounds
==============================

Run f13 is ``make signoff NUM_CORES=8`` from a clean clone of commit 988db5c
into an empty folder, with nothing pulled into the checkout while it ran
(282 minutes). It is the second attempt to close release 1.1's change.
Against run f12 (commit 3f75840) only the ECO differs: a first round in the
route session with the new repair settings, and a late round in the filler
stage's own session that routes again only the nets whose pins it changed
(runs/e3.rst gives the trials behind it).

Synthesis, placement, the tree and global routing repeated run f12: the
global placement and the tree-stage databases are byte for byte those of f12,
and global routing read the same -0.176 ns, TNS -10.9 ns and wire length
(8,699,191 um). The placed picture, runs/f13/placed.png, is therefore f12's
(worst -0.597 ns in report_place's view).

Stages
------

============================ ============ ============ ==========================================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ==========================================
placement, repaired          -0.262       -16.1        as f12
tree, second repair          -0.431       -8.5         as f12
global route, repaired       -0.176       -10.9        as f12, 0 overflow
routed, before the ECO       -1.579       -57.1        as f12, 138 slew and 6 capacitance misses
first round, repair          +0.162       .            21 resized and 14 buffers for the misses,
                                                       55 upsized, 164 hold buffers, 9 clock buffers
first round, routed          -0.282       -0.635       every signal net routed again (f12: -0.450)
late round, repair           +0.118       .            10 upsized, 2 buffers, 12 hold buffers,
                                                       1 clock buffer
late round, routed           +0.011       0.0          83 nets routed again, hold +0.050 ns
sign-off                     +0.011       0.0          slow corner, functional
============================ ============ ============ ==========================================

The route stage took 90 minutes and the filler stage, with the late round,
20 minutes.

Sign-off
--------

::

    FAIL  electrical   15 of 19 items passed, 241 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cov_file/_08498_/Y 359.2 fF (at most 300)
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_cov_file/_08498_/Y 322.6 fF (at most 300)
    FAIL  slack        42 of 43 items passed, 248 s
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row pimc:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  clocks       10 of 11 items passed, 392 s
          fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row pimc:clocks:slew/*/typ_1p20V_25C: remove the row
    OPEN  mutants      1 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 4133 s
    SIGNOFF FAIL pimc (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The shift mode fails the same two capacitance items. Every other check
passed: design, size, bench, placement, structure, antenna, crossings, equiv,
grid, coverage, macros, parasitics, corners, constrained, exceptions, sdc,
power, routing, gatesim, ir, rtl, lvs, drc (clean with no waiver, the SRAMs as
the kit's black boxes, density not checked) and goals.

Setup is +0.011 ns at the slow corner in the functional mode, +2.054 ns at
typical and +2.569 ns at fast. Hold is +0.177, +0.102 and +0.050 ns at the
slow, typical and fast corners. The shift mode meets setup and hold at every
corner. Setup and clock slew now pass; their items failed only because
``signoff/pending`` still held the rows of run f12 for them, which sign-off
asks to remove once nothing fails under them.

The one real miss is the capacitance on one pin: ``u_cov_file/_08498_/Y``
(sg13g2_nor2_2) drives 359.2 fF at the slow corner and 322.6 fF at typical,
against the library's 300 fF. Its net ``u_cov_file/_03451_`` has four loads
within x = 741 to 839 um and y = 771 to 1021 um, but its global route, and the
detailed route along it, runs east to x = 1202 um and back. The same net
detoured in run f12's first detailed route (2.27 ns of slew before the ECO),
and f12's ECO routed it within the limit. Here it still drove 0.37 pF after
the first round, whose repair_design works without the nets' parasitics, and
the late round's repair_design (2 buffers in 5 nets) did not bring it under
the limit. sg13g2_nor2_2 is the largest cell of its kind, so the driver cannot
be upsized.

The worst setup path at the slow corner, from sign-off's
timing/func/slow_1p08V_125C/setup.rpt (clock tree left out)::

    3.6119 ^ u_mac0/diag_value[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    4.3183 ^ u_mac0/diag_value[21]$_DFF_P_/Q
    5.2989 ^ fanout89832/X (sg13g2_buf_2)         fanout 9, 127 fF
    9.1646 ^ u_mac0/fanout70529/X (sg13g2_buf_16)  after 17 cells of the division step
    9.8751 v u_mac0/_21905_/X (sg13g2_mux2_2)      264 fF
   10.4285 v u_cov_file/fanout70357/X (sg13g2_buf_8)
   11.1452 v u_cov_file/g_entry[0].value[9]$_DFF_P_/D
                                                   slack +0.0113

The worst hold path at the fast corner, from
timing/func/fast_1p32V_m40C/hold.rpt, is ``u_line_b5.rd_data[18]`` to
``u_tap_window.taps[160]`` (scan data input) at +0.0502 ns.

Other figures
-------------

Sign-off's figures: the worst clock slew is 107.9 ps at the typical corner
(f12: 194.4 ps), port skew 0.378 ns at the slow corner, power 96.8 mW at the
typical corner with the workload's activity (clock 40.1 mW), static IR drop
0.127% (1.52 mV) on VSS and 0.081% (0.97 mV) on VDD, 78,535 logic cells and
64.6% utilization of the placed core by sign-off's count. The project's checks
after sign-off passed: scan shift through all 8 chains (2,258 cycles at
40 ns), 0 of 7 control outputs unknown after reset, and the floorplan check.
flow/report_final.tcl read the read ports at the slow corner at R0 +0.133,
R1 +0.361, R2 +0.515 and R3 +0.587 ns, R0 carrying the pi operations of
``u_mac0``, and clock latency over registers and SRAMs from 2.97 to 4.40 ns at
the slow corner and 1.33 to 1.93 ns at the fast. ``make views`` wrote the
hand-off views from this database and read them back. The run is not signed
off, so they are not a release, and ``make signoff`` ended with an error, as
it must when sign-off fails.

A second late round
-------------------

Trial e4 ran the late round again on run f13's database after the filler
stage, in a session of its own (fillers removed first, 4 threads). Its
repair_design inserted one buffer in 4 nets and repair_timing upsized two
cells, for +0.070 ns in its estimate; after 11 nets were routed
again it read -0.285 ns (TNS -3.709 ns), and ``u_cov_file/_08498_/Y`` still
drove 0.36 pF. Repeating the round does not converge, and a capacitance miss
on a detoured net is not repaired by buffering on estimated wires.

Next attempt
------------

Since commit 72801cb each round mends an extracted slew or capacitance miss
at its driver instead of running repair_design on estimated wires. A buffer driver is
upsized to sg13g2_buf_16; any other driver gets an sg13g2_buf_8 (2.4 pF at the
slow corner) beside it that takes all its loads, since sg13g2_nor2_2 is the
largest cell of its kind. Trial e5 ran that late round on run f13's database
after the filler stage (fillers removed, a session of its own, 4 threads): it
found the one driver, added the buffer, upsized two cells in repair_timing,
routed 11 nets again and read +0.068 ns of setup, +0.050 ns of hold and no
capacitance miss. Four input pins stay between 1.22 and 1.26 ns of slew, over
the flow's own bound of 1.2 ns and well inside the library's 2.5 ns that
sign-off holds. Trial e6 ran the first round with the same change on run
f13's database before its ECO (6 threads): 21 drivers over a limit, 17
buffers upsized to sg13g2_buf_16 and 4 buffers added, every net routed again,
and -0.069 ns (TNS -0.115 ns) against f13's -0.282 ns, with one capacitance
miss and one clock net left for the late round. The third attempt is
``make signoff`` from a clean checkout with this ECO.

The detours themselves come from the register file's routing demand: Metal2
and Metal3 are 70.9% and 67.3% used over the core at global routing, against
40.0% and 30.9% on Metal4 and Metal5.
