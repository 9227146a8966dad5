Nonthaburi-PIMC integration notes
=================================

Nonthaburi-PIMC cancels the passive intermodulation that two transmit carriers
leave in the uplink of one receive antenna, and the front-end chip carries one
instance for each receive antenna. An instance takes the two carrier streams
from the upconverter and the uplink of its antenna from the downconverter, and
sends the cancelled uplink to the fronthaul framer. It is a hard macro in IHP
SG13G2. ``make handoff`` writes its views into ``build/handoff``:

================================= ============================================
File                              View
================================= ============================================
``pimc.gds``                      layout, with the PDK's SRAM and cell layouts
``pimc.lef``                      abstract: outline, pins, supply straps and
                                  obstructions, antenna areas of each pin
``pimc.v``, ``pimc_pg.v``         netlist, without and with VDD and VSS
``pimc_{slow,typ,fast}.lib``      timing of the ``func`` mode, one file for
                                  each corner
``pimc_{slow,typ,fast}.spef``     parasitics, one file for each corner
``pimc_{func,shift}.sdc``         constraints of the two modes
``README.txt``                    source database and caveats of the views
================================= ============================================

The figures below come from run f18, built from commit b4ad99a, and the views
are written from its routed database. Run f18 is a new layout of version 1.1,
in which the register file and both MAC units stay inside their placement
region up to the final database (run record *Run f18: the engine held to its
region, second attempt*). Its RTL differs from that of release 1.1 only in an
assertion that synthesis leaves out. Version 1.1 changes the update schedule
inside the block (the update at N = 6 takes 89 cycles instead of 95) and no
port or mode, and the output words are those of version 1.0. The pin
positions, supply straps and keep-out of run f18 are those of release 1.1 (run
f16), while its port margins, clock figures, power and antenna areas differ.

