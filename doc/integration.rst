Integration notes
=================

``mfp`` is one flat hard block of 315.09 by 127.44 um with 15 SRAM macros,
and four copies sit on each reticle. Each copy has its core ports and its
eight link lanes on its south edge, which faces the fabric spine at the
reticle stitch.

Views
-----

``make handoff`` writes the views of the final layout, release 1.2 (after
the metal fix), into ``build/mfp/handoff/`` and checks them against that
layout; ``make handoff HANDOFF_STAGE=spares`` writes those of release 1.1
and ``HANDOFF_STAGE=eco`` those of release 1.0. None of them is committed. The block's pins are on the south edge only, on M5 and M7.
Signal routing inside the block uses M1 to M7, and the power mesh M8 and M9.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
     - checked against
   * - ``mfp.gds``
     - layout, with the cells' layouts merged
     - a copy of ``make metal-eco`` (``make spares`` for release 1.1, ``make
       gds`` for release 1.0)
     - present and not empty
   * - ``mfp.def``, ``mfp.odb``
     - routed database, as DEF and in the layout tool's own format
     - copies of ``build/mfp/spares/``
     - present and not empty (the DEF is the reference of the checks below)
   * - ``mfp.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
     - a ``SIZE`` equal to the DEF's ``DIEAREA``, and the DEF's pins with
       their shapes on the same layers at the same places, among them every
       port bit of ``flow/pin_order.txt`` and VDD and VSS
   * - ``mfp_slow.lib``, ``mfp_typical.lib``, ``mfp_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``write_timing_model``, in one session for each corner
     - a cell ``mfp`` with checks and output arcs of ``core_clk`` and
       ``link_clk``, 44 figures of the block's own timing at the same corner
       within 1 ps, and an FF clock-to-output of ``req_ready`` shorter than
       the SS one
   * - ``mfp_slow.spef``, ``mfp_typical.spef``, ``mfp_fast.spef``
     - parasitics
     - ``extract_parasitics`` in the session of that corner
     - present and not empty
   * - ``mfp.v``
     - netlist
     - the spare stage's netlist, without power pins or fill and decap cells
     - the DEF's signal pins as ports, and its components with the same
       masters as instances, apart from the fill, decap and tap cells
   * - ``mfp_power.v``
     - netlist with supplies
     - ``write_verilog -include_pwr_gnd``
     - every DEF pin as a port, VDD and VSS included, and every DEF
       component as an instance with the same master
   * - ``mfp_func.sdc``, ``mfp_shift.sdc``
     - constraints of each mode
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - present and not empty

The fill, decap and tap cells are the masters that the kit's cell LEF gives
the class ``CORE SPACER`` or ``CORE WELLTAP``. They are left out of the
comparison on both sides, because the netlist without supplies holds the tap
cells but no fill or decap cells.

Each timing view is written in a session of its own, with only the Liberty
of its corner loaded, because with both corners loaded a model can take the
slow clock-to-output into the fast view and hide hold misses at the chip
level. The views are also written from ``constraints/func.sdc`` without its
``set_driving_cell`` line, since a model can count the driving buffer on the
clock ports into every arc. With the present layout tool neither effect was
seen. Views written with both corners loaded differed from these by at most
0.4 ps, and views written with the driving cell were the same files.

In each session the routed layout is extracted with the kit's extraction
rules, the parasitics are written as SPEF and read back, and the model is
timed on that file. The kit gives one set of rules for every corner, so the
three SPEF files carry the same parasitics. The SRAM macros have a typical
view only, which is loaded at every corner. The TT view takes the kit's TT
Liberty, which only the hand-off loads (``flow/handoff_view.tcl``).

The SDC files handed off are the mode SDCs as they are, and they source the
sign-off command's SDC procedures (``at_mean_arrival``). The model leaves out
the path exceptions that are given with ``-to`` or ``-through`` (such as the
bounds on the synchronizer inputs), so its checks at the inputs can be tighter
than the block's own timing.

