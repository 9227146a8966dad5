Run f19: run f18's flow from scratch, stopped before sign-off
=============================================================

Run f19 is ``make signoff NUM_CORES=8`` from a clean clone of commit ec7e259,
with an empty build folder on a machine that held none of the earlier
results. Its flow inputs are those of run f18 (commit b4ad99a): the commits
between change only the floorplan check, the final report and documents. Run f18 took run f17's results up to the tree stage; run f19 made
every stage again, to test whether the signed-off layout is rebuilt from the
committed files alone.

The run was stopped at the end of the session, 5 h 45 min after it started,
while the late round routed its 161 nets again. It did not reach
sign-off, so the signed-off layout is still run f18's, and none of f19's
figures replace f18's in the README.

Stages
------

Every stage that the run finished repeated runs f17 and f18 (flow logs):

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
============================ ============ ============ ==========================================

The machine was slower than the one that ran f17: synthesis took 8
minutes (f17: 4), global placement 29 (15), placement repair and detailed
placement 31 (16), the tree 23 (11), global routing 39 (22), and the first
detailed route of the route stage 57, with the ECO's first round after it.
CI ran beside it for its first 44 minutes, pinned to 7 cores.

Not run
-------

The late round's routed figures, the filler and final stages, the views,
sign-off (``--record``) and the project's checks were not run, so this run
shows neither that the final database, its GDS or runs/signoff.csv repeat
f18's byte for byte nor any sign-off verdict of its own. What it does show:
from an empty build folder and the committed files, every stage up to the
ECO's late round gives f18's figures, the same drivers mended and the same
engine cells moved, with 0 engine cells outside the region after each stage.
