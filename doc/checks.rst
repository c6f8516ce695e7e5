Reset, pointer, synchronizer, scan, route and spare checks
==========================================================

Four simulations stand beside the bench: the RTL from an unknown start in
four states, the lane FIFO pointers alone at many depths, the bench with
synchronizers that can resolve an edge late or early, and the scan chains of
the netlist in shift mode. The bench itself checks the launch edge of the
transmit lanes. The layout after the ECO stage is checked in CI
for the faults that would otherwise show only in the whole sign-off run.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

``make reset-x`` simulates the RTL in four states with the macro models
(``tb/tb_reset_x.sv``). Every register and memory starts unknown, ``scan_en``
is 0, the request and receive inputs are idle at zero and ``rsp_ready`` is 1.
The clocks run at their functional periods, the link and lane clocks at
phases drawn from the seed (``RESET_X_SEED``). Each reset is held for its
minimum length from the reset table, in this order:

#. all resets together, from the unknown start
#. ``core_rst_n`` alone
#. ``link_rst_n`` alone
#. ``rx0_rst_n`` to ``rx3_rst_n``, each alone

Each case is followed by 400 core cycles with every reset released. The
outputs are checked from the fifth edge of their own clock after the first
assertion until the end of the run.

.. list-table::
   :header-rows: 1

   * - output
     - sampled
     - must be known
   * - ``req_ready``, ``rsp_valid``
     - every falling edge of ``core_clk``
     - always
   * - ``rsp_status``, ``rsp_tag``
     - every falling edge of ``core_clk``
     - while ``rsp_valid`` is 1
   * - ``txN_ctrl[7:0]``
     - a quarter period after every edge of ``link_clk``
     - always
   * - ``txN_clk``
     - a quarter period after every edge of ``link_clk``
     - always

The run reports the first unknown value of each output in each case, with
its time, and ends with ``RESET X CHECK PASS`` when there is none. The
design's own assertions stay enabled, and a failed one fails the run.
``RESET_X_ASSERTIONS=off`` leaves them out, so that the output check can be
read alone. ``RESET_X_START`` (``0``, ``1`` or ``random:N``) starts the
registers and memories of ``mfp`` in two states instead, while the testbench
stays in four.

Random start states
~~~~~~~~~~~~~~~~~~~

The synchronized reset of a domain is the third flop of its reset
synchronizer, so the start state gives the first three values of ``rst`` and
the applied reset arrives only after them. In that window ``rst`` can read 0
while no reset has set the registers, or give a pulse of one or two edges.
Every design assertion is held off until the first reset of its domain has
ended.

Each module with assertions has a flag that only simulation has (under
``ifndef SYNTHESIS``). ``reset_applied`` is set once ``rst`` has been 1 on
three consecutive edges of the module's clock, and every assertion of the
module adds ``!reset_applied`` to its ``disable iff``. Three is the depth of
the synchronizer. A run of ones that lies within the first three values and
is followed by a 0 is at most two edges long, so a run of three always
includes the applied reset. The flag rises while ``rst`` is still 1, so the
assertions are live from the first edge after that reset. The transmit FIFOs'
``write_into_position`` uses the flag on the core reset, because the reset
handshake clears their shared write pointer within every core reset of the
minimum length.

The lane FIFO pointers are loaded only by ``clear``, never by ``rst``, so
``binary_of_gray`` in ``lane_fifo_pointer`` waits for the first clear instead
(``pointer_cleared``). A wait for ``rst`` alone still failed in 11 of 30
random starts of the bench, on a one-edge pulse. This flag rises on the edge
that loads the pointer, and is read in the antecedent, where its sampled value
is used. The four-state simulator reads a ``disable iff`` condition at its
current value, and there the flag would enable the check one edge early. The
relation of ``binary_of_gray`` holds for every depth from 10 to 22 (offsets 0
to 15), since the binary copy always equals the Gray code's index plus the
offset.

``make pointer-fault`` and ``make counts-fault`` show that the assertions
behind both guards still catch a real fault. Each builds the bench with its
own top in ``tests/cases`` (``pointer_fault.sv`` or ``counts_fault.sv``),
which forces one register from 1,000 core cycles after the core reset ends in
the ``workload`` run. The target passes only if the named assertion is the
first to fail, after the force.

.. list-table::
   :header-rows: 1

   * - target
     - register held inverted
     - assertion
   * - ``pointer-fault``
     - bit 2 of the Gray code of ``u_tx_write_pointer``
     - ``binary_of_gray`` of that pointer
   * - ``counts-fault``
     - ``far_ack`` of ``link_tx``
     - ``far_counts_copied``

Built with ``--no-assert`` (in ``FAULT_FLAGS``), both runs end in
``BENCH PASS`` and both targets fail, so only the assertions see these
faults. The counts fault is also caught first, at the same edge, from all
ones and from random seed 2.

