Run f17: the engine held to its region, first attempt
=====================================================

Run f17 is ``make signoff NUM_CORES=8`` from a clean clone of commit 11e5194
into an empty folder. It is the first layout in which the flow holds the
register file and both multiply-accumulate units (the engine) in their region
through every stage, and in which the floorplan check judges the final
database (commits 1a89732 and 11e5194). The RTL differs from release 1.1 only
in the ``pass_apart`` assertion, which synthesis leaves out, and synthesis,
the floorplan and global placement repeated run f16: the global placement
(3_3_place_gp.odb) has the same hash, 2e0618f4.

The flow reached the final database and the GDS. It was stopped in the views
step, and sign-off ran only its slack and electrical checks on the database,
since the floorplan check had already failed on one cell.

The region
----------

Until commit 1a89732 the fence bound global placement only, and the detailed
placer's first legalization lifted it. The engine is now the cells of
``u_cov_file``, ``u_mac0`` and ``u_mac1`` in the synthesized netlist, with
every cell that the flow added off the clock nets whose inputs are driven and
whose outputs are loaded only by engine cells (``scripts/engine.py``). The
group binds global placement as before, and from the first legalization on
every ``detailed_placement`` is followed by a step that moves engine cells
outside the region back inside and legalizes again (``flow/fence.tcl``).
Buffers on nets that leave the engine stay free, since the repeaters on the
long read-data wires from the file need to stand along those wires (run f1
lost 1.4 ns there with them held in the fence).

The region is that of the floorplan, x 70.08 to 1,248.96 um and y 282.68 to
1,323.82 um, 37.5% of the core.

====================================== ============ ============
stage                                  moved in     left outside
====================================== ============ ============
first legalization                     41, then 17  0
legalization after placement repair    20, 8, 1     0
tree stage                             10, 9, 5     0
global routing, repair                 1, 1         0
ECO, first and late rounds             0 of 1       1
====================================== ============ ============

The one cell left outside is the tie cell
``u_mac1/s1_im[72]$_DFF_P__7609``. It stood on the region's southern edge
after the tree (y = 283.50 um). In the global-route stage the antenna repair,
which legalizes its diodes without the region step, moved it to
(800.64, 279.72) um, 3 um below the edge, and the ECO then locked it with
the other unchanged cells, so its region step could not move it. Commit
b4ad99a moves engine cells within 5 um of the edge that far inside before the
ECO's legalization and leaves them free. On f17's routed database that step
moved 445 cells and the legalization left none outside (37 s).

The floorplan check on ``6_final.def`` (``scripts/check_floorplan.py
--final``, commit 5408593)::

    PASS fence/region: regions {'engine': 'FENCE'}
    PASS fence/share: 37.5% of the core (at most 40%), box [70.08, 282.68, 1248.96, 1323.82] um
    PASS fence/members: 47489 engine cells: 39121 of the synthesized netlist, 8368 added by the flow between them
    FAIL fence/placed: 1 engine cells not wholly inside the region ['u_mac1/s1_im[72]$_DFF_P__7609']
    INFO fence/span: the engine cells span 37.6% of the core
    INFO fence/named: 39 cells named under u_cov_file, u_mac0 or u_mac1 lie outside the region, ...

The 39 named cells are repeaters (``u_cov_file/wire*``) on read-data nets from
the file to other units. The flow names a repair buffer after the unit of the
net it buffers, and these 39 alone take the span of every cell named under the
three units to 49.0% of the core, the figure that ``flow/report_final.tcl``
gave as the engine span until commit 5408593. The check counts them but does
not hold them, for the reason above.

Release 1.1's layout, rebuilt (trial e11)
----------------------------------------

