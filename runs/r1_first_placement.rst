First placement of the full design
==================================

The first two placements of the whole block at N = 6 decided the fence
handling of the detailed placer and showed what limits the clock.

Fence and detailed placement
----------------------------

Run n6 stopped in detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 936 instances:
  [INFO DPL-0035]  u_vectors.sample_hold\[16\]$_DFF_P_
  [INFO DPL-0035]  u_seq.inject_valid1$_DFF_PN0_
  [INFO DPL-0035]  u_mac0/wire71435
  Error: detail_place.tcl, 38 DPL-0036

A script read the failed database: no member of the register-file and MAC
fence lay outside it, but 936 cells that belong to no group lay inside it.
They were repair buffers that repair_design had put on nets of the file and
MACs (named after their hierarchy but not in the group) and a few sequencer and
vector flops that global placement had left inside. The fence is exclusive, so
the detailed placer found no legal site for them. Making the region inclusive
alone did not help (141 cells still failed in the first try of r1, since the
detailed placer treats every region as a fence).

The fix, flow/detail_place.tcl before detailed placement, lets every cell that
global placement left inside the fence join the group where it stands, and
joins the repair buffers of the file and MACs by name. Run r1 then legalized
with 5,138 cells joined (244 in the floorplan check's own legalization of the
global placement). The floorplan check holds that every file and MAC cell is in
the group and reports the others.

Floorplan figures of r1
-----------------------

====================================== =================================
Item                                   r1
====================================== =================================
die                                    2032.80 x 1564.92 um (1.30:1)
core                                   2012.64 x 1542.24 um
utilization at the start               51.9% (target 52%)
fence share of the core                36.4% (at most 40%)
fence density                          50.0%
scan chains                            8 of 1036 to 1037 flops
keep-out                               no cells, straps or wires
====================================== =================================

`signoff run --early` on the placed database of r1 passed lock, sdc,
constrained and exceptions. The floorplan check passed every item.

Timing
------

Setup at the slow corner misses by 11.56 ns (TNS -9,424.6 ns), and hold at the
fast corner by 0.47 ns before any hold repair. The worst paths end in the
32-bit UPDATE_COUNT register, the reciprocal's exponent and the sequencer's
division control (runs/r1/worst_paths.txt). The worst path is a chain of 31
nand2 and inverter pairs, that is, a ripple-carry incrementer. Synthesis ran
ABC with the area script (ABC_AREA = 1). A unit-level trial of the engine with
the same script also gave a 50-bit adder as a ripple chain, so the area script
is the likely cause; this has not been confirmed on the whole block yet.

The next run keeps the RTL and maps with ABC's delay script (ABC_AREA = 0), so
that the carry trees survive. Where that leaves paths over the period, the
counters that no update depends on within a cycle (UPDATE_COUNT, the update
timer) can be split into registered halves, and the adders that still miss get
a pipeline stage. The update budget leaves 9 cycles at N = 6 for that.

What was not checked
--------------------

The per-read-port slack of the register file was not measured: the script's
search for timed paths through the read data nets found none (flow/report_place.tcl
stops with an error there), so the nets it selects need fixing before the figure
can be recorded. No clock tree, routing or extraction has run.
