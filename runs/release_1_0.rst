Release 1.0: the release run from a clean checkout
==================================================

The release run rebuilds the design from a fresh clone of the released
commit, with an empty build folder, runs ``make signoff`` (the flow to GDS,
the project's own checks and the whole sign-off run), then
``signoff run signoff/mfp.toml --release --out build/release`` (the
sign-off at the release bars, where an open item fails), and then
``make handoff handoff-refusals``. All steps ran at eight threads, one after
the other, on the 15-core machine of the project.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it did
     - outcome
   * - trial
     - ``c24ce5f`` (record of run 18)
     - ``make signoff``, then ``--release``, from a fresh clone
     - both SIGNOFF PASS, 29 checks passed, the record check 18 of 18;
       ``make signoff`` took 38.6 minutes and ``--release`` 44.2; every
       sign-off figure equal to run 18's but the simulator's run time, and
       the DEF after the ECO stage the same, byte for byte
   * - second
     - ``01a2ea6``
     - ``make signoff`` from a fresh clone
     - SIGNOFF PASS, 29 checks passed, figures equal, in 52.2 minutes; its
       ``--release`` was stopped on purpose, to release the commit that adds
       the bench's transmit launch check (``f17a74e``)
   * - third, started on ``9aaaffc``
     - ``9aaaffc``
     - ``make signoff`` from a fresh clone
     - ended by a stop of the machine during the run, with no verdict; not
       counted
   * - release
     - ``9aaaffc``
     - ``make signoff``, ``--release``, ``make handoff handoff-refusals``
       from a fresh clone
     - both SIGNOFF PASS, 29 checks passed; the record check 18 of 18;
       every hand-off view written and checked, and the three faulty copies
       refused

The commits after ``c24ce5f`` change no RTL, constraint or layout script:
they add the simulator's thread cap, the lane FIFO pointer step check, the
bench with late synchronizers, the bench's transmit launch check and
documents. The released layout is therefore that of run 18.

The release run
---------------

Commit ``9aaaffc677ecd2822b1de9d0ffdd8d49e4e7818e``, started at
2026-12-25 10:57:31 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - from
   * - synthesis
     - 13 s
     - the stage's stamp and ``time.txt``
   * - floorplan
     - 3 s
     -
   * - placement
     - 35 s
     -
   * - clock tree, with its reports
     - 71 s
     -
   * - routing, with its reports
     - 54 s
     -
   * - ECO stage, both modes, with its reports
     - 59 s
     -
   * - GDS
     - 77 s
     - the GDS file's time
   * - the project's own checks (power sources, floorplan, lane table,
       clock check, four-state reset, scan flush and its refusal, routed
       netlist equivalence)
     - 52 s
     - the log
   * - whole sign-off run of ``make signoff``
     - 46 min 49 s
     - the report's check times (2,808 s)
   * - ``make signoff`` in all
     - 53 min 1 s
     - 10:57:31 to 11:50:32
   * - ``signoff run signoff/mfp.toml --release``
     - 41 min 48 s
     - 11:50:32 to 12:32:20
   * - ``make handoff handoff-refusals``
     - 85 s
     - 12:32:20 to 12:33:45

Verdict lines, from the log of the run (the whole check lists with their
notes are in ``runs/reports/release_1_0_signoff_summary.txt`` and
``runs/reports/release_1_0_release_summary.txt``):