The bench runs below were built with the command of the sign-off bench, the
random starts with ``--x-initial unique --x-assign unique`` and
``+verilator+rand+reset+1`` (all ones) or ``+verilator+rand+reset+2
+verilator+seed+N``. Every bench run used ``+seed=1`` unless the row says
otherwise, and each row covers the twelve runs. A start state does not depend
on the test, so the twelve runs of one start fail alike.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - RTL of commit ``e1e9f5f``
     - with the guards
   * - bench
     - zero
     - 12 passed
     - 12 passed, 30.2 s in series
   * - bench, ``+seed=2`` to ``4``
     - zero
     - not run
     - 12 passed at each seed
   * - bench, ``--no-assert``
     - zero
     - not run
     - 12 passed, 31.0 s, output equal to the build with assertions apart
       from the simulator's speed lines
   * - bench
     - all ones
     - 12 failed on ``binary_of_gray`` of the lane 1 receive write pointer
     - 12 passed
   * - bench
     - random, seed 1
     - 12 failed on ``binary_of_gray`` of the lane 0 receive write pointer
     - 12 passed
   * - bench
     - random, seed 2
     - 12 failed on ``binary_of_gray`` of ``u_tx_write_pointer``
     - 12 passed
   * - bench
     - random, seed 3
     - 12 failed on ``binary_of_gray`` of the lane 1 receive write pointer
     - 12 passed
   * - bench
     - random, seeds 4 and 5
     - not run
     - 12 passed at each seed
   * - ``make reset-x``
     - four states
     - passed
     - passed, 0.7 s
   * - ``make reset-x``
     - ``0``
     - passed
     - passed, 2.8 s
   * - ``make reset-x``
     - ``1``
     - 31 failures, 10 of them ``binary_of_gray``
     - passed, 4.2 s
   * - ``make reset-x``
     - ``random:1``
     - 8 failures, all ``binary_of_gray``
     - passed, 3.8 s
   * - ``make reset-x``
     - ``random:2``
     - 23 failures, 10 of them ``binary_of_gray``
     - passed, 3.5 s
   * - ``make reset-x``
     - ``random:3``
     - 25 failures, 10 of them ``binary_of_gray``
     - passed, 3.8 s
   * - ``make pointer-fault``
     - zero
     - not run
     - passed, ``binary_of_gray`` fails at 709.0 ns, 60 s with the build
   * - ``make counts-fault``
     - zero
     - not run
     - passed, ``far_counts_copied`` fails at 709.0 ns, 59 s with the build

Every failure of the RTL of commit ``e1e9f5f`` lay within the first three
edges of its clock. In every two-state ``make reset-x`` the output check
itself passed, before and after. The synthesized netlist is the same, byte
for byte, as that of commit ``e1e9f5f``.

After commit ``82c048e`` (design review row 24) the twelve runs passed again
with assertions on from the zero start at seeds 1 to 4, from all ones and
from random seed 1, and ``make reset-x`` from four states and from
``random:2``.

Lane FIFO pointer steps
~~~~~~~~~~~~~~~~~~~~~~~

Each lane FIFO pointer (``lane_fifo_pointer``) counts the 2 x depth codes in
the middle of the Gray sequence of the next power of two, so that the code
that the other clock samples changes in one bit at every step, the wrap
included. ``make gray-step`` checks this on the RTL of the module at every
depth from 2 to 40 and at ``LANE_FIFO_DEPTH`` (``tb/tb_gray_step.sv``). Each
depth has two pairs of a write and a read pointer, joined as in
``lane_fifo`` (``tb/gray_step_fifo.sv``). One pair is written on the core
period (0.66667 ns) and read on the link period (0.83333 ns), as a transmit
lane FIFO, and the other the other way round, as a receive lane FIFO. The
read clock starts at a phase drawn from the seed (``GRAY_STEP_SEED``).

Push and pop requests are drawn on every falling edge of their own clock,
with odds of one to four in four that change every 48 cycles, so the FIFO
also runs full and empty. Both resets are held together for 20 ns, the
minimum length of the reset table. After three laps of the read pointer the
write reset is held alone for 20 ns in mid-traffic, and after one more lap
the read reset. The run of a pair ends one lap after that, and it fails if
either pointer has made fewer than five laps or if 40 us pass first.

The bench checks every rising edge of each pointer's clock from the first
clear on. A clear loads the first code in one edge, while the other side is
stopped, so it is the only change of several bits that is allowed.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - step
     - an advance changes ``gray`` in exactly one bit, the wrap from index
       2 x depth - 1 to 0 included, and an edge without an advance or a
       clear leaves it unchanged
   * - sequence
     - index N has the Gray code of 2^k/2 - depth + N, where 2^k is the next
       power of two of 2 x depth, and a clear gives index 0
   * - lap
     - each lap from index 0 back to 0 holds 2 x depth distinct codes
   * - address
     - ``address`` is the index modulo the depth, and so is the code
       decoded to binary, less the offset
   * - synchronized view
     - the partner's code after the synchronizer (``partner_gray_seen``) is
       known, and while the side runs it lies in the sequence. Seen by the
       side with the shorter period, it changes in at most one bit on each
       edge. Seen by the other side, it moves forward by at most two codes,
       since the faster partner can step twice in one period. Either side
       may see a larger change only while its ``stopped`` is asserted.

The first failure of each kind in each pair is reported with its time, and
the rest are counted. The run prints one line for each depth and ends with
``GRAY STEP CHECK PASS`` when no check failed. The target fails on a
failure line, on a missing pass line and on an exit status other than 0.

``make gray-step-broken`` runs the same bench on a copy of the module in
``build/checks/gray_step_broken/``, made by
``tests/cases/gray_step_broken.patch``. The copy sets the offset to 0, so the
pointer counts from code 0 and, at a depth that is not a power of two, its
wrap changes several bits. The target
passes only if the check fails and reports multi-bit steps at every such
depth and none at depths 2, 4, 8, 16 and 32, where the copy is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make gray-step``
     - ``GRAY STEP CHECK PASS``: 40 depths, 160,749 edges, 71,538 steps and
       2,396 wraps, no multi-bit step, 160,339 synchronized views. At
       ``LANE_FIFO_DEPTH`` (22, codes 10 to 53) 2,107 steps and 45 wraps,
       at depth 20 (codes 12 to 51) 1,830 steps and 42 wraps.
     - 1.0 s
   * - ``make gray-step``, ``GRAY_STEP_SEED`` 2 to 6
     - passed, 2,267 to 2,656 wraps
     - 1 s each
   * - ``make gray-step-broken``
     - the check fails at 35 of 40 depths with multi-bit steps at each depth
       that is not a power of two, so the target passes. The wrap of depth
       22 changes five bits (111110 to 000000) and that of depth 20 three
       (110100 to 000000). The clear and sequence checks also fail there.
     - 1.1 s
   * - the bench built with Verilator 5.046
     - ``GRAY STEP CHECK PASS``, 2,361 wraps
     - 3 min to build, under 1 s to run

The check does not cover these:

