Run f14: the drivers mended in both ECO rounds
==============================================

Run f14 is ``make signoff NUM_CORES=8`` from a clean clone of commit 145acd7
into an empty folder, with nothing pulled into the checkout while it ran
(275 minutes). It is the third attempt to close release 1.1's change.
Against run f13 (commit 988db5c) the flow differs only in the ECO of commit
72801cb, which mends extracted slew and capacitance misses at their drivers
instead of running repair_design on estimated wires, and ``signoff/pending``
no longer holds run f13's capacitance rows.

Synthesis, placement, the tree and global routing repeated runs f12 and f13:
the global placement and the tree-stage databases are byte for byte those of
f13, and global routing read the same -0.176 ns and TNS -10.9 ns. The placed
picture, runs/f14/placed.png, is therefore that of f12 and f13 (worst
-0.597 ns in report_place's view, from ``u_seq.write_shift0[0]`` to the
register file).

Stages
------

============================ ============ ============ ==========================================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ==========================================
placement, repaired          -0.262       -16.1        as f12 and f13
tree, second repair          -0.431       -8.5         as f12 and f13
global route, repaired       -0.176       -10.9        as f12 and f13, 0 overflow
routed, before the ECO       -1.579       -57.1        as f13, 138 slew and 6 capacitance misses
first round, repair          +0.162       .            21 drivers mended (17 buffers upsized, 4
                                                       added), 51 upsized, 164 hold buffers,
                                                       9 clock buffers
first round, routed          +0.089       0.0          every signal net routed again (f13: -0.282)
late round, repair           +0.116       .            no driver mended, 5 upsized, 11 hold
                                                       buffers, 1 clock buffer
late round, routed           +0.072       0.0          42 nets routed again, hold +0.050 ns
sign-off                     +0.072       0.0          slow corner, functional
============================ ============ ============ ==========================================

The route stage took 85 minutes and the filler stage, with the late round,
11 minutes.

Sign-off
--------

::

    FAIL  electrical   17 of 19 items passed, 248 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dl_b3.u_macro/A_DOUT[29] 67.95 fF (at most 64)
          fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_dl_b3.u_macro/A_DOUT[29] 67.95 fF (at most 64)
    PASS  slack        42 of 42 items passed, 253 s
    PASS  clocks       10 of 10 items passed, 500 s
    OPEN  mutants      1 of 2 items passed, 881 s
    PASS  drc          3 of 3 items passed, 4314 s
    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, bench, placement, structure,
antenna, crossings, equiv, coverage, grid, macros, parasitics, corners,
constrained, exceptions, sdc, routing, gatesim, power, ir, rtl, lvs, drc
(clean with no waiver, the SRAMs as the kit's black boxes, density not
checked) and goals. Mutants stayed open as the tool item in
``signoff/pending``, with the same 25 of 30 and the same five survivors.

Setup is +0.072 ns at the slow corner in the functional mode, +2.037 ns at
typical and +2.559 ns at fast. Hold is +0.181, +0.103 and +0.051 ns at the
slow, typical and fast corners. The shift mode meets setup and hold at every
corner. Run f13's capacitance miss on ``u_cov_file/_08498_/Y`` is gone: the
first round gave that net's driver a buffer, and no standard cell is over a
limit at any corner.

