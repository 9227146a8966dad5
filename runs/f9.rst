Run f9: clean checkout of 1bf5317 to sign-off
=============================================

Run f9 is ``make signoff NUM_CORES=8`` from a clean clone of commit 1bf5317
into an empty folder, with nothing pulled in while it ran (307 minutes, from
synthesis to the project's checks). It is the first whole run with the clock
gates with short enables copied beside their registers and the tree stage's
repair repeated after legalization (run cg2). Its RTL and flow up to
placement are f8's, and its placement came out the same to the last figure,
so the flow repeats exactly at a fixed thread count.

Stages
------

============================ ============ ============ ===========================
stage (flow's own log)       WNS (ns)     TNS (ns)     note
============================ ============ ============ ===========================
placement, repaired          -0.381       -29.6        as f8
tree, first repair           -0.402       -26.0        701 hold buffers
tree, second repair          -0.479       -29.9        after legalization
global route, repaired       -1.122       -99.7        0 overflow, 72 hold buffers
routed, extracted            -0.069       -0.069       before the ECO, hold +0.005
routed, ECO estimate         +0.032       0.0          30 slew misses repaired
sign-off                     +0.032       0.0          slow corner, functional
============================ ============ ============ ===========================

The global-route figure is the corrected, pessimistic estimate (f8 read
-1.495 ns there). The ECO's estimate held through the new detailed route of
every signal net this time: sign-off read +0.032 ns, where f8 lost 0.17 ns.

Sign-off
--------

::

    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row pimc:slack: remove the row
    OPEN  drc          3 of 4 items passed
          fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (415.68, 768.01)
    SIGNOFF FAIL pimc (not signed off): 26 passed; failed: slack; open: drc

Setup and hold pass in both modes at every corner: +0.032 ns of setup at the
slow corner in the functional mode, +2.065 at typical and +2.574 at fast;
hold +0.048 ns at the fast corner. The slack check failed only on the pending
row that f8 had left, now removed. The one DRC fault is f8's notch inside net
``u_mac0/_03521_`` at the same place, since the router repeats it; commit
e109d84 fills it in the flow (run f10). Every other check passed: bench,
coverage, mutants, gate-level simulation, equivalence, the comparison with
the RTL, structure, crossings, placement, macros, grid, routing, antennas,
IR drop (0.084%, 1.01 mV), power (89.5 mW at the typical corner with the
workload's activity), electrical limits, clocks, constraints, exceptions.

The project's checks after sign-off passed: scan shift through all 8 chains
(1,082 and 1,083 flops, 2,230 cycles at 40 ns), 0 of 7 control outputs
unknown after reset, and the floorplan check (fence 36.4% of the core at
50.0%, 181 other cells). flow/report_final.tcl read the read ports at the slow
corner at R0 +0.035, R1 +1.406, R2 +0.273 and R3 +1.131 ns, and clock latency
over registers and SRAMs from 2.33 to 3.28 ns at the slow corner and 1.03 to
1.44 ns at the fast. Sign-off's port skew figure is 0.235 ns.

f9 is a clean-checkout run of one commit, but it is not a passing one.
