Constraint audit time-out
=========================

The sign-off audits the constraints of each mode in one session of its own
timer: it lists what every port and clock pair times before the exceptions
and again after them, and what each exception covers. Its checks ``sdc``,
``exceptions``, ``constrained`` and ``clocks`` wait for that session. The
session had 60 minutes.

The run that failed
-------------------

A ``make signoff`` from a fresh clone of ``fd50e38`` with an empty build
folder, on a second machine of the same kind (15 cores, 47 GB, nothing else
running), rebuilt the released layout (the DEF after the ECO stage had MD5
``0ea21e6e56aa6789ab7c7300bf5f74ac``) and measured every figure of
``runs/signoff.csv`` unchanged, but ended in SIGNOFF FAIL:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 4452 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 4452 s   (same)
   ERROR constrained  0 of 1 items passed, 4452 s   (same)
   ERROR clocks       0 of 1 items passed, 4452 s   (same)
   FAIL  record       12 of 13 items passed, 0 s
           fail measured: 5 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, multicycles, timed_endpoints

The functional audit had written its port rows before the exceptions for
every port, and after them for 804 of the 1,226 ports. Other checks ran 1.3
to 1.5 times slower there than in the release run of release 1.0
(``mutants`` 1,758 s against 1,192 s in the ``--release`` run of release
1.0). In release 1.0's release run, on the
project's machine, the functional audit of ``make signoff`` took 39 minutes 29 seconds
(``audit.tcl`` written at 11:10:48, ``audit.tsv`` closed at 11:50:17) and
the shift audit 35 minutes 53 seconds, two thirds of the time-out.

Where the time goes
-------------------

The audit's table (``audit.tsv``) holds a row set for every port before the
exceptions and again after them, so its work grows with the number of ports
times the cost of one path search from or to a port. ``make
port-search-time`` times such searches on the released layout in OpenROAD's
timer, which the sign-off runs, under copies of ``constraints/func.sdc``
with no exceptions, with all of them, and with all but one group. Every
eighth port in name order is searched (84 inputs and 71 outputs), in five
sessions of one thread side by side (``runs/reports/audit_port_search_time.txt``).

.. list-table::
   :header-rows: 1

   * - copy of the functional constraints
     - search from an input (ms)
     - search to an output (ms)
     - all 663 inputs and 574 outputs (s)
   * - no exceptions
     - 1,089
     - under 1
     - 722
   * - all exceptions (as released)
     - 1,040
     - under 1
     - 690
   * - all but the lane window multicycles
     - 1,093
     - under 1
     - 725
   * - all but the raw resets' bounds
     - 1,079
     - under 1
     - 716
   * - all but the scan inputs' bounds
     - 1,153
     - under 1
     - 765
   * - all but the scan outputs' bounds
     - 1,039
     - under 1
     - 689
   * - all but the synchronizer bounds
     - 1,038
     - under 1
     - 688
   * - all but the transmit FIFO word bounds
     - 1,112
     - under 1
     - 738
   * - all but the receive FIFO word bounds
     - 1,087
     - under 1
     - 721

A search from an input port costs about 1.1 s whatever the exceptions: the
spread between the rows (688 to 765 s for all ports) is that of five
sessions sharing the machine, and the copy without exceptions is no faster
than the released one. A sampling profile (``perf``) of twenty such searches spent its time visiting
every one of the design's timed endpoints, not in matching exceptions. The
lane FIFO word bounds, which put 25,340 cell objects into the effective
constraints, are therefore not the cause, and restating them on fewer
objects would not shorten the audit. They stay as they are: no exception,
bound or object list changed, so the excepted endpoints (64,834) and the
other recorded figures of the exceptions do not move. Two passes over 663
input ports at about 1.1 s each make some 24 of the audit's 34 to 40
minutes.

The fix
-------

``signoff/mfp.toml`` sets ``patience = 3``, with the measured audit time in
a comment, as the sign-off's help allows for a large design. Every tool's
time-out of the sign-off is three times longer; the constraint audit now has
180 minutes.

Runs from a clean checkout
--------------------------

Commit ``a4e6558`` (the first with ``patience = 3``), cloned afresh with an
empty build folder, on the project's machine, all steps at eight threads,
one after the other.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - verdict
   * - ``make signoff`` (flow to GDS, own checks, whole sign-off)
     - 45 min 3 s (17:02:48 to 17:47:51)
     - SIGNOFF PASS, 29 passed, record 18 of 18
   * - ``signoff run signoff/mfp.toml --release``
     - 38 min 13 s (17:47:51 to 18:26:04)
     - SIGNOFF PASS, 29 passed, record 18 of 18, ``"release": true`` and
       no check left unrun

The DEF after the ECO stage has MD5 ``0ea21e6e56aa6789ab7c7300bf5f74ac``,
the same as release 1.0's, so the layout is release 1.0's. Every figure of
both reports equals that of the release run of release 1.0 but the
simulator's run time (12.5 and 14.6 s against 18.1 s), so
``runs/signoff.csv`` is not recorded again. The check lists with their notes
are in ``runs/reports/audit_time_out_signoff_summary.txt`` and
``runs/reports/audit_time_out_release_summary.txt``.

.. list-table::
   :header-rows: 1

   * - session or check
     - release 1.0, ``make signoff`` (s)
     - ``make signoff`` (s)
     - ``--release`` (s)
   * - functional constraint audit (session; time-out 3,600, now 10,800)
     - 2,369
     - 2,035
     - 1,869
   * - shift constraint audit (session)
     - 2,153
     - 1,896
     - 1,733
   * - ``sdc``, ``exceptions``, ``constrained``, ``clocks``
     - 2,804 to 2,808
     - 2,380 to 2,385
     - 2,281 to 2,284
   * - ``mutants``
     - 1,263
     - 1,186
     - 1,111
   * - ``gatesim``
     - 1,236
     - 1,095
     - 1,098
   * - ``drc``
     - 1,215
     - 1,057
     - 1,062
   * - ``routing``
     - 1,095
     - 854
     - 918

The first column is the ``make signoff`` of release 1.0's release run on ``9aaaffc``
(``runs/release_1_0.rst``), the other two the runs at ``a4e6558``. The
functional audit used 17 to 19% of its new time-out here, and 22% at the pace
of release 1.0's run. On a machine 1.5 times slower it would need about an
hour, a third of the time-out.

Not checked: the sign-off was not run again on the slower machine, which is
not at hand; the margin there rests on the ratio of 1.3 to 1.5 measured in
the failed run.
