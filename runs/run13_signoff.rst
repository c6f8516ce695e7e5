Runs 05 to 13: closure of the first pass
========================================

Run 13 is the layout of the frozen RTL (commit ``e1e9f5f``) with the flow of
commit ``2d2f4c0``, and the second whole sign-off run stands on it. Runs 05 to
12 were flow and RTL iterations after run 04; each took about seven minutes
from synthesis to the ECO stage at eight threads. The project's figures are
from ``build/mfp/eco/reports`` (extracted parasitics), and the sign-off's from
its report.

Changes against run 04
----------------------

* Repair. The kit's delay cells are kept from slew repair, which had put a
  150 ps HB1 cell on receive lane 3's synchronized reset (run 04's -61.4 ps).
  Timing repair still takes them, for setup and hold together: in run 09 a
  setup repair without them was taken back whole for the hold it cost
  (``RSZ-9930``), and core_clk routed at -340 ps.
* Constraints. The raw resets and the scan inputs in ``func``, and the
  functional inputs in ``shift``, get a zero input delay that starts their
  bounds, since 28,923 endpoints were unconstrained. Each session reads the
  SDC after its parasitics, because the core port delays follow the mean
  clock arrival at the time the SDC is read. The receive capture registers
  are listed under ``[[timing.offset]]``.
* Core clock tree. The clock gates become ICGx4 in LVT at the centre of their
  registers before the tree is built; the transmit FIFO's gates had stood up
  to 40 um from their entries. The tree is built with ``-max_skew 0``, so that
  repair keeps it. The tree builder had kept 1,272 of its buffers out of the
  placement regions of their loads, among them two lane strip leaves 60 um
  from their registers (run 11: 69.5 ps of clock-pin slew at TT); they now
  move to their loads and join the region. Every leaf more than 35 ps before
  the latest register then gets a buffer in front (``lift_early_leaves``).
* Transmit lanes. The buffers that repair had left on a third of one lane's
  bits are taken out, each flop's scan load gets a buffer of its own, and the
  flop and inverter of every bit are SDFHx4 and INVx3 in LVT. The lane leaves
  are BUFx16f.
* Scan. The stitch script paired no synchronizer's first stage with its
  second, because it matched unescaped names only, and run 10 ended receive
  lane 1's chain on a first stage. Both stages now follow each other.
* RTL. After the lane-loss fixes (commit ``5d9085c``), the pending-NAK flag
  ran from ``link_rx`` across the lane strip into ``link_tx``'s refresh
  choice and routed at -399 ps in run 07. ``link_tx`` registers it
  (commit ``e1e9f5f``).
* Power grid. M8 and M9 straps are 2.0 um wide, a pair every 6.0 um, the
  macros have M6 and M7 straps of their own, and the feed points cover a
  20 um pad at each bump (``doc/integration.rst``, Power).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - run 04
     - run 13
   * - setup WNS after the ECO, the flow's extraction
     - -16.2 ps (ECO log)
     - +7.8 ps
   * - transmit lanes, worst setup and hold at the ports
     - -16.1 ps, +5.1 ps
     - +7.8 ps, +9.8 ps
   * - core_clk registers, insertion and spread
     - 242 to 456 ps, 215 ps
     - 292 to 339 ps, 48 ps
   * - receive capture registers, insertion and skew
     - 124 to 145 ps, 3.2 ps
     - 96 to 119 ps, 4.1 ps
   * - logic cells, SLVT share
     - 83,361, 10.8%
     - 81,405, 8.9%
   * - utilization after routing (core 299.48 x 119.88 um)
     - 72.9%
     - 72.4%
   * - router violations
     - 0
     - 0

.. code-block:: text

   SS  latency core_clk sinks  21084  min  291.6  max  339.1  spread   47.6 ps
   SS  transmit tx0  setup     7.8  hold    14.4 ps  skew  -27.6 to   17.2 ps (window -42 to 25)
   SS  transmit tx2  setup    13.1  hold     9.8 ps  skew  -32.2 to   11.9 ps (window -42 to 25)
   FF  transmit tx2  setup    15.2  hold    28.5 ps
   clock check: 0 misses
   floorplan check: pass
   route checks: pass
   build/mfp/eco/mfp.v: exit 0: EQUIVALENT

Run 11, with the tree's buffers still outside the regions, passed every
sign-off check but ``clocks``, where 21 register clock pins were over 60 ps of
slew at TT (69.5 ps at ``u_tracker.await_part[8]``); its core tree was 323 to
392 ps (70 ps), which missed the targets.

Sign-off
--------

``signoff run signoff/mfp.toml --record`` on run 13, with an empty
``signoff/pending``, gave (``runs/reports/run13_signoff_summary.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 411 s
   PASS  gatesim      24 of 24 items passed, 1009 s
   PASS  ir           2 of 2 items passed, 1297 s
   PASS  clocks       28 of 28 items passed, 2447 s
   SIGNOFF PASS mfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's figures are in ``runs/signoff.csv``: setup slack +7.3 ps and
hold slack +9.3 ps at worst, static drop 1.65% on VDD and 1.89% on VSS, 131.7
mW at the workload. The project's own checks (``make signoff``'s list) all
pass on run 13, and ``make handoff`` writes and checks the views at SS, TT
and FF. The run took the bench of commit ``063d18c``, with the three cases
that catch former mutant survivors.
