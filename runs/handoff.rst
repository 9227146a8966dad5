Hand-off views of run f4b
=========================

``make handoff`` wrote the hand-off views from the routed database of run f4b
(``6_final.odb`` and ``6_final.gds`` of a checkout at commit ae188a9, the
database that sign-off read) into ``build/handoff``, and read each view back
once in the tool that consumes it. Run f4b failed sign-off, so these are the
views of the best routed database, not of a signed-off one. The target took
403 to 454 s in three runs on 4 threads (peak 1.5 GB), about 60% of it in the
netlist's timing, and ran no flow stage. ``make views``, which
``make signoff`` calls after the flow, now builds the same target.

``make views`` wrote the views of run f8 in the same way, from the routed
database of a checkout at commit 99a3164, and read each back. The netlist with
its SPEF read -0.256, +1.966 and +2.509 ns of setup and +0.168, +0.101 and
+0.033 ns of hold at the slow, typical and fast corners. Two instances through
the views read a worst port setup of 1.048, 2.071 and 2.583 ns and a worst hold
of 0.443, 0.228 and 0.112 ns, and no port read more than 0.327, 0.204 and
0.138 ns better than the netlist. The GDS readback found no shape in the
keep-out on any layer, wells and implants included.

After version 1.0 the LEF also carries the antenna areas of every signal pin
(flow/handoff_antenna.py, commit a2fe930). ``scripts/handoff.sh`` at that
commit wrote the views of run f11's routed database again (8 minutes at
4 threads). The netlists, Liberty views and SDC are byte for byte those of
run f11's ``make views``, and the LEF differs only by its 1,227 antenna
lines. The readback is unchanged: two instances through the views read a
worst port setup of 0.802, 2.112 and 2.863 ns and a worst port hold of 0.518,
0.273 and 0.142 ns at the slow, typical and fast corners. The antenna step
reads 113 inputs that reach a cell (gate area 0.1092 to 1.4508 um2) and
47 outputs (diffusion area 0.7068 to 1.4136 um2). Its figures were compared
on run f10's identical database with a separate reading of the routed DEF in
KLayout, which gave the same metal and cut area on all 949 pin layers. An
OpenROAD session with a small top that routes 293 um of Metal2 into
``s_axis_tx0_tdata[0]`` reported a cumulative ratio of 537 against 200 with
the new LEF and no violation with the old one. Given a database with one
input's load removed, the step stops with ``FAULT: s_axis_tx0_tdata[0]: input
pin with no cell on its net`` and no LEF is written.

Views and their readback
------------------------

================== ================================== ============================================
View               written by                         read back in, and result
================== ================================== ============================================
pimc.gds           copy of the flow's merged GDS      KLayout: top cell pimc, outline equal to
                                                      the LEF, 4 SRAMs, no metal or via in the
                                                      keep-out, nothing on TopMetal2
pimc.lef           write_abstract_lef for the pins,   OpenROAD: 161 signal pins on the edges,
                   own obstructions and antenna       VDD and VSS (29 straps each) on TopMetal1,
                   areas
                                                      obstructions on Metal1 to TopMetal1 and
                                                      OVERLAP, none in the keep-out or on
                                                      TopMetal2; two instances link and place
pimc_{slow,typ,    write_timing_model, one OpenROAD   OpenROAD, two instances in one top: every
fast}.lib          session a corner                   port times, see below
pimc.v, pimc_pg.v  write_verilog from the database    OpenSTA links pimc.v at every corner
pimc_{slow,typ,    OpenRCX with the platform's rules  OpenSTA: every driver with a load annotated
fast}.spef
pimc_func.sdc,     copies of the flow's SDC           OpenSTA with the netlist and SPEF
pimc_shift.sdc
================== ================================== ============================================

The abstract's obstructions cover the die less the keep-out on every layer up
to TopMetal1 and on OVERLAP, so that the keep-out's notch is described to the
chip's tools. Each pin keeps its layer's spacing clear around it, and the gaps
between neighbouring pins are left open. ORFS's own abstract
(``-bloat_occupied_layers``) obstructs the keep-out on every layer and
TopMetal2 too.

Both netlists are byte for byte the ones that sign-off exported from the same
database. They keep the 301 ``sg13g2_antennanp`` diodes that the flow's
``6_final.v`` leaves out, and have no other difference from it. The SPEF equals
the flow's own ``6_final.spef`` but for its date. The platform's rules hold one
process model, so the three SPEF files carry the same nominal RC, where
sign-off's extraction writes ``*C_UNIT 1.12 PF`` at the slow corner and 0.88 at
the fast one. ``s_axis_ul_tlast`` drives nothing (the interface description
marks it as not interpreted), so the views have no arc on it.

Netlist and SPEF against the views
----------------------------------

The netlist was timed in OpenSTA with its SPEF and the handed-off SDC at each
corner. Slack is in ns.

====== ========== ========= ========== =========== =========== ========= ==========
corner func setup func TNS  func hold  shift setup shift hold  view      view hold
                                                               setup
====== ========== ========= ========== =========== =========== ========= ==========
slow   -1.538     -7.090    +0.151     +26.055     +0.151      +0.789    +0.517
typ    +1.878     0.000     +0.104     +27.440     +0.104      +2.068    +0.284
fast   +2.657     0.000     +0.043     +28.231     +0.043      +2.729    +0.158
====== ========== ========= ========== =========== =========== ========= ==========