The model's setup and hold checks contain the SDC's derates (5%, and 10% on
the macros) but no clock uncertainty. Its output arcs contain neither, so the
chip's derate of its own cells must also cover this one. Each table starts at
zero slew on the clock and data pins and at the pin's own capacitance, which
is no load outside the block.

Timing views against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After writing its model, each corner's session times the block itself on the
same SPEF under the model's conditions, and writes the figures to
``build/mfp/handoff/sessions/CORNER/figures.txt``. The clock uncertainty is
set to 0 and the clock ports get zero slew. Each checked input gets a zero
input delay and zero slew, so its setup figure is the capture clock's period
less the worst setup slack from that input, and its hold figure is the
negative of the worst hold slack. The derates are then removed, and each
timed output gets no load. Its clock-to-output is the latest and the earliest
arrival at the port after the launching edge. The check compares each figure
with the first entry of the matching table, and fails when the table does not
start at those conditions.

The tolerance is 1 ps, which is an eighth of the hold uncertainty. The checks
and the early arcs agree with the block to the 0.01 ps to which the Liberty is
written (0.06 ps on the transmit lanes), but the late output arcs read 0.06 to
0.79 ps above the block's own latest arrival, the most at ``req_ready``.

Any comparison that cannot be made fails the check, as a missing view does: a
figure that the Liberty lacks or gives twice, a figures file that is missing,
has an unreadable line or lacks a kind of figure, a DEF pin that is turned or
has a polygon, and a netlist that is not one flat module. ``make
handoff-refusals`` runs the check on three copies of the views with one fault
each, and each must be refused with its own message and no other: the SS view
with the early ``core_clk`` to ``req_ready`` rise table scaled by 1.05, the
abstract with the ``core_clk`` pin moved 1 um east, and the netlist without
the instance ``u_req_ingress.req_ready$_DFF_P_``.

The hand-off of run 18 passed these checks, with every check within 0.01 ps
of the block's own figure and every output arc within +0.8 ps. Its check
output, with each of the 44 figures per corner beside the block's, is kept
in ``runs/reports/run18_handoff_check.txt`` (written by
``flow/check_handoff.py``). The first entries of the ``core_clk`` to
``req_ready`` rise tables are 484.73 ps late and 472.06 ps early at SS,
342.92 and 334.27 ps at TT, and 260.98 and 254.63 ps at FF.

Clocks
------

The block takes six clocks, which are asynchronous to one another, and drives
four forwarded clocks. Every crossing between the six is a Gray-pointer FIFO or
a two-flop synchronizer, so correct operation needs no phase or frequency
relation between them.

.. list-table::
   :header-rows: 1

   * - port
     - frequency and period
     - source
     - relation
     - insertion in the block at SS
   * - ``core_clk``
     - 1.5 GHz, 666.67 ps
     - reticle clock tree
     - asynchronous to every other clock
     - registers 271 to 307 ps, macros 210 to 314 ps
   * - ``link_clk``
     - 1.2 GHz, 833.33 ps
     - link PLL
     - asynchronous to ``core_clk``, at 1.25 times its period
     - 119 to 172 ps
   * - ``rx0_clk`` to ``rx3_clk``
     - 1.2 GHz, 833.33 ps
     - forwarded by the neighbor port with its lane
     - the neighbor's link clock at an unknown phase, asynchronous to every
       other clock
     - every register 110 to 144 ps, capture registers 110 to 115 ps
   * - ``tx0_clk`` to ``tx3_clk``
     - 1.2 GHz, 833.33 ps
     - output ports, ``link_clk`` inverted
     - follow ``link_clk``
     -

The insertion figures are those of the layout after the ECO stage. They count
from the clock's edge at the input of the driver that the block is timed with
(a BUFx4, below), so about 25 ps of each is spent in that driver and the pin's
wire. The specification allows each receive lane 150 ps of insertion over all
its 1,690 registers and 25 ps of skew across its 72 capture registers.

