Mobara-MFP interface
====================

This document gives what is seen at the ports of ``mfp``: the signals, the
request and response channels, the configuration packets and their answers,
the link lanes, and the outcome wherever requests meet on one address, bank
or resource. The link protocol is in the specification.

Ports
-----

All ports are on the south edge, in this order from west to east. Within a
bus bit 0 comes first.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - clock
     - count
   * - scan in
     - ``scan_en``, ``scan_in[15:0]``
     - in
     - any (shift)
     - 17
   * - resets
     - ``core_rst_n``, ``link_rst_n``
     - in
     - asynchronous
     - 2
   * - request
     - ``req_valid``, ``req_ready``, ``req_opcode[3:0]``, ``req_tag[9:0]``,
       ``req_addr[47:0]``, ``req_mask[31:0]``, ``req_wdata[255:0]``
     - in (``req_ready`` out)
     - ``core_clk``
     - 352
   * - transmit lanes 0, 1
     - per lane ``txN_data[31:0]``, ``txN_ctrl[3:0]``, ``txN_clk``,
       ``txN_ctrl[7:4]``, ``txN_data[63:32]``
     - out
     - ``link_clk``
     - 146
   * - link clock
     - ``link_clk``
     - in
     -
     - 1
   * - transmit lanes 2, 3
     - as lanes 0, 1
     - out
     - ``link_clk``
     - 146
   * - core clock
     - ``core_clk``
     - in
     -
     - 1
   * - receive lanes 0 to 3
     - per lane ``rxN_rst_n``, ``rxN_data[31:0]``, ``rxN_ctrl[3:0]``,
       ``rxN_clk``, ``rxN_ctrl[7:4]``, ``rxN_data[63:32]``
     - in
     - ``rxN_clk``
     - 296
   * - response
     - ``rsp_valid``, ``rsp_ready``, ``rsp_status[1:0]``, ``rsp_tag[9:0]``,
       ``rsp_data[255:0]``
     - out (``rsp_ready`` in)
     - ``core_clk``
     - 270
   * - scan out
     - ``scan_out[15:0]``
     - out
     - any (shift)
     - 16

That is 1,247 pins. This order is the spine's bit order.

Request channel
---------------

