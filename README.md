# Nonthaburi-PIMC

Nonthaburi-PIMC is an adaptive passive-intermodulation canceller for one receive
antenna of a two-carrier FDD radio front end. It forms a third- and a
fifth-order basis signal from the two downlink carriers, aligns them with the
PIM path through SRAM delay lines, filters them with N adaptive coefficients
that follow recursive least squares, and subtracts the estimate from the uplink.
It is a flat IHP SG13G2 block clocked at 122.88 MHz, with four 512x32 SRAMs and
the inverse covariance in a flop register file. The tap count is N = 6.

![routed layout](runs/f18/routed.png)

The picture is the routed GDS of run f18, the current layout,
Metal1 to TopMetal1 in the kit's colours: the carrier SRAMs on the north edge,
the basis SRAMs on the south edge, the empty keep-out in the north-east
corner, and the TopMetal1 straps over the whole core.

## Status

The current layout is run f18, `make signoff NUM_CORES=8` from a clean clone
of commit b4ad99a (runs/f18.rst). It holds the register file and both MAC
units in their region, as the requirements ask: the floorplan check on its
final database finds all 47,482 engine cells, which are the file and MAC
cells of the synthesized netlist with the cells that repair adds between
them, inside the region of 37.5% of the core. Sign-off gave **SIGNOFF OPEN**,
27 passed, every check of the design and its layout among them, with
mutants, the tool item below, the only open check, as for release 1.1.
Setup is +0.022 ns at the slow corner and hold +0.050 ns at the fast corner.
The project's checks pass: scan shift, the four-state check and both
floorplan checks. The run's own checkout failed the final floorplan check on
the keep-out's routing obstructions alone, which 6_final.def does not carry
and which commit 16581dd leaves to the views' readback. Its `--record` wrote
runs/signoff.csv. The commits after b4ad99a change no
flow input, only the floorplan check, the final report and documents. Run
f18 took run f17's stages up to the tree, whose inputs are the same
(runs/f18.rst). Run f19 made every stage again from a clean clone of
ec7e259, whose flow inputs are f18's, with an empty build folder on another
machine, and ran on through sign-off after one restart from its saved
stages: every stage gave f18's figures, sign-off gave the same SIGNOFF OPEN
with the same 27 checks passed, its `--record` wrote the same 20 figures as
the committed runs/signoff.csv, the project's checks passed, and its layout
picture equals f18's (runs/f19.rst).

Release 1.1's flow held the file and MAC units in their region during global
placement only. Rebuilt as trial e11, release 1.1's layout fails the
floorplan check that now judges the final database: it has no region, and 68
engine cells lie outside the floorplan's region box, up to 11 um past its
edge (runs/f17.rst). Run f17, the first attempt with the region held through
every stage, left one tie cell outside and missed setup by 0.017 ns.

Release 1.1 is commit a14fda3, whose flow inputs are those of commit fc526d1.
It gives `u_mac0` a share of the pi phase through read port R0
(specification, section Update schedule), with the results, the cases and
the locked bench unchanged: the longest update at N = 6 falls from 95 to 89
cycles, and with the stream stopped after a snapshot pass from 95 to 83. Run
f16 is `make signoff NUM_CORES=8` from a clean checkout of fc526d1 with
nothing pulled in while it ran (runs/f16.rst). Sign-off gave **SIGNOFF OPEN**,
not SIGNOFF PASS: 27 checks passed, every check of the design and its layout
among them, and the one open check is mutants, which grades the testbench. It
catches 25 of 30 drawn mutants against 26 needed and stands in
`signoff/pending` as a tool item, because sign-off's proofs stop at 20 s and
leave mutant 2, which it proved equivalent at release 1.0, undecided. The
project's own proof (`scripts/op_bound.sh`) shows mutant 2 equivalent, which
would give 25 of 29 (86%). A second proof (`scripts/col0_proof.sh`) covers
the sequencer's part of the argument for mutant 20, and the other three
survivors are argued, not proved (runs/r11_survivors.rst). Every project
check passed, the hand-off views were written from the run's database and
read back, and its `--record` wrote runs/signoff.csv as it stands at a14fda3. `make release` cannot
pass while the mutants item is open (section Release 1.1).