* The simulation has no metastability, so the synchronizer never captures a
  code in transition. The check shows that the code being sampled changes in
  one bit, which is the condition for a safe capture, and no more.
* Only the ratio of the core and link periods is run, in both directions,
  at one phase for each pair and seed.
* The reset handshake is not proved. A copy whose clear did not wait for the
  partner's stop flag still passed, because the other side is already
  stopped by the synchronized reset when it sees the clear. The bench runs
  ``resets_alone`` and ``resets_together`` cover the handshake.
* The module is checked alone, not in place in ``mfp``. The transmit write
  pointer and the read pointer in ``lane_tx_control`` are the same module at
  the design's depth, with their own clocks and resets.
* The netlist is not simulated. Every output of the pointer that the
  other side samples comes from a flop, and equivalence of the netlist with
  the RTL carries the result over.

Late synchronizers
~~~~~~~~~~~~~~~~~~

In a zero-delay simulation the first stage of every ``sync_2ff`` takes its
input at the first edge after a change. ``make late-sync`` builds the bench
with ``tb/models/sync_2ff_late.sv`` in place of ``rtl/sync_2ff.sv``, in which
a bit that changes close to a sampling edge of the first stage can be taken
one edge late or one edge early:

* A bit that changed less than ``LATE_SYNC_SETUP_PS`` before the edge keeps
  its old value in the first stage until the next edge.
* A bit that changed less than ``LATE_SYNC_HOLD_PS`` after the edge is taken
  at that edge.

Each such event happens with the chance ``LATE_SYNC_PERCENT`` (50%), drawn
for every bit on its own, so a change of several bits can be seen half-old
for one edge. A bit is never more than one edge late, and an unknown bit
loads at once. Each instance draws from its own stream, seeded from
``+late_sync_seed`` and its instance name. The model counts the changes that
fall inside each window, its late and early resolutions, its multi-bit
changes and those seen half-old, and the run ends with one line of the totals
(``LATE SYNC: ...``). ``+late_sync_each`` adds each instance's counts and a
line for every multi-bit change, and ``+late_sync_scope=TEXT`` keeps the
model to the instances whose name contains ``TEXT``.

A change is timed at the edge of its source flop, because the simulation has
no delays. The clock-to-output, wire and insertion delays of the layout move
every change of one crossing by about the same amount, which has the effect
of another clock phase, and the bench draws the phases of the link, lane and
neighbor clocks from the seed. Outside ``phases`` the link clock runs at
exactly 1.25 core periods, so in one run the link edges keep four offsets
from the core edges, 166.7 ps apart, and the seed decides whether a crossing
between the two ever changes inside a window. ``phases`` stretches the link
period by 0.4% and sweeps every offset.

Aperture
^^^^^^^^

The first stages (``meta``) of the 86 synchronizer bits are
``DFFHQNx1_ASAP7_75t_R`` in the synthesized netlist and, after scan
insertion, ``SDFHx1_ASAP7_75t_R`` in the netlist of run 18 after the ECO. The
windows come from the ``setup_rising`` and ``hold_rising`` tables of
``SDFHx1_ASAP7_75t_R`` pin ``D`` in the kit's slow sequential library
(``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``, 0.63 V, 100 C), in the arcs
without a ``when`` condition. The slow-corner timing reports of run 18 give
17 to 19 ps at the clock pins of these flops and 32 to 34 ps on the nets
between them, so the tables are read at a data slew of 40 ps and a clock
slew of 20 ps. The largest entry for data slews of 5 to 40 ps and clock
slews of 10 to 40 ps is given beside it.

.. list-table::
   :header-rows: 1

   * - table
     - D rising, ps
     - D falling, ps
     - largest, ps
     - model, ps
   * - ``setup_rising``
     - 37.3
     - 26.7
     - 44.3 (D rising, data 40 ps, clock 10 ps)
     - 60 (``LATE_SYNC_SETUP_PS``)
   * - ``hold_rising``
     - -17.9
     - 1.5
     - 15.1 (D falling, data 5 ps, clock 40 ps)
     - 30 (``LATE_SYNC_HOLD_PS``)

The model rounds both up, to an aperture of 90 ps (13.5% of a core period),
and takes the same chance everywhere inside it.

Bench bounds and pass rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The late build defines ``LATE_SYNC``, which gives the bench the
specification's bounds for a first stage that resolves late: the core reset
acts from the fifth edge, a header reaches the lane pins up to one link cycle
later, and a response is given up to one core cycle later. Every other check
of the bench is unchanged.

A run passes when it ends in ``BENCH PASS``, exits with 0, prints its
``LATE SYNC`` totals, and every ``FIGURE`` line meets its ``bench_`` goal in
``signoff/mfp.limits.toml`` (``reads_per_kcycle`` at least 799). The bench
itself fails ``even_odd`` under 790. ``make late-sync`` runs the twelve cases
at each seed of ``LATE_SYNC_SEEDS`` (1 to 8), and every case must count late
resolutions at one seed at least. It reports for each case the seeds without
any late or early resolution and the seeds at which the two transmit pointer
synchronizers (``u_tx_write_pointer.u_gray_sync`` and
``u_lane_tx_control.u_read_pointer.u_gray_sync``) had one. It then runs the
phase scan, which ``make late-sync-phases`` also runs alone: ``workload`` and
``even_odd`` at each seed of ``LATE_SYNC_SCAN_SEEDS`` (9 to 40), with the
model and with ``rtl/sync_2ff.sv``, reporting the lowest and highest rate.
Every scan run must give its figure. The runs go two at a time
(``LATE_SYNC_JOBS``) with two simulator threads each, and the whole target
took 207 s.

``make late-sync-stress`` runs the twelve cases at seeds 1 and 2 with
``LATE_SYNC_APERTURE=any``, in which every bit of the latest change since the
last edge can resolve late, however long before the edge it changed. It is a
stress setting beyond the flop's tables and is kept because its finding
stands (design review row 25). It fails on the read rate and must keep
failing on it.

