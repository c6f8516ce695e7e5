Release 1.1: spare cells
========================

Release 1.1 is the routed layout of release 1.0 with 55 spare clusters added
in its base layers by the spare stage (``make spares``; specification, Spare
cells). Every run below starts from the DEF of the ECO stage as ``make``
rebuilds it (MD5 ``0ea21e6e56aa6789ab7c7300bf5f74ac``, the DEF of release
1.0) and runs the stage at 8 threads. Each changed only the plan's rules for
where the cells go; the cluster mix, the count (935 cells) and the tie
wiring were the same in all of them. "Released nets moved" counts the nets
of release 1.0 whose wire in the DEF differs after the stage, and the tie
nets come on top.

Runs
----

``make spare-runs`` runs the six rules one after the other (``flow/spare_plan.py
--rules S1`` to ``S6``, each adding to the one before), with each run's plan,
the flow's reports, the lane table, ``flow/moved_nets.py`` and the sign-off's
``lock`` and ``frozen`` checks, and ``flow/spare_runs.py`` writes the
figures to ``runs/reports/spare_runs.rst``. The table below comes from that
record, made at commit ``8036860`` in this checkout's build and again in a
second checkout, where S6 gave the same DEF (MD5
``d0b90060009040aa8f7bcf436da6db0c``). The six rules were first tried one
at a time while the plan was written; those first trials gave the same
figures except S1, which took 1,259 fill cells out and moved 306 released
nets then, against 1,249 and 292 now, because its rules were written back
into the script afterwards.

"Released nets moved" counts the nets of release 1.0 whose routing in the DEF
differs after the stage. The sign-off's ``nets_rerouted`` adds the 110 new
tie nets to it. Every run added 880 cells by the sign-off's count (the 55
high tie cells, which carry no net, are left out) and moved, resized or
removed none, and every run's ``frozen`` check passed.

.. list-table::
   :header-rows: 1

   * - run
     - placement rule
     - fill out
     - released nets moved (clock nets)
     - ``nets_rerouted`` (goal 270 or fewer)
     - largest cluster, width x height
     - what it decided
   * - S1
     - the free site nearest the cluster's centre, 12 rows up and down
     - 1,249
     - 292 (4: ``clknet_0__029664_`` and three leaf nets)
     - 402, goal missed
     - 12.6 x 5.7 um
     - a site under busy tracks makes the router move their wires, so
       wires must count against a site
   * - S2
     - S1, and 2 um of cost for each released wire on M1 or M2 over a site
     - 1,162
     - 101 (1); in the first trial, with the same count, 92 of them were
       around one cluster in front of the response data macros (their
       ``wd_in`` nets)
     - 211
     - 22.8 x 7.3 um
     - the rows in front of a macro are full of its pin wires: no site
       within 5 um of a macro
   * - S3
     - S2, and 5 um kept clear of the macros
     - 1,164
     - 33 (2: ``clknet_0__029664_``, ``clknet_leaf_12__029196_``)
     - 143
     - 29.3 x 7.3 um
     - the wires on M3 count too, and the search widens to 40 rows
   * - S4
     - S3, with the cost over M1 to M3 and 40 rows up and down
     - 1,197
     - 6 (0)
     - 116
     - 33.9 x 16.7 um
     - fewest moves, but a cluster 34 um wide serves a fix poorly: the
       cells must stay near their centre
   * - S5
     - S4 with 1 um of cost for each wire, each cell within 4 um of its
       centre where it fits
     - 1,194
     - 68 (2: ``clknet_leaf_10__029292_``, ``clknet_leaf_12__029196_``)
     - 178
     - 9.0 x 8.6 um
     - a moved clock wire moves its sinks' arrival: no site under or next
       to a clock wire on M1 to M3
   * - S6
     - S5, with the clock wires on M1 to M3 kept clear
     - 1,212
     - 109 (0)
     - 219
     - 24.2 x 13.8 um (mean 6.8 x 6.2 um)
     - release 1.1

An earlier session also took S4 through a whole sign-off with
``signoff/mfp_spares.toml``: SIGNOFF PASS, 29 checks, in 33 min 43 s, with
hold at FF +8.39 ps (``response_data[73]`` to ``wd_in[9]`` of a response
data macro). That report is not kept; S4 was not released because of its
cluster spans.

The transmit lane table is the same in all six runs and equal to release
1.0's, to the tenth of a picosecond (``runs/reports/spare_runs.rst``). The
worst path of each clock group in the flow's reports is the same path in
every run; its setup and hold slacks differ between the runs by 0.1 ps at most
(``link_clk`` setup, 98.68 to 98.78 ps), and the core's worst are +3.20 ps
setup at SS and +10.86 ps hold at FF in each.

