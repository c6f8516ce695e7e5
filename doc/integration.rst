Integration notes
=================

``mfp`` is one flat hard block with 15 SRAM macros. Four copies sit on each
reticle, each with its core ports and its eight lanes along the fabric spine
at the reticle stitch. This document lists what the chip must provide and
what it can rely on.

Views
-----

``make views`` writes the hand-off views into ``build/mfp/views/``: the GDS,
the LEF abstract, Liberty for the slow and fast corners (each written in a
session of its own, from an SDC without driving cells), the final netlist,
SPEF for each corner and the SDC of both modes. The block's pins are on the
south edge only, on M5 and M7. Signal routing inside the block uses M1 to M7,
and the power mesh M8 and M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - requirement
   * - ``core_clk``
     - 1.5 GHz
     - reticle clock tree
     - the block's tree adds 380 ps of insertion at SS
   * - ``link_clk``
     - 1.2 GHz
     - link PLL
     - asynchronous to ``core_clk``; must run whenever the link is used,
       reset included
   * - ``rx0_clk`` to ``rx3_clk``
     - 1.2 GHz
     - forwarded by the neighbor port
     - same reference as the neighbor's link clock, any phase
   * - ``tx0_clk`` to ``tx3_clk``
     - 1.2 GHz
     - outputs
     - inverted ``link_clk``, edge-aligned with the lane data at the pins

In ``shift`` mode every input clock runs at 10 MHz or slower (10 ns period).

Resets
------

Each reset is active low and asynchronous to every clock. It must be held
for at least 20 ns, with its own clock and every partner clock running. The
effect of each reset alone is given in the specification (Reset behaviour).
``rxN_rst_n`` is driven by the neighbor port along with its lane.

Scan
----

Sixteen chains are stitched after placement, none crossing a clock domain.
Chains 0 to 9 shift on ``core_clk``, 10 and 11 on ``link_clk`` and 12 to 15 on
``rx0_clk`` to ``rx3_clk``. ``scan_en`` must be held at 0 in functional
operation and at 1 for shift. Capture uses the functional clocks.

Pin order
---------

All 1,247 pins sit on the south edge in the spine's bit order, given one port
bit per line, west to east, in ``flow/pin_order.txt`` and held by a CI check.
The fabric spine must keep the same order. Each lane's clock pin is in the
middle of its 72 bits.

Power
-----

The block has one supply, VDD, and ground, VSS, at 0.63 V at SS. The mesh on
M8 and M9 is fed from the chip's bumps directly above it. The static IR
analysis assumes one feed point per rail at each bump site on a 50 um pitch,
at the workload's power with 2 mW per ``fakeram_256x64``, 3 mW per
``fakeram_256x128`` and 1 mW per smaller macro. The block's drop limit is 3%
of the supply per rail, and the chip's share of the drop comes on top of it.

Link neighbor
-------------

The neighbor port implements the link rules of the specification (Link
protocol) with the roles of request and response exchanged. It must execute
requests to one physical bank in link order, drop every response of an old
session when it sees the new-session bit, and return credits from its
receive FIFOs of ``LANE_FIFO_DEPTH`` entries.
