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

   * - 05
     - ``b035f9d`` with ``b076f6b``, depth 22
     - routing, ECO
     - not counted
     - -3.9 / -25.3 (transmit)
     - -0.004
     - met at FF
     - 0 router violations
     - not run
     - 35,896
   * - 06
     - as run 05
     - routing, ECO
     - not counted
     - met / -9.0 (transmit)
     - 0.0
     - met at FF
     - 0 router violations
     - not run
     - 35,896
   * - 07 to 10
     - ``5d9085c`` to ``e1e9f5f``
     - routing, ECO, GDS
     - not counted
     - 07: -399 (pending-NAK flag); 09: -340 (setup repair taken back);
       10: met
     - 10: 0.0
     - met at FF
     - 0 router violations
     - not run
     - 35,902
   * - 11
     - ``e1e9f5f``, depth 22, frozen
     - routing, ECO, GDS, whole sign-off
     - not counted
     - met, +2.3 at worst (all clocks)
     - 0.0
     - met at FF in both modes
     - 0 router violations
     - deck passed; sign-off clock slew missed
     - 35,902
   * - 12
     - ``e1e9f5f``
     - routing, ECO, GDS
     - not counted
     - met, +7.9 at worst
     - 0.0
     - met at FF in both modes
     - 0 router violations
     - not run
     - 35,902
   * - 13
     - ``e1e9f5f``, frozen
     - routing, ECO, GDS, whole sign-off
     - 81,405 logic cells routed
     - met, +7.8 at worst (all clocks)
     - 0.0
     - met at FF in both modes
     - 0 router violations
     - deck passed
     - 35,902

   * - 14
     - ``e1e9f5f``, frozen, outline at 62% of the placed netlist
     - routing, ECO
     - not counted
     - met, +9.2 at worst; core tree spread 65.1 ps (missed)
     - 0.0
     - met at FF in both modes
     - 0 router violations
     - not run
     - 39,217
   * - 15
     - ``e1e9f5f``
     - routing, ECO
     - not counted
     - -6.0 (one core end) / met
     - -0.006
     - met at FF in both modes
     - 0 router violations
     - not run
     - 39,217
   * - 16
     - ``e1e9f5f``
     - routing, ECO, GDS, whole sign-off
     - 82,178 logic cells routed
     - met, +3.4 at worst (all clocks); sign-off +5.9
     - 0.0
     - met at FF in both modes; sign-off +10.5
     - 0 router violations
     - deck passed
     - 39,217
   * - 17
     - trial of design review row 24 on ``d40ae21`` (not landed)
     - routing, ECO, GDS
     - not counted
     - -46.1 (27 core ends) / met
     - -0.806
     - met at FF in both modes
     - 0 router violations
     - not run
     - 39,204
   * - 18
     - ``82c048e`` (design review row 24), flow ``e0b5549``
     - routing, ECO, GDS, whole sign-off
     - 81,815 logic cells routed
     - met, +3.2 at worst (all clocks); tree stage +6.2
     - 0.0
     - met at FF in both modes
     - 0 router violations
     - deck passed
     - 39,204
   * - release 1.0
     - ``82c048e``, flow ``e0b5549``, from a clean checkout of ``9aaaffc``
     - the flow to GDS, whole sign-off, sign-off at the release bars,
       hand-off views
     - 81,815 logic cells routed
     - as run 18: met, +3.2 at worst (all clocks); sign-off +6.6
     - 0.0
     - met at FF in both modes; sign-off +8.8
     - 0 router violations
     - deck passed
     - 39,204
   * - release 1.0, again
     - as release 1.0, from a clean checkout of ``a4e6558`` (the sign-off's
       patience 3)
     - the flow to GDS, whole sign-off, sign-off at the release bars
     - 81,815 logic cells routed, the same DEF
     - as release 1.0
     - 0.0
     - as release 1.0
     - 0 router violations
     - deck passed
     - 39,204
   * - spare runs S1 to S6
     - release 1.0's layout, rebuilt; six placement rules of the spare stage
     - spare stage, sign-off ``lock`` and ``frozen``
     - 82,750 placed with 935 spare and tie cells
     - +3.2 at worst (all clocks), each run within 0.1 ps of release 1.0
     - 0.0
     - met at FF, +10.9 ps (flow)
     - 0 router violations
     - not run
     - 39,204
   * - 1.1 sign-off (S6)
     - as release 1.0, with the spare stage; recorded in commit ``4afa5bc``
     - spare stage, whole sign-off of ``signoff/mfp_spares.toml``
     - 82,750 placed with 935 spare and tie cells
     - met, +3.2 at worst (all clocks); sign-off +6.6
     - 0.0
     - met at FF in both modes; sign-off +8.8
     - 0 router violations
     - deck passed
     - 39,204
   * - release 1.1
     - as release 1.0, with the spare stage, from a clean checkout of
       ``cdcef71``
     - the flow to both GDS, both whole sign-offs, both at the release bars,
       hand-off views of 1.1
     - 81,815 logic cells routed and 935 spare and tie cells, the same DEFs
     - as the 1.1 sign-off
     - 0.0
     - as the 1.1 sign-off
     - 0 router violations
     - deck passed
     - 39,204
   * - metal fix, runs 1 and 2
     - the 1.2 copy (``eco/1_2/``), on release 1.1's layout, rebuilt; the
       stage at commits ``1e0137d`` and ``b1393d3``
     - metal fix, sign-off ``lock`` and ``frozen``
     - 82,750 placed, five spares used, 13 nets rerouted
     - as release 1.1 in every clock group; through the fix +60.4 (SS)
     - 0.0
     - met at FF; through the fix +25.2 ps
     - 0 router violations
     - not run
     - 39,204
   * - 1.2 sign-off
     - as run 2, with the patched released synthesis as the ``equiv``
       reference; recorded in ``runs/signoff.csv`` from the build of
       ``d71a0d1``
     - metal fix, whole sign-off of ``signoff/mfp_eco_1_2.toml``
     - 82,750 placed, five spares used
     - met, +3.2 at worst (all clocks, flow); sign-off +6.6
     - 0.0
     - met at FF in both modes; sign-off +8.8
     - 0 router violations
     - deck passed
     - 39,204
   * - release 1.2
     - the 1.2 copy on release 1.1's layout, from a clean checkout of
       ``fadf11c``
     - the flow to the three GDS, the three whole sign-offs, the release
       bars, hand-off views of 1.2
     - 81,815 logic cells routed and 935 spare and tie cells, five spares
       used; the same DEFs
     - as the 1.2 sign-off
     - 0.0
     - as the 1.2 sign-off
     - 0 router violations
     - deck passed
     - 39,204

   * - 19
     - ``5cb78a6``: release 1.2's function in ``rtl/``, the locked bench
     - ECO, the flow of release 1.0; CI's 25 steps on a clean clone
     - not counted
     - flow +3.1 (``tx0``)
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,237 (core 313.200 x 125.280)
   * - 20
     - as run 19
     - ECO and recovery, spares placed after placement; power alone: TT
       cells 33.866 mW, SS leakage 0.6394 mW
     - 82,683 cells with 935 spare and tie cells
     - flow +0.7
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,237
   * - 21
     - ``fb51059``: clock gates on 1,792 flops
     - ECO and recovery; power alone: TT cells 30.436 mW
     - 83,416 cells
     - flow +6.8
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,336 (core 313.308 x 125.550)
   * - 22
     - as run 21
     - ECO and recovery with ``BUFx4`` leaves; power alone: TT cells 29.729
       mW; core insertion 386.0 ps, over the target
     - 83,625 cells
     - flow +8.6
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,336
   * - 23
     - as run 21
     - ECO and recovery at release 1.0's core; sign-off stopped after 17
       checks passed
     - not counted
     - flow +8.0
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,204
   * - 24
     - as run 21
     - ECO and recovery with ``BUFx6f`` leaves, release 2.0's layout; power
       alone: TT cells 29.571 mW
     - 82,910 cells
     - flow +7.6
     - 0.0
     - flow FF met
     - 0 router violations
     - see the 2.0 sign-off
     - 39,204
   * - 2.0 sign-off
     - ``769f2ab``, as run 24; recorded in ``runs/signoff.csv``
     - whole sign-off of ``signoff/mfp.toml``
     - 82,910 placed, 935 of them spare and tie cells
     - sign-off SS +8.6 (``tx0_ctrl[6]``), +9.0 between registers
     - 0.0
     - sign-off FF +9.6
     - 0 router violations
     - deck passed
     - 39,204
   * - release 2.0
     - ``769f2ab`` from a clean checkout
     - the flow to GDS, the whole sign-off, the power configurations, the
       release bars, hand-off views; release 1.2 rebuilt from ``fadf11c``
     - 82,910 placed; the same DEF as run 24
     - as the 2.0 sign-off
     - 0.0
     - as the 2.0 sign-off
     - 0 router violations
     - deck passed
     - 39,204
   * - 25
     - the link repairs of design review rows 36 to 40 and 42
     - ECO and recovery
     - not counted
     - flow +8.8
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,204
   * - 26
     - as run 25, with the quiet cycles (row 41) and the shorter credit loop
       (row 43)
     - ECO and recovery
     - not counted
     - flow +6.2
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,204
   * - 27
     - as run 26, with the receive FIFO arrays and lane trees (row 44)
     - ECO and recovery; release 2.1's layout
     - 82,352 cells
     - flow +5.3
     - 0.0
     - flow FF met
     - 0 router violations
     - see the 2.1 sign-off
     - 39,204
   * - 2.1 sign-off
     - ``ae41282``, as run 27 from a clean checkout; recorded in
       ``runs/signoff.csv`` by ``42f951c``
     - the flow to GDS, the whole sign-off (28 checks passed, ``record``
       failed on 2.0's figures), the power configurations, hand-off views
     - 82,352 placed, 935 of them spare and tie cells; the same DEF as run 27
     - sign-off SS +4.3 (``tx2_data[23]``), +12.0 between registers
     - 0.0
     - sign-off FF +11.1
     - 0 router violations
     - deck passed
     - 39,204
   * - release 2.1
     - ``42f951c`` from a clean checkout
     - the flow to GDS and the whole sign-off: SIGNOFF PASS, 29 checks, record
       18 of 18
     - 82,352 placed; the same DEF as run 27
     - as the 2.1 sign-off
     - 0.0
     - as the 2.1 sign-off
     - 0 router violations
     - deck passed
     - 39,204
   * - 28
     - the link repairs of design review rows 45 and 46 (``7d81fa7``)
     - ECO and recovery
     - not counted
     - flow +9.0
     - 0.0
     - flow FF met
     - 0 router violations
     - not run
     - 39,204
   * - 29
     - as run 28, with the count held at zero in TRAIN (``a60e89a``)
     - ECO and recovery
     - 82,051 cells
     - flow +7.1
     - 0.0
     - flow FF met
     - 0 router violations
     - see the run 29 sign-off
     - 39,204
   * - run 29 sign-off
     - run 29's layout in the working build (``fb16334``); recorded in
       ``runs/signoff.csv`` by ``effef84``
     - ``signoff/mfp.toml``: 28 checks passed, ``record`` failed on 2.1's
       figures
     - 82,051 placed, 935 of them spare and tie cells
     - sign-off SS +7.4 (``tx2_data[63]``), +11.0 between registers
     - 0.0
     - sign-off SS +8.7 (``tx0_data[43]``)
     - 0 router violations
     - deck passed
     - 39,204
   * - 30
     - as run 29, with every good training flit setting ``P``
       (``5c51bf9``); release 2.2's layout
     - ECO and recovery
     - 82,480 cells
     - flow +8.7
     - 0.0
     - flow FF met
     - 0 router violations
     - see release 2.2
     - 39,204
   * - release 2.2
     - ``172496c`` from a clean checkout
     - the flow to GDS and the whole sign-off: SIGNOFF PASS, 29 checks,
       record 18 of 18; the power configurations and hand-off views
     - 82,480 placed, 935 of them spare and tie cells; the same DEF as run 30
     - sign-off SS +8.6 (``tx3_data[33]``), +10.7 between registers
     - 0.0
     - sign-off FF +8.1
     - 0 router violations
     - deck passed
     - 39,204

The RTL is frozen at commit ``e1e9f5f``, with run 13. The die is then
301.64 x 122.04 um (36,813 um2), with a core of 299.48 x 119.88 um.
Run 16 lays out the same RTL at the outline of the specification (Outline):
a die of 315.20 x 127.44 um (40,169 um2) with a core of 313.04 x 125.28 um.
Run 18 lays out the RTL of commit ``82c048e``, which mends design review row
24, at its own outline: a die of 315.09 x 127.44 um (40,155 um2) with a core
of 312.93 x 125.28 um. The release run rebuilt run 18 from a clean checkout
of commit ``9aaaffc``, with the same DEF after the ECO stage, byte for byte,
and the same sign-off figures (``release_1_0.rst``). After the constraint
audit had run out of time on a slower machine, the sign-off got three times
its time-outs, and a clean checkout of ``a4e6558`` rebuilt the same DEF and
passed both sign-off runs with the same figures (``audit_time_out.rst``).
Release 1.1 adds spare clusters to that layout in a stage of its own; its
six placement rules, its sign-off and its release run from a clean checkout
of ``cdcef71``, which rebuilt both layouts with the same DEFs, are in
``release_1_1.rst``. Release 1.2's metal fix and its release run are in
``release_1_2.rst``. Runs 19 to 24 made release 2.0, which recovers power
with release 1.2's function: ``power_1_2.rst`` holds the measurement before
them, and ``release_2_0.rst`` the runs, the levers and the release run of
``769f2ab``. Runs 25 to 27
made release 2.1, the link repairs and the receive lane trees, and
``release_2_1.rst`` holds them, the first sign-off and the release run. Runs
28 to 30 made release 2.2, two more link repairs, and ``release_2_2.rst``
holds them, the sign-off of run 29 and the release run.

Records
-------

.. toctree::

   run01_first_placement
   run02_clock_tree_timing
   run03_routed_signoff
   run04_signoff
   run13_signoff
   run14_18_outline
   release_1_0
   audit_time_out
   release_1_1
   release_1_2
   power_1_2
   release_2_0
   release_2_1
   release_2_2
