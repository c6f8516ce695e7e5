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