The one miss is the capacitance on one data output of an SRAM:
``u_dl_b3.u_macro/A_DOUT[29]`` drives 67.95 fF at the slow corner against the
64 fF of the SRAM's Liberty, in both modes. The flow's extraction read it at
0.064 pF before and after the late round, just over the limit, and listed it
among the misses. The late round's driver step found none of its 1
capacitance and 7 slew misses to mend, for two reasons. It took only standard
cells as drivers, so the SRAM pin was left out, and it looked the pins up in
the database by the names that report_check_types prints, without the escapes
that the database gives bus indices. ``u_config.snap_delay_tx1[0]$_DFF_P_/Q``
(1.29 ns against the flow's bound of 1.2 ns) was therefore not found, and the
lookup skipped it without a message. The other six slew misses are input pins,
which the step leaves to their drivers. Every slew is within the library's
2.5 ns that sign-off holds.

The worst setup path at the slow corner, from sign-off's
timing/func/slow_1p08V_125C/setup.rpt (clock tree left out)::

    3.7935 ^ u_seq.write_shift1[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    4.1995 v u_seq.write_shift1[0]$_DFF_PN0_/Q
    5.0550 v u_mac1/fanout80908/X (sg13g2_buf_16)   after 5 buffers
    5.8313 ^ u_mac1/_23010_/X (sg13g2_mux4_1)       shift select
    8.4886 v u_mac1/_23524_/Y (sg13g2_nor2b_2)      after 13 cells of the rounding
    9.5263 v u_mac1/wire70577/X (sg13g2_buf_16)
   10.2045 ^ u_mac1/_23545_/X (sg13g2_mux2_2)       190 fF
   10.6054 ^ u_cov_file/fanout70489/X (sg13g2_buf_8)
   10.9719 ^ u_cov_file/g_entry[20].value[25]$_SDFF_PP0_/D
                                                    slack +0.0718

The worst hold path at the fast corner, from
timing/func/fast_1p32V_m40C/hold.rpt::

    1.4200 ^ u_vectors.snapshot[39]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.5795 v u_tap_window.taps[167]$_SDFF_PP0_/SCD (scan data input)
    1.5290   data required time
                                                    slack +0.0505

Other figures
-------------

Sign-off's figures: the worst clock slew is 106.8 ps at the typical corner,
port skew 0.375 ns at the slow corner, power 96.7 mW at the typical corner
with the workload's activity (clock 40.1 mW), static IR drop 0.128%
(1.53 mV) on VSS and 0.081% (0.97 mV) on VDD, 78,535 logic cells and 64.6%
utilization of the placed core by sign-off's count, and 6,714,432 um of wire
with 0 router violations. The project's checks after sign-off passed: scan
shift through all 8 chains of 1,096 and 1,097 flops (2,258 cycles at
40 ns), 0 of 7 control outputs unknown after reset, and the floorplan check
(fence 37.5% of the core at 50.0% density). flow/report_final.tcl read the
read ports at the slow corner at R0 +0.574, R1 +0.340, R2 +0.721 and R3
+0.653 ns, R0 carrying the pi operations of ``u_mac0``, and clock latency
over registers and SRAMs from 2.98 to 4.41 ns at the slow corner and 1.33 to
1.94 ns at the fast. ``make views`` wrote the hand-off views from this
database and read them back: the netlist with its SPEF gave +0.072 ns of
setup at the slow corner and +0.050 ns of hold at the fast, as sign-off did. The run is not signed off, so they are not a
release, and ``make signoff`` ended with an error, as it must when sign-off
fails.

The late round with the lookup mended
-------------------------------------

Trial e7 ran the late round again on run f14's database after the filler
stage (fillers removed, a session of its own, 4 threads), with the driver
step of commit 60adc52: each pin is found through the timing graph, with the
escapes added where the plain name is not found, an unknown pin stops the
round, and SRAM outputs are mended like standard cells, with the new buffer
placed at the pin. It found 2 drivers, ``u_config.snap_delay_tx1[0]$_DFF_P_/Q``
and ``u_dl_b3.u_macro/A_DOUT[29]``, gave each an sg13g2_buf_8, routed 13 nets
again and read +0.083 ns of setup and +0.050 ns of hold in 1,011 s.
``signoff run --only electrical`` on that database, in a checkout of its own,
passed at every corner and in both modes. The largest SRAM output load is then
``u_dl_b3.u_macro/A_DOUT[15]`` with 60.27 fF of 64, so the SRAM outputs keep
less than 4 fF of margin under sign-off's extraction. Sign-off's slack and clocks
checks on the same database passed too, with +0.083 ns of setup at the slow
corner and +0.050 ns of hold at the fast. Routing, DRC, LVS and the other
checks were not run on it, and it is not a clean checkout's run.

A tighter bound on the SRAM outputs in the ECO was tried on that database as
well: ``set_max_capacitance`` on the 128 SRAM output pins, even at 20 fF,
added no violation to report_check_types, so the rounds cannot be given a
margin that way, and the SRAM outputs keep the Liberty's 64 fF in the flow.
The driver step of 60adc52 was also run alone on f14's database before its
ECO, with the extraction of the first round and nothing routed (trial e8):
it found 23 drivers against 21, upsized the same 17 buffers and added 6
buffers against 4, and every pin was found. A fourth run from a clean
checkout with the mended step comes next, and its first round will differ
from f14's.