Run f16's database is not kept. Trial e11 rebuilt it: the flow of commit
9fe2dbb (release 1.1's flow inputs) at 6 threads, from run f17's global
placement, which has the hash of f16's. Every stage repeated f16's figures:
the tree stage -0.431 / -8.5 ns, global routing -0.176 / -10.9 ns, the routed
database before the ECO -1.579 ns with 138 slew and 6 capacitance misses, 23
drivers mended, the first round +0.089 ns, and the late round, which routed
29 nets again, +0.096 ns of setup and +0.049 ns of hold.

The new floorplan check fails on its final DEF at once, since that flow
destroyed the region with the group::

    FAIL fence/region: regions none
    check_floorplan: FAIL, 1 items

Measured against the floorplan's region box by the same code
(``engine_cells`` of ``scripts/engine.py``), 68 engine cells of e11 lie
outside it, 51 of the synthesized netlist and 17 added by the flow, up to
11 um past the edge, and the engine spans 38.4% of the core. 37 named
repeaters on nets that leave the engine lie outside as well.

Stages
------

============================ ============ ============ ==========================================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ==========================================
placement, repaired          -0.504       -7.7         f16: -0.262, -16.1
tree, second repair          -0.259       -10.4        f16: -0.431, -8.5
global route, repaired       -0.318       -19.0        f16: -0.176, -10.9; 0 overflow
routed, before the ECO       -2.565       -88.6        98 slew and 6 capacitance misses (f16: 138
                                                       and 6, -1.579 ns)
first round, repair          .            .            17 drivers mended (11 buffers upsized, 6
                                                       added)
first round, routed          -0.078       -0.078       every signal net routed again, hold
                                                       +0.021 ns
late round, routed           -0.017       -0.017       sizing and pin swaps, 125 nets routed
                                                       again, hold +0.044 ns
============================ ============ ============ ==========================================

Global routing used 46.34% of the tracks (f16: 46.24%) with 8,719,358 um of
wire (f16: 8,699,191 um), so holding the region did not crowd it. The worst
paths differ from run to run after the placement repair, whose moves start
from a legalization that differs in 41 cells.

Synthesis took 4 minutes, global placement 15, placement repair and detailed
placement 16, the tree 11, global routing 22, the route stage with the first
ECO round 69, and the filler stage with the late round 12 (flow logs; run e11
shared the machine with it).

runs/f17/placed.png shows the placed database by unit (worst -0.514 ns, at
``u_config.rb_data[18]``, placement estimate), made by ``openroad -python
-exit -threads 2 scripts/placed_picture.py .../3_place.odb
runs/f17/placed.png --run f17``; runs/f17/routed.png is Metal1 to TopMetal1
of its GDS (``scripts/layout_picture.py``).

Sign-off checks run
-------------------

``signoff run signoff/pimc.toml --only slack,electrical -j 4`` on the final
database::

    FAIL  electrical   17 of 19 items passed, 185 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dl_b3.u_macro/A_DOUT[30] 64.42 fF (at most 64)
          fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_dl_b3.u_macro/A_DOUT[30] 64.42 fF (at most 64)
    FAIL  slack        41 of 42 items passed, 186 s
          fail setup/func/slow_1p08V_125C: -0.016804 ns (at least 0), u_seq.write_shift1[0]$_DFF_PN0_/Q to u_cov_file/g_entry[3].value[30]$_SDFF_PP0_/D; 1 of 17837 endpoints miss, by 0.0168 ns in all

Hold is +0.044 ns. The setup miss is the path of runs f14 to f16, from
``u_seq.write_shift1[0]`` through the rounding shifter of ``u_mac1`` to the
file. ``flow/report_final.tcl`` at the slow corner read the read ports at R0
+0.482, R1 +0.309, R2 +0.247 and R3 +0.794 ns.

Not run on f17: the hand-off views and the other sign-off checks (among them
DRC, LVS, routing, antenna, IR drop and the bench), scan shift and the
four-state check.

Next run
--------

Run f18 is ``make signoff NUM_CORES=8`` from a clean clone of commit b4ad99a,
whose flow inputs up to the tree stage are those of f17. Its build folder
took f17's results of those stages, and ``scripts/stages.py`` kept them and
rebuilt from the route stage, whose ECO changed. It was still running when
this record was written.
