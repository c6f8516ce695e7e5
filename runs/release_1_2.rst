Release 1.2: metal fix of the NAK credit wait
=============================================

Release 1.2 is the routed layout of release 1.1 with five spare gates of
cluster ``spare_32`` wired into the next state of ``u_link_tx.credit_timeout``
in metal alone (specification, Credits, NAK credit wait, and Spare cells,
The release 1.2 fix). The stage ``make metal-eco`` starts from the DEF of the
spare stage as ``make`` rebuilds it (MD5 ``d0b90060009040aa8f7bcf436da6db0c``,
the DEF of release 1.1) and runs at 8 threads. The RTL and bench changes are
patches in ``eco/1_2/`` that make applies to a copy, so ``rtl/``, ``tb/`` and
``design.json`` stay as released and both earlier layouts still rebuild.

Stage runs
----------

The stage ran twice, with the same mapping (``eco/1_2/mapping.txt``), and
both runs wrote the same DEF, MD5 ``ff8355e417599c52d1a18bb6c90a08e3``. The
first, at commit ``1e0137d``, used ``flow/fast_corner.tcl`` for the fast
report, which knows only the stages up to the spare stage and took placement
estimates for this one; the second, at commit ``b1393d3``, reads the fast
corner with extracted parasitics from ``flow/metal_eco_timing.tcl``. The
router finished with no violation in 1.6 s. ``flow/moved_nets.py`` against
the 1.1 DEF:

.. code-block:: text

   moved nets: 8 released nets moved, 0 of them clock nets, 0 gone, 5 new

The eight are the six released nets that gain or lose a pin (``_030149_``,
``_028083_``, ``_060237_``, ``_025867_``, ``_025866_`` and ``_063314_``) and
the two tie nets cut (``spare_32_low_0`` and ``spare_32_low_1``). No other
released wire moved, although the boxes around the pins of the 13 nets hold
wire of 1,597 other released nets on M2 to M4 (``flow/metal_eco_bound.py``).

The sign-off's ``frozen`` check and goals (``signoff run
signoff/mfp_eco_1_2.toml --only lock,frozen``, 120 s):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ports, pins, pin order, outline, placement, base layers, clock tree
     - 0 changes each
     - kept, no exception
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
     - 0
   * - ``nets_rerouted``
     - 13
     - 17 or fewer

Timing of the fix
-----------------

``make metal-eco-timing`` reads the worst setup and hold path through each
net of the fix on 1.1 and on 1.2, at SS, TT and FF in both modes, one
session each with extracted parasitics (``runs/reports/metal_eco_timing.txt``).
The worst through the fix:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup (ps)
     - hold (ps)
   * - SS, func
     - +60.4 (``credits[3]`` to ``refresh_now``, through ``_030149_``;
       +81.2 on 1.1)
     - +71.9
   * - TT, func
     - +229.2
     - +43.6
   * - FF, func
     - +315.6
     - +25.2 (``fill_nak_pending`` to a scan input, through ``_028083_``;
       +16.6 on 1.1)
   * - SS, TT, FF, shift
     - +9,393.7 at worst
     - as in func

The new path into ``credit_timeout`` has +136.2 ps of setup at SS (from
``credit_timer[0]``) and +59.7 ps of hold at FF. At SS the worst setup
through each released net of the fix falls by 20.8 to 83.1 ps, because the
net carries a new load or its worst path now runs through the fix, and it
stays at +60.4 ps or more, far from the design's worst paths. The flow's reports
of the stage give every clock group the same worst path as release 1.1's,
within 0.1 ps, and ``make own-lanes-1-2`` gives the same lane table as the
1.1 layout but for its title line.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - comparison
     - result
   * - ``make equiv-1-2``: the 1.2 netlist against the 1.2 RTL
     - equivalent, 18 s
   * - the released synthesis with the cone of ``credit_timeout`` copied
       from the 1.2 resynthesis (``flow/patch_synth.py``, 22 cells in, the
       AND4 of the old cone out) against the 1.2 RTL
     - equivalent, 15 s
   * - ``make equiv-1-1-against-1-2``: the 1.1 netlist against the 1.2
       netlist, registers paired by name
     - not equivalent, 5.6 s, one point that differs:
       ``u_link_tx.credit_timeout$_DFF_P_:data``
   * - the 1.1 netlist against the 1.2 RTL, the job of ``make equiv``
     - no answer (exit 2) after 1,225 s, a difference found with 649 points
       marked, so it names no register
   * - the sign-off's ``equiv``, routed netlist against the whole 1.2
       resynthesis
     - failed: 9 of 28,179 registers undecided, all of them
       ``u_link_rx.check_syndrome`` bits
   * - the sign-off's ``equiv``, routed netlist against the patched released
       synthesis
     - passed, 6 of 6 items, 42 s

