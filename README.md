# Nonthaburi-PIMC

Nonthaburi-PIMC is an adaptive passive-intermodulation canceller for one receive
antenna of a two-carrier FDD radio front end. It forms a third- and a
fifth-order basis signal from the two downlink carriers, aligns them with the
PIM path through SRAM delay lines, filters them with N adaptive coefficients
that follow recursive least squares, and subtracts the estimate from the uplink.
It is a flat IHP SG13G2 block clocked at 122.88 MHz, with four 512x32 SRAMs and
the inverse covariance in a flop register file. The tap count is N = 6.

![routed layout](runs/f4b/routed.png)

The picture is the routed GDS of run f4b (the frozen RTL with the flow of
commit ae188a9), Metal1 to TopMetal1 in the kit's colours: the carrier SRAMs
on the north edge, the basis SRAMs on the south edge, the empty keep-out in the
north-east corner, and the TopMetal1 straps over the whole core. The placed
picture of the same run is runs/f4/placed.png.

## Targets and results

Not signed off. The sign-off figures below come from run f4b, the last whole
`make signoff` (a clean checkout of 54c77ba, the RTL of 5d0195c, with the later
flow commits pulled in before their stages; runs/README.rst,
runs/f4_signoff.rst). Sign-off gave SIGNOFF FAIL: clock slew and fanout, hold
at every corner, LVS, IR drop, power, antennas, equivalence with the
synthesized netlist, gate-level simulation, the bench, coverage and mutants
pass; setup misses by 2.08 ns at the slow corner, 7 pins miss slew or
capacitance at the slow corner, the routing check and DRC find minimum-area
faults that the ECO's extraction caused (fixed in commit 3483f9e), and the
comparison with the RTL fails on register bits that synthesis removed.

Since run f4b the flow's parasitics follow sign-off's (runs/f4b/correlation.rst),
an SRAM data output drives a buffer beside its pin, rows end clear of the
keep-out, the engine fence is lifted before the legalization after placement
repair, and the uplink is paced by TREADY (design review IF-1 and IF-4). No
whole run has been made of this state: run f5 (commit a8f951c) stopped after
the tree stage, whose legalization inside the full fence spread the placement,
and the rerun with the fix (f971309) did not get past the floorplan. Every
figure names the run and commit that gave it.