Release 1.0 is commit f08866f, whose flow inputs are those of commit 21ada7d;
its run f11 gave SIGNOFF PASS (section Release 1.0). The repository holds no
tag: releases are named by commit.

Five runs of `make signoff NUM_CORES=8`, each from a clean checkout with
nothing pulled in, worked on the change; the first four missed:

| run | commit | result | what limits it |
|---|---|---|---|
| f12 (runs/f12.rst) | 3f75840 | setup -0.450 ns at the slow corner, clock slew over 150 ps on 3 pins | the ECO's repair timed changed nets with wire load models |
| f13 (runs/f13.rst) | 988db5c | setup +0.011 ns, one cell output at 359.2 fF against 300 | a detoured net that the ECO's repair could not see |
| f14 (runs/f14.rst) | 145acd7 | setup +0.072 ns, hold +0.051 ns, one SRAM output at 67.95 fF against 64 | the ECO's driver step left out SRAM pins and bracketed names |
| f15 (runs/f15.rst) | 3933639 | stopped in the late ECO round, with no final database or sign-off | a segmentation fault in repair_timing's buffer removal |
| f16 (runs/f16.rst) | fc526d1 | SIGNOFF OPEN: every design check passes, setup +0.096 ns, hold +0.049 ns | mutants, the tool item |

Commit 60adc52 mended the ECO's driver step after f14, and commit 6bd4e72
limits the late ECO round to sizing and pin swaps after f15. Run f16 repeated
run f15 byte for byte up to the routed database before the ECO, and its
routed DEF is byte for byte that of trial e10, which had run 6bd4e72's late
round on f15's database (runs/f15.rst).

The figures below are those of run f18 unless a row names another run; run
f19 repeated each of f18's (runs/f19.rst).

For release 1.1, closed since run f12: setup at the slow corner, -0.450 ns
to +0.096 ns, by an ECO that repairs on the routed database's extracted
parasitics, first at the drivers of slew and capacitance misses and then in
a late round of sizing and pin swaps; the capacitance misses of runs f13 and
f14 (a detoured net, an SRAM output); the late round's fault of run f15.

