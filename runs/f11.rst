Run f11: release run, SIGNOFF PASS
==================================

Run f11 is ``make signoff NUM_CORES=8`` from a clean clone of commit 21ada7d
into an empty folder, with nothing pulled into the checkout while it ran
(247 minutes). It is the release run of version 1.0. Against run f10 the
commit changes no flow input. It empties ``signoff/pending``, whose last row
(the read-port slacks) recorded figures rather than an open item, and edits
documents.

The flow repeated run f10 exactly, although f10 ran at 7 threads and f11 at
8. Every repair table in the flow's log shows the same figures, and the
routed DEF ``6_final.def`` of both runs has the same SHA-1 (2cf7e8c856ea0202,
first 16 digits). The GDS files differ only in the time stamps that the writer
puts in.

Stages
------

============================ ============ ============ ===========================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ===========================
placement, repaired          -0.364       -12.1        as f10
tree, first repair           -0.609       -11.8        734 hold buffers
tree, second repair          -0.209       -7.8         after the useful skew
global route, repaired       -0.018       -7.0         0 overflow, 143 hold buffers
routed, ECO repair           +0.082       0.0          repair table, as f10; 6 notch patches
sign-off                     +0.080       0.0          slow corner, functional
============================ ============ ============ ===========================

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 240 s
    PASS  drc          3 of 3 items passed, 5051 s
    SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a folder outside the project's tree;
``signoff run --only lock`` in the project's own checkout passed on the same
day. Setup at the slow corner in the functional mode is +0.080 ns, +1.941 ns
at typical and +2.749 ns at fast; hold is +0.048 ns at the fast corner; the
shift mode passes at every corner. DRC is clean with no waiver (the SRAMs are
the kit's black boxes; density was not checked). IR drop 0.065% (0.78 mV),
power 90.7 mW at the typical corner with the workload's activity, port skew
0.196 ns. The run's ``--record`` wrote runs/signoff.csv with the same content
as run f10's.

The project's checks after sign-off passed: scan shift through all 8 chains
(2,230 cycles at 40 ns), 0 of 7 control outputs unknown after reset, and the
floorplan check (fence 36.3% of the core at 50.0%, 199 other cells).
flow/report_final.tcl read the read ports at the slow corner at R0 +0.206,
R1 +0.208, R2 +0.162 and R3 +0.840 ns, and clock latency over registers and
SRAMs from 2.51 to 3.72 ns at the slow corner and 1.12 to 1.65 ns at the
fast.

``make views`` wrote the hand-off views from this database and read them back:
the block's netlist and SPEF give +0.080, +1.941 and +2.749 ns of setup and
+0.203, +0.109 and +0.048 ns of hold at the slow, typical and fast corners.
Two instances through the views read a worst port setup of 0.802, 2.112 and
2.863 ns and a worst port hold of 0.518, 0.273 and 0.142 ns, and no port reads
more than 0.279, 0.177 and 0.121 ns better than the netlist.

The routed picture, runs/f11/routed.png, is byte for byte that of run f10.

Release bars
------------

``signoff run signoff/pimc.toml --release`` (the command of ``make release``)
ran on run f11's finished build in the same checkout, in 18 minutes at
8 threads::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pimc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It compares the main figures with runs/signoff.csv (record passes) and leaves
the kit's extra DRC rules out, as it does for every release of over 10,000
cells; the main rules pass as in sign-off. The three surviving mutants are
the same as in sign-off (runs/f10_survivors.rst).