``make late-sync-broken`` applies ``tests/cases/tx_sync_per_lane.patch`` to a
copy of the RTL, which gives each transmit lane its own read control and
write pointer synchronizer, as before design review row 1. It runs the
twelve cases at seeds 1 to 4 on that copy with the model and with the copy's
own ``sync_2ff``. It passes only if ``phases`` ends in ``BENCH FAIL`` at
every seed with the model and every run passes without it.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - run, RTL of commit ``82c048e``
     - result
     - time
   * - ``make late-sync``, twelve cases at seeds 1 to 8
     - 96 of 96 runs pass, with 29,359 late and 7,225 early resolutions.
       ``config`` (seed 4), ``credits`` (seed 3) and ``backlog`` (seed 5)
       have one seed without either. The transmit pointer synchronizers
       resolve late or early in ``workload`` at all 8 seeds and in
       ``even_odd`` at 7. Reads stay at 800.0 in both.
     - 82 s
   * - phase scan with the model, seeds 9 to 40
     - 64 of 64 pass. ``workload`` gives 799.5 to 800.5 reads per 1000 core
       cycles (lowest at seed 13) and ``even_odd`` 800.0 to 800.5. The
       transmit pointer synchronizers resolve late or early at 28 and 22 of
       the 32 seeds.
     - 62 s
   * - phase scan without the model
     - 64 of 64 pass, 800.0 in both cases at every seed
     - 61 s
   * - phase scan, ``LATE_SYNC_PERCENT=100``
     - 64 of 64 pass, 800.0 in both cases at every seed
     - 63 s
   * - ``make late-sync``, ``LATE_SYNC_PERCENT=0``, seed 1 and scan seed 9
     - every run ends in ``BENCH PASS``, and the target fails on no late
       resolution in any case
     - 17 s
   * - ``make late-sync-broken``, with the model
     - 16 of 48 runs pass, and ``phases`` fails at all four seeds. From the
       first training the neighbor sees the lanes a link cycle apart
       (``lane 1 word-valid 0 while lane 0 has 1 in one link cycle`` at
       82.1 ns in ``phases``, seed 1), so the target passes.
     - 29 s
   * - ``make late-sync-broken``, without the model
     - 48 of 48 runs pass, so only the late model shows this fault
     - 32 s
   * - ``make late-sync-stress``
     - 20 of 24 runs pass, and the target fails. ``workload`` gives 720.5
       and 722.5 reads per 1000 core cycles and ``even_odd`` 720.0 and
       712.5. 118,051 late resolutions, 276 multi-bit changes, 210 of them
       seen half-old.
     - 24 s
   * - phase scan, ``LATE_SYNC_APERTURE=any``
     - 0 of 64 runs pass: ``workload`` 716.5 to 728.5 and ``even_odd`` 711.5
       to 721.5
     - 55 s
   * - ``make late-sync-stress``, ``LATE_SYNC_RTL`` a copy with
       ``TX_QUEUE_LIMIT`` at 11
     - 24 of 24 runs pass, at 800.0 and 799.0 reads per 1000 core cycles in
       ``workload``
     - 27 s

With the aperture, a bit that changes inside the setup window and resolves
late is taken at the same edge as a bit that changes just after that edge
and resolves on time. A late resolution therefore adds at most the 60 ps
window to the longest crossing delay that an on-time synchronizer already
has at an unlucky phase, and an early one shortens the delay. Without the
model the scan holds 800.0 at every phase, and with it the rate stays within
one read of that at 50% and at 100%. The one ``workload`` run at 799.5 lost
a single read in the 2000 measured cycles.

Every multi-bit change in the twelve cases at seeds 1 to 8 (116, 97 of them
seen half-old) is a clear of a lane FIFO pointer to its first code
(``001111``) in the reset handshake, in ``lane_loss``, ``resets_alone``,
``resets_together`` and ``backlog``. No pointer step or wrap changed more
than one bit.

Whole-period stress
^^^^^^^^^^^^^^^^^^^

With ``LATE_SYNC_APERTURE=any`` a change that arrived just after an edge can
wait nearly two periods in the first stage, and the read rate falls with the
share of late resolutions. The transmit FIFO's two synchronizers cost it
all. These are ``workload`` runs at seed 1.

.. list-table::
   :header-rows: 1

   * - late resolutions
     - reads per 1000 core cycles
   * - none
     - 800.0
   * - 10% of changes
     - 769.0
   * - 25%
     - 741.5
   * - 50%
     - 720.5
   * - every change
     - 686.0
   * - 50%, receive FIFOs only (``g_rx_lane``)
     - 800.0
   * - 50%, instances named ``reset`` only
     - 800.0
   * - 50%, ``u_tx_write_pointer`` only (read pointer into ``core_clk``)
     - 752.0
   * - 50%, ``u_lane_tx_control`` only (write pointer into ``link_clk``)
     - 726.5

Both transmit crossings lie in the loop that ``TX_QUEUE_LIMIT`` bounds:
admission, the FIFO write, the write pointer synchronizer, the read, the
read pointer synchronizer and the level that admission reads. With on-time
synchronizers the loop fits in 10 flits at every phase of the scan, and each
whole edge of lateness beyond the aperture leaves a link cycle without a
flit. With the limit at 11, a copy passes all 24 stress runs. With every
change late, ``workload`` stays at 720.0 even with the limit at 11, and at
733.0 with 12 or 14, so a second limit acts there that has not been traced.
The frozen RTL keeps the limit at 10 (design review row 25).

The model does not make a first stage metastable or unknown, and never
resolves later than one edge. It has no clock jitter, and the clocks run as
the bench sets them. Its chance of a late or early resolution is the same
everywhere inside a window and zero outside it.

Transmit launch edge
~~~~~~~~~~~~~~~~~~~~

