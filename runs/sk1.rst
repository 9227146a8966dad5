Run sk1: useful skew after the tree, probed on a tree-stage database
===================================================================

Run f8's sign-off read its two failing groups with the launching register
clocked later than the capturing one: the file writes from the sequencer's
write-back shift copies (launch 3.21 ns, capture 2.86 ns, 118 endpoints to
-0.17 ns) and the basis generator's sum stage (launch 3.08 ns, capture
2.68 ns, 4 endpoints to -0.256 ns). Read on f8's signed-off database with its
slow-corner SPEF, the capturing registers had room on both sides of their
clock: the file entries' own paths +3.50 ns and their hold +0.87 ns, the
``sum_square_re`` registers' own paths +0.77 ns and their hold +0.69 ns.

``flow/useful_skew.tcl`` uses that room after the tree. Each round reads the
register data pins with less than 0.1 ns of setup slack and puts one
``sg13g2_buf_4`` between the clock net and the clock pins of the registers
on that net whose room covers a buffer (0.15 ns). The room is the slack of
the register's own paths less 0.25 ns and the hold and removal slack at its
data, scan-enable and reset pins less 0.1 ns. Three rounds at most; registers
at the block's ports are left alone.

Probe
-----

``flow/skew_probe.tcl`` loads a database that the tree stage wrote, reads
setup and hold with the tree stage's constraints (``scan_en`` free), both
corners and placement parasitics, runs the step, and reads them again. It was
run on run cg2's tree-stage database (run f8's placement with the committed
flow of f2c89a1), from the top of a checkout of 65d32e4::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow FLOW_VARIANT=skewprobe \
    NUM_CORES=2 run RUN_SCRIPT=$PWD/flow/skew_probe.tcl PIMC_REPORT_DB=.../4_1_cts.odb

It stops on a database without a clock tree (seen on cg2's placed database).

=====================================  ==========  ==========  ===========  ==========
Step                                   WNS (ns)    TNS (ns)    hold (ns)    registers
=====================================  ==========  ==========  ===========  ==========
before                                 -0.51       -11.18      +0.04        .
scan data pins counted in the room     -0.51       -10.50      +0.04        44
scan data pins left to hold repair     -0.22       -1.48       -0.03        364
=====================================  ==========  ==========  ===========  ==========

With the scan data pins in the room, nearly every register was held back by
its chain neighbour's hold slack, which stitching by placement leaves near the
0.05 ns margin. Those pins carry no functional path, so the step leaves them
to the hold repair that the tree stage runs after it; the probe read their
worst at -0.03 ns before that repair (five scan data pins, the worst
``u_basis_gen.sum_square_re[36]``). The 364 registers took 276 buffers:
one each on 213 clock nets in the first round, a second for 66 of them on 50
nets, and a third for 16 on 13 nets.
After the step the worst paths are clock-gate enables from
``u_config.cfg_run`` (-0.22 ns, which the repair after the step works on) and
the sum stage (-0.15 ns, where the third round ran out of room).

The probe reads the estimate before the repair that follows the step, so its
figures are not the tree stage's. The whole runs with the step are f10 and
later (runs/README.rst).
