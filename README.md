# Nonthaburi-PIMC

Nonthaburi-PIMC is an adaptive passive-intermodulation canceller for one receive
antenna of a two-carrier FDD radio front end. It forms a third- and a
fifth-order basis signal from the two downlink carriers, aligns them with the
PIM path through SRAM delay lines, filters them with N adaptive coefficients
that follow recursive least squares, and subtracts the estimate from the uplink.
It is a flat IHP SG13G2 block clocked at 122.88 MHz, with four 512x32 SRAMs and
the inverse covariance in a flop register file. The tap count is N = 6.

![routed layout](runs/f1/routed.png)

The picture is the routed GDS of run f1 (commit 14e3e1a), Metal1 to TopMetal1
in the kit's colours: the carrier SRAMs on the north edge, the basis SRAMs on
the south edge, the empty keep-out in the north-east corner, and the
TopMetal1 straps over the whole core.

## Targets and results

Not signed off. The RTL is frozen at commit 5d0195c (see RTL freeze below).
Run f1 is the first whole `make signoff` from a clean checkout: it routed
clean and passed 21 of sign-off's checks, DRC and LVS among them, with
SIGNOFF FAIL on setup (3.5 ns at the slow corner), electrical limits, clock
slew, and four items changed since (rtl, structure, crossings, mutants).
Figures name the run and commit that gave them; the runs table in
runs/README.rst has every run.

