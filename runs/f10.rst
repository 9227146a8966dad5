Run f10: SIGNOFF PASS
=====================

Run f10 is ``make signoff NUM_CORES=7`` from a clean clone of commit e109d84
into an empty folder (277 minutes, beside run f9 at 8 threads). Against f9 it
adds three changes, each aimed at a cause read in runs f8 and f9:

- RTL (efb162d): the sequencer registers the write-back shift with its offset
  of 14 already added, so the file-write path from its copies through the
  MACs' rounding shifters has no adder in front (f8's 118 failing file
  writes started there).
- Tree stage (7e4c19f, 65d32e4): useful skew after the first repair
  (flow/useful_skew.tcl, probed in runs/sk1.rst), then the full repair again.
- Route stage (e109d84): notches inside the router's own nets are filled
  before the filler cells (flow/notch_fill.tcl and flow/notch_fill.py).

One input was pulled into the checkout while it ran: commit aea1961, which
changes only ``signoff/pending`` (the rows pimc:slack and pimc:drc removed),
at 03:39, while the route stage was finishing and before ``signoff run``
started. Every flow stage therefore ran from e109d84, and sign-off read the
pending list of aea1961. The commits after aea1961 change records and
documents only. A ``make signoff`` from a clean checkout of one commit with
nothing pulled in that gives SIGNOFF PASS has not yet been made.

Stages
------

============================ ============ ============ ===========================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ===========================
placement, repaired          -0.364       -12.1        f9: -0.381, -29.6
tree, first repair           -0.609       -11.8        734 hold buffers
useful skew                  .            .            397, 84, 48 registers a round
tree, second repair          -0.209       -7.8         46 hold buffers
global route, repaired       -0.018       -7.0         0 overflow, 143 hold buffers
routed, extracted            -0.212       -0.77        before the ECO, hold -0.056
routed, ECO estimate         +0.080       0.0          39 slew misses repaired
sign-off                     +0.080       0.0          slow corner, functional
============================ ============ ============ ===========================

The useful skew put 360 ``sg13g2_buf_4`` on clock nets: 238 in the first
round, 78 in the second and 44 in the third. The tree stage's post-tree
script took 494 s, against 2,176 s in f9, since the repair had less to do.
The notch fill read the routed DEF and found one place under 0.21 um on
Metal2 (none on Metal3 to Metal5), filled it with 6 patches, and left none
(route stage log, 41 s).

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 4783 s
    SIGNOFF PASS pimc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a folder outside the project's
tree; ``signoff run --only lock`` in the project's own checkout passed.

Setup at the slow corner in the functional mode is +0.080 ns, +1.941 ns at
typical and +2.749 ns at fast; hold is +0.048 ns at the fast corner; the
shift mode passes at every corner. DRC is clean with no waiver (the SRAMs are
the kit's black boxes; density was not checked). IR drop 0.065% (0.78 mV),
power 90.7 mW at the typical corner with the workload's activity (clock
37.6 mW), port skew 0.196 ns. runs/signoff.csv was written by this run's
``--record``.

The project's checks after sign-off passed: scan shift through all 8 chains
(2,230 cycles at 40 ns), 0 of 7 control outputs unknown after reset, the
floorplan check (fence 36.3% of the core at 50.0%, 199 other cells).
flow/report_final.tcl read the read ports at the slow corner at R0 +0.206,
R1 +0.208, R2 +0.162 and R3 +0.840 ns, and clock latency over registers and
SRAMs from 2.51 to 3.72 ns at the slow corner and 1.12 to 1.65 ns at the
fast; the useful skew widens that spread by design.

``make views`` wrote the hand-off views from f10's database and read them
back: the block's netlist and SPEF give +0.080, +1.941 and +2.749 ns of setup
and +0.203, +0.109 and +0.048 ns of hold at the slow, typical and fast
corners, the same as sign-off.
