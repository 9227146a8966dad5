Trials e3: an ECO round that keeps the untouched wires
======================================================

Run f12's ECO repaired on extracted parasitics and read +0.045 ns, then routed
every signal net again and read -0.450 ns. A second round of the same kind
(trial e2) read +0.025 ns in its repair and -0.568 ns after its route. The
trials e3 ran one ECO round on run f12's routed databases that routes again
only the nets whose pins it changed, and keeps every other wire with its
extracted parasitics. Each ran in an OpenROAD session of its own at 4 threads,
loaded the database with the flow's Liberty, constraints and layer settings,
and called the round's procedures of flow/eco.tcl through a driver outside the
repository. Slack is the flow's own, on OpenRCX parasitics at the slow corner
with sign-off's capacitance scale.

Causes found
------------

The repair's estimate was too good for two reasons.

* repair_design ran with no parasitics source (EST-0027) and timed every net
  it changed with wire load models, which carry no wire here. With the slew
  margin of 20% it found 14 nets "over" a limit that the extracted design
  met, buffered them as if their wires were free, and their new routes were
  long. In trial e3a the worst endpoint after the round was one of these
  (``u_mac1/s0_re_b_im[0]``, -0.588 ns).
* repair_timing times the nets that it changes from the global route, which
  reads less than the detailed route on the same net. The error grew with the
  number of changes: 0.07 ns for 25 resized cells (e3e), 0.45 ns for
  55 resized cells and 14 buffers on top of 21 resized cells (e3f).

Setting the parasitics source to detailed routing before repair_design stopped
it at once (RSZ-0074, a global route that reached 1 of 8 pins, trial e3d), and
before the clock-pin buffering it stopped insert_buffer with a floating-point
fault (trial e3c). The round therefore runs repair_design only where the
extracted nets miss a limit, with no margin, and repair_timing with a setup
margin of 0.25 ns.

Results
-------

=====  ==================  ==========  ============  ============  ========  =======================================
trial  start               settings    repair reads  routed (ns)   nets      note
=====  ==================  ==========  ============  ============  ========  =======================================
e3a    f12 routed, -0.450  as f12      +0.051        -0.588        83        a second round stopped with SIGSEGV
e3b    f12 before its ECO  as f12      +0.045        -0.310        588       TNS -0.786 ns
e3e    f12 routed, -0.450  new         +0.114        +0.049        115       hold +0.031 ns, TNS 0
e3f    f12 before its ECO  new         +0.162        -0.289        538       TNS -0.670 ns, 164 hold buffers
=====  ==================  ==========  ============  ============  ========  =======================================

"As f12" is repair_design with 20% margins and a setup margin of 0.05 ns,
"new" is the round of commit 988db5c. Every trial buffered the clock pins over
0.16 ns at the slow corner first (5 nets and 7 buffers from f12's routed
database). After e3e no clock pin was over 0.16 ns and one over 0.15 ns at the
slow corner, where run f12's sign-off had found 3 pins at 194 ps at the
typical corner. A second incremental round in the same session stopped in its
repair_timing with a segmentation fault in e3a; in e3b it passed its repair
and was stopped in its route.

Taken into the flow
-------------------

Since commit 988db5c the first ECO round stays in the route session and routes
every net again, as in run f12, with the new repair settings. A late round
runs in the filler stage's own session (flow/pre_fillcell.tcl) and routes
again only the nets whose pins it changed. From a start as poor as f12's
database before its ECO, one incremental round left -0.289 ns (e3f), so the
late round depends on the first round ending near closure, as f12's did.
Run f13 is the first full run with it.