A transfer takes place on a ``core_clk`` rising edge with ``req_valid`` and
``req_ready`` both high. ``req_valid`` must stay high, with the request
unchanged, until the transfer. ``req_ready`` is low while the core domain is
in reset and during the 256-cycle remap sweep that follows. The core domain
enters reset through a three-flop synchronizer, whose output acts from the
fourth ``core_clk`` edge after ``core_rst_n`` falls (the fifth when the
synchronizer's first stage resolves late). The port registers are cleared
one edge earlier, from the synchronizer's second stage, so a transfer on
either channel can still take place on the first three edges (four with a
late synchronizer) and never at an edge where the reset acts. A request
accepted in those edges is dropped by the reset like every outstanding
request, and a response given in them is a true answer to its request.
After ``core_rst_n`` rises, the first request can be taken at the 261st
``core_clk`` edge, the 262nd when the synchronizer's first stage resolves late.

.. list-table:: Opcodes
   :header-rows: 1

   * - ``req_opcode``
     - request
     - fields used
   * - 0
     - read
     - ``req_addr``, ``req_tag``
   * - 1
     - write
     - ``req_addr``, ``req_tag``, ``req_mask``, ``req_wdata``
   * - 2
     - configuration write
     - ``req_addr[9:0]``, ``req_tag``, ``req_wdata[33:0]``
   * - 3
     - configuration read
     - ``req_addr[9:0]``, ``req_tag``
   * - 4
     - swap
     - ``req_tag``
   * - 5 to 15
     - not defined: answered with ``configuration error``
     - ``req_tag``

``req_addr`` is a byte address. Bits 4:0 select a byte of the 32-byte line and
are passed to the far bank unchanged. Bit i of ``req_mask`` enables byte i of
``req_wdata`` (bits 8i+7:8i).

Configuration
-------------

A configuration request selects its target with ``req_addr[9:8]``.

.. list-table::
   :header-rows: 1

   * - ``req_addr[9:8]``
     - target
     - write
     - read
   * - 0
     - shadow remap entry ``req_addr[7:0]``
     - ``req_wdata[33:0]``
     - the entry
   * - 1
     - failed-bank register ``req_addr[3:0]``
     - ``req_wdata[16:0]``
     - ``{17'b0, register}``
   * - 2
     - active remap entry ``req_addr[7:0]``
     - ``configuration error``
     - the entry
   * - 3
     - none
     - ``configuration error``
     - ``configuration error``

A remap entry is ``{valid, failed, reticle[3:0], bank[11:0], spare
reticle[3:0], spare bank[11:0]}``. A failed-bank register is ``{valid,
reticle[3:0], bank[11:0]}``. For a failed-bank register, ``req_addr[7:4]``
must be zero, or the request is answered with ``configuration error``. A
configuration read answers in ``rsp_data[33:0]`` with the other bits zero. A
configuration write answers with zero data.

A swap waits until every earlier request has left the tracker (its answer can
still wait at the response port), then makes the shadow copy active (and the
active copy the shadow), and answers ``ok``.

Response channel
----------------

A transfer takes place on a ``core_clk`` rising edge with ``rsp_valid`` and
``rsp_ready`` both high. Once high, ``rsp_valid`` and the response stay until
the transfer. Responses leave in request order. ``rsp_valid`` is low while the
core domain is in reset.

.. list-table:: Status
   :header-rows: 1

   * - ``rsp_status``
     - meaning
   * - 0
     - ok
   * - 1
     - far-side error: the far bank reported an error, or the neighbor began a
       new session while the request was outstanding
   * - 2
     - no valid map: the remap entry is not valid, or both its primary and
       spare targets are failed
   * - 3
     - configuration error

``rsp_tag`` returns the request's tag. ``rsp_data`` holds the read data for a
read with status ``ok``, the answer of a configuration read with status
``ok``, and zero otherwise.

A request that has already left the link when the neighbor begins a new
session is answered with ``far-side error``. A request still in S1 to S4 at
that moment can go either way: it is answered with ``far-side error``, or it
is sent in the new session and answered by the neighbor. The order is free;
a checker accepts either outcome for those requests.

Read and write routing
----------------------

The logical bank of a read or write is the XOR fold of the line address given
in the specification (Address hash). The active remap entry of that bank gives
the physical target, steered to the spare as the specification gives (Remap
and spare steer). The request is sent over the link with its address, the
physical reticle and bank, and for a write the mask and data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read after write to the same address
     - Both go to the same physical bank in request order, and the far bank
       executes requests to one bank in link order, so the read returns the
       written bytes.
   * - two writes to the same address
     - The later write's enabled bytes win.
   * - requests to different banks
     - The far banks may complete them in any order. The port answers in
       request order.
   * - configuration write, then a request to the affected bank
     - The request uses the new shadow entry only after a swap, and the new
       failed-bank register at once.
   * - configuration read after a configuration write to the same entry
     - Returns the written value.
   * - swap among outstanding requests
     - Requests before the swap use the old copy and are answered before the
       swap. Requests after it use the new copy.
   * - configuration read with four answers already waiting
     - Held at ingress (``req_ready`` stays high into the skid buffer, then
       low) until a slot frees.
   * - a request while the link trains
     - Held at ingress. Outstanding requests stay outstanding and are
       replayed.
   * - neighbor core reset with requests outstanding
     - Every outstanding read or write is answered with ``far-side error``.
   * - core reset of this port
     - Every outstanding request is dropped without an answer.

Link lanes
----------

Transmit lane N drives ``txN_data[63:0]`` and ``txN_ctrl[7:0]`` from
``link_clk`` registers and forwards ``txN_clk``, an inverted copy of
``link_clk``. Every data and control bit of a lane switches within 50 ps of
the falling edge of ``txN_clk`` at the pins, so the neighbor captures on the
rising edge, centered in the bit.

Receive lane N is captured on the rising edge of ``rxN_clk``. Data must be
valid from 220 ps before to 220 ps after that edge at the pins.

The flit format, the word-valid bit, the CRC and the link rules are in the
specification (Link protocol).

Scan
----

In ``shift`` mode ``scan_en`` is 1 and every flop shifts from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 9 are on ``core_clk``, 10 and 11 on ``link_clk``,
and 12 to 15 on ``rx0_clk`` to ``rx3_clk``. ``scan_en`` must be 0 in
functional operation.
