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

Sign-off of run 24
------------------

``make signoff SIGNOFF_FLAGS=--record`` on the build of run 24 (commit
``a1feea6`` with the documents of ``069a12b``; the RTL, flow and
configurations as at ``769f2ab``) passed the eight own checks and gave
SIGNOFF PASS for ``signoff/mfp.toml`` with 28 checks, which it recorded in
``signoff.csv``. Lines from its report::

   PASS  slack        36 of 36 items passed
   setup/func/SS 0.008978 ns (at least 0), u_tracker.g_half[1].g_group[6].part[1]$_DFF_P_/QN to u_tracker.head_state[1]$_DFFE_PP_/D
   output_setup/func/SS 0.00856 ns (at least 0), g_tx_lane[0].u_lane_tx.word[70]$_DFF_P_/QN to tx0_ctrl[6]
   hold/func/FF 0.009625 ns (at least 0), u_rob_data.response_data[193]$_DFF_P_/QN to u_rob_data.g_bank[0].g_slice[3].u_data.u_macro/wd_in[1]
   drop/VDD 1.8409 % (at most 3), 12.9 mV at max_length53314 (50.787, 81.81)
   drop/VSS 2.0111 % (at most 3), 14.1 mV at u_bank_map_g_remap_0_u_remap_u_macro_clk (85.185, 125.82)
   slew/func/TT 50.158 ps (at most 60), g_tx_lane[1].u_lane_tx.word[8]$_DFF_P_/CLK; 0 of 28175 pins over
   mutants all 93.333 % (at least 85), 28 of 30 caught
   lines 98.948 % (at least 90), 1035 of 1046 covered
   SIGNOFF PASS mfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0 (run 24)
   * - setup slack, SS
     - +6.609 ps
     - +8.560 ps
   * - hold slack, FF
     - +8.847 ps
     - +9.625 ps
   * - cell area
     - 15,910.0 um2
     - 16,014.4 um2
   * - wire
     - 840,479 um
     - 824,581 um
   * - workload power (``power_mw``)
     - 132.785 mW
     - 127.771 mW
   * - the cells' own, TT
     - 34.590 mW
     - 29.571 mW (-14.5%)
   * - static drop, VDD and VSS
     - 2.014%, 2.118%
     - 1.841%, 2.011%
   * - SLVT cells
     - 9,108 of 82,750
     - 3,112 of 82,910
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - lines and branches covered
     - 98.94%, 98.51%
     - 98.95%, 98.51%

The power configurations' runs of that ``make signoff`` were stopped once
``signoff/mfp.toml`` had passed, so that the release run could start; T1
and T2 were judged in the release run instead. The cell area rises by 104.4
um2 with 532 more synthesized cells (65,553 against 65,021), among them the
64 clock gates and the logic of their enables, and the wire falls by 15,898
um.

Power, release 1.2 against release 2.0
--------------------------------------

The sign-off's figures of the two power configurations in the release run
of ``769f2ab`` (``make signoff``), beside those of ``power_1_2.rst`` (commit
``1a0135a`` on the release 1.2 DEF). The macros' figures move by under
0.01 mW with the same workload.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - 1.2, TT
     - 2.0, TT
     - 1.2, SS
     - 2.0, SS
   * - ``power_mw``
     - 132.785
     - 127.771
     - 127.014
     - 122.350
   * - ``internal_power_mw``
     - 90.145
     - 86.024
     - 86.280
     - 82.758
   * - ``switching_power_mw``
     - 13.559
     - 12.745
     - 10.724
     - 10.090
   * - ``leakage_power_mw``
     - 2.082
     - 2.002
     - 3.010
     - 2.502
   * - ``clock_power_mw``
     - 10.101
     - 8.379
     - 8.181
     - 6.812
   * - ``sequential_power_mw``
     - 15.361
     - 12.331
     - 12.373
     - 9.938
   * - ``combinational_power_mw``
     - 9.128
     - 8.861
     - 8.267
     - 7.402
   * - ``macro_power_mw``
     - 98.195
     - 98.200
     - 98.194
     - 98.198
   * - the cells' own power
     - 34.590
     - **29.571** (T1, at most 31.131: met, -14.5%)
     - 28.820
     - 24.152
   * - the cells' own leakage (less 1.9335)
     - 0.148
     - 0.068
     - 1.0769
     - **0.5685** (T2, at most 0.7538: met, -47.2%)

By role, threshold voltage, unit and family, ``reports/power_1_2_2_0.rst``
(``flow/power_compare.py``) sets the two breakdowns side by side
(``reports/power_1_2.rst`` and ``reports/power_2_0.rst``, from
``flow/power_breakdown.py`` on each release's netlist, synthesis and
``instances.tsv``). At TT the flops give 3.03 mW of the 5.02 mW, the clock
trees 1.81 mW and the cells that timing repair resized 0.97 mW; the cells
that repair added take 0.39 mW more and the synthesized logic 0.37 mW more,
with the gates' enables among them. At SS the SLVT cells leak 0.462 mW
less, and the cells that repair added or resized, which leaked most in
release 1.2, 0.480 mW less.

Release run
-----------

A fresh clone of ``769f2ab`` with an empty build folder, on 2026-12-26:

* ``make signoff`` (13:31 to 14:40 UTC) rebuilt run 24's DEF, byte for byte
  (MD5 ``2e98eedfc957d28d34e3605a14795815``), passed the eight own checks
  and gave SIGNOFF PASS for ``signoff/mfp.toml`` with 29 checks, the record
  check 18 of 18 against ``signoff.csv``; the power configurations passed
  their bench, placement, power and goals checks (SIGNOFF PARTIAL, as
  ``--only`` gives), with ``cell_power_mw`` 29.571 (at most 31.131) and
  ``cell_leakage_mw`` 0.56851 (at most 0.7538);
* ``signoff run signoff/mfp.toml --release`` (14:40 to 15:19 UTC) gave
  SIGNOFF PASS at the release bars with 29 checks, ``lock`` among them;
* ``make handoff handoff-refusals`` (15:19 to 15:20 UTC) wrote and checked
  the views (``hand-off views passed``, a session of 11 to 12 s for each
  corner) and refused the three faulty copies;
* a second fresh clone of ``fadf11c`` (13:31 to 13:38 UTC) ran ``make
  metal-eco`` and gave the DEF MD5s of releases 1.0, 1.1 and 1.2
  (``0ea21e6e56aa6789ab7c7300bf5f74ac``, ``d0b90060009040aa8f7bcf436da6db0c``
  and ``ff8355e417599c52d1a18bb6c90a08e3``), so release 1.2 still rebuilds.

CI's 27 steps passed on a clean clone of ``769f2ab`` at 8 threads, beside
the release run.
