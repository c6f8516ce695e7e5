Run 03: routing, ECO, GDS and the first whole sign-off
======================================================

Run 03 took the RTL of commit ``b035f9d`` through detailed routing, the ECO
stage and the GDS stream-out, and ran the sign-off command on the result in
both modes. The figures below are from the project's reports of the ECO stage
(``build/mfp/eco/reports``, extracted parasitics) and from the sign-off run,
whose verdict lines are quoted.

Routing
-------

The first routing try (on run 02g's tree) repaired hold at both corners with
15,185 buffers and left 381 router violations. Most hold ends were the
receive FIFO entries, whose tree is up to 200 ps later at FF than their
capture leaf at the pins, and scan paths between gated branches. Two delay
cells behind each capture register, scan order kept within clock-gate groups
and the kit's delay cells for hold repair brought the hold buffers to 2,319
at routing. The 373 violations that remained all lay at the east pins of one
register file: vias from an M5 track that crossed its pin column met the
macro's own M4 supply stripes. Keeping the register files' pin columns
between M5 tracks left none. A later floorplan, 0.27 um lower, put the
macros' pins off the M4 track grid, and the router stopped with no access
point for 2,211 pins (``DRT-0073``). The macros now sit on the M4 grid.

.. list-table::
   :header-rows: 1

   * - try
     - hold buffers at routing
     - router violations
   * - tree of 02g, hold margin 10 ps
     - 15,185
     - 381
   * - delay chains, HB cells, margin 5 ps
     - 6,723 + 1,283
     - 373, all at one register file
   * - scan by gate group, pins off the M5 tracks
     - 2,319
     - 0
   * - run 03 (RTL ``b035f9d``)
     - 3,266
     - 0

The ECO stage (``repair_routed_timing``) kept one round in the functional
mode and found nothing to do in shift.

Timing after the ECO
--------------------

.. code-block:: text

   SS  setup all        wns      6.7 ps  tns        0.0 ps
   SS  transmit tx2  setup     6.7  hold    15.8 ps  skew  -26.2 to   18.3 ps (window -42 to 25)
   SS  latency core_clk sinks  21096  min  249.0  max  456.6  spread  207.6 ps
   SS  capture rx1     min  135.7  max  139.4  skew    3.7 ps
   FF  hold  core_clk   wns      4.8 ps  tns        0.0 ps  failing 0

The per-lane table is ``doc/lane_timing.rst``. Each forwarded clock took the
delay cell that centred its lane (BUFx4 on lanes 0 to 2 and BUFx3 on lane 3
at the tree of the previous run). The core tree's skew, 208 ps, is three
times its 60 ps target. The tree builder spends skew on timing unless a
limit bounds it, and the gated branches of the tracker and the transmit FIFO
come out latest.

The routing reports first read the extraction without ``-for_timing``, which
leaves the wires out of timing, and gave 0.0 ps of capture skew and a slow
corner faster than the fast one. The figures above are from the reports made
again with it.

Sign-off
--------

The first whole run (on the layout before this one's fixes of names and
crossings) showed cells and nets of the same name in the netlist that the
sign-off writes (a lane leaf and its net), which stopped the power, IR and
gate-level checks. New nets now take names of their own.
