Run 02: core timing after the clock tree
========================================

Run 02 is the series of placements and clock trees that took ``core_clk``
from -286 ps to a met setup at the slow corner with the tree built. Its last
step (02g) used the RTL of commit ``7fd3fe5`` and the flow of commit
``b95629d``. Figures are at SS with propagated clocks and placement
parasitics, unless a line says FF.

Causes
------

The first clock-tree run on the RTL of run 01's fixes showed three kinds of
path. The report of each group's worst endpoint after the tree read:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - cause
   * - -286
     - 1
     - receiver's full acknowledgement to the transmit budget, two carry
       chains after a 150 um wire between the link engines
   * - -253
     - 1
     - ``rsp_ready`` port to the skid register's clock-gate enable, whose
       clock pin sits 390 ps above the skid flops
   * - -200
     - 10
     - ``rsp_ready`` through the retire room to the tracker's ring count
   * - -191
     - 14
     - 512-way select of the entry after the head, with a decoder driving all
       entries
   * - -160
     - 88
     - transmit FIFO write pointer to the entries' clock-gate enables
   * - -121
     - 102
     - metadata macro, clocked 150 ps after its capture registers, to the
       retire slots

Fixes
-----

In the RTL, the retire room is a register and a third retire slot stands
for the cycle in which it is stale, so ``rsp_ready`` drives only the
response register's enable and a 3-bit count. The skid and S1 registers'
clock gates are enabled without the ports. The tracker reads the entry after
the head a cycle ahead, in 16 group registers per half of the ring, selected
by one-hot registers, and looks up the awaiting bit in two steps from the
receive register. The retire slots carry a zero flag in place of waiting for
the metadata kind, and the bank balance keeps its count difference in a
register. In the link engines, counts from the receiver are registered on
arrival, the credit gain is added a cycle later, the transmit FIFO entries'
gates are enabled from flops, and training decides from held lane heads.
The credit round trip grows to about 19 link cycles, within the depth of 22.

In the flow, each macro's clock pin has a buffer of its own, fed from the
tree where the clock arrives by 170 ps (metadata), 210 ps (remap) or 260 ps
(the rest). The tree uses low-Vt buffers. Repairs buffer wires over 80 um,
because single stages of 240 to 400 ps were unbuffered wires across the
tracker, and run at high effort.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - core WNS placed / tree (ps)
     - transmit WNS tree (ps)
     - core latency (ps)
     - cells after tree
   * - 02a, first tree
     - -347 / -286
     - -12
     - 389 to 587
     - 82,911
   * - 02b, retire room, ports, one-hot select, low-Vt tree
     - -171 / -148
     - -13
     - 280 to 535
     - 84,669
   * - 02e, two-step lookups, link engines, macro buffers
     - -144 / -103
     - -19
     - 307 to 479
     - 84,259
   * - 02g, long wires buffered, high effort
     - -71 / 0.0
     - -9.0
     - 275 to 474
     - 83,029

At 02g, the fast corner gives +175 ps of setup on ``core_clk``. The transmit
lanes miss setup at SS by 9.0, 3.9 and 5.6 ps (lanes 0 to 2), so their data
reaches the pins up to 34 ps after the forwarded clock's falling edge against
the window's 25 ps. The receive capture registers sit on one leaf per lane
with 3.3 to 4.8 ps of skew at 123 to 138 ps of insertion.

.. code-block:: text

   setup core_clk   wns      0.0 ps  tns        0.0 ps  failing 0
   setup tx0_clk    wns     -9.0 ps  tns      -13.6 ps  failing 3
   latency core_clk sinks  21104  min  274.6  max  473.7  spread  199.1 ps
   capture rx0     min  125.6  max  129.0  skew    3.5 ps
   core 299.052 x 119.880 um, 83029 cells, 16031.4 um2 of cells, 10089.9 um2 of macros, utilization 72.9%

Open
----

* Hold at FF after the tree: ``core_clk`` -16 ps at 739 endpoints, the
  receive clocks -26 to -41 ps at 3,800 FIFO entries, because each lane's
  capture leaf is about 150 ps earlier than its FIFO's tree. A hold repair at
  both corners on the first routing try inserted 15,185 buffers and left 381
  router violations.
* The core tree's spread (199 ps) is over three times the 60 ps target, and
  the gated branches of the tracker and transmit FIFO come out latest.
* The transmit skew needs the forwarded clocks balanced lane by lane.
* The SLVT share is 15.2% of 80,459 logic cells (``flow/check_floorplan.py``
  on the tree's DEF).