| target | specification | measured | source |
|---|---|---|---|
| sample interval | 8 cycles | 8 | bench workload run, commit 5d0195c |
| uplink-to-output latency | 16 cycles | 14 (16 at N = 8 and 10) | bench workload run and scripts/run_taps.sh, commit 5d0195c |
| update at N = 6 | within 96 cycles (12 samples) | 95 cycles, 12 samples | bench workload run, commit 5d0195c |
| update at N = 6 (locked goal) | 12 samples, 96 cycles | 12 samples, 95 cycles | bench workload run, commit 5d0195c |
| update at N = 7 | 16 samples, 128 cycles | 114 cycles at spacings 8 and 9-7 | scripts/run_taps.sh, commit babf28d |
| update at N = 8 | 20 samples, 160 cycles | 20 samples, 144 cycles (also at spacing 9-7, commit babf28d) | scripts/run_taps.sh, commit 5d0195c |
| update at N = 9 | 27 samples, 216 cycles | 195 cycles at spacings 8 and 9-7 | scripts/run_taps.sh, commit babf28d |
| update at N = 10 | 35 samples, 280 cycles | 35 samples, 269 cycles (also at spacing 9-7, commit babf28d) | scripts/run_taps.sh, commit 5d0195c |
| basis latency L_b at D_MIN = 8 | at most 58 cycles | 56 cycles | scripts/basis_latency.sh, commit babf28d |
| bench against the model | every word | 15 of 15 items pass, with uplink bursts of 1, 2, 3, 7-then-4 and 4-4-4 cycles and the 9-then-7 phase sweep | `signoff run --only bench,coverage`, commit 79c0439 (run f4b: 15 of 15 on the RTL before) |
| mutants | 85% all, 70% control | passes; 3 survivors, argued unobservable in the message of commit 8638eb5 (90%, 27 of 30, and 100%, 20 of 20, at that commit) | `signoff run`, run f4b |
| coverage | 90% lines and branches | passes | `signoff run`, run f4b |
| size (sign-off's own count) | within the locked limit | passes | run f4b |
| logic cells at the first synthesis | about 32,000 (estimate) | 77,580 at N = 6 (8,719 flops) | run f4, runs/f4/cells.txt |
| outline at 52% utilization | about 1.3:1, wide | die 2084.16 x 1606.50 um, core 2064.00 x 1583.82 um, 51.9% | run f4 floorplan |
| setup at the slow corner, placed | -0.41 ns (5% of the period) | -0.228 ns after repair and legalization (TNS -31.8 ns) | run f4, runs/f4/placed_paths.txt |
| setup at the slow corner, placed, parasitics correlated with sign-off | -0.41 ns | -0.393 ns after repair (TNS -42.3 ns) | run f5, commit a8f951c |
| setup at the slow corner, after the tree and at global routing | 0 ns | -0.076 ns after the tree (one clock-gate enable), 0.000 ns at global routing | run f4b, flow's reports |
| setup at the slow corner, signed off | 0 ns | -2.08 ns, 353 of 17,626 endpoints (sign-off's extraction, RC 1.12 times nominal) | run f4b |
| worst slow-corner slack of each read port | recorded | placed: R0 +0.120, R1 +0.158, R2 +0.193, R3 +0.206 ns (run f4, flow/report_place.tcl); routed: R0 -0.068, R1 +0.158, R2 -0.103, R3 +0.178 ns (run f4b, flow's extraction, flow/report_final.tcl) | runs/f4/placed_paths.txt, runs/f4_signoff.rst |
| hold at every corner | 0 ns | passes | run f4b |
| clock latency over registers and SRAMs | recorded | 2.62 to 3.64 ns slow, 1.21 to 1.69 ns fast | run f4b, flow/report_final.tcl |
| slew, capacitance, fanout | kit and locked limits | typical and fast corners pass; slow corner: 5 pins over slew (2.593 ns against 2.507), 2 SRAM data outputs over capacitance (65.98 fF against 64) | run f4b |
| clock slew, fanout on clocks | 150 ps at typical, fanout 8 | passes (the flow's clock-net step after the tree) | run f4b |
| routing | clean | 0 router violations, but sign-off's check finds 19,127 minimum-area faults and 5 Metal2 spacing faults: the ECO extracted in the router's session, which drops the router's patches (fixed in commit 3483f9e, not yet rerun) | run f4b |
| antennas | clean | passes | run f4b |
| LVS | clean | passes (SRAMs as black boxes) | run f4b |
| DRC | clean, no waiver | 104,486 minimum-area faults (M2.d, M3.d, M4.d) from the same dropped patches, and 3 Metal2 spacing faults (M2.b); every other rule clean | run f4b |
| static IR drop | 3% per rail | 0.079% on VSS, 0.066% on VDD (grid derived in the specification, section Power grid) | run f4b |
| power at the typical corner, workload activity | recorded | 90.8 mW | run f4b, runs/signoff.csv |
| equivalence with the synthesized netlist | equal | passes | run f4b |
| equivalence with the RTL | equal | failed: 95 reciprocal registers differ through 38 RTL register bits that synthesis removed; listed under [[retimed]] since | run f4b |
| scan shift through every chain | 8 chains | 8 chains of 1,084 to 1,085 flops pass | scripts/scan_shift.sh on the routed database of run f4b |
| control outputs known after reset | none unknown | 0 of 7 unknown | scripts/xprop.sh on the synthesized netlist of run f4b |
| keep-out, pins, macros, region | floorplan plan | floorplan check passes, region 36.4% of the core | run f4b, `make checks` |

## RTL freeze

The RTL was frozen at commit 5d0195c, with the outline that 52% utilization
gives for it (run f3 floorplan: die 2084.16 x 1606.50 um, core
2064.00 x 1583.82 um, 1,372,884 um2 of cells), now a locked goal. The RTL changes since are the register bits taken out for the
comparison with the RTL (commits 1fe4a79 and a5f5292) and the uplink pacing of
commit 79c0439, from design review IF-1 and
the carrier-zero race: a sample word holds s_axis_ul_tready low until 3 cycles
after its filter pass starts, and a configuration word until 8 cycles after the
previous sample. It was reviewed against the requirements before it was
written (design review IF-4 records the gate path that it puts on the port).
With it the bench, coverage and mutants pass (`signoff run --only
bench,coverage` and `--only mutants`), the update takes 95 of 96 cycles at
N = 6, and scripts/run_taps.sh measures 144 of 160 cycles at N = 8 and 269 of
280 at N = 10.

## Open items

- No whole run of the current flow and RTL. Run f5 proved the corrected
  parasitics at placement (-0.393 ns after repair, on an estimate that is
  pessimistic over the whole design) and then lost its placement in the
  fence-held legalization; the fix is in commit f971309, not yet run.
- Setup at sign-off (-2.08 ns in run f4b). The flow now repairs against
  sign-off's parasitics, which should remove most of it, but that is not
  measured. The clock-gate enables (design review IF-3) remain: cloning the
  gates beside their registers (run cg1) met the enables but cost the file's
  writes 0.44 ns, so it was not taken.
- Comparison with the RTL: commits 1fe4a79 and a5f5292 take the register
  bits that synthesis removed out of the reciprocal and the sequencer and write
  their merged registers once. On the synthesized database the rtl check's
  register item passes, but the check reads the final database, so it stands
  open until a whole run. Merged pairs remain in the configuration,
  delay-line and basis-generator modules.
- Routing and DRC: f4b's faults came from the ECO's in-session extraction,
  fixed in commit 3483f9e but not yet rerun; 3 Metal2 spacing faults lie
  beside single cells and are taken to be the same dropped patches, which is
  not confirmed.
- Electrical limits at the slow corner in f4b (5 pins over slew, 2 SRAM
  outputs over capacitance): the flow's 1.2 ns slew limit for repair and the
  SRAM output buffers address them, not yet run.
- The bench's total time reads 26 to 30 s at a load of 1.3 to 2 and 40 s at
  2.7, so its 30 s aim holds only on a quiet machine. Most of it is the
  Verilator build of the design.
- Hand-off views exist for run f4b's database only (runs/handoff.rst): they
  are not signed off, the Liberty views drop the SDC's 5% derates, and the
  views of rst_n count clock latency.
- The design is 2.4 times the planned cell count at N = 6 (77,580 logic cells
  against about 32,000), although sign-off's own size check passes.
- The update at N = 6 takes 95 of its 96 cycles, and read port R0 serves no
  operation (design review IF-2).
- `signoff/pending` lists every known miss with its figure.

## Figures

Bench, coverage and mutant figures from commit 5d0195c come from `signoff run`
on that commit; sign-off, routed and placed figures come from runs f4 and f4b,
clean checkouts of commit 54c77ba with the later flow commits named in
runs/f4_signoff.rst pulled in before their stages. runs/signoff.csv holds
sign-off's figures of run f4b, written by its `signoff run --record`.

## Building and testing

The project needs the `signoff` command installed on the machine, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, OpenROAD, KLayout and Python 3 with pytest.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage`, mutants beside the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make placed`, `make cts`, `make route`, `make finish` | the flow stages; each saves its database under build/flow and restarts from the first stage whose inputs changed in content; `make route` ends with the ECO on the extracted routed database (flow/eco.tcl) |
| `make signoff` | every stage to GDS, the hand-off views, the whole `signoff run`, and the project's own checks (`make checks`) |
| `make handoff` | hand-off views in build/handoff from the routed database (GDS, LEF, Liberty and SPEF at each corner, netlists with and without supplies, SDC of both modes), each read back in the tool that consumes it |
| `make checks` | scan shift through every chain, the four-state check after reset, utilization, the file and MAC span, clock latency and each read port's slack (flow/report_final.tcl), and the floorplan check |
| `make check-floorplan` | holds the placed design to the floorplan and scan settings |
| `scripts/run_taps.sh` | builds and runs short workloads at the other tap counts (7 to 10), each at an uplink spacing of 8 and of 9 then 7 |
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
