Release 2.2: credits of discarded flits and stale training words
===============================================================

Release 2.2 is a new layout of release 2.1's design with the link repairs of
design review rows 45 and 46. RTL simulation of release 2.1 showed both
faults with legal input, and each has a bench case that fails on the RTL of
release 2.1 and passes on that of 2.2 (``doc/checks.rst``, Link repair
cases). Outline, pins, pin order and macro places are those of release 2.1.

Causes and rules
----------------

A port that comes up before the far end, because its own seen flit failed at
the far end, writes its replay start and reads, which the far end discards
in TRAIN without counting them. Release 2.1 set ``C`` and ``V`` only at a
link start, so those credits never came back. With the link idle afterwards
``C`` stood at 13 against 20 before, and reads ran at 529 to 540 per 1000
core cycles at seeds 1 to 4 (``discarded_credits``). The credit timeout never
fired, because ``C`` did not stay below 2.

Resetting ``C`` and ``V`` at the answer in UP was not taken. The answers are
spaced by the training interval, and the far end's next training flit can be
in flight when it takes the first answer, so a second answer follows. The far
end, then UP, has already reported pops against the first answer, and a view
reset at the second would take those counts as new credits. Every training
flit now carries the flits that its writer has written since it came up, and
the far end sets ``P`` to that count. Every flit written ahead of an answer
has left the far FIFO, popped or discarded, when the far end takes it, so
the count is the far end's pop count as the writer's ``V`` stands for it, and
a second answer in flight sets ``P`` to the value it already holds.

The first rule set ``P`` only from training flits taken in TRAIN. The
protocol model's new idle credit check then found a state that still lost
credits: after a reset of one end during training the far end came up on a
seen flit of that end's earlier training and sent its replay start, which
the reset end discarded in TRAIN before it came up too. The far end's answer,
taken in UP, was the only flit that carried the count (model expected
failure ``answer_in_up``). Every good training flit now sets ``P``, and an
answer taken in UP keeps the rebuilt view of the far end's ``V``.

The deskew of release 2.1 discarded a marked head word with a word behind it
only when all four heads held the marker. A lane that lost its word of a
training flit left the other three holding the flit's words and every word
behind them, and a neighbor that answered at its last credit filled three
receive FIFOs of the port to 23 words, 3 of them refused
(``stale_training_words``). A marked head word with another word behind it
is now discarded whatever the other lanes hold, so each lane keeps at most
one stale training word, as the one credit left out at link-up assumes. The
quiet cycles after a training flit cover this rule as they covered the old
one.

The first bench runs of the repaired RTL found that a training flit written
in the first cycle of TRAIN carried the count of the UP before, because the
counter clears on the next edge. The neighbor and the assertion
``training_spent_count`` reported it, and the count is now zero outside UP.

Runs
----

Each run is the flow from synthesis to the ECO stage and the recovery, at 8
threads. Timing is the flow's, at SS after the ECO and the recovery; the
insertion is the latest register of each clock at SS.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup (ps)
     - core insertion (ps)
     - receive lanes, every sink (ps)
   * - 27
     - release 2.1
     - +5.3
     - 306.6 to 345.3
     - 110.5 to 145.5
   * - 28
     - the count in training flits, ``P`` set from it and the deskew rule
       (``7d81fa7``), before the count was held at zero in TRAIN
     - +9.0
     - 275.3 to 315.3
     - 108.9 to 145.6
   * - 29
     - the count held at zero in TRAIN (``a60e89a``), which ``95b9ed8``
       rebuilds from the same netlist
     - +7.1
     - 316.6 to 354.4
     - 110.8 to 144.6
   * - 30
     - every good training flit sets ``P`` (``5c51bf9``); the layout of
       release 2.2
     - +8.7
     - 267.2 to 313.0
     - 110.3 to 145.6

Run 28 was not signed off. The bench runs of its RTL found the count fault
above, and the one-line change gave a different netlist and placement. Run
29 was signed off once (below) before the protocol model found the state of
the answer taken in UP. The setup margin stays at the transmit lanes' window
at the pins.

Sign-off
--------

The sign-off of run 29 ran ``signoff/mfp.toml`` on the working build of
``fb16334``. It passed 28 checks and failed ``record``, which held release
2.1's figures::

    fail excepted_endpoints: 64986, recorded as 64970 (within 0.02)
    SIGNOFF FAIL mfp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Commit ``effef84`` recorded its figures. Its coverage was 99.17% of lines,
under release 2.1's 99.35%, because the sign-off bench never set a nonzero
count from a training flit. The case ``credits`` now ends with the
neighbor-first half of ``discarded_credits``, and the set count is formed
beside the others, which gave the same netlist. A release run of ``95b9ed8``
was stopped after 23 checks when the protocol model found the state of the
answer taken in UP.

The release run cloned ``172496c`` into an empty folder. ``make signoff``
rebuilt run 30's DEF (MD5 ``80ad9809b3ffcdda9e19a8d858001f9a``), passed the
eleven own checks, and ended ``signoff/mfp.toml`` in SIGNOFF PASS against
run 29's recorded figures, which run 30's lie within::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mfp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup, SS
     - +4.3 ps (``tx2_data[23]``)
     - +8.6 ps (``tx3_data[33]``)
   * - hold
     - +11.1 ps (FF)
     - +8.1 ps (FF, at a macro's write data)
   * - cells placed, cell area
     - 82,352, 15,894.5 um2
     - 82,480, 15,985.9 um2
   * - wire
     - 885,734 um
     - 893,051 um
   * - workload power at TT, cells' own
     - 129.085 mW, 30.895 mW
     - 129.001 mW, 30.812 mW
   * - IR drop, VDD and VSS
     - 1.82%, 2.06%
     - 1.65%, 2.06%
   * - coverage, lines and branches
     - 99.35%, 99.06%
     - 99.36%, 99.31%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20, the same survivors
   * - T1, the cells' own power at TT (at most 31.131 mW)
     - 30.895 mW
     - 30.812 mW
   * - T2, the cells' own leakage at SS (at most 0.7538 mW)
     - 0.6139 mW
     - 0.6429 mW

The power configurations of the same run gave the cells' own power at TT
(``cell_power_mw 30.812 (at most 31.131)``) and their own leakage at SS
(``cell_leakage_mw 0.64285 (at most 0.7538)``), both met, and ``make
signoff`` exited 0. Commit ``687732f`` records the run's figures in
``runs/signoff.csv``.

``make handoff handoff-refusals`` on the same DEF, in the working build,
wrote the hand-off views and checked them: every view agrees with the
block's own timing within 0.81 ps, the Liberty area is 25,867.0 um2
(release 2.1: 25,775.5 um2), and the three refusals failed as they must.
After ``172496c`` the case ``answer_in_up`` joined ``make
link-session-cases``, which passed all 24 runs at seeds 1 to 4 on the head.
The layout, the constraints and the sign-off configurations did not change.
``signoff run signoff/mfp.toml`` on the files of ``5e0f1b2``, in a working
build with the same DEF, gave SIGNOFF PASS with 29 checks and the record
check 18 of 18 against the figures of ``687732f``, with 99.36% of lines,
99.31% of branches and the same mutant figures.
