Runs
====

Each row is one flow run on the full-size design. Slack is at the slow corner
(1.08 V, 125 C) in the functional mode, with scan flops, clock gates, 5% OCV
derates and 0.25 ns setup uncertainty, from parasitics estimated at placement
with an ideal clock. Hold is at the fast corner. Overflow and DRC count are
empty until global and detailed routing have run.

===== ======== ===================== ========== ========== ========== ======== ===== ============ ========================
Run   Commit   Stage reached         WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   cell area     notes
===== ======== ===================== ========== ========== ========== ======== ===== ============ ========================
n6    e1a511f  detailed placement    not timed  not timed  not timed  .        .     1,249,848     DPL-0036 on 936 cells
r1    8b6ffd2  detailed placement    -11.560    -9,424.6   -0.471     .        .     1,293,636     ripple-carry counters
r2    8b6ffd2  detailed placement    -10.323    not read   not read   .        .     1,342,738     ABC delay script
s3    68fdff0  placement, repaired   -1.278     -1,998.7   not read   .        .     1,342,738     repair at placement
s3c   68fdff0  global routing        -2.62      -1,168.6   not read   0        .     1,342,738     tree of s3, slow corner
f1    14e3e1a  placement, repaired   -1.556     -841.4     -0.53      .        .     1,376,765     pipelined RTL
f1    14e3e1a  clock tree, repaired  -1.182     -166.9     +0.050     .        .     1,376,765     both corners in the flow
===== ======== ===================== ========== ========== ========== ======== ===== ============ ========================

Cell area is the standard-cell area in um2 that the outline is sized from
(after synthesis buffers are removed, before scan and repair). Every run used
N = 6. From s3 on, the placed figures are after the flow's setup repair at
placement. The clock-tree rows of f1 are the flow's own report with both
corners loaded (setup at the slow corner, hold at the fast one); the s3c row
was read after the tree with the slow corner alone.
Run f1 is the first whole run of ``make signoff`` from a clean checkout of
commit 14e3e1a; the global-routing hook of b41a65a and the floorplan check of
113cea9 were pulled into that checkout before those steps ran. Run n6 was made from the working tree shortly before commit e1a511f, so
its RTL is not exactly that commit's.

Run r2 kept the RTL of r1 and mapped with ABC's delay script (ABC_AREA = 0):
76,452 logic cells, and the carry chains of the counters left the worst paths.
The worst path now runs from the uplink skid's valid flop through the
sequencer's pass-start and snapshot control to its division, exponent and head
registers, about 40 gates deep (runs/r2/worst_paths.txt). That is an RTL
structure to pipeline, not a synthesis setting. Only the setup report was read
for r2, so its TNS and hold are not given.

Records: `first placement <r1_first_placement.rst>`_, `trial synthesis of the
MAC <dr15_cmac_trial.rst>`_, `placement repair and the first clock tree
<s3_repair_and_tree.rst>`_, `first whole run <f1_first_signoff.rst>`_.
