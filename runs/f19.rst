Run f19: run f18's flow from scratch, to sign-off
=================================================

Run f19 is ``make signoff NUM_CORES=8`` from a clean clone of commit ec7e259,
with an empty build folder on a machine that held none of the earlier
results. Its flow inputs are those of run f18 (commit b4ad99a): the commits
between change only the floorplan check, the final report and documents. Run f18 took run f17's results up to the tree stage; run f19 made
every stage again, to test whether the signed-off layout is rebuilt from the
committed files alone.

The first start was stopped at the end of a session, 5 h 45 min after it
began, while the late round of the ECO routed its 161 nets again. It had
written every result up to the route stage's routed database
(5_2_route.odb, after the first round), but make was stopped before it
saved the stage keys. In the next session, in the same checkout and build
folder, ``python3 scripts/stages.py save`` recorded the keys of the stages
that had results, and ``make signoff NUM_CORES=8`` kept them and ran on from
the filler step, whose hook holds the late round: the late round again, the
filler and final stages, the views, the whole sign-off run with
``--record``, and the project's checks, in 3 h 34 min, with exit status 0.

Stages
------

Every stage repeated runs f17 and f18 (flow logs):

============================ ============ ============ ==========================================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ==========================================
global placement             .            .            3_3_place_gp.odb with SHA-1 2e0618f4, as
                                                       runs f16 to f18
placement, repaired          -0.504       -7.7         as f17, 0 engine cells outside
tree, second repair          -0.259       -10.4        as f17, hold +0.050 ns
global route, repaired       -0.318       -19.0        as f17, 274 hold buffers
routed, before the ECO       -2.565       -88.6        as f18: 98 slew and 6 capacitance misses,
                                                       1 engine cell outside
first round, repair          .            .            as f18: 17 drivers mended (11 upsized, 6
                                                       added), 445 engine cells moved 5 um
                                                       inside the edge, 0 outside
first round, routed          -0.071       -0.071       as f18: every signal net routed again,
                                                       hold +0.017 ns, 0 engine cells outside
late round, repair           .            .            as f18: 0 slew and 0 capacitance misses
                                                       before it, 433 engine cells moved 5 um
                                                       inside the edge, 161 nets routed again
late round, routed           +0.022       0.0          as f18: hold +0.050 ns, 0 engine cells
                                                       outside after the route
============================ ============ ============ ==========================================

The machine was slower than the one that ran f17: synthesis took 8
minutes (f17: 4), global placement 29 (15), placement repair and detailed
placement 31 (16), the tree 23 (11), global routing 39 (22), and the first
detailed route of the route stage 57, with the ECO's first round after it.
CI ran beside it for its first 44 minutes, pinned to 7 cores. On the second
start the late round took 32 minutes (flow log 5_3_fillcell), the final
report 8, the views 14 and sign-off 2 h 17 min, of which DRC took 8,214 s
(f18: 4,168 s). Mutants run m11 shared the machine for its first 8 minutes,
at 4 threads.

Views
-----

``make views`` wrote and read back every view (build/handoff-readback), with
the figures of run f18::

    corner  block WNS  TNS      hold    shift WNS  hold    view WNS  hold    view - netlist
    slow    0.022      0.000    0.195   26.476     0.195   1.103     0.484   +0.044 to +0.361 ns
    typ     2.121      0.000    0.105   27.754     0.105   2.228     0.272   +0.039 to +0.218 ns
    fast    2.601      0.000    0.050   28.481     0.050   2.676     0.147   +0.032 to +0.146 ns

Sign-off
--------

The whole sign-off run, as ``make signoff`` calls it (``--record``, 8
threads, after the views)::

    PASS  slack        42 of 42 items passed, 382 s
    PASS  ir           2 of 2 items passed, 1447 s
    OPEN  mutants      1 of 2 items passed, 1608 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  lvs          10 of 10 items passed, 2007 s
    PASS  drc          3 of 3 items passed, 8214 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pimc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The same 27 checks passed as in run f18, and mutants stayed open as the tool
item of ``signoff/pending`` with the same five survivors. The lock check did
not apply in the clone, which had no lock to compare; ``signoff lock`` on the
project's own checkout at commit 82ae71f gave LOCK PASS. The 20 figures that
the run's ``--record`` wrote into its clone's runs/signoff.csv equal, digit
for digit, those that run f18 wrote, which are the committed file (``git
diff`` of the clone showed no change): setup +0.0216 ns at the slow corner,
hold +0.0499 ns at the fast corner, power 96.379 mW, wire length 6,723,670
um. Sign-off's reports give f18's other figures too: 61.94 fF of 64 on
``u_dl_b3.u_macro/A_DOUT[30]`` at the slow corner, clock slew 107.4 ps, port
skew 0.357 ns, clock power 39.7 mW, 78,535 logic cells, and static IR drop
0.110% (1.32 mV) on VSS and 0.074% (0.89 mV) on VDD.

The project's checks (``make checks``) passed: all 8 scan chains shift on the
routed database, the four-state check leaves 0 of 7 control outputs unknown,
the final report gives read ports R0 +0.469, R1 +0.361, R2 +0.261 and R3
+0.748 ns at the slow corner and an engine span of 37.5% with 0 of 47,482
engine cells outside the region (the 38 named repeaters on read-data nets
take the by-name span to 49.0%, as in f18), and both floorplan checks passed.

``scripts/layout_picture.py`` on the run's GDS gives a picture with the same
SHA-1 as runs/f18/routed.png (3b7d96b7). Run f18's GDS and final database
were not kept on this machine, so they were not compared byte for byte; run
f19's 6_final.gds has SHA-1 88472333, 6_final.def 2ffec73c and 6_final.odb
2a7ed316, for comparison with later runs.

What the run shows: from an empty build folder and the committed files,
with one restart from saved stages, the flow gives run f18's layout and
sign-off's verdict and recorded figures.
