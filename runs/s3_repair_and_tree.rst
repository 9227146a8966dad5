Placement repair and the first clock tree
=========================================

Run s3 took the RTL of r1 and r2 (commit 68fdff0) through placement with ABC's
delay script, then through setup repair at placement, the clock tree and
global routing. It decided the placement repair in the flow, the handling of
scan_en in the flow's constraints, the fence handling after placement, and the
RTL work that followed.

Setup repair at placement
-------------------------

The placed database of s3 read -10.32 ns at the slow corner, as r2 did, since
placement alone repairs only slew and capacitance. Two repairs were run on it
from a script: one aimed at the worst slack, one at the total.

============================== ========== ============ ===========
s3, slow corner, placed        WNS (ns)   TNS (ns)     endpoints
============================== ========== ============ ===========
before repair                  -10.323    -16,385.8    11,432
repair for the worst slack     -1.282     -2,239.2     .
repair for the total           -1.278     -1,998.7     .
============================== ========== ============ ===========

Each took about 8 minutes on one core. The repair got stuck at about -1.2 ns
on some 40 groups of paths in every unit, each about 30 gates deep
(runs/s3/worst_paths.txt), for example::

  u_seq.eng_update_count[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.53    8.81   -1.28 (VIOLATED)
  u_recip.r5_slice[0][22]$_DFF_P_/D (sg13g2_sdfrbpq_1)           7.51    8.76   -1.25 (VIOLATED)
  u_cov_file/g_entry[8].value[31]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1) 7.53    8.78   -1.25 (VIOLATED)

The worst is a 32-bit ripple increment whose carry-in is the pass-start
condition from the uplink skid. Others were the reciprocal's multiplier rows,
the basis generator's products and sums, the MAC's combine and accumulate
stages, the error stage from the MAC accumulator to the output, and the
sequencer's issue selection. Repair at placement went into the flow
(flow/detail_place.tcl), and the RTL of those units was pipelined or
restructured next (commits merged as cb14391 and 14e3e1a).

A further 2,300 failing endpoints were scan enables. The flow leaves scan_en
free so that the shift paths get hold repair, and the constraints gave it the
carriers' 2.9 ns input delay, so its buffer tree to 8,300 flops missed the
functional clock by up to 1.2 ns. Sign-off holds scan_en low in the functional
mode and times it at 40 ns in shift, so the flow's own reading of the
constraints now times scan_en from the clock edge.

Clock tree
----------

The tree step stopped in its own detailed placement::

  [ERROR DPL-0036] Detailed placement failed.
  Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The tree buffers inside the engine fence belonged to no group. The flow has no
hook between the tree and that legalization, so flow/fence.tcl now wraps
detailed_placement to let such cells join the fence first (1,818 joined after
the tree, 292 after its repair). With the slow corner loaded alone, the tree
gives an insertion delay of 2.81 to 3.83 ns and 1.02 ns between the earliest
and the latest register (runs/s3/clock_latency.txt). The clock gates' own
clock pins lie early in the tree, so an enable launched from a late register
loses up to 1.9 ns. Adding -balance_levels to the tree command changed nothing
(same latencies to the picosecond).

After the tree's repair the slow corner read -2.62 ns (TNS -1,169 ns), against
-1.28 ns at placement. The flow's hold repair, with both corners loaded,
reached its 0.05 ns margin with 702 hold buffers.

Global routing
--------------

Global routing found no overflow (44% of the resources used on Metal2 to
Metal5) and 251 antenna violations. Antenna repair inserted 283 diodes, and the
check of the placement after it stopped on them::

  [INFO GRT-0015] Inserted 283 diodes.
  [ERROR DPL-0036] Detailed placement failed.
  Error: global_route.tcl, 121 DPL-0036

The diodes are of the CORE_ANTENNACELL type, which the fence script had
skipped. It now takes every core cell type and also wraps check_placement.

What was not checked
--------------------

Run s3 was not detailed-routed: its timing was too far off to route, and the
RTL changed next. Hold was read only after the tree.
