Nonthaburi-PIMC reference manual
================================

Nonthaburi-PIMC is an adaptive passive-intermodulation canceller for one receive
antenna of a two-carrier FDD radio front end, built as a flat hard macro in IHP
SG13G2 and clocked at 122.88 MHz. The manual holds four documents.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review

The specification gives the arithmetic, the schedule, the latency, reset,
clocking and test, the floorplan, the power grid and the test vectors. The
interface description gives the ports, the streams, the configuration packets
and the register map as they are seen at the block's edge. The integration
notes give what the chip needs from the hand-off views: pins and their budgets,
the clock and reset, scan, power, the keep-out and the placement of two
instances. The design review lists every fault found in the plan and in the
implementation, with its fix and the test or run that covers it.

The reference model (``model/pimc_model.py``) and the vectors that it writes
(``tests/cases``) are part of the hand-off. The specification's section Test
vectors gives their format.