The resynthesis of the 1.2 copy gives 65,117 cells against release 1.0's
65,015, and the XOR trees of the CRC syndrome come out in another form (the
cone of ``check_syndrome[0]`` has 249 gates against 253), which the
sign-off's equivalence could not decide within its budget. The sign-off's
reference is therefore the released synthesis with the changed register's
cone copied in, as a functional ECO is made, and it is proved equal to the
1.2 RTL by the job above.

Masks
-----

``make masks-1-2`` (``runs/reports/masks_1_1_1_2.txt``) compares the GDS of
1.1 and 1.2 by a tiled XOR of the flat geometry. No base layer changed. The
metal masks that changed:

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area (um2)
     - shapes
   * - M2, V1
     - 0.552, 0.013
     - 63, 40
   * - M3, V2
     - 0.966, 0.035
     - 62, 108
   * - M4, V3
     - 0.563, 0.013
     - 22, 31
   * - M5, V4
     - 0.469, 0.007
     - 11, 13
   * - M6, V5
     - 0.166, 0.007
     - 7, 9
   * - M7, V6
     - 0.520, 0.005
     - 2, 5

M1 did not change: the router reaches every pin of the fix from M2 through
V1, and neither the wires that it removed nor the new ones have an M1 shape. M5 to M7 change because the released nets that
gain a pin lost their old wire, part of which ran on those layers, and were
routed again on M2 to M4.

Hand-off views
--------------

``make handoff handoff-refusals`` wrote and checked the views of 1.2 (``hand-off
views passed``, and the three faulty copies refused). ``flow/compare_views.py``
against the views of 1.1 (``runs/reports/release_1_2_view_comparison.txt``):
the abstract LEF is the same, byte for byte, the Liberty area is the same
(25,791.0 um2), and 25 to 27 of the 7,288 tables of each corner differ, by
0.10 ps at most at SS, 0.06 at TT and 0.04 at FF, all in the setup
constraint of ``scan_en`` against ``rx1_clk``.

Sign-off
--------

