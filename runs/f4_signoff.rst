Whole run of the frozen RTL
===========================

Run f4 was a clean checkout of commit 54c77ba (the RTL frozen at 5d0195c, with
repair_design keeping 20% slew and capacitance margin), started with
``make signoff``. Two flow changes were pulled into the checkout before their
stages ran: the clock-net step after the tree (378e8fa) and the ECO after
detailed routing (9c1cacf). f4 stopped in the legalization after the tree's
repair (DPL-0017 on a MAC register inside the full engine fence). The fence is
now lifted before that legalization (b2d8fa1); since the fence script is also
a placement input, ``make signoff`` restarted from placement as run f4b, whose
placement reads exactly the figures of f4. The ECO's antenna loop (ae188a9)
was pulled in before the router reached it.

Stages
------

================================= ============ ================================
Step                              time (min)   result
================================= ============ ================================
synthesis (ABC delay script)      3.5          77,580 logic cells, 8,719 flops
floorplan, grid, pins             0.6          die 2084.16 x 1606.50 um, 51.9%
global placement                  7.0
repair_design (20% margins)       2.8
setup repair, legalization        9.0          WNS -0.228 ns, TNS -31.8 ns
clock tree, clock-net step,       6.9          WNS -0.076 ns, hold met with
repair                                         978 hold buffers
global routing, repair, antennas  12.6         no overflow (42.1% used),
                                               WNS 0.000 ns, 0 antenna faults
detailed routing (8 threads)      24.8         0 violations; 29 diodes, routed
                                               again
ECO (extraction, repair, route)   43.6         -1.400 ns before, -1.538 ns
                                               after (TNS -65.4 to -10.6 ns)
fill, extraction, final report    6.3
================================= ============ ================================

The figures up to global routing are the flow's own, with both corners loaded
and parasitics estimated from placement or from the global route. The ECO's
figures come from its OpenRCX extraction at the slow corner.

Placement
---------

The placed database reads -0.228 ns at the slow corner after repair and the
second legalization (runs/f4/placed_paths.txt), inside the aim of -0.41 ns,
and every read port of the register file is positive: R0 +0.120, R1 +0.158,
R2 +0.193, R3 +0.206 ns. The worst path runs from the sequencer's write-back
shift through ``u_mac1``'s rounding into the register file, and carries two
chains of 12 rebuffer cells. Taking every chain of three or more rebuffer
cells out of the placed database made it worse (-0.629 ns, TNS -272 ns), so
the chains stay.

From global routing to the routed database
------------------------------------------

The repair after global routing met setup on the global route's parasitics,
but the extracted routed database read -1.400 ns (TNS -65.4 ns on 171
endpoints). The ECO repaired it to -0.018 ns on its own estimate, routed every
signal net again without violations, and then read -1.538 ns (TNS -10.6 ns):
its fanout repair had put ``sg13g2_buf_1`` on two nets of the worst path, a
clock-gate enable, which routed to 0.187 and 0.171 pF and took 1 ns each::

     5    0.187    1.167    0.951    9.145 ^ fanout70727/X (sg13g2_buf_1)
     8    0.171    1.082    1.102   10.247 ^ fanout70726/X (sg13g2_buf_1)
                                    11.236   data arrival time
                                    -1.538   slack (VIOLATED)

The same path's capture clock reaches the gate ``u_vectors.u_gate_active`` at
1.95 ns while its launch register is clocked at 3.09 ns, the early gate of
design review IF-3. The ECO now keeps ``sg13g2_buf_1`` out of its repairs
(commit 3483f9e).

A second ECO with that change, run on f4b's routed database outside the make
flow (the script of the route stage's hook, in a session of its own at 6
threads), found 32 endpoints failing, repaired to +0.002 ns on its estimate
with 14 resized cells and 5 buffers, routed every signal net again without
violations and with no antenna fault, and read -0.074 ns (TNS -0.134 ns) and
hold +0.048 ns on its extraction. Sign-off's extraction reads wires at 1.12
times the nominal capacitance at the slow corner, so sign-off has read about
0.5 ns worse than the flow on the same database (below). The ECO's extraction
of that session still ran in the router's session, so its database is not one
to sign off.

Sign-off
--------

``signoff run --record`` on f4b's database gave SIGNOFF FAIL after about 90
minutes, 87 of them in the DRC check. It
passed 22 checks: design, size, bench, structure, placement, antenna,
crossings, coverage, grid, equiv, macros, parasitics, corners, exceptions,
constrained, sdc, power (90.8 mW at the typical corner on the workload),
gatesim, ir, lvs, mutants and goals. It failed:

- slack: setup -2.081 ns at the slow corner, 353 of 17,626 endpoints, 63.4 ns
  in all; the worst end on the clock-gate enables of ``u_vectors``,
  ``u_tap_window`` and ``u_in_ul`` (design review IF-3) and on the sequencer's
  commit and overrun registers. Hold, recovery, removal and pulse width pass
  at every corner.
- electrical, at the slow corner only: 5 pins over slew (worst 2.593 ns
  against 2.507) and 2 SRAM data outputs over capacitance (65.98 fF against
  64). The SRAM address slew and the clock fanout of run f1 are gone.
- clocks: every item passes, clock slew included; the check failed only on
  the pending row that still named f1's clock slew, which is now removed.
- routing and drc: 19,127 minimum-area faults on Metal2 to Metal4 in the
  routing check and 104,486 in DRC (M2.d, M3.d, M4.d), with 5 and 3 Metal2
  spacing faults. The router had left 0 violations; the ECO extracted in the
  router's session, OpenRCX drops the router's patches, and the database
  was written after it. Every other DRC rule is clean. Commit 3483f9e runs
  the extraction in a process of its own.
- rtl: 95 registers of the reciprocal differ through 3 RTL register bits that
  synthesis removed (``u_recip.r4_delta_carry[2]``, ``r4_seed[16]``,
  ``r5_seed[16]``; 35 more removed bits are in the sequencer). Listing the 38
  under ``[[retimed]]`` stopped the check in a separate run: sign-off's random
  cycles never run the reciprocal, so nothing behind them changed. They have
  to be kept through synthesis.

Project checks (``make checks``) on f4b
---------------------------------------

- scripts/scan_shift.sh: 8 chains of 1,084 to 1,085 flops traced and shifted,
  0 failed.
- scripts/xprop.sh: 0 of 7 control outputs unknown after a 2-cycle reset.
- flow/report_final.tcl, slow corner, the flow's extraction: utilization 63.5%
  (103,062 cells), the file and MACs over 38.4% of the core, clock latency
  2.62 to 3.64 ns (1.21 to 1.69 ns at the fast corner), read ports R0 -0.068,
  R1 +0.158, R2 -0.103, R3 +0.178 ns.
- floorplan check: passes (macros, keep-out, pins, layers, fence share 36.4%
  and density 50.0%, 8 scan chains).