The transmit lane outputs are timed with multicycle paths against the falling
edge of their forwarded clock (``doc/constraints.rst``, Transmit lanes),
which is exact only while a lane's data and its ``txN_clk`` leave on the same
``link_clk`` edge. The bench checks this in every run (``tb/tb_mfp.sv``,
transmit launch edge). Each change of a lane's data or control must come in
the time step of a falling edge of its ``txN_clk``, and the bench fails a run
in which no launch was checked. It is judged at the next rising edge of the
forwarded clock, so the order of events within the time step does not
matter. The simulations have no cell delays, so the check covers the launch
edge and not the skew at the pins, which the lane table gives.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the twelve cases at seed 1, in the simulator and in the sign-off's
       bench
     - passed, 1,348 (``phases``) to 10,363 (``backlog``) launches checked,
       7,113 in ``workload``
   * - ``make launch-edge-broken``: ``workload`` on a copy whose forwarded
       clock is not inverted (``tests/cases/forwarded_clock_not_inverted.patch``)
     - the launch check is the first to fail, at 50.651 ns: lane 0 changed
       at 49.818 ns, with the last falling edge of ``tx0_clk`` at 50.234 ns

Scan shift
~~~~~~~~~~

``make scan-flush`` shifts every chain of the stitched netlist
(``SCAN_NETLIST``) with the cell models of the PDK and the macro models,
from an unknown start and without cell timing. ``tb/scan_chains.py`` first
follows each chain from ``scan_out[i]`` back to ``scan_in[i]`` through
buffers and inverters. It fails when a chain shifts on a clock other than its
own or when a scan flop is on no chain, and it gives the testbench each
chain's length, its shift cycles and whether it inverts. Each scan flop gives
out the complement of its scan input, so a chain with an odd number of flops
inverts.

All six clocks run at 10 ns in phase, with ``scan_en`` at 1 for the whole
run. ``scan_in`` is driven and ``scan_out`` sampled a quarter period after
the falling edge. The testbench shifts zeros until every chain is flushed and
then one marker bit, and the cycle at which it leaves ``scan_out[i]`` must
equal the chain's shift cycles. A pseudo-random pattern longer than the
longest chain (x^31 + x^28 + 1, seeded per chain) is then shifted through all
sixteen chains and compared bit by bit. A lost, extra or wrong bit fails with
the chain and the bit's position in the pattern, and the run ends with
``SCAN FLUSH PASS`` when every bit matches.

On the layout with spare clusters (``SCAN_SPARES=spare_``) a scan flop
named ``spare_*`` is counted as a spare, off the chains, only while a low tie
cell holds its D, SE, SI and CLK; any other flop off a chain still fails.
The floorplan check takes the same rule with ``--spares spare_``.

``make scan-flush-broken`` checks the check. It ties the scan input of the
middle flop of chain ``SCAN_CUT_CHAIN`` (5 unless given) to 0 in a copy of
the netlist, runs the same flush with the lengths of the intact netlist, and
passes only if the flush fails on that chain alone.

Results
~~~~~~~

