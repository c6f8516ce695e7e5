Release 2.0: power recovery
===========================

Release 2.0 is an all-layer revision with release 1.2's function: the NAK
credit wait of the 1.2 metal fix is folded into ``rtl/link_tx.sv``, the
bench is release 1.2's locked bench, and release 1.1's spare plan (55
clusters of the same mix) is placed by the flow. It recovers power with
clock gates in the RTL, smaller clock tree leaves and a threshold-voltage
recovery after the ECO, and keeps release 1.0's outline and pin order. The
targets rest on the power record of release 1.2 (``power_1_2.rst``): T1,
the cells' own workload power at TT, at most 31.131 mW, and T2, the cells'
own leakage at SS, at most 0.7538 mW.

Runs
----

Each run is the whole flow from synthesis to the ECO stage at 8 threads
(runs 21 to 24 at 6), with the power of the sign-off's power check alone
(``--only power``) on its layout. Timing is the flow's, at SS after the ECO
and the recovery.

.. list-table::
   :header-rows: 1

   * - run
     - what changed, and why
     - setup (ps)
     - core insertion (ps)
     - TT cells (mW)
     - SS leakage (mW)
   * - 1.2
     - release 1.2 (``power_1_2.rst``)
     - +3.2
     - 319.5 to 354.7
     - 34.590
     - 1.0769
   * - 19
     - the fold (commit ``5cb78a6``): 1.2's function in ``rtl/``, the
       locked bench, the flow of release 1.0; CI passed its 25 steps on a
       clean clone
     - +3.1
     - 321.2 to 359.7
     - not run
     - not run
   * - 20
     - the spares placed by the flow after placement, and the
       threshold-voltage recovery after the ECO, for T2: the SLVT cells gave
       65% of the cells' leakage
     - +0.7
     - 318.1 to 360.0
     - 33.866
     - 0.6394
   * - 21
     - clock gates on 1,792 flops that were clocked every cycle and held
       their value most of them (the tracker lookup, the free rows and their
       lowest pairs), for T1: the free flops cost 1.8 uW each
     - +6.8
     - 299.2 to 334.6
     - 30.436
     - not run
   * - 22
     - clock tree leaves of ``BUFx4`` in place of the ``BUFx8`` that the tree
       builder chose, since the leaves drive 20 sinks each
     - +8.6
     - 350.7 to 386.0, over the 380 ps target
     - 29.729
     - not run
   * - 23
     - release 1.0's core of 312.93 x 125.28 um kept, in place of one sized
       from each netlist (runs 19 to 22 had 313.2 and 313.3 um), because the
       chip holds the outline; leaves as in run 21
     - +8.0
     - 331.5 to 368.1
     - not run
     - not run
   * - 24
     - leaves of ``BUFx6f``, between the two, at the kept core
     - +7.6
     - 318.5 to 356.5
     - 29.571
     - see the sign-off

Run 20's recovery moved 11,216 SLVT and 10,330 LVT cells to 3,876 and 5,640,
and the cells' own leakage at SS fell by 40.6%. At TT the cells' power fell
by 2.1% with it, so T1 needed another lever. Run 21's gates took 3.43 mW
off at TT: the flops fell from 14.57 to 11.54 mW and the clock tree from
8.80 to 8.43 mW, because a closed gate also stops its leaf. Run 22's
leaves took 0.71 mW more but put the latest core register 6 ps over the
insertion target, so they were not kept. Run 23 was signed off in part (17
checks passed, ``slack`` and ``rtl`` among them) and stopped when run 24 gave 0.86 mW
less than run 21 at TT and 11.6 ps less insertion than run 23. Run 24 is the
layout of release 2.0. The main build rebuilt it with the same DEF, byte
for byte (MD5 ``2e98eedfc957d28d34e3605a14795815``).

A trial of the recovery on the release 1.2 layout moved 9,108 SLVT and
12,075 LVT cells to 3,983 and 5,767 in 63 s, and the flow's worst setup
slack went from +3.2 to +4.0 ps. It showed that most SLVT cells stood on paths with
tens of picoseconds to spare, and came before run 20.

Levers
------

.. list-table::
   :header-rows: 1

   * - lever
     - cause it removes
     - gave
   * - clock gates in the RTL (specification, Clock gating)
     - about 3,700 flops had no clock gate, and 1,792 of them, in groups
       that change a few bits a cycle, paid clock power every cycle
     - 3.43 mW at TT (run 20 to 21)
   * - threshold-voltage recovery (specification, Power)
     - timing repair chose SLVT cells and never gave them back where slack
       allows
     - 40.6% of the cells' own leakage at SS (run 20); the 0.72 mW that run
       20 took off at TT includes it
   * - ``BUFx6f`` leaves
     - ``BUFx8`` leaves on 20 sinks each
     - 0.86 mW at TT and 11.6 ps less insertion (run 24)
   * - ``BUFx4`` leaves
     - as above
     - 0.71 mW more, but 386 ps of insertion: not kept (run 22)
   * - the spares placed by the flow
     - not a lever: release 1.1's plan, now in the flow
     - 0.0095 mW at TT and 0.051 mW of leakage at SS, the same as 1.1's

Not tried: downsizing by slack, which changes footprints and so the routing
on the routed layout, and which the recovery's flavour moves already cover
for leakage; lower hold margins, whose buffers take 0.42 mW; gating the
response register (``rsp_data``, 0.6 mW), whose plain enable is there
because the port's ready arrives too late for a gate's enable; and gating
the write data of reads at the ingress, which would change what registers
hold and so the function that equivalence and the bench compare.
