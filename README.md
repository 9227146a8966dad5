# Nonthaburi-PIMC

Nonthaburi-PIMC is an adaptive passive-intermodulation canceller for one receive
antenna of a two-carrier FDD radio front end. It forms a third- and a
fifth-order basis signal from the two downlink carriers, aligns them with the
PIM path through SRAM delay lines, filters them with N adaptive coefficients
that follow recursive least squares, and subtracts the estimate from the uplink.
It is a flat IHP SG13G2 block clocked at 122.88 MHz, with four 512x32 SRAMs and
the inverse covariance in a flop register file. The tap count is N = 6.

![routed layout](runs/f8/routed.png)

The picture is the routed GDS of run f8, Metal1 to TopMetal1 in the kit's
colours: the carrier SRAMs on the north edge, the basis SRAMs on the south
edge, the empty keep-out in the north-east corner, and the TopMetal1 straps
over the whole core.

## Status

Not signed off, and not released. Release 1.0 waits for one `make signoff`
from a clean checkout that gives SIGNOFF PASS. The figures below come from run
f8 unless a row names another run: a checkout of commit 99a3164, started with
`make signoff`, whose synthesis and floorplan were taken over from run f7
(commit bccb2e7, the same RTL and synthesis inputs) by the stage keys
(runs/f8.rst). Sign-off gave SIGNOFF FAIL on one open item, setup at the slow
corner in the functional mode (-0.256 ns on 122 of 17,590 endpoints, TNS
-7.5 ns), and on three pending rows whose checks now pass (electrical limits,
routing, comparison with the RTL), removed since. DRC finds one Metal2 notch inside one net, where the router joined an off-track pin access to its via with a 5 nm jog (pimc:drc).

Closed since run f4b: the flow's parasitics follow sign-off's (runs/f4b/correlation.rst),
which took setup at sign-off from -2.08 to -0.256 ns; the electrical limits
(a buffer beside every SRAM data output, data slew repaired to 1.2 ns); the
router's patches kept by extracting in a process of its own; the comparison
with the RTL; the engine fence lifted before the first legalization; the
frozen outline set in the flow; the uplink paced by TREADY; the hand-off views
built and read back; and the test work on N = 7 to 10, random start states and
the basis latency.

Open: setup at the slow corner (`signoff/pending`, pimc:slack) and the Metal2 notch (pimc:drc). The worst path
is the basis generator's sum stage, a four-row 38-bit addition in one cycle
with 7.18 ns of logic, and the next are register-file writes from the
sequencer. Since run f8 the flow copies the six clock gates with short enables
beside their registers and repeats the tree stage's repair after legalization
(run cg2: -0.506 against -0.937 ns at the tree stage); no whole run has been
made with them. The clean-checkout proof run has not been made.

