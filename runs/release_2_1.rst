Release 2.1: link repairs and receive lane trees
================================================

Release 2.1 is a new layout of release 2.0's design with the link repairs of
design review rows 36 to 43 and the receive lane trees of row 44. RTL
simulation of release 2.0 showed each fault with legal input, and each has a
bench case that fails on the RTL of release 2.0 and passes on that of 2.1
(``doc/checks.rst``, Link repair cases and Read rate). Outline, pins, pin
order and macro places are those of release 2.0.

Rules and their cases
---------------------

The rules were first written as a plan, and the bench runs of the repaired
RTL corrected one of them before any layout. The first deskew rule of row 39
discarded each lane down to its newest word, which assumed that the far end
writes nothing right behind a training flit. A far end that comes up as it
writes its seen flit writes its replay start on the next core cycle, so the
port, still in TRAIN, discarded the seen flit with the replay start behind
it and came up only on a later answer (``far_end_up_first``,
``far_core_resets`` at seeds 1 to 4 on the merged RTL). The rule of row 41
keeps a training flit alone on the lanes: no other flit for 16 core cycles
after it, and an answer in UP only into an empty pipeline and transmit FIFO,
followed by a replay from ``A``. With it, ``lost_seen`` answers its reads
within 38 to 82 core cycles of the failed seen flit, against about 1,060
before (the acknowledgement timeout).

The protocol model took the session and answer rules (specification,
Protocol model). The bench's neighbor follows every rule and checks that each
training flit of the port reaches its lanes alone and that a replay start
follows each answer in UP.

Runs
----

Each run is the flow from synthesis to the ECO stage and the recovery, at 8
threads (run 25 at 4 and run 26 at 6). Timing is the flow's, at SS after the
ECO and the recovery; the insertion is the latest register of each clock at
SS.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup (ps)
     - core insertion (ps)
     - receive lanes, every sink (ps)
   * - 2.0
     - release 2.0 rebuilt in this session, same flow
     - +7.6
     - 318.5 to 356.5
     - 101.2 to 288.2
   * - 25
     - the rules of rows 36 to 40 and 42 (before the quiet cycles and the
       credit loop)
     - +8.8
     - 306.9 to 346.7
     - 102.9 to 286.1
   * - 26
     - the quiet cycles of row 41 and the shorter credit loop of row 43
     - +6.2
     - 294.1 to 340.6
     - 107.6 to 304.8
   * - 27
     - each receive FIFO placed as an array in front of its lane's pins, with a
       tree of its own (row 44); the layout of release 2.1
     - +5.3
     - 306.6 to 345.3
     - 110.5 to 145.5

Run 26's shorter credit loop cost 2.6 ps of setup at the worst path, which
remains the transmit lanes' window at the pins (``tx2`` and ``tx3``, 5.3 ps
of setup margin at SS in run 27). In run 27 the capture registers are clocked
at 110.5 to 117.2 ps with 4.4 ps of skew at worst, and the capture slack at
SS is 140.1 ps of setup and 157.8 ps of hold at worst (``doc/lane_timing.rst``).

Read rate
---------

The port's share of the credit round trip fell from about 14 to 11.6 link
cycles on the average over clock phases (specification, Credit round trip and
FIFO depth), in three steps, each measured with the bench's rate case:

.. list-table::
   :header-rows: 1

   * - step
     - what it saves
   * - a budget per request kind
     - one credit in flight: a read needs room for one flit, not two
   * - credit counts into ``C`` and both budgets at P+2
     - one core cycle on the port's share
   * - pops counted at P+1 and the counts filled a cycle sooner
     - two core cycles on a share of a port of this design as the neighbor

With the bench's neighbor at the specification's minimal share (6.8 link
cycles on average) both answer orders give 800.0 reads per 1000 core cycles
at every seed and start state tried. The rate has no margin beyond that: in
the first sign-off (below), with the neighbor one link cycle slower at some
clock phases, two of the four netlist starts of ``even_odd`` gave 750.5. A
port of this design as the neighbor takes about 7.6 link cycles and gives
765 to 800 in order and 736 to 765 in even and odd groups, so two ports of
this design do not hold 0.8 reads per core cycle at every clock phase. The
legal lane FIFO depth caps the credits at 21, and the rest of the port's
share is the admission at S1 four core cycles ahead of the FIFO write and the
synchronizers of the two clock crossings.

Sign-off
--------

The first sign-off ran ``make signoff`` from a fresh clone of ``94ea4d3``.
The flow rebuilt run 27's DEF, byte for byte (MD5
``0a056a0cafcdfd53dc79b2ca9781e582``), and all eleven own checks passed. The
sign-off's ``gatesim`` check failed: ``even_odd`` on both netlists, from the
random start of seed 3 and from all ones, gave 750.5 reads per 1000 core
cycles, under the bench's 790 (``even/odd answers give 750.5 reads per 1000
cycles, under 790``). Those starts returned some counts a link cycle later
(6.46 to 8.46 link cycles after the launch, against 6.46 to 7.46 from the
other starts and in every RTL run). The bench's neighbor setting then went
from 6.0 to 5.4 link cycles, which puts the neighbor's share at the minimal
neighbor's 6.8 on average, and the same netlist runs gave 800.0 from all four
starts. That run was stopped after 23 checks, 22 of them passed; the release
run below repeats all of them.
