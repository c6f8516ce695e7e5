Reset and scan checks
=====================

Two simulations stand beside the bench: the RTL from an unknown start in four
states, and the scan chains of the netlist in shift mode.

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
read alone.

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

``make scan-flush-broken`` checks the check. It ties the scan input of the
middle flop of chain ``SCAN_CUT_CHAIN`` (5 unless given) to 0 in a copy of
the netlist, runs the same flush with the lengths of the intact netlist, and
passes only if the flush fails on that chain alone.

Results
~~~~~~~

On the routed netlist of run 04 after the ECO (``build/mfp/eco/mfp.v``,
28,172 scan flops), and on the RTL of commit ``b035f9d``:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 8
     - ``core_clk``
     - 2,108
   * - 9
     - ``core_clk``
     - 2,109
   * - 10
     - ``link_clk``
     - 165
   * - 11
     - ``link_clk``
     - 166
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
     - ``SCAN FLUSH PASS``, 34,768 bits compared
     - 7 s
   * - ``make scan-flush-broken``
     - chain 5 fails alone (1,055 wrong bits), so the target passes
     - 7 s

The first four-state runs failed four of the design's own assertions, which
compared unknown copies of the empty receive FIFOs' heads or ran while the
reset was still unknown. They now compare exactly (``===``) or are disabled
until the reset is known. A copy of the bench that skipped ``core_rst_n`` in
the full reset failed with ``req_ready is x at 3.333 ns``.
