Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second reading of the plan added rows 17 to 19,
the first whole sign-off run added rows 20 and 21, the directed lane-loss
runs for row 21 added row 22, and the link model with the two later rules
added row 23, the reading of the interface against the RTL at release
added row 24, and the bench with late synchronizers added row 25.
Each row gives the failing case, its severity, the change made, and the test
or run that covers it. Bench runs are named by their ``+test`` plusarg, and
the protocol models by their file in ``models/``. Row 23 stays open. The NAK
repeat that waits for the credit timeout has no fix within the read rate and
the legal lane FIFO depth, and the model run and the bench case that cover it
fail on release 1.0, as expected. Release 1.2 ends the wait after 256 core
cycles in place of 1,024, and the plan of that metal fix was read against the
specification, the link RTL and the sign-off's rules for frozen layouts
before it was built, which added rows 26 to 30. Row 25 is a miss of the whole-period stress
that the frozen RTL keeps. The plan of release 2.0, an all-layer revision
that recovers power with release 1.2's function and a locked bench, was read
against the requirements, the sign-off's power, lock, pending and release
rules, the sign-off configurations, the Makefile and CI, the locked benches
and the lane timing table, which added rows 31 to 35. Rows 27 to 30 concern
the metal fix of release 1.2, which release 2.0 folds into ``rtl/``. Rows 36
to 40 and 42 to 44 are faults of release 2.0 that RTL simulation showed with
legal input, and the flow's weaker check of one target; the bench runs of
their repairs added row 41. Rows 45 and 46 are faults of release 2.1 that
RTL simulation showed with legal input.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Each transmit lane FIFO synchronized its own write pointer. A
       ``link_clk`` edge inside the spread between the four synchronizers lets
       lanes 0 and 1 send a flit one cycle before lanes 2 and 3, so the far end
       joins halves of two flits, fails the CRC and replays, and the offset
       lasts until the FIFOs run empty.
     - serious
     - One read control in ``link_clk`` (``lane_tx_control``) with one
       synchronized write pointer, one empty flag and one read pointer for all
       four lanes.
     - bench ``phases`` (lane starts from idle on every core and link phase,
       no CRC error without injection); the sign-off's gate-level runs of the
       bench on run 18; ``make late-sync``, the twelve cases at seeds 1 to 8
       with each synchronizer's first stage resolving one edge late or early
       at random when its input changes inside the flop's 60 ps setup or
       30 ps hold window (96 of 96 pass). ``make late-sync-broken`` gives
       each lane its own read control again: it passes all 48 runs at seeds 1
       to 4 with on-time synchronizers, and with the model ``phases`` fails
       at every seed (32 of 48 runs fail).
   * - 2
     - Writing response data at stage 3 and reading at stage 5 put the entry
       written during the head's read at head+2, in the same bank, and writes
       win, so steady in-order reads took 8 or 9 cycles against the 7-cycle
       bound.
     - serious
     - The head check also sees the entry written in the same cycle, so the
       read follows the write by one cycle.
     - bench ``workload`` (7-cycle bound asserted); ``models/pipeline.m``
   * - 3
     - A configuration read's 34-bit answer had no storage: it met a priority
       data write, did not fit the 32-bit metadata, and the metadata write
       port is taken by allocation. Far-side error status had no place either.
     - serious
     - ``local_results``, an in-order queue of four 34-bit answers selected at
       retirement, with ingress holding a configuration read while it is full.
       A 2-bit status per entry in flops.
     - bench ``config`` (configuration reads among reads and far-side errors)
   * - 4
     - After a core reset of one end only, the counts restart at 0 while the
       far end's NAK and replay start carry old numbers, so stale replay slots
       are resent (an old write executes again) or old responses land on new
       entries.
     - serious
     - Training after a core reset carries a new-session bit. Both ends clear
       their sequence state and replay buffers, and the far end drops the old
       session's responses.
     - ``models/link.m`` (core reset of either end); bench ``resets_alone``
       (core reset in mid-traffic, a request in the first cycle after it)
   * - 5
     - A full-value refresh overtaking a replay, followed by replayed headers
       carrying increments, counts twice: 506 acknowledgements for 502 flits,
       or 23 credits for a 20-entry FIFO.
     - serious
     - Counts are cumulative, filled at the lane FIFO write and never stored
       for replay, so every good flit updates them and aliasing only
       under-counts. A replay start carries full values. The CRC is seeded with
       the sequence number.
     - ``models/link.m`` (one error per flit); bench ``crc_errors`` (credits
       never above the far depth)
   * - 6
     - Gray pointers over a depth that is not a power of two change several
       bits at the wrap (depth 20: code 39 to 0 changes three), so a sampling
       edge between them reads a wrong occupancy and sends stale flits. A reset
       of one side does the same.
     - serious
     - Pointers count 2 x depth codes in the middle of the next power-of-two
       Gray sequence (depth 20: 12 to 51). A reset handshake on every FIFO,
       covered by each reset's minimum length.
     - bench ``resets_alone`` and ``resets_together`` (minimum length, each
       cycle of a transfer); ``binary_of_gray`` in every bench run at depth 22;
       ``make gray-step`` (one bit in every step and wrap at depths 2 to 40,
       2,396 wraps, both resets alone) and ``make gray-step-broken`` (a copy
       that counts from code 0 fails, the wrap of depth 20 changing three
       bits). No run makes a synchronizer capture a code in transition.
   * - 7
     - Stopping the forwarded clock in link reset defeats the neighbor's
       receive-lane reset: at a joint power-on reset the clock stops after two
       or three cycles and unknown pointers reach ``rsp_valid``.
     - serious
     - The forwarded clocks run whenever ``link_clk`` runs, reset included.
       Lanes send idle words in reset.
     - four-state reset simulation of all resets together; bench
       ``resets_together``
   * - 8
     - The sizing rule could set the depth below 18 and fail the read-rate
       goal of 799, and rounding 0.6666 and 0.8333 ns to 1 ps caps a perfect
       design at 798.6.
     - serious
     - Below 18 the read-rate goal follows 0.8 x depth / 18. The bench
       derives the link periods as exactly 1.25 times the core period on a
       1 fs time step.
     - bench ``workload`` (``FIGURE reads_per_kcycle``)
   * - 9
     - Flop clock-to-output plus the port buffer (about 150 ps) against a gate
       and an inverter (about 73 ps) puts data about 84 ps after the forwarded
       clock edge at SS, outside the window of -42 to +25 ps.
     - serious
     - The forwarded clock copies the data path: the same leaf, an inverter,
       the same output buffer and 10 fF load, and a delay element matched to
       clock-to-output.
     - lane timing document (``flow/lane_table.py``) at both corners on
       run 18; sign-off port timing of ``txN_data`` and ``txN_ctrl``
   * - 10
     - Stage budgets left out derate and skew. The remap compare and steer
       needs about 335 ps in LVT against about 310 ps, and the 288-bit CRC 380
       to 430 ps.
     - serious
     - Budgets restated with derate and skew. Compare, steer, CRC and
       head-check cones in SLVT, the remap macros and steer registers on one
       clock branch, the CRC split into a payload share a stage early and the
       header and seed shares at send time. The layout later clocked the
       macros early instead of on one branch (specification, Stage timing).
     - placed timing at SS within 5% of the period; routed timing of run 18
       (setup met); SLVT share in ``flow/check_floorplan.py`` (10.0% in
       run 18)
   * - 11
     - A 40 um lane strip would be 97% full with the lane FIFOs (about
       5,400 um2 under 140 um of lane pins).
     - serious
     - A strip of 60 to 65 um, with ``link_tx`` and ``link_rx`` beside it, not
       between it and the macros.
     - ``flow/check_floorplan.py`` (strip depth, lane cells in the strip);
       run 01 placement, with the strip 59% full at depth 20
   * - 12
     - Each receive lane decides alone whether to write a word, but the
       control bits had no per-lane valid bit, so idle words would fill the
       FIFOs and break the credit count.
     - serious
     - A word-valid bit in each lane's control byte. The CRC is 12 bits so
       the 16-bit header keeps its counts.
     - bench ``credits`` (idle gaps of every length; the neighbor fails on an
       idle word written)
   * - 13
     - After a core reset a swap of a partly written shadow copy activates
       random macro contents, so unwritten entries route to random banks with
       status ok.
     - minor
     - Both copies are swept to invalid entries after a core reset while
       ``req_ready`` is low.
     - bench ``config`` (swap of a partly written copy, unwritten entries
       answer no valid map)
   * - 14
     - A write's data flit reached the FIFO in cycle 7.
     - minor
     - Header in cycle 5, data flit in cycle 6.
     - bench ``workload`` and ``mixed`` (6-cycle bound on both flits)
   * - 15
     - The draft limits gave periods 0.07 and 0.03 ps short, 25 ps of setup
       uncertainty on ``core_clk`` in shift mode, and a 4 fF load on the
       forwarded clocks.
     - minor
     - Periods of 0.66667 and 0.83333 ns, a shift entry for ``core_clk``,
       10 fF on ``txN_clk``.
     - ``signoff validate`` and the sdc check
   * - 16
     - The planned size of 160,000 cells is twice the estimate of 80,000.
     - not adopted
     - Kept as a ceiling. The sizing rule tracks the estimate, and the
       machine's sign-off limit of about 110,000 cells bounds it in practice.
     - cell count at every synthesis in the run table
   * - 17
     - A bit error clears one lane's word-valid bit on an idle link. The other
       three lanes store their words, nothing is popped, and the next flit is
       joined with the wrong lane word. Every later flit, replays included, is
       joined the same way, and training followed only a reset, so the link
       hung.
     - serious
     - UP moves to TRAIN when some lanes hold words while another stays empty
       for 32 core cycles, and after three NAK repeats with no replay start.
       Training realigns the lanes on the training index.
     - bench ``lane_loss`` (on an idle link and under traffic)
   * - 18
     - The neighbor's core alone resets with reads outstanding and already
       acknowledged. Its new session clears the sequence state at both ends,
       but this port's tracker still awaits the lost answers, retires nothing,
       fills to 512 and never drains a swap.
     - serious
     - On the neighbor's new session every entry that awaits a far response
       is completed with ``far-side error``.
     - ``models/link.m`` (core reset of the neighbor); bench ``far_reset``
       (also with all 512 entries awaiting)
   * - 19
     - Banking response data by entry parity: the even entries of a group of
       64 return before the odd ones, and retirement, which could only read the
       head or the next entry, reads about 19 entries in the 40 cycles of the
       odd burst, giving about 0.68 reads per cycle.
     - serious
     - Each response is written to a free row of the bank that retirement is
       not reading, and the entry keeps its row.
     - bench ``even_odd`` (``FIGURE even_odd_reads_per_kcycle``); bench
       ``backlog`` (all 512 rows in use, then new rows taken during the
       drain); ``models/pipeline.m``
   * - 20
     - A returned credit taken one core cycle after it arrives makes the credit
       loop longer than the lane FIFO in some phases of link start. From a
       random start state the even-then-odd run gave 760.5 reads per 1000
       cycles, and with one NAK left unanswered the port spent its last
       credit on a count refresh and could not repeat the NAK. With credits
       taken at once, seed 2 still failed so from the all-ones start and
       random starts 3, 5 and 6, because the far end sends no refresh for the
       headers that a port with a NAK pending drops unchecked.
     - serious
     - Credits take a returned count in the cycle it arrives. While a NAK is
       pending, a refresh never takes the last credit, which is kept for the
       NAK repeat.
     - bench ``crc_errors`` (the NAK repeat at 128 cycles, seeds 1 to 4 from
       the zero, all-ones and eight random starts, and a NAK left unanswered
       on the last credit); sign-off gate-level runs of ``even_odd`` from
       random and all-ones starts; ``models/link.m`` (a corrupted flit and a
       corrupted answer to its NAK)
   * - 21
     - After a lane word is lost and the link retrains, the port sends a flit
       whose CRC the neighbor checks under another sequence number, though no
       error was injected. The sign-off's gate-level runs of ``lane_loss`` show
       it from the all-ones start and from one random start, and the RTL shows
       it from the same starts; the bench's own starts pass. A bench run that
       drops one lane word of a training flit shows the same symptom.
     - serious
     - The neighbor model ended an injected error at the next replay start.
       A lost lane word keeps the lanes a word apart until training, and
       lane 1 carries no CRC bits, so a replay start joined with the read
       behind it passed when that read's tracker entry was below 32. The next
       joined flit failed and was counted as the port's error. The start
       state only moved the traffic by two core cycles, which decided whether
       such a read followed the replay start. A replay start now ends the
       error only when its four words come from one link cycle, against the
       lane offsets of the last good training flit. The RTL was not at fault.
       A lane word lost from a training flit did not show the symptom in 18
       runs of either bench.
     - bench ``lane_loss`` at seeds 1 to 4 from the zero, all-ones and eight
       random starts, with a lane 1 word lost among reads of entries 0 to 31
       (fails with the old neighbor model); the sign-off's gate-level runs on
       run 18, in the whole sign-off run on commit ``e0b5549``
   * - 22
     - A lane 1 word lost among flits whose lane 1 words are alike (reads or
       write responses of tracker entries 0 to 31 with one acknowledgement
       count) lets the replay start pass joined across the gap while the first
       replayed flit fails. The receiver NAKs again, and each round of 17 to
       20 core cycles refills the lanes before the 32-cycle empty-lane rule
       acts. The port made no progress for 20,000 core cycles.
     - serious
     - A flit that fails after three NAKs with no sequenced flit accepted
       since the first of them retrains the link in place of a fourth NAK.
     - bench ``lane_loss`` (a lane 1 word lost toward each end among such
       flits, with the retrain due within 300 core cycles; the old RTL makes
       no progress), seeds 1 to 4 from the zero, all-ones and eight random
       starts; ``models/link.m`` (a lane word lost among alike words)
   * - 23
     - With one NAK pending, a port can reach its last credit on a NAK or a
       replay start, which it must send. With no pops left to report, its NAK
       repeat then waits for the credit timeout, which retrains the link. The
       link model shows it with two credits. At the RTL's depth it needs about
       20 of the port's flits left unreported, and the last case of
       ``crc_errors`` shows that the port can come that close.
     - minor
     - None within the limits. A port must hold two credits at its first
       error, for the NAK and its repeat, and two credits held back from
       every other flit keep 0.8 reads per core cycle only with a lane FIFO
       depth of 23, above the legal range (specification, Credits). The link
       recovers through the credit timeout and a training, so only time is
       lost. The case stays open. Release 1.2 retrains after 256 core cycles
       of ``C`` below 2 with the NAK pending (specification, NAK credit
       wait), so the repeat still waits, but for at most 256 cycles.
     - ``models/link.m``, run ``link_nak_credit`` (every NAK repeat must find
       a credit, fails on the release rule as expected); bench
       ``nak_credit``, a patch of the bench in
       ``tests/cases/nak_credit_case.patch`` (fails at seeds 1 to 4 on
       release 1.0's RTL, ``make nak-credit-case``, a listed miss outside CI); on
       release 1.2, ``models/Makefile`` target ``rule-1-2`` and the bench
       case ``nak_wait`` (``make nak-wait-case``)
   * - 24
     - The synchronized core reset acts from the fourth ``core_clk`` edge
       after ``core_rst_n`` falls, but ``req_ready`` and ``rsp_valid`` were
       registers that the reset cleared only at that edge. A request or a
       response could therefore be transferred at the fourth edge (the fifth
       with a late synchronizer) while the logic behind the port was already
       in reset, which the requirement that no port accept a transfer in
       reset does not allow. The request was dropped with the other
       outstanding requests.
     - serious
     - ``reset_sync`` also gives its synchronizer's output (``rst_next``),
       one edge ahead of ``rst``, and ``req_ingress`` and ``rsp_egress``
       clear ``req_ready`` and ``rsp_valid`` with it. The first trial layout
       (run 17) missed setup by 46.1 ps; run 18 closed with the fix of the
       legalization after the tree stage's repair.
     - bench reset check at the fourth edge in every run (``resets_alone``,
       ``resets_together`` and ``backlog`` fail with the old RTL at seeds 1
       and 2); the sign-off's gate-level runs on run 18
   * - 25
     - The read rate was checked with each synchronizer's first stage
       resolving one edge late or early at random. When lateness is kept to
       the flop's sampling aperture (a change within 60 ps before or 30 ps
       after the edge, from the slow-corner tables of ``SDFHx1_ASAP7_75t_R``,
       at 50%), every case passes at seeds 1 to 8, and over 32 further
       clock phases ``workload`` gives 799.5 to 800.5 reads per 1000 core
       cycles and ``even_odd`` 800.0 to 800.5, against 800.0 at every phase
       without the model. Under the whole-period stress, in which any change
       can resolve late, ``workload`` falls to 720.5 and 722.5 (716.5 to 728.5
       over the 32 phases) and ``even_odd`` to 720.0 and 712.5, under 799
       and 790. The stress puts up to a whole edge of lateness into the loop
       of the transmit queue limit (admission, FIFO write, write pointer
       synchronizer, read, read pointer synchronizer, level), which then no
       longer fits in ``TX_QUEUE_LIMIT`` (10 flits), and every link cycle
       without a flit is lost to the read rate.
     - minor: a miss under the whole-period stress only
     - None, and the frozen RTL is not changed. A copy with
       ``TX_QUEUE_LIMIT`` at 11 passes all 24 stress runs (800.0 and 799.0
       reads per 1000 core cycles in ``workload``). The stress stays a listed
       miss.
     - ``make late-sync`` (the twelve cases and the phase scan with the
       aperture, passes); ``make late-sync-stress`` (fails on ``workload``
       and ``even_odd`` at seeds 1 and 2)
   * - 26
     - The wait of a NAK repeat cannot be timed from the moment the repeat
       falls due, because no register counts it: the repeat timer stops while
       the repeat waits, and ``credit_timer`` counts from ``C`` falling below
       2. A rule on the timer's low bits would fire in an ordinary lost-NAK
       recovery, where the repeat falls due at about 110 counts and leaves on
       the kept credit while ``nak_due`` is still set, and the low bits wrap.
     - serious
     - The rule reads what registers measure: in UP, ``C`` below 2 for 256
       core cycles with the NAK pending (``credit_timer`` bits 9 and 8 and
       ``fill_nak_pending``). 256 covers the longest stretch of ``C`` below 2
       in a recovery that ends without a retrain, 225 core cycles
       (specification, NAK credit wait).
     - bench ``nak_wait`` and the wait case of the 1.2 ``crc_errors`` (pass on
       the 1.2 RTL, fail on 1.1's at seeds 1 to 16); ``make
       nak-wait-firings``: no firing in any other run at seeds 1 to 4;
       ``make nak-wait-mutants``
   * - 27
     - If ``rtl/`` carried the 1.2 change, releases 1.0 and 1.1 could neither
       rebuild byte for byte nor pass ``rtl``, because the Makefile and both
       sign-off configurations read ``design.json``.
     - serious
     - The RTL and bench changes of 1.2 are patches in ``eco/1_2/``, applied
       by make to a copy under the build folder, which
       ``designs/mfp_1_2.json`` names for the 1.2 configuration alone. No git
       history is needed.
     - ``make signoff`` from a fresh clone rebuilding the released DEFs with
       their MD5s and passing three configurations
   * - 28
     - The sign-off bench already had twelve runs, the most it takes, in 37
       of its 40 seconds. A thirteenth run fails the ``design`` check, the
       RTL may print nothing, and the sign-off draws its mutants at random.
     - serious
     - The case runs at the end of the 1.2 copy of ``crc_errors`` and alone as
       ``nak_wait`` in ``make nak-wait-case``. Firings are counted in a copy of
       the bench that reads ``credit_timeout`` inside the design. The mutants
       of the new term are patches of the project's own.
     - the sign-off's ``design`` and ``bench`` on ``signoff/mfp_eco_1_2.toml``
       (twelve runs in about 13 s); ``make nak-wait-mutants`` in CI
   * - 29
     - A high tie cell used for a constant 1 counts as an added cell: the
       sign-off leaves the 55 high tie cells of 1.1 out of its count because
       their pins carry no net, so ``cells_added`` at most 0 fails.
     - serious
     - No high tie cell is used. The rule needs no constant, and a 1 would
       come from a spare inverter whose input stays on the low tie.
     - the sign-off's ``frozen`` check and goals of
       ``signoff/mfp_eco_1_2.toml`` (0 cells added)
   * - 30
     - M1 is not a base layer in this kit, where the base layers end at V0,
       and the tie wires of 1.1 lie on M1 and M2. A correct metal fix would
       have been reported as a base-layer breach, and the list of masks
       would be wrong.
     - serious
     - The masks changed are counted from the GDS layer by layer, with every
       layer below M1 (fins, active, gate, gate cut, local interconnect, V0,
       implants and threshold voltage layers) as a base layer, and M1 and V1
       as metal masks.
     - ``make masks-1-2`` (``runs/reports/masks_1_1_1_2.txt``)
   * - 31
     - The leakage target counted the macros. ``leakage_power_mw`` sums every
       instance, and the 15 macros have typical views only, so about 1.93 mW
       (15 x 128.9 uW) is the same at every corner, while the cells' own
       leakage at SS is about 1 mW: 30% of the total asked for about 60% of
       the cells' own.
     - serious
     - Both power targets are on the cells' own figures: power less
       ``macro_power_mw`` at TT, and leakage at SS less the macros' fixed
       1.9335 mW, written beside the goal with its reason.
     - the power record of release 1.2 at both corners
       (``runs/power_1_2.rst``), and the goals of
       ``signoff/mfp_power_typical.toml`` and ``signoff/mfp_power_slow.toml``
   * - 32
     - The lock cannot be left open as a pending row, and at the release bars
       every open item fails, so a missed power goal inside
       ``signoff/mfp.toml`` would leave the block unsigned. Two locked benches
       bind to the ports of ``lane_fifo_pointer`` and ``sync_2ff``.
     - serious
     - The RTL keeps the ports and parameters of ``mfp``,
       ``lane_fifo_pointer`` and ``sync_2ff``. T1 and T2 are goals of two
       configurations of their own; ``signoff/mfp.toml`` keeps the
       specification's targets and passes at the release bars.
     - ``lock`` in CI; the release run of ``signoff/mfp.toml --release``;
       pending rows of the power configurations if a goal is missed
   * - 33
     - Folding the 1.2 patches into ``rtl/`` and ``tb/`` breaks the make
       targets that copy and patch them again, the wait-case targets that
       expect ``rtl/`` to fail, and the metal-fix CI steps that would wire
       1.2's mapping into a new layout.
     - serious
     - The fold lands with the retirement of those targets, configurations
       and CI steps. The wait case runs in the locked bench (``nak_wait`` and
       the end of ``crc_errors``), and its mutant patches apply to
       ``rtl/link_tx.sv``.
     - CI on the fold (25 steps passed on a clean clone of ``5cb78a6``);
       ``make nak-wait-case`` and ``make nak-wait-mutants``
   * - 34
     - The new lock holds 1.2's bench, so releases 1.0 to 1.2 no longer pass
       ``lock`` at their own commits beside it.
     - serious
     - Those releases stand on their recorded sign-offs, and the README says
       so. The release run of 2.0 rebuilds release 1.2's DEF from its commit
       once and compares the MD5.
     - the release run of 2.0 (``runs/release_2_0.rst``)
   * - 35
     - Slack-driven threshold-voltage swaps and downsizing see no margin on
       the transmit window (6.0 ps setup on lane 0, 8.2 ps hold on lane 2 at
       SS) or on clock insertion, and would take clock and forwarded-clock
       cells as free savings.
     - serious
     - The recovery holds clock-network, transmit, forwarded-clock, receive
       capture and spare cells, and changes only flavours, so no cell moves
       and no wire changes. The flow has no other power recovery step.
     - ``make own-recovery`` (no held cell changed, and a copy with one clock
       buffer changed is refused); the lane table and the clock check of
       release 2.0
   * - 36
     - A new session taken in UP while a write header stands in S5 drops the
       write's data flit but releases one of its two transmit reservations,
       so the replay start after the next link start never finds
       ``reserved`` at zero and no request is admitted again.
     - serious
     - Both reservations are released when a new session drops the header.
       The assertion ``reservations_exact`` holds ``reserved`` to the flits
       staged in S2 to S6.
     - ``far_core_resets`` (``make link-session-cases``)
   * - 37
     - A new-session training flit that the neighbor wrote just before it
       came up reaches the port in UP after the neighbor has taken sequenced
       flits. The port clears its session alone, and the neighbor later drops
       the port's flits as duplicates, so requests are never answered.
     - serious
     - In UP a new-session flit ends UP only with seen clear, a new round or
       after a non-training flit of the far end, and a port that clears its
       session sets new session in its own training flits until it comes up.
       One sequence is left open (specification, New session).
     - ``late_session``; model runs ``start_4`` and ``reset_4``, and the
       expected failure ``late_session`` with the release rules
   * - 38
     - The far end's only seen flit fails its CRC. The far end comes up on the
       port's next flit and ignores the port's later training flits, so the
       port stays in TRAIN for good.
     - serious
     - An end in UP answers every good training flit written in TRAIN of the
       round it came up in (the up bit), and a replay from ``A`` follows the
       answer. Training flits with the up bit set are never counted, and a
       far end still in TRAIN takes the credits of the flits that it
       discarded from the answer (row 45).
     - ``lost_seen``; model run ``training_crc``, and the expected failure
       ``lost_seen`` with the release rules
   * - 39
     - A lane whose head index stands 8 from the others (an index error, data
       that looks like training, or 8 lost words) is never popped, and the
       link stays down.
     - serious
     - The deskew discards each lane down to its newest word and pops the
       four only when each holds one word with equal indices.
     - ``deskew_index_error``, ``deskew_marked_reads``, ``deskew_lost_words``
   * - 40
     - A receive lane held in reset for 130 ns or more while the neighbor
       trains starts empty while the others hold up to 22 training words, and
       the link stays down.
     - serious
     - The deskew of row 39 aligns the lanes on their newest words.
     - ``long_lane_reset``
   * - 41
     - The deskew of row 39 discards the far end's seen flit when the far end
       comes up as it writes it and its replay start follows within a link
       cycle, so the port comes up only on a later answer and waits for the
       acknowledgement timeout.
     - serious
     - No flit follows a training flit for 16 core cycles, and an answer in
       UP waits for an empty pipeline and transmit FIFO.
     - ``far_end_up_first`` and the neighbor's check that every training
       flit of the port reaches the lanes alone
   * - 42
     - Read data with the training marker in two lane words is classed as a
       training flit, fails as one and is replayed without end.
     - serious
     - A training flit has the header ``16'h0FFC``, and the class needs two
       marked words and two of the header's kind, status and index fields. A
       response with far-side error carries a zero payload.
     - ``marked_data``; the reference model's class tests
   * - 43
     - Reads reach 727 per 1000 core cycles with a neighbor inside the
       specification's own share, because the port's share of the credit
       loop is about 14 link cycles.
     - moderate
     - A budget per request kind, counts into ``C`` at P+2, pops counted at
       P+1 and counts filled a cycle sooner: the port's share is 11.6 link
       cycles. The rate holds with a neighbor share of 6.8 link cycles, the
       minimal neighbor's. A port of this design as the neighbor (7.6) gives
       736 to 800.
     - ``make read-rate``; ``workload`` and ``even_odd``
   * - 44
     - The receive-lane insertion target is checked on the 72 capture flops
       of each lane, and the whole lanes reach 247 to 276 ps at SS.
     - moderate
     - Each receive FIFO is placed as an array in front of its lane's pins
       with a tree of its own, and the clock check holds every sink of each
       lane clock to 150 ps.
     - ``make own-clocks``
   * - 45
     - A port comes up on the far end's seen flit while its own seen flit
       fails at the far end. The far end discards the port's next flits in
       TRAIN without counting them, and their credits never return: ``C``
       stands at 13 at idle and reads run at about 0.53 per core cycle.
     - moderate
     - A training flit carries the credits that its writer has spent since
       it came up, and a port sets ``P`` to the count of every good training
       flit that it takes, which also covers an answer taken in UP after a
       reset during training.
     - ``discarded_credits``, ``answer_in_up``, the end of ``credits``; the
       model's idle credit check, with the expected failures
       ``discarded_credits`` and ``answer_in_up`` on the earlier rules
   * - 46
     - One lane loses its word of a training flit, and the deskew keeps the
       flit's words on the other three lanes, with every word behind them,
       while the fourth lane is empty. Later answers reach a full receive
       FIFO.
     - moderate
     - In TRAIN a marked head word with another word behind it is discarded
       whatever the other lanes hold, so each lane keeps at most one stale
       training word.
     - ``stale_training_words``
