Runs
====

Each row is one flow run on the full-size design. Slack is at the slow corner
(1.08 V, 125 C) in the functional mode, with scan flops, clock gates, 5% OCV
derates and 0.25 ns setup uncertainty, from parasitics estimated at placement
with an ideal clock. Hold is at the fast corner. Overflow and DRC count are
empty until global and detailed routing have run.

===  =======  ====================  =========  =========  =========  ============  =========  =========  ============================
Run  Commit   Stage reached         WNS (ns)   TNS (ns)   hold (ns)  overflow      DRC        cell area  notes
===  =======  ====================  =========  =========  =========  ============  =========  =========  ============================
n6   e1a511f  detailed placement    not timed  not timed  not timed  .             .          1,249,848  DPL-0036 on 936 cells
r1   8b6ffd2  detailed placement    -11.560    -9,424.6   -0.471     .             .          1,293,636  ripple-carry counters
r2   8b6ffd2  detailed placement    -10.323    not read   not read   .             .          1,342,738  ABC delay script
s3   68fdff0  placement, repaired   -1.278     -1,998.7   not read   .             .          1,342,738  repair at placement
s3c  68fdff0  global routing        -2.62      -1,168.6   not read   0             .          1,342,738  tree of s3, slow corner
f1   14e3e1a  placement, repaired   -1.556     -841.4     not read   .             .          1,376,765  pipelined RTL
f1   14e3e1a  clock tree, repaired  -1.182     -166.9     +0.050     .             .          1,376,765  both corners in the flow
f1   14e3e1a  routed, extracted     -2.598     -598.5     -0.003     0             0          1,376,765  flow's own extraction
f1   14e3e1a  sign-off              -3.514     -1,258     -0.022     0             .          1,376,765  SIGNOFF FAIL
f2   6f5dc9a  placement, repaired   -0.438     -0.7       not read   .             .          1,376,961  leading-one search
f2   6f5dc9a  clock tree, repaired  -0.484     -33.7      +0.037     .             .          1,376,961  stopped in global routing
f3   5d0195c  placement, repaired   -20.73     -19,329    not read   .             .          1,372,884  legalization moved the fence
f3r  5d0195c  placement, repaired   -0.71      -29.4      -0.23      .             .          1,372,884  repair after legalization
f3r  5d0195c  clock tree, repaired  0.000      0.0        +0.050     .             .          1,372,884  both corners in the flow
f3r  5d0195c  global routing        -0.34      -7.64      +0.050     0             .          1,372,884  repaired, 0 antenna faults
f4   54c77ba  placement, repaired   -0.228     -31.8      -0.53      .             .          1,372,884  20% slew and cap margin
f4b  b2d8fa1  placement, repaired   -0.228     -31.8      -0.53      .             .          1,372,884  same as f4
f4b  b2d8fa1  clock tree, repaired  -0.076     -0.1       +0.050     .             .          1,372,884  clock-net step, 978 hold buffers
f4b  b2d8fa1  global routing        0.000      0.0        +0.050     0             .          1,372,884  repaired, 0 antenna faults
f4b  ae188a9  routed, extracted     -1.400     -65.4      +0.023     0             0          1,372,884  before the ECO
f4b  ae188a9  routed, ECO           -1.538     -10.6      +0.041     0             0          1,372,884  after the ECO, flow's RCX
f4b  ae188a9  sign-off              -2.081     -63.4      passes     0             .          1,372,884  SIGNOFF FAIL
f5   a8f951c  placement, repaired   -0.393     -42.3      not read   .             .          1,372,884  corrected parasitics
f5   a8f951c  clock tree, repaired  -10.719    -15,028    +0.050     .             .          1,372,884  legalization in the fence
cg1  aa2075d  clock tree            -0.438     -56.1      not read   .             .          1,372,884  gates cloned, runs/cg1.rst
f5b  f971309  floorplan             not timed  not timed  not timed  .             .          1,372,884  stopped in the floorplan hook
f6   7325cb5  global placement      not timed  not timed  not timed  .             .          1,372,884  RSZ-3006 on an SRAM buffer
f7   bccb2e7  placement, repaired   -8.740     -11,257    not read   .             .          1,371,666  first legalization in the fence
f8   99a3164  placement, repaired   -0.381     -29.6      not read   .             .          1,371,666  fence lifted, runs/f8.rst
f8   99a3164  clock tree, repaired  -0.622     -39.4      +0.043     .             .          1,371,666  flow's log; -0.937 in cg2
f8   99a3164  global routing        -1.495     -489.2     +0.050     0             .          1,371,666  corrected estimate
f8   99a3164  routed, extracted     -0.237     -7.08      -0.007     0             0          1,371,666  before the ECO
f8   99a3164  routed, ECO           -0.256     -7.51      +0.043     0             0          1,371,666  after the ECO
f8   99a3164  sign-off              -0.256     -7.5       passes     0             1 (M2.b)   1,371,666  SIGNOFF FAIL
t1   5097351  clock tree, repaired  -2.184     -287.6     not read   .             .          1,338,866  ABC_AREA = 1, stopped
e1   99a3164  routed, ECO           -0.241     -8.62      +0.040     0             0          1,371,666  ECO margin 0.3 ns, not taken
cg2  4361427  clock tree, repaired  -0.506     -11.2      +0.043     .             .          1,371,666  6 gates cloned, runs/cg2.rst
sk1  65d32e4  clock tree, probe     -0.22      -1.48      -0.03      .             .          1,371,666  useful skew, runs/sk1.rst
f9   1bf5317  placement, repaired   -0.381     -29.6      not read   .             .          1,371,666  clean checkout, runs/f9.rst
f9   1bf5317  clock tree, repaired  -0.479     -29.9      +0.050     .             .          1,371,666  gates copied, second repair
f9   1bf5317  global routing        -1.122     -99.7      +0.051     0             .          1,371,666  corrected estimate
f9   1bf5317  routed, extracted     -0.069     -0.07      +0.005     0             0          1,371,666  before the ECO
f9   1bf5317  routed, ECO           +0.032     0.0        +0.048     0             0          1,371,666  ECO estimate
f9   1bf5317  sign-off              +0.032     0.0        +0.048     0             1 (M2.b)   1,371,666  SIGNOFF FAIL, stale row
f10  e109d84  placement, repaired   -0.364     -12.1      not read   .             .          1,369,458  write shift RTL, runs/f10.rst
f10  e109d84  clock tree, repaired  -0.209     -7.8       +0.050     .             .          1,369,458  useful skew, 360 buffers
f10  e109d84  global routing        -0.018     -7.0       +0.050     0             .          1,369,458  corrected estimate
f10  e109d84  routed, extracted     -0.212     -0.77      -0.056     0             0          1,369,458  before the ECO
f10  e109d84  routed, ECO           +0.080     0.0        +0.048     0             0          1,369,458  ECO estimate, notch filled
f10  e109d84  sign-off              +0.080     0.0        +0.048     0             0          1,369,458  SIGNOFF PASS, runs/f10.rst
f11  21ada7d  placement, repaired   -0.364     -12.1      not read   .             .          1,369,458  release run, as f10
f11  21ada7d  clock tree, repaired  -0.209     -7.8       +0.050     .             .          1,369,458  as f10
f11  21ada7d  global routing        -0.018     -7.0       +0.050     0             .          1,369,458  as f10
f11  21ada7d  sign-off              +0.080     0.0        +0.048     0             0          1,369,458  SIGNOFF PASS, runs/f11.rst
f12  3f75840  placement, repaired   -0.262     -16.1      not read   .             .          1,392,550  pi rows on both MACs
f12  3f75840  clock tree, repaired  -0.431     -8.5       +0.050     .             .          1,392,550  gate enable of the active set
f12  3f75840  global routing        -0.176     -10.9      +0.050     0             .          1,392,550  corrected estimate
f12  3f75840  routed, extracted     -1.579     not read   -0.054     0             0          1,392,550  before the ECO, 138 slew misses
f12  3f75840  routed, ECO           -0.450     -1.175     +0.042     0             0          1,392,550  after the ECO's new route
f12  3f75840  sign-off              -0.450     -1.175     +0.042     0             0          1,392,550  SIGNOFF FAIL, runs/f12.rst
s2   3f75840  placement, repaired   -0.011     -3.7       not read   .             .          1,392,550  seeded start, runs/s2.rst
s2   3f75840  clock tree, repaired  -0.868     -15.6      +0.050     .             .          1,392,550  useful skew, 1,013 registers
s2   3f75840  global routing        -0.356     -16.1      +0.034     0             .          1,392,550  corrected estimate
s3   3f75840  clock tree, repaired  -0.397     -8.3       +0.050     .             .          1,392,550  s2 without useful skew
s3   3f75840  global routing        -0.324     -19.7      not read   0             .          1,392,550  corrected estimate
e2   3f75840  routed, ECO           -0.568     -3.129     +0.044     0             .          1,392,550  second ECO on f12's route
e3a  3f75840  routed, late round    -0.588     -2.993     +0.026     0             .          1,392,550  on f12's route, runs/e3.rst
e3b  3f75840  routed, late round    -0.310     -0.786     +0.032     0             .          1,392,550  on f12's route before its ECO
e3e  988db5c  routed, late round    +0.049     0.0        +0.031     0             .          1,392,550  on f12's route, new settings
e3f  988db5c  routed, late round    -0.289     -0.670     +0.038     0             .          1,392,550  f12 before its ECO, new settings
f13  988db5c  placement, repaired   -0.262     -16.1      not read   .             .          1,392,550  as f12, runs/f13.rst
f13  988db5c  clock tree, repaired  -0.431     -8.5       +0.050     .             .          1,392,550  as f12
f13  988db5c  global routing        -0.176     -10.9      +0.050     0             .          1,392,550  as f12
f13  988db5c  routed, extracted     -1.579     -57.1      -0.054     0             0          1,392,550  before the ECO, as f12
f13  988db5c  routed, first round   -0.282     -0.635     +0.028     0             0          1,392,550  every net routed again
f13  988db5c  routed, late round    +0.011     0.0        +0.050     0             0          1,392,550  83 nets routed again
f13  988db5c  sign-off              +0.011     0.0        +0.050     0             0          1,392,550  SIGNOFF FAIL, 1 pin over 300 fF
e4   988db5c  routed, late round    -0.285     -3.709     +0.050     0             .          1,392,550  second late round on f13
e5   72801cb  routed, late round    +0.068     0.0        +0.050     0             .          1,392,550  f13, drivers mended
e6   72801cb  routed, first round   -0.069     -0.115     +0.038     0             .          1,392,550  f13 before its ECO, 6 threads
f14  145acd7  placement, repaired   -0.262     -16.1      not read   .             .          1,392,550  as f13, runs/f14.rst
f14  145acd7  clock tree, repaired  -0.431     -8.5       +0.050     .             .          1,392,550  as f13
f14  145acd7  global routing        -0.176     -10.9      +0.050     0             .          1,392,550  as f13
f14  145acd7  routed, extracted     -1.579     -57.1      -0.054     0             0          1,392,550  before the ECO, as f13
f14  145acd7  routed, first round   +0.089     0.0        +0.045     0             0          1,392,550  21 drivers mended
f14  145acd7  routed, late round    +0.072     0.0        +0.050     0             0          1,392,550  42 nets routed again
f14  145acd7  sign-off              +0.072     0.0        +0.051     0             0          1,392,550  SIGNOFF FAIL, SRAM pin 67.95 fF
e7   60adc52  routed, late round    +0.083     0.0        +0.050     0             .          1,392,550  f14, SRAM pins mended
f15  3933639  placement, repaired   -0.262     -16.1      not read   .             .          1,392,550  as f14, runs/f15.rst
f15  3933639  clock tree, repaired  -0.431     -8.5       +0.050     .             .          1,392,550  as f14
f15  3933639  global routing        -0.176     -10.9      +0.050     0             .          1,392,550  as f14
f15  3933639  routed, extracted     -1.579     -57.1      -0.054     0             0          1,392,550  before the ECO, as f14
f15  3933639  routed, first round   +0.089     0.0        +0.044     0             0          1,392,550  23 drivers mended
f15  3933639  routed, late round    not read   not read   not read   .             .          1,392,550  stopped, segmentation fault
e9a  3933639  routed, late round    not read   not read   not read   .             .          1,392,550  f15, the same fault
e9b  3933639  routed, late round    not read   not read   not read   .             .          1,392,550  f15, no buffer removal: RSZ-0074
e10  6bd4e72  routed, late round    +0.096     0.0        +0.049     0             0          1,392,550  f15, sizing only, 29 nets
e10  6bd4e72  sign-off              +0.096     0.0        +0.049     0             0          1,392,550  trial, all design checks pass
f16  fc526d1  placement, repaired   -0.262     -16.1      not read   .             .          1,392,550  as f15, runs/f16.rst
f16  fc526d1  clock tree, repaired  -0.431     -8.5       +0.050     .             .          1,392,550  as f15
f16  fc526d1  global routing        -0.176     -10.9      +0.050     0             .          1,392,550  as f15
f16  fc526d1  routed, extracted     -1.579     -57.1      -0.054     0             0          1,392,550  before the ECO, as f15
f16  fc526d1  routed, first round   +0.089     0.0        +0.044     0             0          1,392,550  23 drivers mended, as f15
f16  fc526d1  routed, late round    +0.096     0.0        +0.049     0             0          1,392,550  sizing only, DEF as e10
f16  fc526d1  sign-off              +0.096     0.0        +0.049     0             0          1,392,550  SIGNOFF OPEN (mutants), 1.1
f17  11e5194  placement, repaired   -0.504     -7.7       not read   .             .          1,392,550  engine held, runs/f17.rst
f17  11e5194  clock tree, repaired  -0.259     -10.4      +0.050     .             .          1,392,550  engine held
f17  11e5194  global routing        -0.318     -19.0      +0.050     0             .          1,392,550  engine held
f17  11e5194  routed, extracted     -2.565     -88.6      -0.086     0             0          1,392,550  before the ECO
f17  11e5194  routed, first round   -0.078     -0.078     +0.021     0             0          1,392,550  17 drivers mended
f17  11e5194  routed, late round    -0.017     -0.017     +0.044     0             0          1,392,550  1 engine cell outside
f17  11e5194  sign-off, two checks  -0.017     -0.017     +0.044     0             .          1,392,550  slack, electrical: FAIL
e11  9fe2dbb  routed, late round    +0.096     0.0        +0.049     0             0          1,392,550  f16 rebuilt, 6 threads
f18  b4ad99a  routed, extracted     -2.565     -88.6      -0.086     0             0          1,392,550  as f17, runs/f18.rst
f18  b4ad99a  routed, first round   -0.071     -0.071     +0.017     0             0          1,392,550  edge cells moved inside
f18  b4ad99a  routed, late round    +0.022     0.0        +0.050     0             0          1,392,550  0 engine cells outside
f18  b4ad99a  sign-off              +0.022     0.0        +0.050     0             0          1,392,550  SIGNOFF OPEN (mutants)
f19  ec7e259  placement, repaired   -0.504     -7.7       not read   .             .          1,392,550  from scratch, runs/f19.rst
f19  ec7e259  clock tree, repaired  -0.259     -10.4      +0.050     .             .          1,392,550  as f17
f19  ec7e259  global routing        -0.318     -19.0      +0.050     0             .          1,392,550  as f17
f19  ec7e259  routed, extracted     -2.565     -88.6      -0.086     0             0          1,392,550  as f18
f19  ec7e259  routed, first round   -0.071     -0.071     +0.017     0             0          1,392,550  as f18
f19  ec7e259  routed, late round    +0.022     0.0        +0.050     0             0          1,392,550  as f18, after a restart
f19  ec7e259  sign-off              +0.022     0.0        +0.050     0             0          1,392,550  SIGNOFF OPEN, as f18
===  =======  ====================  =========  =========  =========  ============  =========  =========  ============================