The ratio of 1.25 between the link and core periods sets the read rate. A
read takes one flit in each direction and the link carries one flit per link
cycle, so reads sustain 0.8 per core cycle. A slower ``link_clk`` lowers the
rate in proportion. The testbench derives the link and lane periods as exactly
1.25 times the core period at random phases, and its ``phases`` run lengthens
the link period by 0.4%, so that the lanes start from idle at every phase.

The forwarded clocks run whenever ``link_clk`` runs, in reset and in shift
too, because the neighbor needs them to act on its own receive-lane resets.
Each is taken from the clock leaf of its lane's output registers, inverted,
and driven through the same output buffer and load as the data.

The request and response ports are timed with 265 ps of input and output
delay and with zero minimum delays, counted from the mean clock arrival at the
block's port registers (constraints document, Core ports). The spine router
therefore has 265 ps of every core cycle on each side, provided that the chip
clocks it at the time at which the block's registers see ``core_clk``, 271 to
307 ps after the pin at SS. The specification allows the block's core tree up
to 380 ps of insertion and 60 ps of skew.

Every input was timed as driven by a BUFx4 (RVT). The core ports, resets,
clocks and scan ports were timed with a load of 4 fF, and the lane ports,
their clocks included, with 10 fF. A heavier load at the chip must be timed
with the hand-off views.

Lane windows
------------

Each transmit lane forwards ``txN_clk`` with its 64 data and 8 control bits.
Every bit switches within 50 ps of the falling edge of ``txN_clk`` at the
pins, at SS and FF, so the neighbor captures on the rising edge, half a link
period (416.67 ps) from every data edge. Each receive lane is captured on the
rising edge of ``rxN_clk``, and the neighbor must hold the data valid from
220 ps before to 220 ps after that edge at the pins.

Run 18 meets both windows at the block's pins on every lane at both corners.
The per-lane figures are in the lane timing document, and the worst of the
four lanes are these.

.. list-table::
   :header-rows: 1

   * - window at the pins
     - specification
     - run 18, SS
     - run 18, FF
   * - transmit data edges, from the falling edge of ``txN_clk``
     - -50 to +50 ps
     - -33.8 to +19.0 ps
     - -13.8 to +16.9 ps
   * - receive data, the part of the window that the capture registers use
     - 220 ps before to 220 ps after the rising edge of ``rxN_clk``
     - 75.7 ps before to 81.2 ps after
     - 48.8 ps before to 41.3 ps after

The transmit figures count the setup and hold uncertainty of the link clocks
against the window (25 and 8 ps), so the check holds the data edges to -42 to
+25 ps. The receive figures include the same uncertainty. Both windows hold at
the block's pins only. The chip's wires across the stitch must keep each
lane's bits and its clock matched in delay and load, since any skew between
them adds to these figures at the neighbor's pins.

Resets
------

Each reset is active low and asynchronous to every clock. It enters a
three-flop synchronizer in its own domain (two synchronizing stages and a
register), and every register of the domain then uses it synchronously. A
reset must be held low for at least 20 ns, with its own clock and every
partner clock running at its functional period, so that the reset handshake
of each lane FIFO that it touches completes (specification, Reset behaviour).
At power-up all six resets are held low together for at least 20 ns with
every clock running. Each can also be asserted alone at any time. A clock may
stop only while its domain's reset is held low, and the reset must be held for
its minimum length with every clock of its row running, both before the clock
stops and after it starts again.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - clocks that must run
     - effect alone
   * - ``core_rst_n``
     - ``core_clk``
     - ``core_clk``, ``link_clk``, ``rx0_clk`` to ``rx3_clk``
     - Every outstanding request is dropped without an answer. Both remap
       copies and the failed-bank registers are cleared, and the link
       retrains with a new session, in which the neighbor drops every response
       of the old one.
   * - ``link_rst_n``
     - ``link_clk``
     - ``link_clk``, ``core_clk``
     - The transmit lane FIFOs are cleared, the lanes send idle words while
       it is low, and the forwarded clocks keep running. The link retrains, and outstanding requests stay
       outstanding and are replayed.
   * - ``rxN_rst_n``
     - ``rxN_clk``
     - ``rxN_clk``, ``core_clk``
     - Lane N's capture registers and receive FIFO are cleared. The link
       retrains, and the neighbor replays what was lost.

