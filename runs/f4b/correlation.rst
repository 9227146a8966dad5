Run f4b: the flow's parasitics against sign-off's
=================================================

Run f4b read 0.000 ns at global routing, -1.400 ns on the flow's extraction
before its ECO, and -2.081 ns at sign-off after it. The three were compared on
the 162 worst endpoints of the extracted database before the ECO
(5_2_route_pre_eco.odb), path by path, with flow/report_paths.tcl and
scripts/compare_paths.py.

Sign-off extracts with OpenRCX and the same rules file and via resistances as
the flow, and then scales capacitance by its corner: the SPEF that it times the
slow corner with states ``*C_UNIT 1.12 PF``, and the fast corner's
``*C_UNIT 0.88 PF``. Resistance is not scaled. The flow read its extraction at
a scale of 1 at both corners, and estimated the global route with the
platform's layer values.

Cause
-----

The clock arrivals agree within 0.07 ns between the three. The data paths do
not. On the same endpoints and stages, the platform's layer values give 0.82
times the extracted capacitance, and the mean data delay is 0.76 ns shorter.
The worst nets are long single-strength drivers: ``_076874_`` (a221oi_1)
reads 0.120 pF extracted with 2.38 ns of slew. Repair at placement and global
routing therefore worked against slack that the routed design did not keep,
and sign-off's 1.12 added another 0.48 ns on the worst paths.

Fix
---

flow/layer_rc.tcl (the flow's LAYER_PARASITICS_FILE) keeps the platform's
resistances and raises each corner's capacitance by 1.21, the measured ratio,
times sign-off's corner scale: 1.355 at the slow corner and 1.065 at the fast
one. flow/read_spef.tcl reads every extraction of the flow (the ECO, the final
report) at sign-off's scale. The flow SDC adds a data slew limit of 1.2 ns for
repair only, which sign-off does not read.

========================================= ========= ========== ===============
parasitics on the 162 endpoints           worst     mean       data-stage
                                          slack, ns slack, ns  capacitance
========================================= ========= ========== ===============
extracted (flow, scale 1)                 -1.400    0.981      1.000
global-route estimate, platform values    -0.022    1.728      0.824
global-route estimate, corrected values   -1.472    0.561      1.058
extracted at sign-off's scale             -2.156    0.500      1.101
sign-off, after the ECO                   -2.081
========================================= ========= ========== ===============

The corrected estimate is within 0.06 ns of sign-off's parasitics in mean
slack on these endpoints, but still 0.68 ns short on the worst one, whose
routed nets detour. Over the whole design it is pessimistic: its total
negative slack is -1,147 ns against -223 ns at sign-off's scale, so repair
after placement does more than the routed design needs. The ratio comes from
one run's worst paths and was not measured on other nets.
