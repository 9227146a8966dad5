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
===== ======== ===================== ========== ========== ========== ======== ===== ============ ========================

Cell area is the standard-cell area in um2 that the outline is sized from
(after synthesis buffers are removed, before scan and repair). Both runs used
N = 6. Run n6 was made from the working tree shortly before commit e1a511f, so
its RTL is not exactly that commit's.

Records: `first placement <r1_first_placement.rst>`_, `trial synthesis of the
MAC <dr15_cmac_trial.rst>`_.