A variant with one low tie cell in each row that a cluster uses, so that no
tie wire would leave its row, needed 393 to 488 tie cells for the 825 spares
and was not run through the router.

The plan takes about 45 s, the stage about 10 s, the timing reports of both
corners about a minute each, and the ``frozen`` check two minutes.

S6, the layout of release 1.1
-----------------------------

The layout of S6 went through a whole sign-off with
``signoff run signoff/mfp_spares.toml --record`` (00:12 to 00:50 UTC,
2026-12-26), which wrote the figures of ``mfp_spares`` to
``runs/signoff.csv`` (commit ``4afa5bc``). Its whole output is in
``runs/reports/release_1_1_record_summary.txt``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 321 s
           note: clock_tree: frozen.except allows 110 changes
           note: logic: frozen.except allows 110 changes
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mfp_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures beside release 1.0's sign-off (``runs/release_1_0.rst``; the
exact slacks of release 1.0 are those of the sign-off of release 1.0 in the
release run below, which equal it):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - S6, release 1.1
     - why it changed
   * - cells added, removed, moved, resized; nets rerouted
     - none
     - 880, 0, 0, 0; 219
     - the 880 spare and low tie cells with a net; the 110 tie nets and 109
       released nets whose wires the router moved
   * - setup, worst
     - +6.609 ps at SS, ``tx0_data[50]``; +7.895 ps between registers (a
       remap read into ``u_bank_map.s3_status[1]``)
     - +6.609 ps at SS, ``tx0_data[50]``; +7.977 ps between registers on
       the same path
     - unchanged at the pin; +0.08 ps on the remap read, not traced to a
       wire
   * - hold, worst
     - +8.78 ps at FF, ``response_data[69]`` to ``wd_in[5]``
     - +8.847 ps at FF on the same path; +10.4 ps at a transmit pin (SS)
     - +0.07 ps; no net of the path changed its wiring (``net11338``,
       ``net11336``, ``_030778_``, ``_016924_``), so most likely the
       coupling of new or moved wires beside it
   * - shift mode
     - setup +165.41 ps, hold +8.78 ps
     - setup +164.97 ps, hold +8.847 ps
     - -0.4 ps of setup on the same path (a receive FIFO word into
       ``u_link_rx.held_marked[0]``); the flow's reports give that
       max-delay path 157.63 ps before the stage and 157.26 ps after it
   * - clock-pin slew at TT, port skew
     - 52.4 ps
     - 52.351 ps; core port skew 11.9 ps of 33.3 at SS
     - unchanged
   * - cell area, utilization
     - 15,799.4 um2, 66.26%
     - 15,910.0 um2, 66.54%
     - the spares' 110.7 um2
   * - wire length
     - 839,158 um
     - 840,403 um
     - the tie nets and the moved wires
   * - workload power
     - 132.773 mW
     - 132.785 mW
     - the spares' leakage
   * - static drop
     - VDD 2.018%, VSS 2.120%
     - VDD 2.014%, VSS 2.118%
     - under 0.01 points
   * - deck markers in the stock rules (not judged)
     - 77,702
     - 78,047
     - the new cells and wires
   * - mutants, coverage, bench
     - 29 of 30 and 20 of 20; 98.75% and 98.26%; 800.0 reads
     - the same
     - the same RTL

The own checks of the 1.1 layout passed in this build: the floorplan check
with ``--spares spare_`` (SLVT 9,108 of 82,750 cells, 11.0%), the lane
table (no miss), the clock check (core registers 319.5 to 354.7 ps, 35.3 ps
of skew at SS), the spare check and its three refusals, the scan flush
(``SCAN FLUSH PASS``) and its refusal on chain 5, and ``make equiv-spares``
(EQUIVALENT in 13 s). The four-state reset check (``make reset-x``)
simulates the RTL, not a netlist, and release 1.1 has release 1.0's RTL, so
``make signoff`` runs it once for both layouts.

Hand-off views
--------------

