Integration notes
=================

``mfp`` is one flat hard block with 15 SRAM macros. Four copies sit on each
reticle, each with its core ports and its eight lanes along the fabric spine
at the reticle stitch. This document lists what the chip must provide and
what it can rely on.

Views
-----

``make handoff`` writes the views of the final layout (after the ECO stage)
into ``build/mfp/handoff/`` and checks them. The block's pins are on the
south edge only, on M5 and M7. Signal routing inside the block uses M1 to M7,
and the power mesh M8 and M9.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - written by
   * - layout
     - ``mfp.gds``
     - all
     - copied from ``make gds``
   * - abstract
     - ``mfp.lef``
     - all
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing
     - ``mfp_slow.lib``, ``mfp_fast.lib``
     - SS at 0.63 V and 100 C, FF at 0.77 V and 0 C
     - ``write_timing_model``, one session for each corner
   * - parasitics
     - ``mfp_slow.spef``, ``mfp_fast.spef``
     - SS, FF
     - ``extract_parasitics`` in the session of that corner
   * - netlist
     - ``mfp.v``
     - all
     - the ECO stage's netlist, without power pins or fill cells
   * - netlist with supplies
     - ``mfp_power.v``
     - all
     - ``write_verilog -include_pwr_gnd``, every placed cell included
   * - constraints
     - ``mfp_func.sdc``, ``mfp_shift.sdc``
     - all
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``

Each timing view is written in a session of its own, with only the Liberty
of its corner loaded, because with both corners loaded a model can take the
slow clock-to-output into the fast view and hide hold misses at the chip
level. The views are also written from ``constraints/func.sdc`` without its
``set_driving_cell`` line, since a model can count the driving buffer on the
clock ports into every arc. With the present layout tool neither effect was
seen. Views written with both corners loaded differed from these by at most
0.4 ps, and views written with the driving cell were the same files.

In each session the routed layout is extracted with the kit's extraction
rules, the parasitics are written as SPEF and read back, and the model is
timed on that file. The kit gives one set of rules for every corner, so the
two SPEF files carry the same parasitics. The SRAM macros have a typical view
only, which is loaded at both corners. No TT view is written, since the flow's
settings list no TT libraries.

The SDC files handed off are the mode SDCs as they are, and they source the
sign-off command's SDC procedures (``at_mean_arrival``). The model leaves out
the path exceptions that are given with ``-to`` or ``-through`` (such as the
bounds on the synchronizer inputs), so its checks at the inputs can be tighter
than the block's own timing.

The check after writing fails when a view is missing or empty, when the
abstract lacks macro ``mfp``, a port bit of ``flow/pin_order.txt`` or a
supply pin, when a timing view has no cell ``mfp`` with setup or hold checks
and output arcs of ``core_clk`` and ``link_clk``, or when the FF
clock-to-output of the first registered output is not shorter than the SS one.
That output is ``req_ready``, and the figures below are the first entries of
its rise tables (a clock slew of 0 ps and no load beyond the pin's own).

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` to ``req_ready``, late
     - early
   * - SS
     - 493.26 ps
     - 476.68 ps
   * - FF
     - 264.92 ps
     - 256.87 ps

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