Sign-off's static IR drop on each rail, with ideal supplies on the 28
TopMetal1 pin shapes of each rail (limit 3%):

===  =================  =================
Run  VSS                VDD
===  =================  =================
f4b  0.079% (0.95 mV)   0.066% (0.80 mV)
f8   0.063% (0.76 mV)   0.062% (0.74 mV)
f9   0.084% (1.01 mV)   0.060% (0.71 mV)
f10  0.055% (0.66 mV)   0.065% (0.78 mV)
f11  0.055% (0.66 mV)   0.065% (0.78 mV)
f12  0.13% (1.55 mV)    0.08% (0.97 mV)
f13  0.127% (1.52 mV)   0.081% (0.97 mV)
f14  0.128% (1.53 mV)   0.081% (0.97 mV)
e10  0.127% (1.52 mV)   0.081% (0.97 mV)
f16  0.127% (1.52 mV)   0.081% (0.97 mV)
f18  0.110% (1.32 mV)   0.074% (0.89 mV)
f19  0.110% (1.32 mV)   0.074% (0.89 mV)
===  =================  =================

Run f5 (a clean checkout of a8f951c, the frozen RTL) is the first with the
flow's parasitics correlated with sign-off's (runs/f4b/correlation.rst): each
corner's layer capacitance raised by 1.21 times sign-off's corner scale, and a
data slew limit of 1.2 ns for repair. Its placement read -0.393 ns after
repair on the corrected, pessimistic estimate. The legalization after that
repair, still held to the engine fence, moved cells 71.6 um on average and
raised the wire length by 207% (flow log 3_5_place_dp: total displacement
7,224,422 um, legalized HPWL 14,999,652 um against 4,888,815 um), and the tree
stage then started its repair at -28.8 ns. The run was stopped in global
routing. Since commit f971309 the fence is lifted before that legalization. Run f5b,
the same checkout moved to f971309, stopped in the floorplan: the hook looked
up the new SRAM output buffers by the names it had given them, which
insert_buffer had made unique (fixed in af7af74, tried on run f4's synthesized
netlist with the floorplan step alone).

