Release 1.2 bench: the NAK wait case and the wait rule's firings
================================================================

Release 1.2 adds one term to the credit timeout of ``link_tx``. In UP, with
``credits`` below two, no ``link_restart``, ``fill_nak_pending`` set and
``credit_timer`` at 256 or more, ``credit_timeout`` is asserted and
``link_rx`` retrains. Release 1.1 retrains only when ``credit_timer`` reaches
1023. The term ends the wait of design review row 23, a NAK repeat that falls
due with no credit, after about 256 core cycles instead of 1,024.

The bench of the 1.2 copy is the released bench with
``eco/1_2/bench.patch``, which ``make sources-1-2`` applies with the RTL
patch. It adds the case below to the end of ``crc_errors`` and as the test
``nak_wait`` alone, and it takes from ``tests/cases/nak_credit_case.patch``
the neighbor's rebuilt count of the port's credits. The targets are in
``eco/1_2/bench.mk`` and build under ``build/mfp_1_2/bench/``. Every
simulation ran on the RTL of release 1.1 (``rtl/``) and on the 1.2 copy
(``build/mfp_1_2/rtl``). The targets run each simulation on two threads,
three at a time.

The wait case
-------------

The neighbor holds its answers to 256 reads, sends them with the first one
corrupted and leaves the port's NAKs unanswered until one comes with the port
at its last credit or past it (at most three). That NAK leaves ``C`` below
two. A credit returned after it would let the repeat go, so the repeat falls
due 128 core cycles later with no credit, and the term asserts the timeout at
most 257 edges after the NAK. The case allows 16 core cycles more for the
timeout's two registers and the training flit's way to the neighbor. It
passes when the neighbor sees the port's retrain within 272 core cycles of
capturing that NAK, which is 144 after the repeat falls due, and not before
the repeat falls due. The board checks that every request is answered once
and in order, and the run must end drained. The case also fails when the
repeat finds a credit, since the port then never waited.

``make nak-wait-case`` runs ``nak_wait`` at seeds 1 to 4 on both RTLs. It
passes only if the case passes on the 1.2 RTL and fails first on the bound on
the 1.1 RTL.

.. list-table::
   :header-rows: 1

   * - run
     - 1.1 RTL
     - 1.2 RTL
   * - ``nak_wait``, seeds 1 to 16
     - fails at every seed at 962.671 to 970.005 ns: "the port did not
       retrain within 272 core cycles of its NAK at its last credit, 144
       after the repeat fell due with no credit"
     - passes at every seed, retrain 197.6 to 201.9 core cycles after the NAK
   * - ``crc_errors`` of the 1.2 bench, seeds 1 to 16
     - fails at every seed with the same first message (3410.017 ns at seed
       1), then retrains at the 1,024-cycle timeout and drains
     - passes at every seed, retrain 173.8 to 199.6 core cycles after the NAK

A trace of ``nak_credit`` (below) at seed 1 on the 1.2 RTL, read from inside
the design, shows the term at work: ``credits`` falls to 1 at 737.670 ns, the
NAK repeat takes the last credit at 778.337 ns, the next repeat falls due at
863.7 ns, and ``credit_timeout`` is asserted at 909.005 ns with
``credit_timer`` at 256, exactly 257 core cycles after ``credits`` fell below
two. The neighbor sees the training flit 4.6 ns later.

Time of the sign-off bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off builds the bench and runs the twelve runs one after another and
counts their wall time (``rtl_simulation_s``). The 1.2 copy was timed three
times with a configuration under the build folder that reads
``designs/mfp_1_2.json`` and the macro models of ``signoff/mfp.toml``, and
once with ``signoff/mfp_eco_1_2.toml``, each with ``--only design,bench``.
Every run passed ``design`` (14 of 14, with 12 runs and no place where the
bench reaches inside the design) and ``bench`` (20 of 20).

.. list-table::
   :header-rows: 1

   * - bench
     - twelve runs, three times (s)
     - ``crc_errors``, last two times (s)
   * - release 1.1
     - 15.33, 14.31, 14.40
     - 1.07, 1.08
   * - 1.2 copy
     - 13.01, 13.73, 14.89
     - 1.29, 1.43
   * - 1.2 copy, ``signoff/mfp_eco_1_2.toml``
     - 13.06
     - 1.52
   * - limit
     - 40
     -

The case adds about 1,000 ns of simulated time to ``crc_errors`` (2,800 to
3,827 ns at seed 1) and 0.2 to 0.45 s of wall time. The difference between the
two benches lies within the spread of repeated runs.

Firings in every bench run
--------------------------