On the routed netlist of run 18 after the ECO (``build/mfp/eco/mfp.v``,
28,175 scan flops), and on the RTL of commit ``e1e9f5f``:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 9
     - ``core_clk``
     - 2,104 to 2,131 (each synchronizer's two stages stay together)
   * - 10
     - ``link_clk``
     - 170
   * - 11
     - ``link_clk``
     - 161
   * - 12 to 15
     - ``rx0_clk`` to ``rx3_clk``
     - 1,690

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make reset-x``
     - ``RESET X CHECK PASS``, 7,794 samples, no unknown control output
     - 1 s
   * - ``make scan-flush``
     - ``SCAN FLUSH PASS``, 35,120 bits compared
     - 7 s
   * - ``make scan-flush-broken``
     - chain 5 fails alone (1,067 wrong bits), so the target passes
     - 7 s

The first four-state runs failed four of the design's own assertions, which
compared unknown copies of the empty receive FIFOs' heads or ran while the
reset was still unknown. They now compare exactly (``===``) or are disabled
until the reset is known. A copy of the bench that skipped ``core_rst_n`` in
the full reset failed with ``req_ready is x at 3.333 ns``.

Route checks
~~~~~~~~~~~~

``make ci-route-checks`` judges the last routed database of the flow
(``build/mfp/eco/mfp.odb``), so CI runs the flow through the ECO stage. One
session checks the layout (``flow/route_checks.tcl``), and one session for
each mode and corner (``func`` and ``shift``, slow and fast) extracts the
parasitics, reads the mode's SDC and times it (``flow/route_timing.tcl``).
Each writes one line for each check with its count to
``build/mfp/eco/checks/NAME/report.txt``. ``flow/ci_verdict.py`` reads the
five reports and fails on any count that is not zero, on a line that it
cannot read, and on a report or a line that is missing.

.. list-table::
   :header-rows: 1

   * - line
     - counts
   * - ``macro_faults``
     - macros that are not fixed, are turned (other than N, FN and FS), leave
       the core, stand off the M4 track pitch, have an M5 track over the pin
       column of a register file, or stand closer than ``macro_back_gap``
       (1.08 um) to another macro
   * - ``cells_on_macros``
     - cells that overlap a macro
   * - ``unconnected_supply_pins``
     - power pins not on ``VDD`` and ground pins not on ``VSS``, of every
       instance
   * - ``grid_faults``
     - shapes and pins of ``VDD`` or ``VSS`` that ``check_power_grid`` finds
       cut off from the grid
   * - ``unrouted_nets``
     - signal nets with a driver and a load but no wiring
   * - ``wiring_faults``
     - opens and dead ends in the wiring, from the router's own check
   * - ``router_violations``
     - design rule violations of the wiring as the router reads the rules
       (``drt::check_drc``), since the ECO routes again after
       ``ci-route`` has read the router's report
   * - ``unmatched_queries``
     - patterns of ``get_ports``, ``get_pins``, ``get_cells``, ``get_nets``,
       ``get_clocks`` and ``get_lib_cells`` in the SDC that match nothing,
       each pattern of a list on its own
   * - ``unconstrained_endpoints``
     - endpoints that ``check_setup -unconstrained_endpoints`` lists, less the
       forwarded clock ports ``tx0_clk`` to ``tx3_clk``
   * - ``slack``
     - for each path group and check (``setup``, ``output_setup``, ``hold``,
       ``output_hold``), the worst slack, its endpoint and the number of
       failing endpoints

The SDC is read after extraction, because the core port delays take the mean
clock arrival of the registers as the SDC is read. The flow's slow-corner
report (``flow/slow_corner.tcl``) reads it before extraction, and there the
core outputs come out 13 ps worse. A negative slack fails
unless ``signoff/pending`` lists its sign-off key, which is made of the
check, the mode and the corner (``mfp:slack:output_setup/func/SS`` for a
failing output in the functional mode at the slow corner, ``FF`` at the fast
one). A ``*`` in a pending key matches any mode or corner. The typical corner
is not timed in CI.

Three targets check the check, each on one copy with its faults put in:

.. list-table::
   :header-rows: 1

   * - target
     - copy
     - must give
   * - ``ci-misspelt-port``
     - ``func.sdc`` with ``req_valid`` spelt ``req_vaild`` in the list of
       core inputs
     - ``unmatched get_ports req_vaild``
   * - ``ci-broken-layout``
     - the layout from ``tests/cases/broken_layout.tcl``: the output net of
       ``u_core_reset.u_sync.meta`` without its wires and the flop's ``VDD``
       pin disconnected, one response data macro turned to R180 in its
       place, and the ``VDD`` vias over ``u_tracker.g_meta[1]`` removed
     - one unrouted net, one unconnected supply pin, a turned macro and
       ``VDD`` grid faults
   * - ``ci-unlisted-slack``
     - ``signoff/pending`` without its slack rows
     - ``mfp:slack:setup/func/SS`` and the other slack misses as failures

On the layout of run 18 after the ECO, the layout checks find no fault in 15
macros, 331,578 supply pins and 83,392 routed nets, no SDC query matches
nothing, and no endpoint is unconstrained in either mode. The worst slacks of
the timing sessions are these, and none is negative.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - ``func``, slow
     - core_clk +3.2 ps (a remap macro read); transmit outputs +6.0 ps
     - transmit outputs +8.2 ps
   * - ``func``, fast
     - transmit outputs +8.1 ps
     - +10.0 ps (a scan input in a receive FIFO)
   * - ``shift``, slow
     - met
     - +32.3 ps
   * - ``shift``, fast
     - met
     - +10.0 ps (a scan input in a receive FIFO)

On run 04 the same checks found 28,923 unconstrained endpoints in ``func``
and 356 in ``shift``: the ports ``scan_en``, ``scan_in``, the raw resets and,
in ``shift``, the functional inputs had no input delay, so they started no
path and the ``set_max_delay`` bounds on them timed nothing. Both SDC files
now give those ports a zero input delay on ``core_clk``. The five sessions
take about two minutes at four threads, and the three refusals about 15 s.

Spare check
~~~~~~~~~~~

``make own-spares`` holds the spare clusters of the final layout (the DEF of
the ECO stage) to the plan of the specification (Spare cells), with
``flow/check_spares.py`` on the plan that the spare stage wrote from the
placed layout (``build/mfp/spares/plan.txt``). From the plan it takes the
logic cells of each unit, and it works out the number of clusters of each
unit itself: 55 clusters of 15 spares, as in release 1.1, in proportion to
each unit's logic, at least one each, the remainders to the largest
fractions. It then fails on

* a unit with another number of clusters, or a cluster in the layout that
  the plan does not name;
* a cluster whose cells differ from the 17 of the specification's table;
* a spare cell outside its cluster's fence, inside a fence that is not its
  cluster's, or in another placement group, where the fence still stands in
  the checked layout (the guide regions of placement are gone after the
  tree);
* a spare input that no low tie cell of its own cluster holds;
* a spare output on a net with any other pin, and a tie cell that holds
  more than 16 pins or a pin outside its cluster;
* a logic cell more than 49.3 um from the nearest cluster centre, taken
  between the cells' origins.

Three faulty copies of the DEF must each be refused with the expected
failure: ``spare-wrong-cell`` turns a NOR2 of cluster ``spare_03`` into a
NAND2, ``spare-untied-input`` takes input B of ``spare_05_xor_0`` off its tie
net, and ``spare-driving-output`` puts the output of ``spare_07_inv_0`` on a
tie net. Each copy fails with its own line, and the first two with that line
alone. The check and the three refusals take about 25 s.

NAK credit wait
~~~~~~~~~~~~~~~

The locked bench carries the wait case at the end of ``crc_errors`` and
alone as the test ``nak_wait``. The neighbor holds its answers to 256 reads,
sends them with the first one corrupted and leaves the port's NAKs
unanswered until one comes with the port at its last credit or past it. The
repeat then falls due with no credit, and the case passes when the port
retrains within 272 core cycles of that NAK (257 for the rule, 16 for the two
registers and the training flit's flight) and not before the repeat falls
due, with every request answered once and in order. ``make nak-wait-case``
runs ``nak_wait`` on ``rtl/`` at seeds 1 to 4 and requires each run to pass
and to print the retrain.

``make nak-wait-mutants`` applies four mutants of the rule from
``tests/cases/`` to copies of ``rtl/link_tx.sv``, and the bench must fail on
each at every seed with its expected message:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught in
     - first failure
   * - threshold 512
     - ``crc_errors``
     - the port did not retrain within 272 core cycles
   * - threshold 128
     - ``crc_errors``
     - the port retrained before the repeat fell due
   * - ``>=`` turned to ``<``
     - ``crc_errors``
     - 0 NAK repeats after a NAK left unanswered
   * - ``fill_nak_pending`` dropped
     - ``credits``
     - the neighbor's receive FIFO overflows

A ``>`` in place of ``>=`` moves the retrain by one cycle, inside the case's
allowance, and no test here tells it apart. The checks of release 1.2's metal
fix (the netlist comparisons, the spare check with the mapping and the mask
count) ran at its commit ``fadf11c`` (``runs/release_1_2.rst``) and are
retired with the fix.

Link repair cases
~~~~~~~~~~~~~~~~~

Each rule of the link repairs (specification, Training, New session, Control
flits, Credits) has a bench case that fails on the RTL of release 2.0 and
passes on ``rtl/``. The bench's neighbor follows the same rules, and checks
that every training flit of the port reaches its lanes alone and that a
replay start follows each answer of the port in UP. ``make
link-session-cases`` and ``make deskew-class-cases`` run the cases at seeds 1
to 4 and require every run to pass and to print its case line. On the RTL of
release 2.0 the runs used a copy of the bench with the training flit format
of that release (header zero, class by the marker alone), and with the
neighbor's lane checks off each case reached its own failure at seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - failure on release 2.0
   * - ``far_core_resets``
     - writes every 7 core cycles and 28 core resets of the neighbor alone,
       one at each phase of the write and link clock pattern
     - no replay start within 1000 core cycles of a reset (the leaked
       reservation)
   * - ``late_session``
     - a neighbor core and link reset, with one more new-session flit held
       until the neighbor has taken six of the port's sequenced flits
     - requests answered with far-side error, then a replayed flit that
       differs from the one accepted
   * - ``lost_seen``
     - the only seen flit of either end fails its CRC
     - 0 of 3 reads answered within 400 core cycles
   * - ``deskew_index_error``
     - bit 3 of lane 1's training index flipped in a neighbor training flit
     - a read not answered within 288 core cycles
   * - ``deskew_marked_reads``
     - 16 reads whose word 1 carries the marker, across a 20 ns lane reset
     - 16 reads not answered within 384 core cycles
   * - ``deskew_lost_words``
     - one lane loses its word of 8, then 12, training flits in a row
     - a read not answered within 480 core cycles
   * - ``long_lane_reset``
     - one receive lane reset held for 4 to 30 training intervals while the
       neighbor trains
     - a read not answered within 384 core cycles
   * - ``marked_data``
     - reads and writes whose data carries the marker in two or four words,
       at tracker entries 511 and 0
     - a read not answered within 200 core cycles

``far_end_up_first`` brings the neighbor up first six times and passes on
both RTLs. It guards the quiet cycles after a training flit, whose absence
the neighbor's lane check reports first.

The cases ``discarded_credits``, ``answer_in_up`` and
``stale_training_words`` hold the link rules of release 2.2 (specification,
Credits and Training). A training flit carries its writer's count of flits
since its link start, a port sets ``P`` to the count of every good training
flit that it takes, and the deskew drops a marked head word with another word
behind it. The neighbor follows these rules and checks the count in every
training flit of the port against the flits that the port wrote since its
last training flit written in TRAIN. ``make link-session-cases`` runs every
link session case under ``tb/tb_link_watch.sv``, a top that instantiates the
bench, counts the pushes that a receive FIFO of the port refuses or takes at
a write level of ``LANE_FIFO_DEPTH``, copies the port's ``C``, and counts the
answers that the port takes in UP with a count other than its ``P``. The
bench itself reaches nothing inside the design.

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - passes when
     - on release 2.1, seeds 1 to 4
   * - ``discarded_credits``
     - reads in every core cycle at the neighbor setting of the rate cases,
       and a 20 ns pulse of ``link_rst_n`` in which the port's first seen
       flit fails its CRC at the neighbor, so that the port comes up first;
       then a retrain of the neighbor whose only seen flit fails at the port
     - ``C`` on an idle link is as before the retrain, reads run at 799 or
       more per 1000 core cycles over 6,000 core cycles after the recovery,
       and the neighbor's credits on an idle link are as before its retrain
     - ``C`` at 13 against 20, 529 to 540 reads per 1000 core cycles, and
       the neighbor's credits at 14 against 21
   * - ``answer_in_up``
     - eight reads held at the neighbor, which retrains and then writes no
       training flit until its seen flit. Once the port's seen flit has
       reached it, a 20 ns pulse of ``link_rst_n`` resets the port's link
       side. The neighbor writes its seen flit 14 core cycles after the port's
       first training flit of the new round reaches the pins, comes up on
       the seen flit of the port's earlier training, and answers once it has
       taken the port's seen flit, so that the port discards the replay
       start, comes up as it writes its seen flit and takes the answer in UP
     - the port takes an answer in UP with a count above its ``P``, the
       neighbor trains once, and its credits on an idle link are as before
       its retrain
     - on the RTL of ``95b9ed8``, where an answer taken in UP left ``P``
       alone, the neighbor's credits at 20 against 21
   * - ``stale_training_words``
     - the neighbor retrains with 24 answers waiting, comes up as it writes
       its seen flit and answers only at its last credit, while one lane of
       the port loses its word of that flit and of the first answer
     - no push is refused, and every read is answered within 288 core
       cycles of the link coming up
     - 3 words refused at a level of 23, and reads unanswered after 288
       core cycles

Each idle figure is taken after one read on the idle link, which leaves only
the pop of the port's last refresh unreported, so ``C`` stands at 20 and the
neighbor's credits at 21.

The neighbor of ``answer_in_up`` writes its training flits further apart than
24 core cycles and delays its answer, which a far end may do. The sequence is
reached at seeds 1 to 6 with the seen flit 9 to 18 core cycles after the
port's training flit reaches the pins. The neighbor writes nothing behind its
replay start until the port is up. Where its answers followed the replay
start at once, the port came up at some lane phases while its deskew had
discarded a word on some lanes but not yet on the others. Its lanes were then
one word apart in UP, and it retrained.

The sign-off case ``credits`` ends with the second half of
``discarded_credits``, the neighbor up first, so that the sign-off's bench,
coverage and mutants take a count set from a training flit in TRAIN.

Read rate
~~~~~~~~~

``make read-rate`` runs the case ``read_rate`` at seeds 1 to 4: reads every
cycle with link and lane periods 1.25 times the core period, with answers in
order and in even and odd groups, at a list of neighbor settings
(specification, Credit round trip and FIFO depth). It fails unless the rate
at the bench's own setting is at least 799 in order and 790 in groups, as
``workload`` and ``even_odd`` require. The neighbor fails a run in which a
count returns sooner than the setting allows. On the RTL of release 2.0 the
target fails at every seed (634 and 658 at the setting of 8.4 link cycles, 760
and 716 at 6.5).

Clock gate assertions
~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 2.0 (specification, Clock gating) are carried by
three design assertions that every bench run checks: ``free_rows_gate_exact``
and ``lookup_gate_exact`` hold, at every core edge after reset, that a
closed gate holds what the ungated register of release 1.2 would have
loaded, and ``group_pair_kept`` holds each free-row group's lowest pair to
the row finder's result on its rows. ``make free-rows-gate-broken`` runs the
``workload`` case on a copy whose free-row enable lacks the read term, and
``make lookup-gate-broken`` on a copy whose lookup enable lacks the select
bit below the group. Each must fail first on its own assertion. On the
lookup copy the bench's own checks still pass, so the assertion alone
catches that fault. Both refusals run in CI with the forced faults.

Recovery check
~~~~~~~~~~~~~~

``make own-recovery`` (``flow/check_recovery.py``) compares the netlist that
the threshold-voltage recovery read (``build/mfp/eco/recovery/before.v``)
with the one that it wrote. The instances and their nets must be the same,
every change must be a move up in flavour of the same cell (SLVT to LVT or
RVT, LVT to RVT), and no cell that the recovery holds may change: cells of
the clock networks (traced from the six clock ports through buffers,
inverters and gates), clock gates and tie cells, the cells that drive the
transmit and forwarded-clock pins back to their registers, the lane word
registers, the receive delay cells, the lane leaves, the lift buffers and
the spares. ``make recovery-clock-buffer`` moves the first LVT clock tree
buffer of the netlist to RVT in a copy, and the check must refuse it with
that line.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off's mutant check passes its bars, and its draw on the RTL of
commit ``e1e9f5f`` left six survivors. Five got bench cases that fail with
the mutant and pass on the RTL: a deskew case in ``lane_loss`` that loses
lane words of two training flits (survivor 9), stray responses after a core
reset in ``backlog`` (97), an idle replay start after a late response in
``credits`` (99), two answers that land on consecutive cycles in ``backlog``
while rows 24 and 25 are data bank 0's only free rows and bank 1 is full
(96), and trainings in ``credits`` that bring the port up where a credit
timer left running from the retrain would expire (102).

In the ``backlog`` case five configuration reads wait at the blocked
response port, so that no read retires while the tracker fills. The neighbor
orders the held answers so that the two oldest reads take rows 24 and 25 of
bank 0, which they free when two responses leave. Two new answers then cross
a retrain and wait in the lane FIFOs behind the seen flit, so they land on
consecutive cycles at every lane phase. In the ``credits`` case the neighbor
holds back its seen bit for 1,022 and then 1,023 core cycles after its first
training flit of the round. The port acts on the seen flit two cycles later
than on that first flit, so one of the two holds brings it up at one of the
two edges where the timer would expire.

With these cases the check catches 29 of the 30 mutants over all modules and
20 of the 20 in control logic. One is not caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it is not caught
   * - reset value of ``u_link_tx.idle_cycles`` changed to 2
     - no port can show it: the counter feeds only the idle refresh, which
       is sent in UP, and the training flits that come first clear it

Release 2.0's RTL changes the sign-off's draw of mutants, which gave 28 of
30 over all modules and 20 of 20 in control logic. The new survivor held one
bit of a lookup group's select at 1 inside the AND that reads an entry's row
location (``g_half[1].g_group[7].select[12]``, bit 6), which changes the
lookup only when entry 249 holds a response row of 64 or more with bit 6 set.

The RTL of release 2.1 draws again. Its first sign-off (``runs/release_2_1.rst``)
left five survivors, and three got bench cases that fail with the mutant as
written by hand into a copy of the RTL, in both simulators, and pass on the
RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - what shows it
     - case
   * - a bit of the write budget's need held at 1 (``credits_fit_write``):
       the budget then asks four flits of room for a write
     - writes alone while the neighbor pops nothing; a waiting write must
       leave the port at most two credits
     - the phase of ``credits`` with writes alone
   * - ``rows_next[114]`` of response bank 1 held at 1 in the AND that forms
       a group's lowest pair
     - bank 1's rows 115 and 117 the only free rows with row 114 in use, and
       two answers written on consecutive cycles: the second takes row 115
       again
     - a second landing at the end of ``backlog``, at places 231 and 235
       with bank 0 full
   * - the lookup select bit of release 2.0's survivor
     - entry 249 holds row 100 of bank 0 while the odd entries retire
     - the same landing, with the neighbor placing entry 249's answer
       there

In the release run's mutant check the lookup select bit is caught, which
gives 29 of 30 over all modules, but the other two still survive, for 17 of
20 in control logic (release 2.0: 20 of 20). The sign-off's write budget
mutant holds the bit in one of the budget's three arms, and the hand copy
held it in the arm without a count; a mutant in the other two arms only
delays a write by the cycle in which a count arrives, which no rule at the
ports fixes, so no case catches it. The second landing reaches consecutive
cycles only at some lane phases: on the hand copy it fails at seeds 1, 3
and 4, and it passes in the sign-off's run. Two more survive:

* the core reset held at 0 in the clock gate enable of tracker entry 218:
  the entry keeps its old state through a core reset, but only its awaiting
  bit is read before the entry is written again, and after every core reset
  the neighbor's first new-session flit completes every awaiting entry before
  a response can be taken, so no port can show it;
* the reset value of ``u_link_tx.idle_cycles``, as above.
