Run cg1: clock gates cloned beside their registers
==================================================

Design review IF-3 found the clock gates' own clock pins early in the tree, so
their enable paths have less than a period. Run cg1 tried the first fix that
the review names. Before the tree, each gate's registers were split by
recursive two-means bisection into clusters of at most 300 um span and 96
registers, the gate was moved to the centre of its nearest cluster, and every
other cluster got a copy of the gate with the same clock, enable and test
enable, driving a net of its own. A structural check confirmed that the
copies together drive exactly the original's registers, and it was seen to
fail on a register moved to a stray net and on a copy with its test enable
moved. The tree stage then ran on run f4b's placed database (`make cts` at 4
threads, 633 s).

How the tree builder treats gates
---------------------------------

Each gated net gets a tree of its own, and the latency balancer equalizes the
mean arrival at the registers under each tree. Nothing balances the gate's
clock pin, which therefore sits early by the insertion delay of its own
subtree, at least about 0.47 ns even for a gate with 4 registers. The gates'
clock pins hang on the macro tree together with the SRAMs (129 sinks in run
f4b), clustered 4 at a time over up to 833 um, while the free registers hang on
the register tree. The two trees share only the root, so paths between them
get little credit for common clock path pessimism.

Result
------

Slow corner, one corner loaded, placement parasitics, scan_en held low, on the
database that each tree stage wrote. "Early" is how far a gate's clock pin
comes before the mean arrival at its registers.

============================================ ============== ===============
figure                                       f4b            cg1
============================================ ============== ===============
gates (original and copies)                  125            380
gate clock pin early, mean and worst         0.81, 1.42 ns  0.57, 0.76 ns
worst enable slack                           -0.101 ns      +0.065 ns
worst setup slack                            -0.106 ns      -0.438 ns
total negative slack                         -0.89 ns       -56.1 ns
hold buffers                                 978            619
tree buffers                                 3,150          2,789
============================================ ============== ===============

The enables improved, but the design did not. 313 of the 315 failing endpoints
are register-file writes from free sequencer registers to gated file
registers: with the spread subtrees gone the tree is about 0.35 ns shorter, and
the gated registers lost the 0.10 to 0.15 ns of lateness over the free ones
that these writes had used. Most of the failing paths also run through chains
of 8 or more rebuffer cells from the tree stage's repair. The flow's own log
reported +0.001 ns after its repair, which re-timing the written database did
not reproduce; the cause was not found.

The script was not taken into the flow. Not tried: moving the gates off the
macro tree, and copying only the gates whose enables are short of time. No
routing, extraction, equivalence or sign-off run was made on cg1.