``make handoff HANDOFF_STAGE=eco`` and ``make handoff`` wrote the views of
release 1.0 and of the 1.1 layout from this build, and both passed their
checks (``hand-off views passed``). ``flow/compare_views.py`` compares
them (``runs/reports/release_1_1_view_comparison.txt``): the abstract LEF is
the same, byte for byte, and the Liberty area is 25,791.0 um2 against
25,680.3 (the spares' 110.7 um2). Of the 7,288 timing tables of each corner,
about 2,800 to 3,200 differ at the index points that both views give, by
2.71 ps at most at SS, 1.58 at TT and 1.11 at FF, each time in the setup
constraint of ``req_tag[3]``, whose input buffer drives ``net9307``, one
of the released nets that the router moved. The compare script was seen to report a LEF with a wrong
size as different.

Flow reports
------------

The flow's reports of S6 (``build/mfp/spares/reports``) give the same
worst path in every clock group as those of release 1.0's ECO stage:
+3.20 ps setup at SS for ``core_clk`` (a remap read), +5.96 to +12.32 ps
at the transmit pins, and +10.86 ps hold at FF for ``core_clk``; the worst
path of each group and the transmit lane table of each run are in
``runs/reports/spare_runs.rst``, and the lane table of S6 equals
``doc/lane_timing.rst`` but for its title line.

The release run
---------------

Commit ``cdcef71dde4b6a694e82cdd36f3f47829de7d2a8``, from a fresh clone
with an empty build folder, started at 2026-12-26 00:51:17 UTC; each step at
eight threads, one after the other. The checks of CI ran beside it in a
second checkout, from their own empty build folder.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - outcome
   * - synthesis, floorplan, placement, clock tree, routing, ECO stage
     - 13 s, 2 s, 34 s, 62 s, 41 s, 19 s (each stage's ``time.txt``)
     - the DEF after the ECO stage, MD5
       ``0ea21e6e56aa6789ab7c7300bf5f74ac``, release 1.0's
   * - GDS of release 1.0, spare stage with its reports, GDS of 1.1
     - to 00:58:56 (the files' times); the spare stage itself 5 s
     - the 1.1 DEF, MD5 ``d0b90060009040aa8f7bcf436da6db0c``, S6's
   * - own checks of both layouts
     - about 2 minutes
     - all passed: floorplan, lane table, clock check, reset-x, scan flush
       and its refusal, equivalence for release 1.0; the same and the spare
       check with its three refusals for 1.1
   * - sign-off of ``signoff/mfp.toml`` in ``make signoff``
     - 41 min 17 s (2,477 s)
     - SIGNOFF PASS, 28 checks, the record check 18 of 18
   * - sign-off of ``signoff/mfp_spares.toml`` in ``make signoff``
     - 35 min 38 s (2,138 s)
     - SIGNOFF PASS, 29 checks, ``frozen`` and the goals among them, the
       record check 18 of 18
   * - ``make signoff`` in all
     - 86 min 38 s
     - 00:51:17 to 02:17:55
   * - ``signoff run signoff/mfp_spares.toml --release``
     - 34 min 54 s
     - SIGNOFF PASS, 30 checks, the record check 18 of 18; 02:17:55 to
       02:52:49
   * - ``signoff run signoff/mfp.toml --release``
     - 36 min 10 s
     - SIGNOFF PASS, 29 checks, the record check 18 of 18; 02:52:49 to
       03:28:59
   * - ``make handoff handoff-refusals`` (views of 1.1)
     - 68 s
     - every view written and checked (``hand-off views passed``), and the
       three faulty copies refused; to 03:30:07

The fresh clone stood outside the project's folder, where the sign-off
found no locked limits to compare, so its ``lock`` check was not
applicable in the two runs of ``make signoff`` (28 and 29 checks, against
release 1.0's 29). The locked limits were then made reachable from the
clone's folder, and both ``--release`` runs compared them: ``lock`` passed
there (30 checks for 1.1, 29 for 1.0). Both ``--release`` reports have
``"release": true`` and an empty list of checks not run. The figures of
both runs of each configuration are the same but the simulator's run time
(16.0 and 13.4 s for 1.0, 15.0 and 16.5 s for 1.1), and equal
``runs/signoff.csv``: release 1.0's as recorded by
run 18, and 1.1's as recorded by the sign-off of S6 above. The verdict lines
and check lists are in ``runs/reports/release_1_1_signoff_summary.txt``
(``make signoff``) and ``runs/reports/release_1_1_release_summary.txt``
(both ``--release`` runs).

What was not run
----------------

* Only S4 (in an earlier session, whose report is not kept) and S6 went
  through a whole sign-off; S1, S2, S3 and S5 ran the sign-off's ``lock``
  and ``frozen`` checks alone, with their goals set against the figures in
  ``runs/reports/spare_runs.rst``.
* Holding every released net as special wiring while the tie nets are
  routed, which would keep their wires in place, was not tried.
* The fast-corner reports of the flow on S1 to S6 were first made from
  placement estimates, because ``flow/fast_corner.tcl`` extracted parasitics
  only in the routing and ECO stages. They showed a hold miss of 11.1 ps into
  a replay macro that the sign-off did not see. The script now extracts in
  the spare stage too, and the figures above come from the corrected script.