The first whole run of ``signoff/mfp_eco_1_2.toml`` (04:48 to 05:41 UTC,
the configuration of commit ``1e0137d``, whose ``files.synth`` was the whole
resynthesis of the 1.2 copy) ended in SIGNOFF FAIL: 28 checks passed and
``equiv`` failed with nine ``u_link_rx.check_syndrome`` registers undecided
(Equivalence, above). With the patched released synthesis as the reference
(commit ``b1393d3``), ``--only equiv`` passed in 42 s, and the second whole
run (05:48 to 06:27 UTC, on the build of commit ``d71a0d1``, with
``--record``) gave SIGNOFF PASS with 29 checks and wrote the figures of
``mfp_eco_1_2`` to ``runs/signoff.csv``. Its output is in
``runs/reports/release_1_2_record_summary.txt``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 279 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfp_eco_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures beside those of release 1.1 (``runs/release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - cause of the change
   * - setup, worst (SS, ``tx0_data[50]``)
     - +6.609 ps
     - +6.609 ps
     - none
   * - setup between registers (SS, a remap read)
     - +7.977 ps
     - +7.977 ps
     - none
   * - hold, worst (FF, into a response data macro)
     - +8.847 ps
     - +8.847 ps
     - none
   * - cell area
     - 15,910.0 um2
     - 15,910.0 um2
     - none: no cell added
   * - wire
     - 840,403 um
     - 840,479 um
     - the 13 rerouted nets
   * - power, ``workload`` at TT
     - 132.785 mW
     - 132.785 mW
     - none at this resolution
   * - static drop, VDD and VSS
     - 2.014%, 2.118%
     - 2.014%, 2.118%
     - none
   * - deck markers in the stock rules (not judged)
     - 78,047
     - 78,049
     - the rerouted wires
   * - clock pin slew, worst at TT
     - 52.4 ps
     - 52.4 ps
     - none
   * - coverage, lines and branches
     - 98.75%, 98.26%
     - 98.94%, 98.51%
     - the wait case reaches the credit timeout's retrain in ``link_rx``
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - the same survivor, ``u_link_tx.idle_cycles``
   * - twelve bench runs
     - 15.0 s
     - 14.6 s
     - run-to-run spread
   * - synthesized cells (the reference)
     - 65,000
     - 65,021
     - the copied cone, 22 cells for one AND4

The release run
---------------

Commit ``fadf11c3605f4a97e91035f463119726d5dc76e7``, from a fresh clone
with an empty build folder, started at 2026-12-26 06:27:53 UTC; each step at
eight threads, one after the other. The clone's folder reaches the locked
limits, so ``lock`` ran in every sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - the flow to the three GDS, and the 1.2 synthesis with its patched
       reference
     - 8 minutes, to 06:35:44
     - the DEFs of release 1.0 (MD5 ``0ea21e6e56aa6789ab7c7300bf5f74ac``),
       1.1 (``d0b90060009040aa8f7bcf436da6db0c``) and 1.2
       (``ff8355e417599c52d1a18bb6c90a08e3``), byte for byte
   * - own checks of the three layouts
     - 4 minutes, to 06:39:43
     - all 23 passed: for 1.0 the floorplan, lane table, clock check,
       reset-x, scan flush and equivalence; for 1.1 the same and the spare
       check with its refusals; for 1.2 the same with reset-x on its RTL,
       the 1.1 netlist against it, the spare check with the mapping and its
       refusal, the mask count and the wait case
   * - sign-off of ``signoff/mfp.toml`` in ``make signoff``
     - 37 min 54 s, to 07:17:37
     - SIGNOFF PASS, 29 checks, the record check 18 of 18
   * - sign-off of ``signoff/mfp_spares.toml`` in ``make signoff``
     - 35 min 56 s, to 07:53:33
     - SIGNOFF PASS, 30 checks, the record check 18 of 18
   * - sign-off of ``signoff/mfp_eco_1_2.toml`` in ``make signoff``
     - 36 min 31 s, to 08:30:04
     - SIGNOFF PASS, 30 checks, ``frozen`` and the goals among them, the
       record check 18 of 18
   * - ``make signoff`` in all
     - 122 min 21 s
     - 06:27:53 to 08:30:14
   * - ``signoff run signoff/mfp_eco_1_2.toml --release``
     - 38 min 2 s
     - SIGNOFF PASS, 30 checks, the record check 18 of 18; 08:30:14 to
       09:08:16
   * - ``make handoff handoff-refusals`` (views of 1.2)
     - 71 s
     - every view written and checked (``hand-off views passed``), and the
       three faulty copies refused; to 09:09:27
   * - ``signoff run signoff/mfp_spares.toml --release``
     - 36 min 40 s
     - SIGNOFF PASS, 30 checks, the record check 18 of 18; 09:09:27 to
       09:46:07
   * - ``signoff run signoff/mfp.toml --release``
     - 35 min 40 s
     - SIGNOFF PASS, 29 checks, the record check 18 of 18; 09:46:07 to
       10:21:47

Each of the three ``--release`` reports has ``"release": true`` and an
empty list of checks not run. The figures of every run of each configuration are the
same, but the simulator's run time, and equal ``runs/signoff.csv``:
release 1.0's as recorded by run 18, 1.1's as recorded by its spare run S6,
and 1.2's as recorded by the sign-off above. For 1.2 that is setup +6.609
ps, hold +8.847 ps at FF, 15,910.0 um2 of cells, 840,479 um of wire and
132.785 mW. The verdict lines are in
``runs/reports/release_1_2_release_summary.txt``.

What was not run
----------------

* ``pointer-fault``, ``counts-fault``, ``launch-edge-broken``,
  ``late-sync-broken`` and ``credit-reserve-rates`` read ``rtl/`` or
  ``tb/bench.f`` and were not run on the 1.2 copy, and no gate-level run of
  the wait case was made beyond the sign-off's own gate-level runs of the
  twelve bench runs.
* The model's mutant that makes the rule ignore the NAK state ran out of its
  300 seconds with no error, which is no result.
* Only the worst path through each net of the fix was read, not every path
  through it.