``tests/cases/nak_wait_count.patch`` adds to a copy of a bench a count of
the rising edges of ``credit_timeout``, read from inside the design, and
prints it as a ``FIRINGS`` line. An edge with ``credit_timer`` at 1023 before
it is the 1,024-cycle timeout, and any other edge is the wait rule. The
patch never enters the sign-off bench. ``make nak-wait-firings`` applies it to
the released bench and to the 1.2 bench and runs the twelve runs at seeds 1
to 4 on both RTLs (192 runs, 96 to 131 s on the loaded machine). On one bench, the lines that the bench
prints must be the same on both RTLs, and the rule must not fire, except in
``crc_errors`` of the 1.2 bench. The 1.2 bench must print the same lines as
the released bench in every other run.

.. list-table::
   :header-rows: 1

   * - run, seeds 1 to 4
     - released bench, 1.1 and 1.2 RTL
     - 1.2 bench, 1.1 RTL
     - 1.2 bench, 1.2 RTL
     - rule firings on 1.2 RTL
   * - ``workload``
     - pass, same lines, 800.0 reads per 1000 core cycles
     - pass
     - pass, 800.0
     - 0
   * - ``even_odd``
     - pass, same lines, 800.0
     - pass
     - pass, 800.0
     - 0
   * - ``mixed``, ``config``
     - pass, same lines
     - pass
     - pass
     - 0
   * - ``crc_errors``
     - pass, same lines
     - fails on the wait bound
     - pass
     - 1 at each seed, with ``credits`` 0 and the NAK repeat due
   * - ``credits``, ``lane_loss``, ``far_reset``
     - pass, same lines
     - pass
     - pass
     - 0
   * - ``resets_alone``, ``resets_together``
     - pass, same lines
     - pass
     - pass
     - 0
   * - ``phases``, ``backlog``
     - pass, same lines
     - pass
     - pass
     - 0

No run on either RTL reached the 1,024-cycle timeout, except ``crc_errors``
of the 1.2 bench on the 1.1 RTL, where the case ends in it. The count
reported no firing of the rule on the 1.1 RTL. The same target at seeds 5 to
16 (576 runs, 273 s) gave the same picture: 276 of 276 pairs with the same
lines, 800.0 reads in ``workload`` and ``even_odd`` at every seed, and
exactly one firing, with the repeat due, in each ``crc_errors`` of the 1.2
bench. No run showed the rule retraining where release 1.1 recovers.

Checks of tb/checks.mk
~~~~~~~~~~~~~~~~~~~~~~

``make nak-wait-checks`` runs ``reset-x``, ``late-sync`` and
``late-sync-stress`` with the released bench on each RTL (``RTL_FILES`` and
``LATE_SYNC_RTL`` set to the copy), and compares the exit codes, the printed
results and the lines of each of the 248 runs. All were the same, in two
runs of 240 and 342 s.

.. list-table::
   :header-rows: 1

   * - target
     - 1.1 RTL
     - 1.2 RTL
   * - ``reset-x``
     - pass, 7794 checks, no unknown control output
     - the same
   * - ``late-sync``
     - 96 of 96 case runs pass (29,359 late and 7,225 early resolutions).
       Phase scan with the model 64 of 64, ``workload`` 799.5 to 800.5
       (lowest at seed 13), ``even_odd`` 800.0 to 800.5. Without the model
       64 of 64 at 800.0.
     - the same, line for line
   * - ``late-sync-stress``
     - fails on the read rate as before: 20 of 24 runs pass, ``workload``
       720.5 and 722.5, ``even_odd`` 720.0 and 712.5
     - the same, line for line

The error cases of the bench (``crc_errors``, ``lane_loss``, ``far_reset``,
``resets_alone``, ``resets_together``) are covered above at seeds 1 to 16.

The nak_credit case on the 1.2 RTL
----------------------------------

``make nak-credit-case-1-2`` applies ``tests/cases/nak_credit_case.patch``
to the released bench and runs ``nak_credit`` on the 1.2 RTL. It still fails
at seeds 1 to 4, because the repeat still waits. The retrain now comes from
the wait rule, 766 to 768 core cycles earlier than on the 1.1 RTL
(``make nak-credit-case``).

.. list-table::
   :header-rows: 1

   * - seed
     - first failure, both RTLs
     - retrain, 1.1 RTL
     - retrain, 1.2 RTL
   * - 1
     - 872.004 ns: "NAK repeat not sent within 8 core cycles of falling due,
       after 2 NAKs left unanswered and 1 NAKs or replay starts at the port's
       last credit"
     - 1425.340 ns
     - 914.005 ns
   * - 2
     - 873.338 ns, the same message
     - 1428.007 ns
     - 916.005 ns
   * - 3
     - 880.004 ns, the same message
     - 1433.341 ns
     - 922.671 ns
   * - 4
     - 872.671 ns, the same message
     - 1427.340 ns
     - 916.005 ns

