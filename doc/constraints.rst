Constraints
===========

The block is timed in two modes, each from its own SDC in ``constraints/``.
``func.sdc`` times the functional clocks at the specification's targets and
``shift.sdc`` times scan shift with every clock at 10 ns and ``scan_en`` at 1
by case analysis. The corners are SS at 0.63 V and 100 C and FF, both with
5% derate on cells and nets and 10% on the SRAM macros, which have only a
typical view. The kit has one set of extraction rules, so both corners take
the same wire parasitics.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 666.67 ps
     - 20 ps
     - 8 ps
   * - ``link_clk``, ``rx0_clk`` to ``rx3_clk``
     - 833.33 ps
     - 25 ps
     - 8 ps
   * - ``tx0_clk`` to ``tx3_clk``
     - generated on the output port, inverted ``link_clk``
     - 25 ps
     - 8 ps

No clock group and no clock-to-clock false path is set, so a crossing that
lacks its own bound shows up as a failing path.

Core ports
----------

The request and response ports have 265 ps of input and output delay, counted
from the mean clock arrival at the port registers. An in-block path, setup
included, therefore has 666.67 - 265 - 20 = 381.67 ps.

Receive lanes
-------------

Data is valid from 220 ps before to 220 ps after the rising edge of
``rxN_clk`` at the pins. At 833.33 ps that is an input delay of
833.33 - 220 = 613.33 ps maximum and 220 ps minimum against the pin clock.
The path from the pin to the capture flop, with setup, must fit in
220 - 25 = 195 ps plus the capture clock's insertion delay, and must be
longer than the insertion delay less 220 - 8 = 212 ps, plus the hold time.

Transmit lanes
--------------

Every data and control bit of a lane must switch within 50 ps of the falling
edge of ``txN_clk`` at the pins. The output delay is -50 ps maximum and +50 ps
minimum against that falling edge. With the link uncertainty, setup allows
data up to 50 - 25 = 25 ps after the edge, and hold requires it no earlier
than 50 - 8 = 42 ps before it, so the window is -42 to +25 ps.

The multicycle paths of 0 for setup and -1 for hold on these outputs are
exact, not a relaxation. The data and its forwarded clock leave on the same
rising edge of ``link_clk``: the data through the output register, the clock
through the held-open gate and the inverter, whose output falls on that edge.
Without the multicycle paths the timer would check setup against the next
falling edge of ``txN_clk`` and hold against the previous one, a full period
apart. With them, both checks use the one falling edge produced by the edge
that launched the data, which is the pair the neighbor relies on.

The pairing is checked by the bench in every run, at RTL and at gate level:
each change of a lane's data or control must come in the time step of a
falling edge of its ``txN_clk``. The workload run checks 7,113 such launches.
``make launch-edge-broken`` runs the bench on a copy whose forwarded clock is
not inverted, and this check is the first to fail there
(``doc/checks.rst``, Transmit launch edge).

Crossings
---------

Every crossing between the asynchronous clocks has a ``set_max_delay
-ignore_clock_latency`` bound and ``set_false_path -hold``:

.. list-table::
   :header-rows: 1

   * - crossing
     - bound
     - reason
   * - Gray pointers, stop flags and passed domain resets into the first
       flop of each ``sync_2ff``
     - 666.67 ps
     - one core period keeps the bits of a Gray pointer within one step of
       each other
   * - transmit FIFO words into the ``link_clk`` output registers, receive
       FIFO words into the ``core_clk`` registers
     - 666.67 ps
     - a word is read only after its write pointer has passed through the
       synchronizer, two cycles of the reading clock later
   * - raw reset inputs into their own synchronizer
     - 666.67 ps
     - asynchronous inputs
   * - ``scan_en`` and ``scan_in`` in ``func``
     - 10 ns
     - static in functional operation, timed in ``shift``

In ``shift`` the functional inputs and outputs carry no budget, because no
functional input reaches a register and no output is sampled while chains
shift. They are bounded at one shift period.