Sign-off's run of f18 gives SIGNOFF OPEN. Every check of the design and its
layout passes, and only the mutants check, which grades the testbench rather
than the block, stays open as a listed tool item (README, section Open items).
Setup is met by 0.022 ns at the slow corner and hold by 0.050 ns at the fast
corner. DRC is clean with no waiver, but the SRAMs are checked as the kit's
black boxes and density is not checked. The scan shift, the four-state
check and the floorplan checks of ``make checks`` pass (see `Keep-out`_ for
the one item that the run's own checkout failed).

Outline and pins
----------------

The outline is 2,084.16 x 1,606.50 um. Coordinates are given in R0 from the
south-west corner of the outline, and the core is inset by 10.08 um on the east
and west sides and by 11.34 um on the north and south sides. Signals are routed
on Metal2 to Metal5, and the power grid uses Metal1, Metal5 and TopMetal1.
Nothing is drawn on TopMetal2, which is left to the chip. The pins on the north
and south edges are on Metal2, and those on the east and west edges are on
Metal3. The positions are pin centres taken from the LEF of run f18.

.. list-table::
   :header-rows: 1
   :widths: 8 40 6 20 13 13

   * - Edge
     - Port
     - Dir
     - Position (um)
     - ``func`` (ns)
     - ``shift`` (ns)
   * - north
     - ``s_axis_tx0_tdata[31:0]``, ``s_axis_tx0_tvalid``
     - in
     - x 427.7 to 477.6
     - 2.9
     - 10.0
   * - north
     - ``s_axis_tx0_tready``
     - out
     - x 471.8
     - 4.4
     - 10.0
   * - north
     - ``s_axis_tx1_tdata[31:0]``, ``s_axis_tx1_tvalid``
     - in
     - x 452.6 to 526.6
     - 2.9
     - 10.0
   * - north
     - ``s_axis_tx1_tready``
     - out
     - x 475.7
     - 4.4
     - 10.0
   * - west
     - ``s_axis_ul_tdata[31:0]``, ``s_axis_ul_tuser[1:0]``,
       ``s_axis_ul_tvalid``
     - in
     - y 485.1 to 1,140.3
     - 3.7
     - 10.0
   * - west
     - ``s_axis_ul_tlast``
     - in
     - y 1,383.1
     - 3.7
     - 10.0
   * - west
     - ``s_axis_ul_tready``
     - out
     - y 1,149.5
     - 4.4
     - 10.0
   * - west
     - ``m_axis_out_tdata[31:0]``, ``m_axis_out_tuser[1:0]``,
       ``m_axis_out_tlast``, ``m_axis_out_tvalid``
     - out
     - y 449.0 to 598.5
     - 4.4
     - 10.0
   * - west
     - ``m_axis_out_tready``
     - in
     - y 595.1
     - 3.7
     - 10.0
   * - east
     - ``clk``
     - in
     - y 16.4
     - period 8.138
     - period 40.0
   * - east
     - ``rst_n``
     - in
     - y 230.6
     - asynchronous
     - held high
   * - south
     - ``scan_en``
     - in
     - x 35.0
     - held low
     - held high
   * - south
     - ``scan_in[7:0]``
     - in
     - x 36.0 to 49.4
     - 2.9
     - 10.0
   * - south
     - ``scan_out[7:0]``
     - out
     - x 37.0 to 50.4
     - 4.4
     - 10.0

An input budget is the latest arrival of the data at the pin. An output budget
is the time that the chip's path from the pin to its capturing register may
take, setup included. Both count from the mean clock arrival at the block's
registers (see `Clock`_). The minimum input and output delays are all 0 ns. The
budgets assume that an ``sg13g2_buf_4`` drives each input and that each output
carries 20 fF. No path runs from an input pin to an output pin.

``rst_n`` reaches only the reset synchronizer, and its path there is bounded to
one period with no hold check. ``scan_en`` is held low in ``func`` and high in
``shift``, so neither mode times a change of it (see `Scan`_).
``s_axis_ul_tlast`` is not interpreted and reaches no register, so it may be
tied low. The VDD and VSS pins are described under `Power`_.

At the sign-off of run f18 every port path meets its budget at the slow,
typical and fast corners. The least setup margin is 0.91 ns, from
``s_axis_ul_tvalid`` at the slow corner, and the least hold margin is
0.055 ns, from ``scan_in[3]`` at the fast corner. Among the stream inputs the
least hold margin is 0.063 ns, from ``s_axis_tx0_tdata[14]`` at the fast
corner.

Clock
-----

``clk`` is the 122.88 MHz sample clock from the chip's PLL. It is the only clock
of the block, and scan shift runs through the same pin at 25 MHz. No stream
crosses a clock domain inside the block, so the upconverter, the downconverter
and the framer must be clocked from the same clock.

================================================ ================ ================ ======================
Figure                                           slow             fast             Source, run f18
                                                 (1.08 V, 125 C)  (1.32 V, -40 C)
================================================ ================ ================ ======================
insertion delay over every register and SRAM     2.81 to 4.21 ns  1.26 to 1.88 ns  ``make checks``
mean arrival at the 8,774 registers              3.32 ns          1.48 ns          sign-off
largest offset of a port register from the mean  0.36 ns          0.18 ns          sign-off
================================================ ================ ================ ======================

The insertion delays carry the 5% derates, early for the shortest and late for
the longest. The mean is taken over every register of the block without the
SRAMs, and the offset is the largest among the 159 port registers. The tree
clocks some registers inside the block up to three buffers later to give their
paths time (useful skew), which widens the range of insertion delay. Registers
with a port in their input cone or among their loads are left out of it, so
the port registers stay within the offsets above.

The port budgets count from the mean arrival at the registers, not from the
``clk`` pin. The chip must therefore balance its clock tree so that the
registers of the upconverter, the downconverter and the framer that face the
block are clocked at that mean arrival, at the slow and at the fast corner
alike. Any difference between the two comes out of the port budgets. Note that
the mean arrival changes by 1.84 ns between the corners, so the chip's clock
path to those registers must track it.

The Liberty views refer their port timing to the ``clk`` pin, so their input
hold times contain the insertion delay. A chip tree that does not account for
that delay reports hold violations on the inputs.

Reset
-----

``rst_n`` is active low and is asserted asynchronously. It clears the two flops
of the reset synchronizer ``u_reset_sync``, which release the rest of the block
on the second rising edge of ``clk`` after ``rst_n`` rises, so the chip need not
synchronize the release. ``rst_n`` must be held low for at least 2 cycles of
``clk`` with the clock running (*Nonthaburi-PIMC specification*, section
*Reset*). The synchronizer is not in the scan chains, and ``rst_n`` must stay
high during shift.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Port
     - While ``rst_n`` is low
     - After the release
   * - ``s_axis_tx0_tready``, ``s_axis_tx1_tready``, ``s_axis_ul_tready``
     - low from the assertion, before the next clock edge
     - high from the third rising edge of ``clk`` after ``rst_n`` rises, so
       the first word transfers at the fourth (one edge later if ``rst_n``
       rises close to an edge)
   * - ``m_axis_out_tvalid``
     - low from the assertion
     - low until the first output word
   * - ``m_axis_out_tuser``, ``m_axis_out_tlast``
     - 0 from the assertion
     - 0 until the first output word
   * - ``m_axis_out_tdata``
     - not reset, keeps its value (unknown after power-up)
     - valid only with ``m_axis_out_tvalid``
   * - ``scan_out[7:0]``
     - last flop of each chain
     - last flop of each chain

A sample, reply or update in flight at the assertion is lost. After the release
``CTRL.run`` is low, so each uplink sample word leaves on the output unchanged
and carrier words are accepted and dropped. The parser discards configuration
words until the next packet header.

Streams
-------

All four streams are AXI4-Stream, 32 bits wide, and carry one sample word in
each slot of 8 cycles (15.36 MSPS). The ports, the packet format and the
register map are given in the *Nonthaburi-PIMC interface description*. The chip
must keep the following rules, which the block does not enforce.

Carrier window
    Carrier sample k of each carrier must transfer between 0 and 7 cycles after
    uplink sample k. A carrier word that leads its uplink sample, or lags it by
    more than 7 cycles, is paired with the wrong uplink sample, and no flag is
    raised. The chip should therefore start the carriers and the uplink from
    one frame strobe and match their paths to within the window. The carriers
    may run before ``CTRL.run`` rises, and their words are accepted and dropped
    until uplink sample 0.

Output backpressure
    The framer should keep ``m_axis_out_tready`` high. Short stalls are absorbed
    by the 4-word output FIFO. A cancelled sample that finds the FIFO full is
    dropped, counted in DROP_COUNT, and raises SAMPLE_DROPPED.

The block paces the uplink itself (*Nonthaburi-PIMC interface description*,
section *Streams*, and *Nonthaburi-PIMC design review*, entries IF-1 and IF-4).
After each uplink sample word, ``s_axis_ul_tready`` stays low until 3 cycles
after that sample's filter pass has started, and after a configuration word
it stays low until 8 cycles after the previous sample word. The second rule
also places uplink sample 0 at least 8 cycles after the sample before it, so a
late carrier word of the earlier sample cannot be taken as carrier sample 0.
The source therefore needs no spacing or rate rule, but it must hold its word
while ``s_axis_ul_tready`` is low. A source that sends one sample word in each
slot (spacing 8, or 9 and 7 in turn) with no configuration word between is
never held. Only one configuration word fits between two samples on time, and
a second one waits until 8 cycles after the sample. A sample held this way
moves the carrier window with it, because the window counts from the uplink
transfer. Where the carriers keep their own timing, the chip must therefore
put configuration words only between samples 8 or more cycles apart. Such
carriers can also find TREADY low for up to 5 cycles inside their window while
``CTRL.run`` is low. Their words are dropped then, and each still transfers
within its window (*Nonthaburi-PIMC specification*, section *Data flow*). The
testbench paces the carriers from the uplink transfer and does not test
carriers that keep their own timing.

Configuration packets ride the uplink and are marked by TUSER, so the chip
must merge its control packets into the uplink stream between sample words.
Readback replies leave on the output between the cancelled samples, marked by
TUSER bit 0, and must be taken out of the stream ahead of the framer. The
run-locked registers (0x08 to 0x0F) are written while ``CTRL.run`` is low, and
CTRL is then written with ``run`` set and the forgetting factor K.

With the block's 6 taps and the output not held, a cancelled sample leaves 13
cycles after its uplink sample word transfers if its filter pass starts in the
next cycle, and at most 17 cycles after it in any traffic. A source at a
spacing of 8, or of 9 and 7 in turn, with no configuration word between samples
stays within the limit of 16 cycles from its first sample whose pass starts in
the cycle after its transfer (*Nonthaburi-PIMC specification*, section
*Latency*). The workload measured 14 cycles at the sign-off of run f18, with
every sample after the packet that sets ``run`` waiting 2 cycles for its pass.

Power
-----

The block has one supply pair, VDD and VSS, at 1.20 V nominal. Its supply pins
are the vertical TopMetal1 straps of its grid. The chip connects to them from
TopMetal2 through TopVia2 and should cross every strap.

========== ================================= ========== ========================
Layer      Use                               Width (um) Pitch (um)
========== ================================= ========== ========================
Metal1     rails along the standard-cell     0.44       one cell row
           rows
Metal5     straps over the four SRAMs only   2.2        15.12
TopMetal1  straps over the core, supply pins 4.0        75.6 for each rail,
                                                        VDD and VSS 37.8 apart
========== ================================= ========== ========================

In the LEF of run f18 each rail has 28 pin shapes. VSS straps are centred at
x = 23.68 + 75.6 n um and VDD straps at x = 61.48 + 75.6 n um. They run from
about y = 11 um to y = 1,595.4 um, except those under the width of the keep-out
(x above 1,458 um), which stop at y = 1,203.24 um. One VDD shape is a short
segment over the carrier channel (x 460.0 to 464.0 um, y 1,382.9 to
1,595.8 um).

====================================== ===================== ==========================
Figure                                 Value                 Source
====================================== ===================== ==========================
power at the workload, typical corner  96.4 mW               sign-off, run f18
average current from VDD               80.3 mA               run f18, 96.4 mW at 1.20 V
static IR drop on VSS                  0.110% (1.32 mV)      sign-off, run f18
static IR drop on VDD                  0.074% (0.89 mV)      sign-off, run f18
static IR drop limit of the block      3% per rail (36 mV)   specification
====================================== ===================== ==========================

The workload is the testbench's sustained run at full stream rate. Its activity
comes from a simulation without cell delays, so glitch power is not included.
The clock network takes 39.7 mW of the total, and two instances draw about
161 mA.

The static drops of the chip's grid and of the block add. Sign-off held all 28
pin shapes of each rail at the ideal supply, so the drop along the TopMetal1
straps between the chip's vias belongs to the chip's share, as does everything
above them. Against 3% for the whole path on each rail, run f18 leaves 2.89%
(34.7 mV) on VSS and 2.93% (35.1 mV) on VDD to the chip's grid.

Keep-out
--------

The north-east corner of the outline, 30% of its width by 25% of its height,
is kept free for the PLL and its guard ring (*Nonthaburi-PIMC specification*,
section *Floorplan*).

=========== ========== ==========
Corner      x (um)     y (um)
=========== ========== ==========
south-west  1,458.912  1,204.875
north-east  2,084.160  1,606.500
=========== ========== ==========

The keep-out is 625.248 x 401.625 um. The block has no cells, rows, straps,
pins or wires in it on any layer, and the chip may use the whole corner. A
routing obstruction covers it on all routing layers, and the TopMetal1 straps
below it end at y = 1,203.24 um. The placement rows end about 1 um short of it
(x = 1,457.76 um and y = 1,202.04 um), so that the wells and implants of the
cells along its edges stay outside. In run f18 the floorplan check of
``make checks`` finds no row, cell, strap or wire in it on the placed or the
final database, and the readback of the GDS finds no shape in it on any layer.
The flow writes ``6_final.def`` without the routing obstructions, so the
check judges them on the placed database and leaves them to the views'
readback on the final one. The final database keeps them on Metal1 to
TopMetal2, as sign-off's export of it shows. The check of commit b4ad99a,
which the run's own ``make checks`` ran, still looked for them in
``6_final.def`` and failed on that item alone.

The LEF of run f18 obstructs the outline less the keep-out on Metal1 to
TopMetal1 and on OVERLAP, so the notch is described to the chip's tools. It has
no obstruction on TopMetal2, and the chip may route over the block on that
layer.

Two instances
-------------

The two instances are the same macro with the same views. Each has separate
streams, reset, scan ports and configuration, and both take ``clk`` from the
same PLL. Nothing in one instance depends on the other.

An instance mirrored about its vertical axis (MY) keeps its pin names, its
timing views and its budgets. Its features move to the other side:

======================= ============================ ==============================
Item                    R0                           MY
======================= ============================ ==============================
keep-out                north-east, x 1,458.9 to     north-west, x 0 to 625.2
                        2,084.2
uplink and output pins  west edge                    east edge, same heights
``clk``, ``rst_n``      east edge, y 16.4 and 230.6  west edge, same heights
carrier pins            north edge, x 427.7 to 526.6 north edge, x 1,557.6 to
                                                     1,656.5
scan pins               south edge, x 35.0 to 50.4   south edge, x 2,033.8 to
                                                     2,049.1
first VSS strap         x 23.68                      x 2,060.48
======================= ============================ ==============================

When the PLL sits between the two instances, the instance east of it is
mirrored, so that the two keep-outs meet at the PLL and the uplink and output
pins of both face outward. The ``clk`` pins of the two instances then face
each other near the south end, and so do the ``rst_n`` pins, and a
channel must be left between the instances for their routes. Sign-off ran on
the R0 layout only, so a mirrored instance is checked by the chip's DRC and
LVS.

Scan
----

Every flop of the block except the two of the reset synchronizer is a scan
flop. The flow stitches them into eight chains after placement, and chain k
runs from ``scan_in[k]`` to ``scan_out[k]`` without inversion. Shift runs at
25 MHz (40 ns) through ``clk`` with ``scan_en`` and ``rst_n`` high. ``scan_en``
is also the test enable of the clock gates, so all gated clocks run while it
is high. A capture cycle is a functional cycle with ``scan_en`` low and is timed
by the ``func`` mode.

======= ================================== =======
Chain   Ports                              Flops
======= ================================== =======
0       ``scan_in[0]`` to ``scan_out[0]``  1,096
1       ``scan_in[1]`` to ``scan_out[1]``  1,097
2       ``scan_in[2]`` to ``scan_out[2]``  1,096
3       ``scan_in[3]`` to ``scan_out[3]``  1,097
4       ``scan_in[4]`` to ``scan_out[4]``  1,096
5       ``scan_in[5]`` to ``scan_out[5]``  1,097
6       ``scan_in[6]`` to ``scan_out[6]``  1,096
7       ``scan_in[7]`` to ``scan_out[7]``  1,097
======= ================================== =======

The chain lengths are those that ``make checks`` traced in run f18, where a
simulation of the routed netlist at 40 ns shifted through all eight chains
without a fault. At the sign-off of run f18 the ``shift`` mode meets setup and
hold at all three corners.

Because ``func`` holds ``scan_en`` low and ``shift`` holds it high, a change of
``scan_en`` is not timed in either mode. The tester must therefore change
``scan_en`` with ``clk`` stopped and let it settle before the next edge. After a
test the block must be reset before functional use.

``scan_out`` is tied low in the RTL, and the chains exist only in the netlist of
the flow, so a chip-level RTL simulation sees no chains. The SRAMs are not in
the chains, and their BIST ports are tied inactive inside the block, so they
cannot be tested from the pins.

Antennas
--------

Every signal pin of ``pimc.lef`` carries the antenna areas of its net inside
the block, read from the routed database: the gate area of the cell inputs on
the net (``ANTENNAGATEAREA``, oxide model ``OXIDE1``), the diffusion area of
its driver and diodes (``ANTENNADIFFAREA``), and the merged area of its wires,
vias and pin shape on each layer (``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA``). The gate and diffusion areas name the highest layer
that the net reaches inside the block, because the gates are joined to the pin
only once that layer is made. The LEF of version 1.0 as released has no antenna areas,
and a chip that uses it must place a diode beside each input pin.

In run f18's routed database, 72 of the 113 inputs that reach a cell drive one
``sg13g2_dlygate4sd3_1`` with 0.1092 um2 of gate, 40 drive a buffer with 0.1807
to 0.3146 um2, and ``clk`` drives an ``sg13g2_buf_16`` with 1.4508 um2. Six
inputs (``m_axis_out_tready``, ``s_axis_tx0_tdata[13]`` to ``[16]`` and
``[23]``) also carry an ``sg13g2_antennanp`` diode inside the block, and
``s_axis_ul_tlast`` reaches no cell and carries only its pin's metal area.
Every output is driven by a buffer with 0.7086 to 1.4136 um2 of diffusion.

Against the kit's cumulative area ratio of 200, an input with 0.1092 um2 of
gate allows about 22 um2 of metal, that is about 100 um of minimum-width
Metal2. OpenROAD's ``check_antennas`` reads the gate and diffusion areas of a
block pin but leaves its partial metal areas out, so the block's own wire on
such a net (up to 83 um2) is not counted at the chip. The chip should
therefore place an ``sg13g2_antennanp`` beside each input pin of the block, or
keep its nets into the block short on the lower layers.

Not yet measured
----------------

- power and current at the slow and fast corners, in shift and at peak, and
  dynamic IR drop
- the delay from ``scan_en`` to the farthest scan flop and clock gate
- ATPG and its fault coverage (no test-protocol or chain-order file is
  delivered with the views)
- DRC and LVS of a mirrored instance