| target | specification | measured | source |
|---|---|---|---|
| sample interval | 8 cycles | 8 | bench workload run, commit 5d0195c |
| uplink-to-output latency | 16 cycles | 14 (16 at N = 8 and 10) | bench workload run and scripts/run_taps.sh, commit 5d0195c |
| update at N = 6 | within 96 cycles (12 samples) | 95 cycles, 12 samples | bench workload run, commit 5d0195c |
| update at N = 8 (locked goal) | 20 samples, 160 cycles | 20 samples, 144 cycles | scripts/run_taps.sh, commit 5d0195c |
| update at N = 10 | 35 samples, 280 cycles | 35 samples, 269 cycles | scripts/run_taps.sh, commit 5d0195c |
| bench against the model | every word | 12 of 12 runs pass | `signoff run --only lock,design,bench`, commit 5d0195c |
| mutants | 85% all, 70% control | 90% (27 of 30), 100% (20 of 20) | `signoff run --only mutants`, commit 8638eb5 |
| coverage | 90% lines and branches | 98.8% lines, 98.3% branches | `signoff run --only coverage`, commit 14e3e1a |
| size (sign-off's own count) | within the locked limit | passes | run f1 |
| logic cells at the first synthesis | about 32,000 (estimate) | 77,839 at N = 6 (8,733 flops) | run f1 synthesis |
| outline at 52% utilization | about 1.3:1, wide | die 2086.56 x 1606.50 um, core 2066.40 x 1583.82 um, 51.9% | run f1 floorplan |
| setup at the slow corner, placed | -0.41 ns (5% of the period) | -0.228 ns after repair and legalization (TNS -31.8 ns), frozen RTL | run f4, runs/f4/placed_paths.txt |
| setup at the slow corner, after the tree and after global routing | 0 ns | 0.000 ns after the tree, -0.34 ns at global routing (frozen RTL) | run f3r, flow's reports |
| setup at the slow corner, signed off | 0 ns | -3.51 ns, 1,922 endpoints (extracted) | run f1 |
| worst slow-corner slack of each read port | recorded | placed: R0 +0.120, R1 +0.158, R2 +0.193, R3 +0.206 ns (run f4, flow/report_place.tcl); routed: R0 -2.140, R1 -1.327, R2 -2.598, R3 -0.913 ns (run f1, flow's extraction, flow/report_final.tcl) | runs/f4/placed_paths.txt |
| clock latency over registers and SRAMs | recorded | 2.48 to 3.36 ns slow, 1.16 to 1.56 ns fast | run f1, flow/report_final.tcl |
| hold at the fast corner | 0 ns | -0.022 ns on 3 SRAM data inputs | run f1 |
| slew, capacitance, fanout | kit and locked limits | fail in every mode and corner | run f1 |
| clock slew | 150 ps | 360 ps on one gated branch | run f1 |
| routing, antennas | clean | 0 violations, 0 antenna faults | run f1 |
| LVS | clean | passes (SRAMs as black boxes) | run f1 |
| DRC | clean, no waiver | clean in every deck | run f1 |
| static IR drop | 3% per rail | passes | run f1 |
| power at the slow corner, workload activity | recorded | 89.9 mW | run f1, runs/signoff.csv |
| equivalence with the synthesized netlist | equal | passes | run f1 |
| equivalence with the RTL | equal | failed on 64 basis registers (merged mask registers); the RTL was changed in commit 5d0195c and has not been checked again | run f1 |
| scan shift through every chain | 8 chains | 8 chains of 1,086 to 1,087 flops pass | scripts/scan_shift.sh on the routed database of run f1 |
| control outputs known after reset | none unknown | 0 of 7 unknown | scripts/xprop.sh on the synthesized netlist of run f1 |
| keep-out, pins, macros, region | floorplan plan | floorplan check passes, region 36.4% of the core | run f1, `make checks` |

## RTL freeze

The RTL is frozen at commit 5d0195c, with the outline that 52% utilization
gives for it (run f3 floorplan: die 2084.16 x 1606.50 um, core
2064.00 x 1583.82 um, 1,372,884 um2 of cells). From here an RTL change needs a
reason from a report, a review or a failing test, and coverage is part of CI.

## Open items

- Timing is not closed. The frozen RTL reads -0.228 ns after placement, repair
  and legalization (run f4), inside the aim of -0.41 ns; run f3r met setup
  after the tree and read -0.34 ns at global routing. The routed design of run f1
  misses by 3.51 ns at sign-off, because f1 skipped the repair after global
  routing, which the flow now makes. Clock gates sit up to 1.9 ns early in the
  tree (design review IF-3).
- No whole run has been made at the frozen RTL and the current flow: run f3
  lost its placement in legalization after a repair on the unlegalized
  placement, and run f3r, which repeated placement with the repair after
  legalization, stopped after global routing. The next `make signoff` is the
  first whole run of the frozen design.
- Electrical limits: slew and capacitance on long nets, the SRAM address pins
  and one gated clock branch with fanout 16.
- The design is 2.4 times the planned cell count at N = 6 (77,839 logic cells
  against about 32,000), although sign-off's own size check passes. Each MAC
  unit takes about 249,000 um2 of the 1.38 mm2 of cells.
- The locked interval goals are stated for 8 taps; at N = 6 the bench's
  figures meet them trivially, and the 8-tap figures come from the project
  script, which signoff does not read.
- The update at N = 6 takes 95 of its 96 cycles.
- Uplink samples must be at least 4 cycles apart (integration notes), and read
  port R0 serves no operation (design review IF-1 and IF-2).
- `signoff/pending` lists every known miss with its figure.

## Figures

Bench, coverage and mutant figures come from `signoff run` on the commits
named in the table. Sign-off and routed figures come from run f1, a clean
checkout of commit 14e3e1a with two later hooks pulled in before their steps
(runs/f1_first_signoff.rst); the placed figures of run f2 from a clean
checkout of commit 6f5dc9a. runs/signoff.csv holds sign-off's figures of run
f1, written by `signoff run --record --only timing,layout` on f1's database
after its whole run.

## Building and testing

The project needs the `signoff` command installed on the machine, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, OpenROAD, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage`, mutants beside the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make placed`, `make cts`, `make route`, `make finish` | the flow stages; each saves its database under build/flow and restarts from the first stage whose inputs changed in content |
| `make signoff` | every stage to GDS, the hand-off views (`make views`: GDS, netlist, SDC, SPEF, LEF and a Liberty view a corner), the whole `signoff run`, and the project's own checks (`make checks`) |
| `make checks` | scan shift through every chain, the four-state check after reset, utilization, the file and MAC span, clock latency and each read port's slack (flow/report_final.tcl), and the floorplan check |
| `make check-floorplan` | holds the placed design to the floorplan and scan settings |
| `scripts/run_taps.sh` | builds and runs short workloads at the other tap counts (8 and 10) |
| `python3 model/gen_cases.py` | regenerates the test vectors in tests/cases from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; the top is `pimc` |
| tb/ | the self-checking testbench `pimc_tb` |
| model/ | the bit-exact reference model, its tests and the case generator |
| tests/cases/ | generated test vectors |
| doc/ | specification, interface, integration notes and the design review |
| flow/ | constraints by mode and the per-stage flow scripts |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the runs table, run records and layout pictures |