The slow corner's -1.538 ns is the flow's own figure after the ECO, and lies
0.54 ns above sign-off's -2.081 ns, whose extraction reads 12% more
capacitance. Its worst paths are internal, and the worst paths at the SRAM
outputs are timed with the kit's SRAM Liberty, so they are estimates. The view
columns are the worst port slacks of the two instances in the top.

In the top, each port got the arrival or required time that the netlist gives
it at that corner, and the clock reached the blocks without a driver, as when
the views were written. A port slack through the view is then comparable with
the netlist's. A few ports of ``u_ant0`` at the slow corner (``u_ant1`` reads
the same):

=========================== ===== ============ ============ ====== ===========
port                        check netlist      netlist,     view   view, 5%
                                               SDC of views        derate
=========================== ===== ============ ============ ====== ===========
``s_axis_tx0_tdata[0]``     setup 3.508        3.528        3.686  3.686
``s_axis_tx0_tdata[0]``     hold  0.584        0.604        0.782  0.782
``s_axis_ul_tvalid``        setup 2.827        2.847        3.028  3.028
``s_axis_ul_tvalid``        hold  0.462        0.481        0.669  0.669
``m_axis_out_tready``       setup 0.493        0.511        0.789  0.789
``m_axis_out_tvalid``       setup 2.477        2.479        2.574  2.380
``m_axis_out_tvalid``       hold  0.824        0.823        1.093  0.902
``scan_out[0]``             hold  1.515        1.515        1.814  1.587
``rst_n``                   setup 7.764        7.764        10.503 10.503
=========================== ===== ============ ============ ====== ===========

Over all ports (``rst_n`` aside) the views read better than the netlist by:

====== ============== ============= ============== ======================
corner inputs, setup  inputs, hold  outputs, setup outputs, hold
====== ============== ============= ============== ======================
slow   0.10 to 0.28   0.16 to 0.26  0.08 to 0.22   0.19 to 0.31
typ    0.07 to 0.18   0.11 to 0.17  0.06 to 0.15   0.12 to 0.20
fast   0.05 to 0.12   0.08 to 0.12  0.04 to 0.10   0.09 to 0.14
====== ============== ============= ============== ======================

The cause is that write_timing_model sets the SDC's derates aside while it
builds the model, so every arc is nominal, where the netlist is timed with 5%
OCV. Setting the block's 5% on the instances (``set_timing_derate -cell_delay``)
brought the outputs to within -0.11 to +0.09 ns of the netlist at the slow
corner, and within 0.05 ns at the fast one. The input checks are scalar margins
and stay nominal, so at the top a port's hold can read up to 0.26 ns (slow) and
0.12 ns (fast) better than flat timing. The README in the hand-off folder says
so. Leaving the driving cell off ``clk`` moved the netlist's own port slacks by
0.02 ns at most.

``rst_n`` reads 2.74 ns better through the slow view. The block bounds it with
``set_max_delay -ignore_clock_latency``, and the view turns that into a setup
arc from ``clk`` that counts the clock latency. The chip must keep its own
bound on it.

The views' clock-to-output at the lightest load on ``m_axis_out_tvalid`` is
3.776, 2.516 and 1.817 ns at the slow, typical and fast corner. A fast view
written with the slow and fast corners loaded in one session gave 3.777 ns,
the slow corner's clock arrival.

Checks seen to fail
-------------------

The readback fails when any view is wrong. Each check was run once on a bad
input:

============================================ ============================================
bad input                                    result
============================================ ============================================
ORFS's abstract from generate_abstract       8 faults: obstructions in the keep-out on
                                             Metal1 to TopMetal2, and on TopMetal2
fast view written with slow and fast loaded  188 faults, e.g. ``m_axis_out_tdata[0]`` hold
                                             2.250 ns through the view against 0.267 ns
slow SPEF without 500 nets                   500 unannotated drivers (setup then read
                                             -0.722 ns)
GDS with a Metal2 box in the keep-out        1 fault
============================================ ============================================

A view port that reads more than 0.5 ns from the netlist is a fault. That
passes the nominal views above and catches a view of the wrong corner, since
the corners' clock-to-output differ by 0.7 ns or more.

Findings and what was not checked
---------------------------------

- NWell (31/0) and pSD (14/0) of 108 cell shapes along the keep-out's west edge
  reach 0.048 um into it. The rows end at x = 1458.720 um, 0.192 um short of the
  keep-out at 1458.912 um, and the cells' NWell overhangs their outline by
  0.24 um. No metal enters the keep-out. Ending the rows a well overhang short
  of the keep-out would clear it. This is a change to the floorplan, and is
  not made here.
- The abstract was placed but not routed against, so pin access and the chip's
  TopVia2 onto the supply straps were not tried. No DRC or LVS was run on a
  top with the GDS.
- The views have no power data, and their input checks do not follow the
  input slew. scan_en is held low in them, so scan shift has no view.
- The SRAMs' layout, function and timing are the kit's own views. The worst
  path through every port crosses no SRAM, so the views' arcs do not rest on
  the SRAM's Liberty, but the netlist's internal figures do. The fast corner
  pairs the SRAM's -55 C model with cells at -40 C.
- One run of the target was stopped from outside during extraction. It then
  failed at the timing step with the SPEF missing, as it should.
