Run f18: the engine held to its region, second attempt
======================================================

Run f18 is ``make signoff NUM_CORES=8`` from a clean clone of commit b4ad99a.
Against run f17 (commit 11e5194) the flow differs only in the ECO
(flow/eco.tcl). Before the ECO's legalization, engine cells within 5 um of
the region's edge are moved that far inside and left free to move. Engine
cells outside the region also call for a first round.

The inputs of synthesis, the floorplan, placement and the tree stage are
byte for byte those of f17. The build folder took f17's results of those
stages. ``python3 scripts/stages.py save`` recorded their keys in f18's
checkout, and ``make signoff`` then kept them and rebuilt from the route
stage (``stages kept: synth floorplan place cts, rebuilt from: route``).
Global routing repeated f17's figures (-0.318 / -19.0 ns after repair), and
the routed database before the ECO read f17's -2.565 ns, with 98 slew and 6
capacitance misses and the one engine cell outside.

The ECO
-------

============================ ============ ============ ==========================================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ==========================================
routed, before the ECO       -2.565       -88.6        as f17, 1 engine cell outside
first round, repair          .            .            17 drivers mended, as f17; 445 engine cells
                                                       moved 5 um inside the edge
first round, routed          -0.071       -0.071       every signal net routed again, hold
                                                       +0.017 ns, 0 engine cells outside
late round, repair           .            .            sizing and pin swaps; 433 engine cells
                                                       moved 5 um inside the edge
late round, routed           +0.022       0.0          161 nets routed again, hold +0.050 ns,
                                                       0 engine cells outside
============================ ============ ============ ==========================================

Global routing took 22 minutes, the route stage with the first round 74, and
the filler stage with the late round 12 (flow logs).

Each round finds about 440 engine cells within 5 um of the edge, because the
legalization puts the moved cells back on sites near it. The cells stay
inside the region, and their nets are routed again in the round.

The region
----------

The floorplan check on the final DEF (``scripts/check_floorplan.py --final``
at commit 5408593; f18's own ``make checks`` runs the script of b4ad99a, which
also judges the keep-out's routing obstructions, and those are not in the
final DEF)::

    PASS fence/region: regions {'engine': 'FENCE'}
    PASS fence/share: 37.5% of the core (at most 40%), box [70.08, 282.68, 1248.96, 1323.82] um
    PASS fence/members: 47482 engine cells: 39121 of the synthesized netlist, 8361 added by the flow between them
    PASS fence/placed: 0 engine cells not wholly inside the region []
    INFO fence/span: the engine cells span 37.5% of the core
    INFO fence/named: 38 cells named under u_cov_file, u_mac0 or u_mac1 lie outside the region, ...
    check_floorplan: PASS

``flow/report_final.tcl`` at commit 5408593 gives the same: the engine spans
37.5% of the core, with 0 of its 47,482 cells outside the region. The 38
named repeaters on read-data nets that leave the engine take the span of
every cell named under the three units to 49.0%. The read ports at the slow
corner read R0 +0.469, R1 +0.361, R2 +0.261 and R3 +0.748 ns, and utilization
is 68.7% of the free core.

runs/f18/routed.png is Metal1 to TopMetal1 of the GDS. The placed database is
f17's (runs/f17/placed.png).

Sign-off
--------

While the views were written, ``signoff run signoff/pimc.toml --only
slack,electrical -j 3`` ran on the final database::

    PASS  electrical   19 of 19 items passed, 213 s
    PASS  slack        42 of 42 items passed, 214 s
    figures: period_ns=8.138 setup_slack_ns=0.021633 hold_slack_ns=0.049882

Setup is +0.022 ns at the slow corner in the functional mode, +2.121 ns at
typical and +2.601 ns at fast. Hold is +0.195, +0.105 and +0.050 ns. The
shift mode meets both at every corner. The largest load on a pin is
``u_dl_b3.u_macro/A_DOUT[30]`` with 61.94 fF against 64 at the slow corner.
The worst setup path is that of runs f14 to f17, from
``u_seq.write_shift1[0]`` through the rounding shifter of ``u_mac1`` to the
file::

    3.5763 ^ u_seq.write_shift1[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    3.9779 v u_seq.write_shift1[0]$_DFF_PN0_/Q
    4.6607 v u_mac1/fanout80908/X (sg13g2_buf_16)   the fifth buffer
    5.4211 ^ u_mac1/_23010_/X (sg13g2_mux4_1)       shift select
    8.1760 v u_mac1/_23524_/Y (sg13g2_nor2b_2)      after 13 cells of the rounding
   10.0380 ^ u_mac1/_23532_/X (sg13g2_mux2_2)       171 fF
   10.3961 ^ u_cov_file/fanout70505/X (sg13g2_buf_8)
   10.7167 ^ u_cov_file/g_entry[3].value[30]$_SDFF_PP0_/D
                                                    slack +0.0216

The whole sign-off run, as ``make signoff`` calls it (``--record``, 8
threads, after the views)::

    PASS  electrical   19 of 19 items passed, 246 s
    PASS  slack        42 of 42 items passed, 255 s
    PASS  clocks       10 of 10 items passed, 415 s
    PASS  routing      6 of 6 items passed, 588 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  lvs          10 of 10 items passed, 844 s
    OPEN  mutants      1 of 2 items passed, 892 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 4168 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pimc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the design and its layout passed: design, size, bench,
coverage, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc (clean with no waiver, the SRAMs as the
kit's black boxes, density not checked), lvs (the SRAMs as black boxes),
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
and goals. Mutants stayed open as the tool item of ``signoff/pending``, with
the same 25 of 30 and the same five survivors, so the verdict is SIGNOFF
OPEN, as for release 1.1. The run's ``--record`` wrote runs/signoff.csv.

Clock slew is 107.4 ps at the typical corner, port skew 0.357 ns, power
96.4 mW at the typical corner with the workload's activity (clock 39.7 mW),
static IR drop 0.110% (1.32 mV) on VSS and 0.074% (0.89 mV) on VDD, 78,535
logic cells by sign-off's count, and 0 router violations.

Project checks and views
------------------------

``make views`` wrote the hand-off views from this database and read them
back (build/handoff/README.txt): the block's netlist and SPEF give +0.022,
+2.121 and +2.601 ns of setup and +0.195, +0.105 and +0.050 ns of hold at the
slow, typical and fast corners, as sign-off does.

``make checks`` ran after sign-off. The scan shift passed through all 8
chains of 1,096 and 1,097 flops (2,258 cycles at 40 ns), and 0 of 7 control
outputs are unknown after reset. The placed floorplan check passed
(utilization 52.6% of the free core, region density 50.0%). The clock latency
over registers and SRAMs is 2.81 to 4.21 ns at the slow corner and 1.26 to
1.88 ns at the fast. The floorplan check of the final database failed in the
run's own checkout on one item, ``keepout/blockages``, because the script of
b4ad99a looks for the keep-out's routing obstructions in 6_final.def, which
the flow writes without them (the final database keeps all seven, and the
views' readback checks them in the LEF). Commit 16581dd leaves that item to
the readback, and with the script of 5408593 the check passes on the same
DEF, as shown above. The run's make therefore ended with an error, from that
item and from the SIGNOFF OPEN verdict.
