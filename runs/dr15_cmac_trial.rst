Trial synthesis of the MAC product stage
========================================

The MAC unit ``pimc_cmac`` was synthesized alone before the update schedule was
fixed, to decide whether its complex 18x18 product closes in one pipeline
stage. Yosys (read_slang, Booth multipliers, Kogge-Stone carry) mapped it to the
slow Liberty (1.08 V, 125 C), and OpenSTA timed it at 8.138 ns with 0.25 ns
setup uncertainty and a 5% late derate, with an ideal clock, no wires and no
scan.

With one product stage the four real products and the complex combine did not
close, and the accumulate stage missed by more:

============================================= ===========
Path                                          Slack (ns)
============================================= ===========
product re x re, one stage                    -0.211
product im x im, one stage                    +0.150
accumulate (adder mux, then accumulator)      -0.695
single 18x18 multiplier alone                 +1.749
two product stages, low half                  +0.551
two product stages, high half                 +0.540
two product stages, final add                 +1.264
two product stages, accumulate                +0.659
============================================= ===========

The product was split into two stages (Booth rows reduced to carry-save form,
then the complex combine). Each added stage costs about one cycle at every
dependency turn of the update. The counted update then takes 87 cycles at
N = 6, 142 at N = 8 and 264 at N = 10, against intervals of 96, 160 and 280
cycles. The trial left out wires, scan and clock skew, so the placed timing of
the whole block is the figure that counts (see the runs table).
