Nonthaburi-PIMC integration notes
=================================

The front-end chip carries one Nonthaburi-PIMC for each receive antenna. Each
instance takes the two transmit carriers from the upconverter, the uplink of
its antenna from the downconverter, and sends the cancelled uplink to the
fronthaul framer. The block is delivered as a hardened macro with GDS, LEF,
Liberty, the signed-off netlist, SPEF and the SDC of both modes.

Placement and keep-out
----------------------

The outline is a rectangle of about 1.3 to 1 with the long side horizontal.
Its north-east corner, 30% of the width by 25% of the height, is a keep-out for
the PLL and its guard ring. The block has no cells, straps, pins or routing on
any layer there, and the chip may use the whole corner.

============================== ====================================================
Edge                           Pins
============================== ====================================================
north                          carrier 0 and carrier 1 streams
west                           uplink input and cancelled output streams
east, below the keep-out       ``clk``, ``rst_n``
south, west of the basis SRAMs ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
============================== ====================================================

Power
-----

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins are the TopMetal1 straps for power and ground, and the
chip connects to them from TopMetal2, which the block leaves free everywhere.
Static IR drop inside the block stays within 3% on each rail, so the chip grid
must stay within what its own share of the budget allows above the block.

Clock
-----

``clk`` is the 122.88 MHz output of the chip's sample-clock PLL (4 x 30.72 MHz).
It is the only clock, and the scan shift runs through the same port at 25 MHz.
The upconverter, the downconverter and the framer must run from the same clock,
because the streams have no clock-domain crossing inside the block.

===================== ========== ============================================
Port                  Budget     Condition
===================== ========== ============================================
carrier inputs        2.9 ns     input delay after ``clk``
uplink inputs         3.7 ns     input delay after ``clk``
``m_axis_out_tready`` 3.7 ns     input delay after ``clk``
outputs               4.4 ns     output delay before the next ``clk`` edge
===================== ========== ============================================

Every input enters a register and every output leaves one, so the chip sees no
combinational path through the block.

Reset
-----

``rst_n`` is active low and is asserted asynchronously. The block releases it
through its own two-flop synchronizer. The chip must hold it low for at least
2 cycles of ``clk`` with the clock running. Every TREADY is low from the
assertion until the first cycle after the synchronized release. Reset leaves
``CTRL.run`` low, and the block then passes the uplink through unchanged until
it is configured.

Streams and the carrier window
------------------------------

All four streams carry one word in each 8-cycle slot (15.36 MSPS). Carrier
sample k must transfer between 0 and 7 cycles after uplink sample k. A carrier
that leads its uplink sample, or lags it by more than 7 cycles, is paired with
the wrong uplink sample. The chip must therefore start the carriers and the
uplink from one frame strobe and keep their paths matched to within this
window. The least coarse delay D_MIN = 8 already covers the window.

Uplink samples may arrive unevenly, as long as the average stays at one in 8
cycles, but two consecutive uplink samples must be at least 4 cycles apart.
The block holds the carriers' TREADY low until the filter pass of the uplink
sample ahead of them has started, so with a gap of 2 or 3 cycles a carrier word
offered in time transfers 8 or 9 cycles after its uplink sample, outside the
window above. The workload run with random backpressure sends uplink samples
in pairs 4 cycles apart.

The framer should keep ``m_axis_out_tready`` high. The output has a 4-word
FIFO. A cancelled sample that finds it full is dropped and counted in
DROP_COUNT. A readback reply never causes a drop, because its words wait for
two free entries.

Configuration
-------------

The block is configured through packets on the uplink input, marked by TUSER.
The usual order is:

1. with ``CTRL.run`` low, write the delays, rotator steps, shifts, COV_INIT and
   COV_CEIL (addresses 0x08 to 0x0F) in one packet,
2. write CTRL with ``run`` set and the forgetting factor K,
3. read STATUS and the coefficients when needed.

The run-locked registers can only change with ``run`` low. Clearing and setting
``run`` again restarts the adaptation from the initial covariance with zero
coefficients. The packet format and the register map are given in the
Nonthaburi-PIMC interface description.

Scan
----

The block has full scan with eight chains of about 1,040 flops each.
``scan_en`` selects shift and is also the test enable of every clock gate.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the chain ends. ``rst_n`` must be
held high during shift, because the reset synchronizer is not in the chains.