.. code-block:: text

   make signoff:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mfp.toml --release:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` report has ``"release": true`` and an empty list of
checks not run. The two reports' figures are the same except the
simulator's run time (18.1 and 19.0 s), and both equal ``runs/signoff.csv``,
written by run 18's sign-off: the record check allows 2%, and each recorded
figure came out the same to its last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - reads per 1000 core cycles, ``workload`` and ``even_odd``
     - 800.0 and 800.0 (least and most over the runs: 800.0)
   * - setup, worst
     - +6.6 ps at SS, ``tx0_data[50]``; +7.9 ps between registers, from
       ``u_bank_map.g_remap[0].u_remap.u_macro/rd_out[21]`` to
       ``u_bank_map.s3_status[1]``
   * - hold, worst
     - +8.8 ps at FF, into ``wd_in[5]`` of a response data macro; +10.4 ps
       at a transmit pin (SS)
   * - shift mode
     - setup +165.4 ps, hold +8.8 ps
   * - clock-pin slew at TT
     - 52.4 ps (at most 60)
   * - port skew, ``func``, SS
     - ``core_clk`` 11.8 ps (at most 33.3), ``link_clk`` 6.7 ps (at most
       41.7)
   * - die, core
     - 315.09 x 127.44 um (40,155 um2); 312.93 x 125.28 um (39,204 um2)
   * - placed cells, utilization
     - 81,815, 66.3%
   * - wire length, vias
     - 839,158 um, 942,945
   * - router violations, DRC, LVS
     - 0; the deck passed (84 of 416 windows, as the sign-off samples them;
       77,702 markers in 13 rules that stock blocks break too, not judged);
       the connectivity trace passed (the kit has no LVS deck)
   * - workload power at TT
     - 132.8 mW, of which 98.2 mW in the macros (an estimate)
   * - static IR drop
     - VDD 2.02%, VSS 2.12% (at most 3%)
   * - coverage
     - lines 98.75% (1,027 of 1,040), branches 98.26% (395 of 402)
   * - mutants
     - 29 of 30 (96.7%), 20 of 20 in control; the survivor is the reset
       value of ``u_link_tx.idle_cycles``
   * - equivalence
     - ``equiv`` 6 of 6; ``rtl`` 7 of 7, with 36 of 86,394 compare points
       (``u_link_rx.check_syndrome``) left to 20,000 random cycles

The flow's own reports in the same run equal run 18's
(``runs/reports/run18_*``): the clock tree stage ends at +6.2 ps over all
clocks (``core_clk`` +18.9 ps, ``tx0_clk`` to ``tx3_clk`` +6.2 to
+11.2 ps, ``link_clk`` +128.9 ps, the receive clocks +76.8 ps or more, in
``build/mfp/cts/reports/setup.rpt``), and the ECO stage at +3.2 ps. The
DEF after the ECO stage has the MD5 sum ``0ea21e6e56aa6789ab7c7300bf5f74ac``,
as in the trial; the GDS differs from the trial's in its bytes, and the
sign-off's ``lvs`` and ``drc`` held it to the database. The own checks
gave:

.. code-block:: text

   start of placement: core 312.930 x 125.280 um (39204 um2), die 40155 um2, aspect 2.498, utilization 62.00% (cells 14218.1 um2, macros 10089.9 um2; with taps 62.22%)
   cells 81815: RVT 61567, LVT 12075, SLVT 8173 (10.0%)
   floorplan check: pass
   lane table: doc/lane_timing.rst written, 0 misses
   slow core_clk     insertion  319.5 to  354.7 ps  skew   35.3 ps  target 380 / 60: met
   slow core_clk macros insertion  242.6 to  358.6 ps  (clocked early on purpose)
   slow rx0 capture  insertion  103.6 to  106.9 ps  skew    3.3 ps  target 150 / 25: met
   slow rx1 capture  insertion  110.4 to  113.5 ps  skew    3.1 ps  target 150 / 25: met
   slow rx2 capture  insertion  118.8 to  122.6 ps  skew    3.8 ps  target 150 / 25: met
   slow rx3 capture  insertion  104.2 to  106.1 ps  skew    1.8 ps  target 150 / 25: met
   clock check: 0 misses
   RESET X CHECK PASS
   SCAN FLUSH PASS
   scan-flush-broken: the flush failed on chain 5 as expected
   build/mfp/eco/mfp.v: exit 0 after 21 s: EQUIVALENT

The start-of-placement line is ``flow/check_floorplan.py --start`` run on
the release build's floorplan DEF after the run (``make signoff`` runs the
routed check only). The lane table that the run wrote differs from the
committed ``doc/lane_timing.rst`` only in its first line, which names run 18
in the committed copy; every figure is the same.

Hand-off
--------

``make handoff`` wrote the GDS, the abstract LEF, the netlists with and
without supplies, the DEF and the routed database, Liberty and SPEF at SS,
TT and FF (each Liberty view in its own session) and the SDC of both modes,
and its check passed. Its ``check.txt`` is the same, byte for byte, as that
of run 18 (``runs/reports/run18_handoff_check.txt``).
``make handoff-refusals`` then refused the three faulty copies:

.. code-block:: text

   FAILED mfp_slow.lib core_clk to req_ready rise early: 495.66 ps against 472.064 ps of the block
   FAILED mfp.lef has 1 pin that differs from the DEF, such as core_clk (M5 168.808 0 168.832 0.2 against M5 167.808 0 167.832 0.2)
   FAILED mfp.v lacks 1 instance of the DEF, such as u_req_ingress.req_ready$_DFF_P_

Checks run on the release clone after the release run
-----------------------------------------------------

The CI steps of the checks added after run 18 ran on the same clone after
the release run, with ``make ci-gray-step ci-late-sync ci-launch-edge``
(245 s, while the first review draw of the deck below ran beside them), and
passed:

.. code-block:: text

   GRAY STEP CHECK PASS: 40 depths, 160749 edges, 71538 steps, 2396 wraps, 160339 synchronized views
   gray-step-broken: the check reports multi-bit steps at every depth that is not a power of two, as expected
   late-sync: 96 of 96 runs passed, 29359 late and 7225 early resolutions, 116 multi-bit changes, 97 of them seen half-old
   late-sync phases, late: workload: 32 of 32 seeds pass, 18679 late and 3500 early resolutions, some at every seed, in the watched synchronizers at 28 seeds, reads_per_kcycle 799.5 to 800.5 (lowest at seed 13)
   late-sync phases, late: even_odd: 32 of 32 seeds pass, 16822 late and 2662 early resolutions, some at every seed, in the watched synchronizers at 22 seeds, even_odd_reads_per_kcycle 800.0 to 800.5 (lowest at seed 9)
   late-sync-broken, on time: 48 of 48 runs passed
   late-sync-broken, late: phases failed at every seed
   BENCH FAIL at 50.651 ns: lane 0 data changed at 49.818 ns, not with the falling edge of tx0_clk at 50.234 ns
   launch-edge-broken: the launch check failed first, as expected

Further draws of the deck
-------------------------

The sign-off runs the deck on 84 of the die's 416 windows of 10 um. Four
more draws ran on the release build after the release run, each with
``signoff run signoff/mfp.toml --only drc --seed N -j 6`` and its own
``--out``, one after the other (675, 701, 677 and 710 s). Each such run is
no sign-off, and each passed its three items:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - verdict
     - markers in the 13 rules that stock blocks break too, not judged
   * - the sign-off's own (both runs)
     - 84 of 416
     - PASS
     - 77,702
   * - ``--seed 2``
     - 84 of 416
     - PASS
     - 81,359
   * - ``--seed 3``
     - 84 of 416
     - PASS
     - 79,033
   * - ``--seed 4``
     - 84 of 416
     - PASS
     - 78,240
   * - ``--seed 5``
     - 84 of 416
     - PASS
     - 79,809

The draws can overlap, and which windows each one took was not read, so
the five together checked from 84 to 416 windows, and some windows may never
have been checked.

Not run in the release run
--------------------------

The release run is ``make signoff`` and the two sign-off runs; it does not
run ``make ci``, which CI runs on each landing. ``make model`` and
``make late-sync-stress`` stay outside CI; the stress is a listed miss
(design review row 25).
