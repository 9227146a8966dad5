Runs s2 and s3: a seeded start for global placement
===================================================

Run f12's global placement split ``u_mac0`` and ``u_mac1`` into two parts each,
on either side of the register file (runs/f12/placed.png), where run f11 had
each unit in one L-shaped part (runs/f11/placed.png). Runs s2 and s3 tried a
start that keeps each unit together. They ran in the working build at commit
3f75840 with 6 threads, beside run f12, and stopped at global routing. Neither
change was committed, because neither did better than run f12 at global
routing.

The start placed the cells of ``u_mac0``, ``u_cov_file`` and ``u_mac1`` at
fixed pseudo-random points in three bands across the engine fence, west to
east, each as wide as the unit's share of the fence's cell area (504, 196 and
479 um). A hook before global placement set the cells and added
``-skip_initial_place`` to that placement alone. Run s3 took run s2's
placement and left out the useful skew after the tree (flow/useful_skew.tcl).

================================ ============= ============= =============
stage (flow's own log)           run f12       run s2        run s3
================================ ============= ============= =============
placement, repaired              -0.262, -16.1 -0.011, -3.7  as s2
tree, first repair               -0.448, -9.9  -0.262, -8.5  as s2
useful skew, registers a round   384, 64, 25   560, 293, 160 none
tree, second repair              -0.431, -8.5  -0.868, -15.6 -0.397, -8.3
global route, repaired           -0.176, -10.9 -0.356, -16.1 -0.324, -19.7
================================ ============= ============= =============

Each cell is WNS and TNS in ns. Every global route had no overflow. With the
functional constraints and placement parasitics (flow/report_place.tcl), run
s2's placement reads -0.619 ns and -16.9 ns against -0.597 ns and -29.9 ns, and
every read port meets (R0 +0.077, R1 +0.339, R2 +0.066, R3 +0.222 ns against
+0.027, +0.552, -0.209 and +0.863 ns). runs/s2/placed.png shows ``u_mac0`` in
one part, west and across the middle of the fence, and ``u_mac1`` in one
C-shaped part around it, north-east, east and south.

The better placement did not survive the tree. In run s2 the useful skew
delayed 560, 293 and 160 registers in its three rounds, and the second repair
ended on the basis generator's sum stage (``u_basis_gen.sum_square_re``) at
-0.868 ns, which global routing repaired only to -0.356 ns. Without the useful
skew (run s3) the tree ended at -0.397 ns on a copy of the uplink's skid gate,
and global routing at -0.324 ns on the file writes of ``u_mac0``, with
932 repair buffers against 856 in run f12. No run went on to detailed
routing.
