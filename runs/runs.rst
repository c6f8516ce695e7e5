Runs
====

One row per run that reached a stage. Timing is at SS with 5% derate and
uncertainty, scan flops and clock gates in, from estimated parasitics before
routing. Figures rest on the kit's abstract SRAM models (one typical view) and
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

Records
-------

.. toctree::

   run01_first_placement
