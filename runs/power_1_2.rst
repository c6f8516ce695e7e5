Release 1.2 power, before the power recovery of release 2.0
===========================================================

Two runs of the sign-off's power check on the layout of release 1.2, at
commit 1a0135a, from the database that ``make metal-eco`` rebuilt (DEF MD5
ff8355e417599c52d1a18bb6c90a08e3, the release DEF):

* ``signoff run signoff/mfp_eco_1_2.toml --only power`` (the sign-off's power
  corner, TT), whose ``power/instances.tsv`` equals that of the release run
  of release 1.2 (commit fadf11c, ``--release``) line for line;
* ``signoff run signoff/mfp_eco_1_2_power_slow.toml --only power``, the same
  files with ``[power] corner = "SS"``.

Both use the sign-off's workload (the bench's ``workload`` run on the final
netlist, 2,478.7 ns), its period, activity and power settings, and the
macros' typical-only Liberty. Macro power is therefore an estimate, and the
macros' leakage is 15 x 128.9 uW = 1.9335 mW at every corner.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - TT, 0.7 V, 25 C
     - SS, 0.63 V, 100 C
   * - ``power_mw``
     - 132.785
     - 127.014
   * - ``internal_power_mw``
     - 90.145
     - 86.280
   * - ``switching_power_mw``
     - 13.559
     - 10.724
   * - ``leakage_power_mw``
     - 2.082
     - 3.010
   * - ``clock_power_mw``
     - 10.101
     - 8.181
   * - ``sequential_power_mw``
     - 15.361
     - 12.373
   * - ``combinational_power_mw``
     - 9.128
     - 8.267
   * - ``macro_power_mw``
     - 98.195
     - 98.194
   * - cells' own power, ``power_mw`` less ``macro_power_mw``
     - 34.590
     - 28.820
   * - cells' own leakage, ``leakage_power_mw`` less 1.9335
     - 0.148
     - 1.077

The bounds of release 2.0 follow from these figures and are not moved:

* T1, the cells' own workload power at TT: at most 0.9 x 34.590 =
  **31.131 mW**.
* T2, the cells' own leakage at SS: at most 0.7 x 1.0769 = **0.7538 mW**.

By group
--------

``runs/reports/power_1_2.rst`` holds the cells by role, threshold voltage,
unit and cell family at both corners (``flow/power_breakdown.py``, from the
two ``instances.tsv`` files, the 1.2 netlist and its synthesis). A cell is
given the unit of its name, or else of the nearest named register, gate,
macro or port that it feeds. The roles are read from the netlist: the clock
trees are the buffers and inverters reached from the clock ports through
clock pins, a repair cell is one that synthesis did not write, and a resized
one has another cell type than synthesis gave it.

.. list-table::
   :header-rows: 1

   * - role
     - cells
     - TT total
     - SS leakage
   * - clock tree buffers and inverters
     - 2,915
     - 9.262
     - 0.083
   * - clock gates
     - 725
     - 0.618
     - 0.033
   * - flops
     - 27,887
     - 14.593
     - 0.123
   * - transmit and forwarded-clock paths
     - 1,171
     - 1.140
     - 0.054
   * - hold buffers
     - 2,817
     - 0.428
     - 0.002
   * - added by timing repair
     - 13,744
     - 4.271
     - 0.400
   * - resized by timing repair
     - 10,510
     - 2.414
     - 0.271
   * - synthesized logic
     - 20,337
     - 1.354
     - 0.060
   * - spares
     - 935
     - 0.009
     - 0.051
   * - other (port buffers, receive delay cells, ties)
     - 1,709
     - 0.502
     - 0.002

.. list-table::
   :header-rows: 1

   * - threshold voltage
     - cells
     - TT total
     - SS leakage
   * - RVT
     - 61,567
     - 20.596
     - 0.149
   * - LVT
     - 12,075
     - 10.977
     - 0.227
   * - SLVT
     - 9,108
     - 3.017
     - 0.701

What the figures point at
-------------------------

The flops and the clock trees take 69% of the cells' power at TT. About
3,700 flops have no clock gate. A free flop costs about 1.8 uW whatever its
data does, and a gated flop whose gate is off about 0.08 uW. The largest
free groups hold their value most cycles:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - TT mW
   * - ``u_tracker.lookup_select``
     - 512
     - 0.937
   * - ``u_rob_data.free_rows``
     - 512
     - 0.935
   * - ``u_tracker.lookup_part``
     - 448
     - 0.814
   * - ``u_rob_data`` row finder groups (``group_first``, ``group_second`` and their valid bits)
     - 320
     - 0.594
   * - ``u_rsp_egress.rsp_data``
     - 256
     - 0.603
   * - transmit and receive lane word registers (held out of every change)
     - 576
     - 1.315

The clock tree is 1,794 tree buffers (1,097 ``BUFx8``, 364 ``BUFx12`` and
333 ``BUFx4``, all LVT) and 1,100 ``BUFx2`` cells that delay early leaves
for skew (``lift_*``, 1.78 mW with the leaves that they drive). At SS, SLVT
cells give 65% of the cells' leakage though they are 11% of the cells.
Timing repair chose them and never gave them back where slack allows.

The SS figures are those of a power run alone. Release 1.2's sign-off is
unchanged: it read power at TT, and no goal applied to it.
