# Nonthaburi-PIMC

Nonthaburi-PIMC is an adaptive passive-intermodulation canceller for one receive
antenna of a two-carrier FDD radio front end. It forms a third- and a
fifth-order basis signal from the two downlink carriers, aligns them with the
PIM path through SRAM delay lines, filters them with N adaptive coefficients
that follow recursive least squares, and subtracts the estimate from the uplink.
It is a flat IHP SG13G2 block clocked at 122.88 MHz, with four 512x32 SRAMs and
the inverse covariance in a flop register file. The tap count is N = 6.

![placed layout](runs/r1/placed.png)

The picture is the placed database of run r1 (commit 8b6ffd2): cell outlines in
grey, the register-file and MAC fence in red, Metal5 and TopMetal1 straps in
blue, the SRAMs on the north and south edges and the keep-out in the north-east
corner.

## Targets and results

Not signed off: the block has been placed but not yet routed, and no whole
`signoff run` has been made. Figures name the run and commit that gave them.

| target | specification | measured | source |
|---|---|---|---|
| sample interval | 8 cycles | 8 | bench workload run, commit 8b6ffd2 |
| uplink-to-output latency | 16 cycles | 14 | bench workload run, commit 8b6ffd2 |
| update interval at N = 6 | 12 samples (96 cycles) | 12 samples, 87 cycles | bench workload run, commit 8b6ffd2 |
| update interval at N = 8 (locked goal) | 20 samples, 160 cycles | 20 samples, 142 cycles | scripts/run_taps.sh at N = 8, commit 8b6ffd2 |
| update interval at N = 10 | 35 samples, 280 cycles | 35 samples, 264 cycles | scripts/run_taps.sh at N = 10, commit 8b6ffd2 |
| bench against the model | every word | 12 of 12 runs pass | `signoff run --only lock,design,bench`, commit 8b6ffd2 |
| mutants | 85% all, 70% control | 90% (27 of 30), 80% (16 of 20) | `signoff run --only mutants`, commit 8b6ffd2 |
| coverage (joins CI at RTL freeze) | 90% lines and branches | branches 79.6% | `signoff run --only coverage`, commit 8ae9339 |
| planned size | about 32,000 cells | 86,015 logic cells at N = 6 | synthesis of run r1, commit 8b6ffd2 |
| clock at the slow corner | 8.138 ns | WNS -11.56 ns, TNS -9,425 ns (placed, estimated parasitics) | run r1, commit 8b6ffd2 |
| utilization at the start | 52% | 51.9% | run r1, floorplan check |
| register file and MACs fence | at most 40% of the core | 36.4%, density 50.0% | run r1, floorplan check |
| outline | about 1.3:1, wide | die 2032.80 x 1564.92 um | run r1, floorplan |
| hold at the fast corner | 0 ns | -0.47 ns before hold repair | run r1, placement |
| constraints (`signoff run --early`) | clean | lock, sdc, constrained, exceptions pass | run r1 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, routing, antennas | clean | not run | |

## Open items

- The design is 2.7 times the planned cell count at N = 6 (86,015 logic cells
  against about 32,000). Each MAC unit alone takes about 17,400 cells, mostly
  the variable alignment shifts, the 48-bit saturations and the
  division-by-lambda series of the update write-back.
- Placed setup misses by 11.56 ns at the slow corner (run r1, ABC area script,
  ripple-carry counters on the worst paths) and by 10.32 ns in run r2 (ABC
  delay script), where the worst path is the sequencer's pass-start and
  snapshot control, about 40 gates from the uplink skid (runs/README.rst).
  That control must be pipelined in the RTL.
- The per-read-port slack of the register file is not measured yet: the report
  script finds no timed path through the nets it selects and stops.
- Branch coverage is 79.6% against 90%; it joins CI at RTL freeze.
- Routing, clock tree, GDS and the whole sign-off run have not been made.
- The locked interval goals (20 samples, 160 cycles) are stated for 8 taps.
  The design is at N = 6, so the bench's own figures (12 samples, 87 cycles)
  meet them trivially. The 8-tap figures come from the project script, which
  signoff does not read. This is listed in signoff/pending.
- The power grid has Metal1 rails, TopMetal1 straps and supply pins, and Metal5
  straps only over the SRAMs. Metal5 straps across the whole core left VSS
  rails unconnected in the grid generator (PDN-0179), so the plan's full Metal5
  layer is not built yet. IR drop has not been analysed.
- CI's flow part takes 22 minutes on a clean build, above the 20-minute aim;
  `.ci/run` itself has not been run end to end.
- `signoff/pending` lists every known miss with its figure.

## Figures

Bench figures come from `signoff run signoff/pimc.toml --only lock,design,bench`
on commit 8b6ffd2. Flow figures come from run r1 (RTL of commit 8b6ffd2, with
the detailed-placement fence hook and report script of the commit that added
this README). The RTL is not frozen yet.

## Building and testing

The project needs the `signoff` command installed on the machine, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, OpenROAD, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench`, mutants beside the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages; each saves its database under build/flow |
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
