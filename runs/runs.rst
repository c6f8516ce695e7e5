Runs
====

One row per run that reached a stage. Timing is at SS with 5% derate and
uncertainty, scan flops and clock gates in, from estimated parasitics before
routing and from extracted ones after it (the sign-off's where the row says
so). Figures rest on the kit's abstract SRAM models (one typical view) and
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS core / link (ps)
     - TNS core (ns)
     - hold
     - overflow
     - DRC
     - core area (um2)
   * - 01
     - ``facba48``, depth 20
     - placement
     - 70,713 placed (58,775 synthesized)
     - -192 / met
     - -144
     - not run
     - 1 gcell edge, 14% of the die over capacity
     - not run
     - 33,857

   * - 02
     - ``7fd3fe5``, depth 22
     - clock tree
     - 83,029 after the tree (64,653 synthesized)
     - 0.0 / -9.0 (transmit), after the tree
     - 0.0
     - FF: -16 ps core, -26 to -41 ps receive FIFOs
     - not routed
     - not run
     - 35,850
   * - 03
     - ``b035f9d``, depth 22
     - routing, ECO, GDS, whole sign-off
     - 82,592 logic cells routed
     - routed SS +6.7 (all clocks met)
     - 0.0
     - FF met after the ECO; sign-off: shift mode -0.6 ps at one scan port
     - 0 router violations
     - 72 V1.S.2 at FAx1 cells
     - 35,834
   * - 04
     - ``b035f9d`` with ``b076f6b``, depth 22, no FAx1
     - routing, ECO, GDS, whole sign-off
     - 83,361 logic cells routed
     - sign-off SS -61.4 (receive lane 3 reset) / transmit -16.1
     - -1.16 (all func setup ends at SS)
     - func met at every corner; shift -16.4 ps at one scan port (FF)
     - 0 router violations
     - deck passed
     - 35,896

Records
-------

.. toctree::

   run01_first_placement
   run02_clock_tree_timing
   run03_routed_signoff
   run04_signoff