Run f6 (a clean checkout of 7325cb5, to the tree stage) and the CI run of
24d35ab both stopped in timing-driven global placement: its repair could not
buffer the net into an SRAM output buffer marked dont_touch (RSZ-3006). Since
668ca93 the buffers are ordinary cells.

Other records: runs/f4b/correlation.rst (the flow's parasitics against
sign-off's), runs/cg1.rst (clock gates cloned beside their registers),
runs/cg2.rst (clock gates with short enables cloned, on run f8's placement),
runs/sk1.rst (useful skew after the tree, probed on cg2's tree-stage database),
runs/f10_survivors.rst (the three surviving mutants), runs/f11.rst (the
release run), runs/handoff.rst (the hand-off views of run f4b's database,
read back), runs/f12.rst (the first full run of the shared pi phase),
runs/s2.rst (seeded placement), runs/r11_survivors.rst (the mutants that
survive the change), runs/e3.rst (an ECO round that keeps the untouched
wires, on run f12's databases), runs/f13.rst (the ECO in two rounds),
runs/f14.rst (the drivers mended in both rounds, with trial e7),
runs/f15.rst (the late round's fault, with trials e9 and e10) and
runs/f16.rst (the release run of version 1.1).

Cell area is the standard-cell area in um2 that the outline is sized from
(after synthesis buffers are removed, before scan and repair). Every run used
N = 6. From s3 on, the placed figures are after the flow's setup repair at
placement. The clock-tree rows of f1 are the flow's own report with both
corners loaded (setup at the slow corner, hold at the fast one); the s3c row
was read after the tree with the slow corner alone.
Run f1 is the first whole run of ``make signoff`` from a clean checkout of
commit 14e3e1a; the global-routing hook of b41a65a and the floorplan check of
113cea9 were pulled into that checkout before those steps ran. Run n6 was made from the working tree shortly before commit e1a511f, so
its RTL is not exactly that commit's.

Run r2 kept the RTL of r1 and mapped with ABC's delay script (ABC_AREA = 0):
76,452 logic cells, and the carry chains of the counters left the worst paths.
The worst path now runs from the uplink skid's valid flop through the
sequencer's pass-start and snapshot control to its division, exponent and head
registers, about 40 gates deep (runs/r2/worst_paths.txt). That is an RTL
structure to pipeline, not a synthesis setting. Only the setup report was read
for r2, so its TNS and hold are not given.

Run f2 (a clean checkout of 6f5dc9a, the pipelined RTL with the sequencer's
leading-one search as a halving search, and the repair after global routing)
came within 0.03 ns of the placement aim and read -0.48 ns after the tree. Its
global routing stopped in the incremental route after the repair::

  [ERROR GRT-0183] Net u_mac0/net58445: heap underflow during 3D maze routing.

The tree's non-default rules are now taken off before global routing, the
known way round it. A restart then removed f2's results, because the stage
keys had not been saved after the failed step; they now are.

Run f3 (5d0195c, with the basis rounding masks without registers) reached
-0.009 ns in the setup repair before legalization, but legalization then moved
the file and MAC cells by 150 um on average (wirelength +204%), and the placed
database read -20.73 ns with the slow corner loaded alone. The same step
repeats it exactly. Legalizing the same database without the repair moved
cells by 2.8 um (5% wirelength), so the repair on a placement that is not yet
legal is the cause; run f3 was stopped after the tree.

Run f3r repeated f3's detailed placement step from its resized database with
the repair moved after the first legalization and a second legalization after
it (flow/post_detail_place.tcl): the repair reached -0.315 ns, the second
legalization moved cells by less than 0.1 um on average (wirelength +1%), and
the placed database reads -0.71 ns (TNS -29.4 ns) with the slow corner alone.
Its hold of -0.23 ns is at the fast corner before hold repair, which the flow
makes after the tree. Each read port's worst slow-corner setup slack there is
R0 +0.043, R1 +0.210, R2 +0.059 and R3 +0.310 ns. The flow now repairs in
this order. Note that the placed figures of f1 and f2 in the table are the
repair's own report before legalization for f2 (-0.438 ns), and after it for
f1; f3r's is after legalization.

f3r then went through the tree and global routing with the flow at commit
a9e545a. After the tree and its repair, setup met at the slow corner (0.000 ns,
both corners loaded, placement parasitics) and hold met its 0.05 ns margin
with 208 hold buffers. Global routing with the repair found no overflow (42.0%
of the resources), antenna repair inserted 263 diodes and left no fault, and
the global-route parasitics read -0.34 ns (TNS -7.64 ns) with hold met. It was
not detailed-routed in this session.

Run f4 is a clean checkout of commit 54c77ba (the frozen RTL; repair_design
with 20% slew and capacitance margin, since f1's routed wires broke both
limits that the placement estimates had passed), started with ``make signoff``;
the clock-net step of 378e8fa and the ECO stage of 9c1cacf were pulled into
the checkout before the tree. Its placed database reads -0.228 ns (TNS
-31.8 ns) at the slow corner after repair and the second legalization, inside
the placement aim of -0.41 ns, and every read port is positive there (R0
+0.120, R1 +0.158, R2 +0.193, R3 +0.206 ns): runs/f4/placed_paths.txt,
runs/f4/placed.png, runs/f4/cells.txt (77,580 logic cells, 8,719 flops). The
worst path runs from the sequencer's write-back shift through u_mac1's rounding
into the register file and carries two chains of 12 rebuffer cells (about
1.2 ns); taking every chain of three or more rebuffer cells out of the placed
database made it worse (-0.629 ns, TNS -272 ns, estimated parasitics), so the
chains stay. After the tree, the clock-net step buffered 37 nets and split the
fanout-16 branch; the repair met setup to -0.076 ns and placed 978 hold
buffers, mostly on SRAM data inputs (fast-corner hold -0.76 ns before it), and
the legalization after it stopped with DPL-0017 on a MAC register inside the
full fence. The fence is now lifted before that legalization (commit b2d8fa1),
and run f4b restarted the same checkout from placement, since the fence script
is also a placement input.

Run f4b went on to GDS and the whole ``signoff run``: runs/f4_signoff.rst has
its stages, the ECO after detailed routing, and sign-off's verdict. On f4b's
routed database a second ECO, run outside the make flow with the change of
commit 3483f9e that keeps sg13g2_buf_1 out of the ECO's repairs, reached +0.002 ns on its own
estimate; its routed figure is in the record.

The units of f4's placed database are coloured in runs/f4/placed_units.png,
with the worst five setup paths in runs/f4/placed_units_paths.txt. A standard
cell takes its unit by name, else by connection. Flattening in synthesis left
33,281 combinational cells without a module path (``_123456_``), and the
resizer added 7,289 buffers without one. Each of these takes the unit of the
named cells it is connected to, found by a search over the nets from every
named cell at once. A cell reached from several units in the same step goes to
the unit with the most connections to it. Clock nets and nets of more than 32
pins are not followed. Every cell was reached, and the placed database has no
clock tree yet, so the legend's rows for the clock tree and for repair buffers
with no unit are empty. The picture was made from the top of the checkout, with
the database named by its absolute path, by ``openroad -python -threads 2 -exit
scripts/layout_picture.py
odb_file=/var/cache/pimc-f4/build/flow/results/ihp-sg13g2/pimc/base/3_place.odb
png_file=runs/f4/placed_units.png sdc_file=flow/pimc_func.sdc paths=5
paths_file=runs/f4/placed_units_paths.txt``.

runs/signoff.csv is written by ``signoff run --record``; it now holds run
f18's figures. Release 1.1's, from run f16, are in the file as it stands at
commit a14fda3. Release 1.0's, from run f11, which equal run
f10's, are in the file as it stands at commit f08866f.

Records: `first placement <r1_first_placement.rst>`_, `trial synthesis of the
MAC <dr15_cmac_trial.rst>`_, `placement repair and the first clock tree
<s3_repair_and_tree.rst>`_, `first whole run <f1_first_signoff.rst>`_, `whole
run of the frozen RTL <f4_signoff.rst>`_.

Run f7 (a clean checkout of bccb2e7, the RTL of the register-bit and pacing
changes, with the outline frozen in the flow) was stopped in the tree stage.
Its first legalization, held to the engine fence, moved cells 74.4 um on
average (legalized HPWL 14,939,702 um against 4,710,599 um, +217%), and the
repair after it ended at -8.740 ns. The design repair of the placement had
put 77,658 um2 of buffers inside the fence, which then held 56.6% of its area
in cells, against 54.1% in run f4. The same legalization of f7's database
with the fence lifted moved cells 3.0 um on average (HPWL +5%), and a copy
held to the fence with the legalizer's default displacement stopped with
DPL-0017 on a MAC register. Since commit 93ff7dd the fence is lifted before
the first legalization: it holds the file and both MACs together in global
placement, where the floorplan check judges it.

Run f7's first start was stopped in synthesis: the flow derived the outline
from each synthesis, and the RTL changes since the freeze would have given a
die 0.3% smaller than the die-area goal (2083.20 x 1602.72 um). Commit bccb2e7
sets the frozen core size in the flow.

Run f8 (commit 99a3164, synthesis and floorplan taken over from run f7) went
to sign-off: -0.256 ns at the slow corner on 122 endpoints, everything else
passing (runs/f8.rst). Run t1 was a checkout of 5097351 (f8's flow and RTL) with ABC_AREA = 1, run at 4
threads beside f8 and stopped in global routing after its placement read
-1.262 ns and its tree stage -2.184 ns, both worse than f8 on the same sum
stage of the basis generator.

Run e1 repeated f8's route stage from f8's global route with the ECO's setup
margin at 0.3 ns instead of 0.05 ns. The repair resized 504 cells against 60
and reached the same -0.089 ns on its estimate, and after every signal net was
routed again the extraction read -0.241 ns (TNS -8.62 ns) against f8's
-0.256 ns (TNS -7.51 ns). The margin does not survive the new detailed route,
so it was not taken.