| target | specification | measured | source |
|---|---|---|---|
| sample interval | 8 cycles | 8 | sign-off's bench, run f18 |
| uplink-to-output latency | 16 cycles at a spacing of 8, or 9 and 7 in turn, with no configuration word between samples, from the first sample whose pass starts in the cycle after its transfer (specification, section Latency) | 14 at N = 6, 15 at N = 7, 16 at N = 8 to 10, in the workload at a spacing of 8, where every sample after the packet that sets `run` waits 2 cycles for its pass | sign-off's bench, run f16; scripts/run_taps.sh, commit d95b844 |
| update at N = 6 (locked goal) | 12 samples, 96 cycles | 12 samples, 89 cycles | sign-off's bench, run f18 |
| update at N = 7 | 16 samples, 128 cycles | longest 114 cycles, as in release 1.0 (113 at spacing 8, 114 at 9-7) | scripts/run_taps.sh, commit d95b844 |
| update at N = 8 | 20 samples, 160 cycles | 144 cycles at spacings 8 and 9-7, as in release 1.0 | scripts/run_taps.sh, commit d95b844 |
| update at N = 9 | 27 samples, 216 cycles | 195 cycles at spacings 8 and 9-7, as in release 1.0 | scripts/run_taps.sh, commit d95b844 |
| update at N = 10 | 35 samples, 280 cycles | 269 cycles at spacings 8 and 9-7, as in release 1.0 | scripts/run_taps.sh, commit d95b844 |
| basis latency L_b at D_MIN = 8 | at most 58 cycles | 56 cycles | scripts/basis_latency.sh, commit babf28d |
| bench against the model | every word | 15 of 15 items pass, with uplink bursts, the 9-then-7 phase sweep and two runs from random register values; the 12 runs take 11.6 s of simulation together (36.9 s with the Verilator build, beside other checks) | sign-off's bench, run f16 |
| rounding ties of the basis generator | every word | both runs of the rounding case pass, 699 output samples each; with each of seven one-unit faults in the sums of `pimc_basis_gen` added to the RTL in turn (not committed), the case fails, and for three of them (the sums of sq_re and pw, and the addend of t3_im) no other bench run fails | scripts/run_cases.sh, commit 4866e47; sign-off's bench with the case added, on copies of commit 81f59c8 |
| mutants | 85% all, 70% control | open, a tool item: 83.3%, 25 of 30 caught; survivors 2, 3, 20, 27 and 30; mutant 2 proved equivalent by the project's own proof, which would give 25 of 29 (86.2%); the sequencer's part of the argument for mutant 20 proved, and mutants 3, 27 and 30 argued, in runs/r11_survivors.rst | sign-off, run f16; scripts/op_bound.sh; scripts/col0_proof.sh |
| coverage | 90% lines and branches | passes | sign-off, run f18 |
| size (sign-off's own count) | within the locked limit | passes, 78,535 logic cells | sign-off, run f18 |
| logic cells at the first synthesis | about 32,000 (estimate) | 77,580 at N = 6 (8,719 flops) | run f4, runs/f4/cells.txt |
| outline | die-area goal 3,348,200 to 3,348,210 um2 | die 2084.16 x 1606.50 um (3,348,203 um2), core 2064.00 x 1583.82 um, 52.6% of the free core in cells | run f18, floorplan check |
| setup at the slow corner, placed | -0.41 ns (5% of the period) | -0.504 ns after repair (TNS -7.7 ns), on the corrected estimate | run f18 (placement of f17) |
| setup at the slow corner, routed | 0 ns | -2.565 ns before the ECO, +0.022 ns after it (flow's extraction at sign-off's scale) | run f18 |
| setup at the slow corner, signed off | 0 ns | +0.022 ns; typical +2.121 ns, fast +2.601 ns; shift mode passes | run f18 |
| hold at every corner | 0 ns | +0.050 ns at the fast corner | run f18 |
| worst slow-corner slack of each read port | recorded | R0 +0.469, R1 +0.361, R2 +0.261, R3 +0.748 ns (flow's extraction at sign-off's scale) | run f18, flow/report_final.tcl |
| slew, capacitance, fanout | kit and locked limits | passes at every corner; worst SRAM output 61.94 fF of 64 | run f18 |
| clock slew, fanout on clocks | 150 ps at typical, fanout 8 | passes, 107.4 ps | run f18 |
| routing | clean | passes; the router left 0 violations | run f18 |
| antennas | clean | passes | run f18 |
| LVS | clean | passes (SRAMs as black boxes) | run f18 |
| DRC | clean, no waiver | passes (SRAMs as the kit's black boxes; density not checked) | run f18 |
| static IR drop | 3% per rail | 0.110% (1.32 mV) | run f18 |
| equivalence with the synthesized netlist | equal | passes | run f18 |
| equivalence with the RTL | equal | passes (a few compare points rest on 20,000 random cycles, as sign-off notes) | run f18 |
| gate-level simulation | every bench run | passes | run f18 |
| scan shift through every chain | 8 chains | 8 chains of 1,096 to 1,097 flops pass | scripts/scan_shift.sh on run f18's routed database |
| control outputs known after reset | none unknown | 0 of 7 unknown | scripts/xprop.sh on run f18's synthesized netlist |
| clock latency over registers and SRAMs | recorded | 2.81 to 4.21 ns slow, 1.26 to 1.88 ns fast (useful skew included) | run f18, flow/report_final.tcl |
| port skew | sign-off's clocks check | passes, 0.357 ns | run f18 |
| power at the typical corner, workload activity | recorded | 96.4 mW (clock 39.7 mW) | run f18, runs/signoff.csv |
| keep-out, pins, macros | floorplan plan | floorplan check passes | run f18 |
| file-and-MAC region | at most two fifths of the core, held by the floorplan check | passes: the region is 37.5% of the core (x 70.08 to 1,248.96 um, y 282.68 to 1,323.82 um), and run f18 holds all 47,482 engine cells in it (span 37.5%); run f17 left 1 outside, and release 1.1's layout, rebuilt, has no region in its database and 68 engine cells outside the box | floorplan check on 6_final.def: run f18, run f17 and trial e11 (runs/f18.rst, runs/f17.rst) |

The hand-off views of run f18 were written and read back by `make views`: the
block's netlist with its SPEF gives +0.022 ns of setup at the slow corner,
+2.121 ns at typical and +2.601 ns at fast, and +0.050 ns of hold at fast, as
sign-off does (build/handoff/README.txt of the run). doc/integration.rst gives
the figures of the run named in its opening paragraph;
the record of the views themselves, runs/handoff.rst, is of runs f4b and f8.

## Release 1.1

Release 1.1 is commit a14fda3. Its flow inputs are those of commit fc526d1,
and its figures come from run f16, `make signoff` from a clean checkout of
fc526d1 with nothing pulled in (runs/f16.rst, runs/signoff.csv). Commit
a14fda3 adds the run's records and documents and changes no flow input, so
`git checkout a14fda3` in a fresh clone followed by `make signoff NUM_CORES=8`
repeats run f16 (the flow repeated its routed database before the ECO
byte for byte in runs f14, f15 and f16).

Closed: every sign-off check of the design and its layout (27 passed, the
rest not applicable with their reasons), every project check, the hand-off
views written from the run's database and read back, the integration notes
from run f16, and the design review, where IF-2 is closed by run f16 and
CR-1 to CR-3 have their covering tests.

Open: the mutants check (a tool item, above and in section Open items), so
the verdict is SIGNOFF OPEN and not SIGNOFF PASS, and `make release`
(`signoff run --release`), which allows nothing open: on run f16's build it
gave SIGNOFF FAIL with 28 passed, mutants the only failure and record
passing (runs/f16.rst).

## Release 1.0

Release 1.0 is commit f08866f. Its flow inputs are those of commit 21ada7d,
and its figures come from run f11, `make signoff` from a clean checkout of
21ada7d with nothing pulled in (runs/f11.rst, and runs/signoff.csv as it
stands at f08866f). Commit
f08866f adds the release records and documents, and the target `make
release`, and changes no flow input, so `git checkout f08866f` in a fresh
clone followed by `make signoff` repeats run f11; the flow repeats at a fixed
thread count (runs f10 and f11 gave the same routed DEF at 7 and 8 threads).

Closed: every sign-off check (SIGNOFF PASS, 28 passed, the rest not
applicable with their reasons), `signoff run --release` on run f11's build
(SIGNOFF PASS), every project check, the hand-off views written from the
signed-off database and read back, the integration notes, and the design
review with a covering test or run for every entry except IF-2, which stayed
a listed finding until release 1.1.

## RTL freeze

The RTL was frozen at commit 5d0195c, with the outline that 52% utilization
gives for it, now a locked goal and set in the flow. The changes since are
the register bits that synthesis removed, taken out of the reciprocal and the
sequencer (commits 1fe4a79 and a5f5292), and the uplink pacing of commit
79c0439 (design review IF-1 and IF-4): a sample word holds s_axis_ul_tready
low until 3 cycles after its filter pass starts, and a configuration word
until 8 cycles after the previous sample. The sequencer then took over the
offset of 14 on the write-back shift, so that the multiply-accumulate units'
rounding shifters start from a register with no adder in front (the file
writes were run f8's second failing group, launched from that register); the
bench, coverage and mutants passed again on it (`signoff run --only`).

## Open items

- Buffers that repair puts on nets leaving the file and MAC units are not
  held to their region: 38 repeaters that the flow names under `u_cov_file`
  lie outside it in run f18, and with them the cells named under the three
  units span 49.0% of the core. Held in the region, such repeaters cost the
  read-data wires 1.4 ns in run f1.
- Run f18, like release 1.1 (run f16), is SIGNOFF OPEN, not SIGNOFF PASS,
  for the mutants item below. Its margins are small: setup +0.022 ns at the
  slow corner (f16: +0.096 ns), and the SRAM outputs keep about 2 fF of
  capacitance margin under sign-off's extraction (61.94 fF of 64 on
  `u_dl_b3.u_macro/A_DOUT[30]`). Read port R2 has the least read-port
  margin, +0.261 ns. Seeded placements that keep each
  multiply-accumulate unit in one part of the fence did better at placement
  and worse at global routing (runs s2 and s3, runs/s2.rst).
- The mutants check catches 25 of 30 after the change, against 26 needed.
  Mutant 2 was proved equivalent by sign-off at release 1.0; now each of
  sign-off's proofs stops at 20 s of CPU, and `patience = 3` does not raise
  that limit, so the item stands in `signoff/pending` as a tool item. The
  project's own proof stands in for mutant 2: `scripts/op_bound.sh` shows by
  induction that the operation queue never holds an index above N - 1, so the
  mutated sum, read only when an index exceeds 6, is never read (about 10 s;
  with a bound of 2 it fails at once, and with a bound of 4 at step 28 from
  reset, as it must). With mutant 2 equivalent the draw
  would read 25 of 29 (86.2%). For mutant 20, `scripts/col0_proof.sh`
  proves by induction (about 4 minutes) that the mutated column pointer of
  `u_mac0` equals the true one in every cycle in which `u_mac0` advances
  along a row at N = 6 (at N = 7 it fails, as it must); that the pointer
  reaches the outputs only through those cycles is read from the RTL, not
  proved. The other three survivors (3, 27 and 30) are argued to change no
  output at N = 6 (runs/r11_survivors.rst, runs/f10_survivors.rst), with
  side-by-side simulation but no formal proof.
  Sign-off 1.6d gave the same result in runs f13, f14, e10, f16 and f18 and on
  its own in runs m3 to m15 (the last on the sources of 4866e47). `make
  release` therefore cannot pass until sign-off's proofs decide it.
- The rounding case runs in `make ci` through `scripts/run_cases.sh`, not
  in sign-off's bench, whose design check allows 12 runs (commit 81f59c8 added
  a 13th, and the check failed). Sign-off's mutants, coverage and gate-level
  simulation therefore do not see it; it has not run at gate level, and the
  layout and sign-off of run f18 came before it. The RTL is that of f18.
  The case puts b3 and b5 at their ties only at the default setup of N = 6,
  SHIFT3 = 3 and SHIFT5 = 5 with the default rotator steps; other shifts
  round b3 and b5 at other positions, which it does not tie.
- The design is 2.5 times the planned cell count at N = 6 (78,535 logic cells
  in release 1.1 and 77,471 in release 1.0, against about 32,000), although
  sign-off's own size check passes.
- The LEF of version 1.0 carries no antenna areas on its pins. Since commit
  a2fe930 `make views` adds them, and the views of run f11 were written again
  with them (runs/handoff.rst); the integration notes give the gate areas and
  the diode that a chip using the 1.0 LEF must place (section Antennas).
- Release 1.0 has a setup margin of 0.080 ns at the slow corner, and read port
  R2 has 0.162 ns. Three of its mutants survive (3, 24, 27); each is argued
  from the RTL to change no output at N = 6, with side-by-side simulation but
  no formal proof, and the argument for mutant 27 covers N = 6 and was not
  worked out above N = 8 (runs/f10_survivors.rst).
- CI (`.ci/run`) passed in 1,919 s (from the clone to the last line of its
  log) on a clean clone of c649fec, which adds `scripts/run_cases.sh`, with
  the machine otherwise idle (synthesis 301 s, global placement 1,311 s,
  whose database has the SHA-1 of run f19's, 2e0618f4), in 1,804 s on a
  clean clone of 1ef78a5 with the machine otherwise idle (synthesis 260 s,
  global placement 1,234 s, the same SHA-1), in 1,908 s on a clean clone of 55406a0 with the machine
  otherwise idle (synthesis 299 s, global placement 1,282 s, the same SHA-1),
  in 2,320 s on a clean
  clone of 6aad2de with the machine otherwise idle (synthesis 425 s, global
  placement 1,461 s), and in 2,620 s on a clean clone of ec7e259, pinned to 7
  cores beside run f19 on a machine on which each flow stage took about twice
  as long as in run f17 (synthesis 505 s, global placement 1,668 s). It took
  1,553 s on a clean clone of ff9d814 with the machine
  otherwise idle, 1,388 s on 5408593, pinned to 7 cores beside run f18
  (global placement 919 s; 1,048 s on ff9d814), 1,547 s on a clean clone of 07a912e, 1,587 s on
  31a4e58, 1,582 s on 8a8deac and 1,243 s on 83fbf40, each with the machine
  otherwise idle, 1,329 s on 4e55b9f and 1,370 s on d95b844, each pinned to
  6 cores beside another run, and 1,420 to 1,500 s on earlier commits,
  against an aim of 20 minutes. Global placement took 1,034 s of it on
  07a912e, 1,053 s on 31a4e58 and 797 s on 83fbf40, for the same placed
  database, and synthesis 233 s, 247 s and 197 s. Moving the column-pointer
  proof (added in 8a8deac) from beside placement to beside synthesis
  (31a4e58) left global placement at 1,061 and 1,053 s. Most of global
  placement goes to nine routability passes that never reach the placer's
  congestion target. The CI variant keeps the sign-off variant's placement
  settings, so that the floorplan check judges a placement made as the
  signed-off one is.

## Figures

Sign-off, routed and placed figures come from run f18 (runs/f18.rst,
runs/README.rst), `make signoff` from a clean checkout of commit b4ad99a,
whose `signoff run --record` wrote runs/signoff.csv; run f19, from an empty
build folder at commit ec7e259, recorded the same figures. Release 1.1's are in
runs/f16.rst (commit fc526d1), and run f17 and trial e11 in runs/f17.rst. Release 1.0's figures are
in runs/f11.rst (commit 21ada7d), and the missed attempts at release 1.1 in
runs/f12.rst to runs/f15.rst. Test figures at other tap counts come from
`scripts/run_taps.sh` at the commit named in each row, and the basis latency
and the random-start runs from the scripts named in each row, run at commit
babf28d.

## Building and testing

The project needs the `signoff` command installed on the machine, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, OpenROAD, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the queue-index proof (`scripts/op_bound.sh`), `signoff run --only lock,design,bench,coverage`, the mutants, `scripts/run_schedule.sh`, `scripts/reset_spacing.sh`, `scripts/run_cases.sh` and the column-pointer proof (`scripts/col0_proof.sh`) beside the flow through global placement, then `signoff run --early` on the placed database beside the placed floorplan check; the flow builds its own variant (ci) without stage reports, and the whole took 1,553 s on a clean clone of ff9d814 and 1,388 s on 5408593 (7 cores) (section Open items) |
| `make synth`, `make floorplan`, `make place`, `make placed`, `make cts`, `make route`, `make finish` | the flow stages; each saves its database under build/flow and restarts from the first stage whose inputs changed in content; `make route` ends with the ECO on the extracted routed database (flow/eco.tcl) and fills the router's notches (flow/notch_fill.tcl) |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run`, and the project's own checks (`make checks`) |
| `make release` | `signoff run --release` on the finished build: every check, with nothing allowed to stay open |
| `make handoff` | hand-off views in build/handoff from the routed database (GDS, LEF with the antenna areas of each pin, Liberty and SPEF at each corner, netlists with and without supplies, SDC of both modes), each read back in the tool that consumes it |
| `make checks` | scan shift through every chain, the four-state check after reset, utilization, the engine's span, clock latency and each read port's slack (flow/report_final.tcl), and both floorplan checks |
| `make check-floorplan` | holds the final database (6_final.def) to the floorplan: macros, keep-out, pins, layers, the region's share of the core, and every engine cell inside the region |
| `make check-placed-floorplan` | the same on a legalized copy of the global placement, with the planned utilization, the region's density and the scan chains |
| `scripts/run_taps.sh` | builds and runs short workloads at the other tap counts (7 to 10), each at an uplink spacing of 8 and of 9 then 7 |
| `scripts/run_schedule.sh` | 54 directed runs of the update schedule on tb/pimc_schedule_tb.sv at N = 6 to 10: take-over and squash, a pass start in every column of a row held by `u_mac0`, the stopped stream against the derived figures, restarts, re-initializes, the gamma floor and the workloads, with the sequencer's cover points |
| `scripts/op_bound.sh` | proves by induction (Yosys `sat -tempinduct`, wrapper formal/pimc_seq_ops.sv) that the sequencer's operation queue holds only indices 0 to N - 1 at N = 6 under free inputs, which makes mutant 2 of the mutants check equivalent (runs/r11_survivors.rst); `scripts/op_bound.sh 2` must fail, and so must `OP_BOUND_STEPS=60 scripts/op_bound.sh 4` |
| `scripts/col0_proof.sh` | proves by induction (Yosys `sat -tempinduct`, wrapper formal/pimc_seq_col0.sv) that a shadow of `u_mac0`'s column pointer under the rule of mutant 20 of the mutants check equals the pointer in every cycle in which `u_mac0` advances along a row, at N = 6 under free inputs (runs/r11_survivors.rst); `scripts/col0_proof.sh 7` must fail |
| `scripts/run_cases.sh` | runs cases that sign-off's bench list leaves out (default: rounding) on tb/pimc_tb.sv at N = 6, each at an uplink spacing of 8 and at random spacing, output TREADY and carrier phases |
| `scripts/reset_spacing.sh` | runs tb/pimc_reset_spacing_tb.sv at N = 6 and 10: a pass one cycle before a 2-cycle reset and a sample in the first ready cycle after it, and random 2-cycle resets in mid-traffic, every output word against the model and every RTL assertion on |
| `scripts/basis_latency.sh` | counts the basis latency L_b in the RTL against its 58-cycle bound at D_MIN |
| `scripts/random_start.sh` | shows that the random-start bench runs begin from different register values |
| `python3 model/gen_cases.py` | regenerates the test vectors in tests/cases from the reference model |

## Reference model and vectors

The bit-exact reference model (model/pimc_model.py) and the vectors in
tests/cases are part of the hand-off. `python3 model/gen_cases.py` writes
every case again from the model with fixed seeds, so the files come out the
same on every run (`--taps N` builds them for another tap count). The model's
own tests run with `python3 -m pytest model/test_model.py`.

A chip-level bench replays a case through the block's ports: it sends ul.mem
on the uplink and line k of tx0.mem and tx1.mem on the carriers 0 to 7 cycles
after uplink sample k, holds reset where reset.mem says, and compares the
output stream, sample words against out.mem and readback words against rb.mem
under rb_mask.mem. The results depend only on the order of the words, never on
their cycle timing, so the chip's own stream timing can be used as long as the
block's TREADY is obeyed. The specification's section Test vectors gives the
file formats, and tb/pimc_tb.sv is a complete example.

The case rounding holds carrier pairs that put every rounding point of the
basis generator (specification, section Basis generator) at half an LSB and
one unit either side, each with an even and an odd quotient. The generator
keeps a pair only if every one-unit move of the point's exact value that
rounds it the other way changes the output or readback words of a replay of
the model, so a value one unit off at any of those points in such a sample
shows at the ports. In the other cases no exact value of t3_im lies where
one unit more would round it the other way, and a fault that adds one to it
passed all 12 runs of sign-off's bench.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; the top is `pimc` |
| formal/ | the wrappers of the queue-index proof and the column-pointer proof |
| tb/ | the self-checking testbench `pimc_tb` (locked since release 1.0), the schedule testbench `pimc_schedule_tb` and the scan, four-state, basis-latency and random-start benches |
| model/ | the bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated test vectors |
| doc/ | specification, interface, integration notes and the design review |
| flow/ | constraints by mode and the per-stage flow scripts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the runs table, run records and layout pictures |