| target | specification | measured | source |
|---|---|---|---|
| sample interval | 8 cycles | 8 | sign-off's bench, run f8 |
| uplink-to-output latency | 16 cycles | 14 at N = 6, 15 at N = 7, 16 at N = 8 to 10 | sign-off's bench, run f8; scripts/run_taps.sh, commit babf28d |
| update at N = 6 (locked goal) | 12 samples, 96 cycles | 12 samples, 95 cycles | sign-off's bench, run f8 |
| update at N = 7 | 16 samples, 128 cycles | 114 cycles at spacings 8 and 9-7 | scripts/run_taps.sh, commit babf28d |
| update at N = 8 | 20 samples, 160 cycles | 144 cycles at spacings 8 and 9-7 | scripts/run_taps.sh, commit babf28d |
| update at N = 9 | 27 samples, 216 cycles | 195 cycles at spacings 8 and 9-7 | scripts/run_taps.sh, commit babf28d |
| update at N = 10 | 35 samples, 280 cycles | 269 cycles at spacings 8 and 9-7 | scripts/run_taps.sh, commit babf28d |
| basis latency L_b at D_MIN = 8 | at most 58 cycles | 56 cycles | scripts/basis_latency.sh, commit babf28d |
| bench against the model | every word | 15 of 15 items pass, with uplink bursts, the 9-then-7 phase sweep and two runs from random register values | sign-off's bench, run f8 |
| mutants | 85% all, 70% control | passes (27 of 30 and 20 of 20 at commit babf28d); 3 survivors | sign-off, run f8 |
| coverage | 90% lines and branches | passes (99.06% and 98.95% at commit babf28d) | sign-off, run f8 |
| size (sign-off's own count) | within the locked limit | passes | sign-off, run f8 |
| logic cells at the first synthesis | about 32,000 (estimate) | 77,580 at N = 6 (8,719 flops) | run f4, runs/f4/cells.txt |
| outline | die-area goal 3,348,200 to 3,348,210 um2 | die 2084.16 x 1606.50 um (3,348,203 um2), core 2064.00 x 1583.82 um, 51.8% | run f7 floorplan, used by f8 |
| setup at the slow corner, placed | -0.41 ns (5% of the period) | -0.381 ns after repair (TNS -29.6 ns), on the corrected estimate | run f8 |
| setup at the slow corner, routed | 0 ns | -0.237 ns before the ECO, -0.256 ns after it (flow's extraction at sign-off's scale) | run f8 |
| setup at the slow corner, signed off | 0 ns | -0.256 ns, 122 of 17,590 endpoints, TNS -7.5 ns; typical and fast corners and the shift mode pass | run f8 |
| hold at every corner | 0 ns | passes | run f8 |
| worst slow-corner slack of each read port | recorded | R0 +0.396, R1 +1.023, R2 +0.326, R3 +1.007 ns (flow's extraction at sign-off's scale) | run f8, flow/report_final.tcl |
| slew, capacitance, fanout | kit and locked limits | passes at every corner | run f8 |
| clock slew, fanout on clocks | 150 ps at typical, fanout 8 | passes | run f8 |
| routing | clean | passes; the router left 0 violations | run f8 |
| antennas | clean | passes | run f8 |
| LVS | clean | passes (SRAMs as black boxes) | run f8 |
| DRC | clean, no waiver | one Metal2 notch (M2.b) inside net u_mac0/_03521_, from a 5 nm jog between an off-track pin access and its via; every other rule clean | run f8 |
| static IR drop | 3% per rail | passes | run f8 (0.079% on VSS and 0.066% on VDD in run f4b, section Power grid of the specification) |
| equivalence with the synthesized netlist | equal | passes | run f8 |
| equivalence with the RTL | equal | passes (50 of 26,986 compare points rest on 20,000 random cycles) | run f8 |
| gate-level simulation | every bench run | passes | run f8 |
| scan shift through every chain | 8 chains | 8 chains of 1,082 to 1,083 flops pass | scripts/scan_shift.sh on run f8's routed database |
| control outputs known after reset | none unknown | 0 of 7 unknown | scripts/xprop.sh on run f8's synthesized netlist |
| clock latency over registers and SRAMs | recorded | 2.49 to 3.62 ns slow, 1.11 to 1.58 ns fast | run f8, flow/report_final.tcl |
| power at the typical corner, workload activity | recorded | 89.5 mW | run f8, runs/signoff.csv |
| keep-out, pins, macros, fence | floorplan plan | floorplan check passes, fence 36.4% of the core at 50.0% density | CI run of commit f2c89a1 |

The hand-off views of run f8 were written and read back by `make views`: the
block's netlist with its SPEF gives the same -0.256 ns at the slow corner,
+1.966 ns at typical and +2.509 ns at fast (runs/f8.rst; the record of the
views themselves, runs/handoff.rst, is of run f4b).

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

- One Metal2 notch in run f8's GDS (pimc:drc), whose cause is read but not
  yet fixed in the flow.
- Setup at the slow corner in the functional mode, -0.256 ns (pimc:slack).
  The ECO after routing reached -0.089 ns on its own estimate and lost it in
  the new detailed route of every signal net; a 0.3 ns ECO margin (run e1)
  read -0.241 ns. An ECO that routes only the nets it touched is the next
  step.
- The clock-gate copies and the second repair of the tree stage (run cg2) are
  in the flow but have not been through routing or sign-off.
- No clean-checkout `make signoff` of one commit: run f8 took its synthesis and
  floorplan from run f7.
- The bench's total time: sign-off's bench item took 50 s in run f8 with other
  checks beside it. The simulation of the 12 runs takes 15 s, and most of the
  rest is the Verilator build.
- The design is 2.4 times the planned cell count at N = 6 (77,580 logic cells
  against about 32,000), although sign-off's own size check passes.
- The update at N = 6 takes 95 of its 96 cycles, and read port R0 serves no
  operation (design review IF-2).
- `signoff/pending` lists every known miss with its figure.

## Figures

Sign-off, routed and placed figures come from run f8 (runs/f8.rst,
runs/README.rst), whose `signoff run --record` wrote runs/signoff.csv. Test
figures at other tap counts, the basis latency and the random-start runs come
from the scripts named in each row, run at commit babf28d.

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