The second failure of each run is "link retrained during the NAK-repeat
case" at the retrain time.

Mutants of the term
-------------------

``make nak-wait-mutants`` applies each patch to a copy of the 1.2 RTL and
runs the 1.2 bench at seeds 1 to 4 (60 runs, 36 to 49 s). A mutant is killed when
one of its runs exits with an error and its first failure carries the
expected message.

.. list-table::
   :header-rows: 1

   * - patch in tests/cases
     - change
     - runs
     - first failure, seeds 1 to 4
   * - ``nak_wait_threshold_512.patch``
     - wait of 512 cycles (``credit_timer[9]``)
     - ``crc_errors``
     - "did not retrain within 272 core cycles of its NAK at its last
       credit", killed at 4 of 4
   * - ``nak_wait_threshold_128.patch``
     - wait of 128 cycles
     - ``crc_errors``
     - "the port retrained 49.2 to 71.6 core cycles after its NAK at its
       last credit, before the repeat fell due", killed at 4 of 4
   * - ``nak_wait_compare_below.patch``
     - ``>=`` turned to ``<``
     - ``crc_errors``
     - "0 NAK repeats after a NAK left unanswered", in the last-credit case
       at seeds 1 and 3 and in the first NAK case at seeds 2 and 4, killed at
       4 of 4
   * - ``nak_wait_without_nak_pending.patch``
     - ``fill_nak_pending`` left out
     - all twelve
     - ``credits``: "neighbor: receive FIFO 0 overflows (depth 22)" at
       1182.259 to 1192.881 ns, killed at 4 of 4. The count shows the rule
       firing at 1147.006 ns with no NAK pending. ``crc_errors`` passes.

The first run of the target reported ``compare_below`` as surviving at seeds
2 and 4, because the expected text was that of the last-credit case alone.
Both runs had failed, earlier, in the first NAK case of ``crc_errors``, so
the expected text was shortened to the part that the two cases share.

With the released bench in place of the 1.2 bench, the two threshold mutants
survive and the target fails, which shows that only the new case catches
them. The other two are caught by the released bench as well.

Refusals
~~~~~~~~

Each check was run once on an input that it must refuse.

.. list-table::
   :header-rows: 1

   * - target and input
     - result
   * - ``nak-wait-case`` with ``NAK_WAIT_RTL=rtl``
     - fails: the case fails on the bound on both RTLs
   * - ``nak-wait-firings`` with the RTL of
       ``nak_wait_without_nak_pending``, seed 1
     - fails: ``credits`` fails on that RTL, its lines differ from the 1.1
       RTL's, and the rule fires there with no NAK pending
   * - ``nak-wait-mutants`` with ``NAK_WAIT_TB=tb``, seed 1
     - fails: both threshold mutants survive
   * - ``nak-wait-checks`` with the RTL of
       ``nak_wait_without_nak_pending``, one seed of each kind
     - fails: ``late-sync`` exits 0 and 2, and ``credits`` fails on the
       overflow

Coverage
--------

``--only coverage`` on the two configurations gave 98.75% of lines (1027 of
1040) and 98.259% of branches (395 of 402) for release 1.1, and 98.944%
(1031 of 1042) and 98.515% (398 of 404) for the 1.2 copy. The retrain on
``credit_timeout`` in ``link_rx`` was not reached by the release 1.1 bench
and is reached by the wait case. The 1,024-cycle branch of ``credit_timer``
stays unreached in both.

Not run and open
----------------

* ``pointer-fault``, ``counts-fault``, ``launch-edge-broken``,
  ``late-sync-broken`` and ``credit-reserve-rates`` were not run on the 1.2
  copy, because they take ``rtl/`` or ``tb/bench.f`` as they stand. No
  gate-level run of the 1.2 bench was made.
* The case judges the bound from the neighbor's rebuilt credit count, which
  is not exact after a lost lane word or a training flit sent in UP, the same
  limit as ``nak_credit``. It stands in for a lost NAK by leaving one
  unanswered.
* A change of the comparison from ``>=`` to ``>`` moves the retrain by one
  core cycle and is within the 16 cycles that the case allows, so no test
  here tells it apart.
* The term reads ``fill_nak_pending``, not ``nak_due``, so it can fire while
  the NAK timer still runs. No run did: every firing came with the repeat
  due. A retrain while the far end holds its pops overflows the far FIFO
  with training flits, as the mutant without the NAK term shows in
  ``credits``. The neighbor's pop hold is a bench knob, since the receiver
  of this design pops in UP whenever every lane holds a word, and no run
  combines it with a pending NAK.
