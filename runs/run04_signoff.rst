Run 04: the sign-off layout of the first pass
=============================================

Run 04 is the layout on which the first whole sign-off run stands. It takes
the RTL of commit ``b035f9d`` with FAx1 kept out of synthesis (commit
``b076f6b``) and the flow of commit ``e6b6c5e``. The project's reports are
from ``build/mfp/eco/reports`` (extracted parasitics); the sign-off verdict
lines are quoted from its log.

Changes against run 03
----------------------

* FAx1 is not used, because the router's vias at its close pins broke the
  deck's V1 corner spacing (V1.S.2) at 72 places in run 03. The sign-off's
  ``drc`` check passes on run 04.
* The transmit lanes' flops, inverters and port buffers are held from
  placement on and take one flavour (RVT, as the forwarded clock's cells) at
  the tree. Without FAx1 the lanes' bits had spread over up to 90 ps at SS,
  from mixed flavours and hold buffers on single bits. With both, the spread
  is 64 to 78 ps, which still does not fit the 67 ps window at SS.
* The supply feed points are written from the routed DEF's M9 straps.

Results
-------

.. code-block:: text

   SS  transmit tx2  setup   -16.1  hold     5.6 ps  skew  -36.4 to   41.1 ps (window -42 to 25)
   FF  transmit tx2  setup     2.3  hold    26.9 ps  skew  -15.1 to   22.7 ps (window -42 to 25)
   SS  latency core_clk sinks  21096  min  241.5  max  456.0  spread  214.5 ps
   SS  capture rx3     min  141.3  max  144.5  skew    3.2 ps
   router: Number of violations = 0
   equivalence: build/mfp/eco/mfp.v: exit 0 after 30 s: EQUIVALENT

The sign-off's slack check found 33 setup misses at SS in ``func``, worst
-61.4 ps, from the receive lane 3 reset flop to its FIFO's write pointer.
The path runs through five of the kit's delay cells (HB1 to HB3), two put in
by hold repair and one by repair_design as a buffer for slew, once the hold
repair was allowed those cells. The ECO's own quick extraction read -16 ps
there and undid its only round for too little gain.

The IR analysis, now fed on the M9 straps, reads 12.4% of drop on VDD and
11.0% on VSS against 3%, worst at the metadata register file ``g_meta[1]``.

Excerpts of the reports are in ``runs/reports/`` (``run04_*``): the
sign-off's verdict lines, the ECO stage's timing and clock summaries at both
corners, the clock target check and the equivalence verdict. The sign-off's
figures are in ``runs/signoff.csv`` (written with ``--record``).

The first whole run gave ``SIGNOFF FAIL`` (24 passed; gatesim, ir, slack and
clocks failed). With those misses listed in ``signoff/pending``, the run
again on the same layout gave:

.. code-block:: text

   SIGNOFF OPEN mfp (not signed off): 25 passed; open: gatesim, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

Each miss stands in ``signoff/pending`` with its figure. The next pass should
keep the delay cells out of every repair but hold, build each receive lane's
tree short and balanced (its FIFO entries without one clock gate each), so
that the capture registers sit near the tree's mean as the port-skew rule
asks, bound the core tree's skew, look at the register files' supply
connections, and find the cause of the lane-loss failure from the all-ones
start.