The core ports keep running for a few edges after ``core_rst_n`` falls. A
transfer can still take place on either channel on the first three
``core_clk`` edges after it, or four when the synchronizer resolves late,
and never at an edge where the synchronized reset acts. A request accepted
there is dropped with the others, and a response given there is a true
answer (interface document, Request channel). From the next edge
``req_ready`` and ``rsp_valid`` are low. After the reset ends, ``req_ready``
stays low for the 256 core cycles of the remap sweep, and every read or write
is then answered with ``no valid map`` until the chip has written the shadow
remap copy and swapped it in.

``rxN_rst_n`` is driven by the neighbor port, which forwards it with its lane,
and it stands in the lane's pin group. It acts only while ``rxN_clk`` runs.

Scan
----

Every flop is a scan flop on one of sixteen chains, which are stitched after
placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. No chain
crosses a clock domain, and the two stages of each synchronizer stand next to
each other on their chain.

.. list-table::
   :header-rows: 1

   * - chains
     - shift clock
     - flops each (run 18)
   * - 0 to 9
     - ``core_clk``
     - 2,104 to 2,131
   * - 10
     - ``link_clk``
     - 170
   * - 11
     - ``link_clk``
     - 161
   * - 12 to 15
     - ``rx0_clk`` to ``rx3_clk``
     - 1,690

In shift, ``scan_en`` is 1 and every input clock runs at 100 MHz (10 ns) or
slower. That includes ``rx0_clk`` to ``rx3_clk``, which the tester must drive
in place of the neighbor. The tester drives ``scan_in`` and samples
``scan_out`` with half of the shift period, 5 ns, outside the block on each
side. A full load takes as many shift cycles as the longest chain, 2,131, or
21.3 us at 100 MHz. Each scan flop gives out the complement of its scan input,
so a chain of an odd number of flops gives out its pattern inverted unless an
inverter on the chain cancels it. The scan flush reads from the netlist which
chains invert (checks document, Scan shift).

Capture uses the functional clocks with ``scan_en`` at 0, as timed in the
``func`` mode. ``scan_en`` also holds every clock gate open. It is timed to
reach every flop and clock gate within one shift period, so it must change at
least 10 ns before the capture edge and before the first shift edge after it.
In functional operation ``scan_en`` must be held at 0. While the chains shift,
the functional outputs carry scan data, which the spine and the neighbor must
not take as traffic.

Pin order
---------

All 1,247 pins stand on the south edge in the spine's bit order, west to east
and bit 0 first within a bus (interface document, Ports). The fabric spine
must keep the same order. ``flow/pin_order.txt`` gives it one port bit a line,
``flow/pins.tcl`` places it, and the floorplan check in CI holds the layout to
it.

The pins stand at an even pitch, the core width over the pin count, and
alternate between M5 and M7, each 0.2 um long at the die edge. The positions
in the table are the centres that ``flow/pins.tcl`` asks for. The placer moves
each pin onto the nearest routing track of its layer, by at most 0.024 um on
M5 and 0.032 um on M7, and the abstract view holds the exact shapes. Each
lane's clock pin stands in the middle of its 72 bits, with 36 of them on each
side.

.. include:: pin_order.rst

Power
-----

The block has one supply, VDD, and ground, VSS, at 0.63 V at SS. Its supply
pins are the M9 straps, and the chip's bumps join them from directly above.
The grid assumes bumps at 54 um per rail in x, in two rows 54 um apart, with
each VSS bump halfway between two VDD bumps. Each bump's pad is taken as
20 um square and must join every M9 strap of its net beneath it over the whole
overlap, which is three straps a pad. ``flow/power_sources.py`` writes the
sign-off's feed points from the routed DEF in that way, one strap width apart
along each strap (360 points on VDD and 300 on VSS in
``signoff/power_sources.toml``). The bumps stand at the positions below, in
die coordinates. If the chip places them elsewhere, the drop must be analysed
again.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - bump centres in x (um)
     - rows in y (um)
   * - VDD
     - 12
     - 25, 79, 133, 187, 241, 295
     - 30, 84
   * - VSS
     - 10
     - 52, 106, 160, 214, 268
     - 30, 84

.. list-table::
   :header-rows: 1

   * - layer
     - VDD and VSS straps in the core
     - over the macros
     - share of the signal tracks, core and over the macros
   * - M1, M2
     - rails of 0.018 um on the rows
     - none (the macros' own pins are on M4)
     -
   * - M5
     - 0.12 um, a pair every 4.32 um
     - 0.12 um, a pair every 2.16 um
     - 10%, 23%
   * - M6
     - 0.288 um, a pair every 10.8 um
     - 0.288 um, a pair every 4.32 um
     - 8%, 18%
   * - M7
     - 0.544 um, a pair every 21.6 um
     - 0.288 um, a pair every 4.32 um
     - 8%, 20%
   * - M8, M9
     - 2.0 um, 1.0 um apart, a pair every 6.0 um
     - as in the core
     - no signals

Because no signal is routed above M7, M8 and M9 take the widest strap that
the deck allows (2.0 um, rules M8.W.5 and M9.W.5) at the spacing it requires
between long straps (1.0 um, M8.S.8 and M9.S.8), so that each net covers a
third of both layers. The macros draw 98 mW of the 132 mW at the workload,
and a register file 9 mW on 8.4 by 33.6 um, nine times the block's average
density. Over the macros the M6 straps are therefore 2.5 times and the M7
straps five times as dense as in the core.

The static drop is judged at the workload's power, with 2 mW per
``fakeram_256x64``, 3 mW per ``fakeram_256x128`` and 1 mW per smaller macro
on top of the Liberty figures. The block is one level with no partitions, so
it takes the whole of the specification's limit, 3% of the supply per rail,
from the feed points under the bump pads to its cells. The chip's drop from
its supply to the bumps adds to the block's, and the chip must budget its own
grid and package on top of these 3%. The sign-off's ``ir`` check gives the
following.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst place
   * - run 04 grid, one feed point a bump
     - 12.4%
     - 11.0%
     - the metadata register file ``u_tracker.g_meta[1]``
   * - this grid and bump model, run 13
     - 1.65%
     - 1.89%
     - a buffer at (50.8, 76.4) um, in the corner between the replay buffer macros
   * - the same at the outline of the specification, run 16
     - 1.76%
     - 2.02%
     - VDD at a buffer at (50.8, 81.8) um beside the replay buffer macros, VSS
       at the remap macros' clock buffer at (85.2, 125.8) um
   * - the same, run 18
     - 2.02%
     - 2.12%
     - VDD at a buffer at (50.8, 81.8) um and VSS at the replay macros' clock
       buffer at (50.8, 82.1) um, both beside the replay buffer macros

At run 18 the block therefore leaves 0.98 points of its share unused on VDD
and 0.88 points on VSS.

Link neighbor
-------------

The neighbor port implements the link rules of the specification (Link
protocol) with the roles of request and response exchanged. It must forward
each lane clock with its data inside the receive window above, and drive
``rxN_rst_n`` with its lane. It must execute requests to one physical bank in
link order, drop every response of an old session when it sees the
new-session bit, and return credits from receive FIFOs of at least
``LANE_FIFO_DEPTH`` (22) entries, because the port starts each link-up with
that depth less one credit. A response with far-side error must carry a zero
payload, so that no response is taken for a training flit (specification,
Control flits).

For reads to hold 0.8 per core cycle, the neighbor's share of the credit
round trip must be at most 6.8 link cycles, averaged over the clock phases:
from the launch of a flit on this port's lanes to the launch on all four of
its own lanes of the first flit whose credit count covers that flit
(specification, Credit round trip and FIFO depth). A neighbor with the
minimal pipeline of the specification takes that long, and the rate has no
margin beyond it. The testbench's read rates are measured with a neighbor of
about 6.1 to 7.1 link cycles over the clock phases, 6.8 on average. A port of this
design as the neighbor takes about 7.6 link cycles and holds 765 to 800 reads
per 1000 core cycles in order and 736 to 765 with answers in even and odd
groups.

Spare cells
-----------

Release 1.1 is the layout of release 1.0 with 55 spare clusters in its base
layers (935 cells, specification, Spare cells), so that a later fix of the
block's logic needs new metal and via masks only. Nothing changes at the
block's boundary: the sign-off's ``[frozen]`` check finds the ports, pin
shapes, pin order and outline of release 1.0, and the abstract LEF of the
two releases is the same, byte for byte. The Liberty views give an area
110.7 um2 larger (25,791.0 um2). Their table entries differ from release
1.0's by up to 2.7 ps at SS and 1.1 ps at FF, because the router moved the
wires of some released nets aside for the tie nets, and each view still
agrees with the block's own timing within the 1 ps of the hand-off check.

The netlist for the chip's LVS (``mfp.v`` and ``mfp_power.v``) now holds the
spare cells and their 110 tie nets. Each spare output is unconnected, the
high tie cells have no signal net at all, and the spare flops are on no scan
chain, so the chains and the tester's patterns are those of release 1.0. A
later fix that uses a spare flop puts it on a chain (specification, Joining
the design), and the chain table above then changes.

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with five spare gates of cluster
``spare_32`` wired into the link transmitter in metal alone (specification,
Spare cells, The release 1.2 fix). The link now retrains when its credit
count stays below 2 for 256 core cycles with a NAK pending, where release
1.1 waited for the 1,024-cycle credit timeout (specification, NAK credit
wait). The far end sees an ordinary retrain, so a 1.2 block works beside a
1.1 or 1.0 block, and nothing else in the link protocol changes.

Nothing changes at the block's boundary either. The sign-off's ``[frozen]``
check finds the ports, pin shapes, pin order, outline, placement, base
layers and clock tree of release 1.1, and the abstract LEF is the same, byte
for byte (``runs/release_1_2.rst``). The GDS differs from release 1.1's on
M2 to M7 and V1 to V6 only; M1 and every base layer are unchanged
(``runs/reports/masks_1_1_1_2.txt``). A mask shop therefore needs the metal
and via masks from V1 to M7 again.

The netlist for the chip's LVS (``mfp.v`` and ``mfp_power.v``) holds the
five spares on their new nets (``nak_wait_pending``, ``nak_wait_held_n``,
``nak_wait_fire``, ``credit_timeout_next_n`` and ``credit_timeout_next``),
and the D pin of ``u_link_tx.credit_timeout`` on ``credit_timeout_next``.
The other 820 spares, the tie nets and the scan chains are those of release
1.1, so shift patterns do not change, but the expected capture of
``u_link_tx.credit_timeout`` follows the new logic, and capture patterns
must be generated again from the 1.2 netlist.

Release 2.0
-----------

Release 2.0 is a new layout in every layer with the function of release 1.2:
the NAK credit wait is now part of the RTL, and the link behaves as release
1.2's towards its neighbor. The boundary is unchanged. The abstract LEF of
release 2.0 is the same as release 1.2's, byte for byte, so the pins, their
shapes and order, and the outline (315.09 x 127.44 um) stay as the chip
placed them (``flow/compare_views.py``). The block's supply straps and bump
model are unchanged too.

What changes for the chip:

* power: the cells take about 15% less at the workload and about 40% less
  leakage at SS (the figures stand in ``runs/release_2_0.rst``), from 64
  new clock gates, smaller clock tree leaves and a threshold-voltage
  recovery; the macros' share is unchanged;
* the timing views: every table was made again from the new layout, and the
  Liberty area is 25,895.4 um2 (release 1.2: 25,791.0 um2); the chip must
  time the block with the views of 2.0;
* scan: the chains are stitched anew, with 2,104 to 2,136 flops on chains 0
  to 9, 170 and 161 on chains 10 and 11, and 1,690 on each receive lane's
  chain, so shift and capture patterns must be generated again from the 2.0
  netlist; the 64 new clock gates, like every other, are held open by
  ``scan_en``;
* the spare clusters stand at new places, so a metal fix of release 2.0
  needs a gate mapping of its own; the cluster, its mix and its reach are
  those of release 1.1.

Release 2.1
-----------

Release 2.1 is a new layout with repaired link rules (specification, Link
protocol) and receive lane trees of their own. The pins, their order and the
outline are unchanged.

What changes for the chip:

* the neighbor: the link rules changed, and a neighbor built to the rules of
  release 2.0 does not train with release 2.1. A training flit has the header
  ``16'h0FFC`` and an up bit, a flit is classed as training by two marked
  words and two of three header fields, a response with far-side error
  carries a zero payload, an end in UP answers a training flit written in
  TRAIN and replays after the answer, no flit follows a training flit for 16
  core cycles, a late new-session flit is ignored in UP, a port that clears
  its session passes the new-session bit on, and the deskew discards each
  lane down to its newest word; the neighbor's share of the credit round
  trip must be at most 6.8 link cycles (Link neighbor, above);
* the core registers are clocked at 306.6 to 345.3 ps at SS, against 318.5 to
  356.5 ps in release 2.0, so the spine router's clock must follow, and the
  timing views were made again from the new layout;
* each receive lane's registers are clocked within 150 ps of the lane's clock
  pin at SS, the capture registers at 110.5 to 117.2 ps;
* scan: the chains are stitched anew and the patterns must be generated again
  from the 2.1 netlist;
* the spare clusters stand at new places, so a metal fix needs a gate mapping
  of its own.

Release 2.2
-----------

Release 2.2 is a new layout with two more link repairs (specification,
Credits and Training). The pins, their order and the outline are unchanged.

What changes for the chip:

* the neighbor: a training flit carries in its credit count field the flits
  that its writer has written since it came up (zero in TRAIN), and a port
  sets ``P`` to the count of every good training flit that it takes. In TRAIN the deskew discards a marked head word
  with another word behind it, whatever the other lanes hold. A neighbor
  built to the rules of release 2.1 still trains with release 2.2, and keeps
  both faults on its own side;
* the core registers are clocked at 267.2 to 313.0 ps at SS, against 306.6
  to 345.3 ps in release 2.1, so the spine router's clock must follow, and
  the timing views must be made again from the new layout;
* scan: the chains are stitched anew and the patterns must be generated again
  from the 2.2 netlist;
* the spare clusters stand at new places, so a metal fix needs a gate mapping
  of its own.

Estimates
---------

The SRAM macros have a typical view only, which is loaded at every corner
with a derate of 10%, twice that of the cells. Every figure of a path that
starts or ends at a macro pin is therefore an estimate at SS and FF. That
covers the remap read stage and the other macro read and write paths, the
worst hold of the sign-off (+8.8 ps at FF, into a response data macro, in
run 18), the clock arrival at the macros, and the macro arcs of the hand-off
timing views.

The macro power is the specification's figure for each macro, not a
measurement, so the workload power (132.8 mW in the sign-off of run 18) and
the static drop above are estimates too.

The kit has one set of extraction rules, so SS and FF take the same wire
parasitics, and the FF figures rest on that. The lane windows and the core
port timing involve no macro, and their figures are not estimates in the
sense above.
