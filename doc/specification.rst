Mobara-MFP specification
========================

Mobara-MFP is one memory fabric port of a stitched multi-reticle training
accelerator. It takes one memory request per core cycle from a compute tile,
maps its address to a physical SRAM bank on a neighboring reticle while
steering around banks that failed wafer test, and sends it over a four-lane
forwarded-clock link across the reticle stitch. Responses come back over four
receive lanes in any order and leave the port in request order.

The block is one flat level, ``mfp``, implemented in ASAP7 at 1.5 GHz with
15 SRAM macros. The ports, opcodes, status codes and configuration packets are
given in the interface document. This document gives the function, the link
protocol, the clocking and reset behaviour, and the budgets from which the
floorplan and constraints are derived.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - registers
   * - ``core_clk``
     - reticle clock tree
     - 666.67 ps
     - request, tracker, link layer and response logic, all 15 macros, the
       write side of the transmit lane FIFOs, the read side of the receive
       lane FIFOs
   * - ``link_clk``
     - link PLL outside the block
     - 833.33 ps
     - transmit read control, lane output registers, forwarded-clock gates
   * - ``rx0_clk`` to ``rx3_clk``
     - forwarded by the neighbor
     - 833.33 ps
     - lane capture registers and the write side of that lane's FIFO
   * - ``tx0_clk`` to ``tx3_clk``
     - generated on the output ports, inverted ``link_clk``
     - 833.33 ps
     - none

The six input clocks are asynchronous to one another. The receive lane clocks
come from the same reference as ``link_clk`` with unknown phase. Every crossing
is a Gray-pointer FIFO or a two-flop synchronizer (``sync_2ff``).

The modes are ``func`` and ``shift``. In ``shift`` every input clock runs at
10 ns, ``scan_en`` is 1 and the sixteen scan chains shift. Capture uses the
functional clocks with ``scan_en`` at 0.

Request path
------------

A request is accepted on the cycle in which ``req_valid`` and ``req_ready``
are both high. Reads are accepted one per core cycle. After a write,
``req_ready`` is low for one cycle, because a write sends two flits.

The request pipeline has six stages. Edge 0 is the core clock edge that
accepts the request.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - S1
     - ``req_ingress``
     - input register and skid buffer, opcode decode, admission
   * - S2
     - ``bank_map``
     - address hash, registered as the remap macro address
   * - S3
     - ``bank_map``
     - remap read, bank compare and spare steer, exactly one cycle
   * - S4
     - ``tracker``, ``link_tx``
     - tracker allocation, metadata write, flit build and the payload share of
       the CRC
   * - S5
     - ``link_tx``
     - header fields, header and seed shares of the CRC, lane FIFO write
   * - S6
     - ``link_tx``
     - a write's data flit: lane FIFO write

A request with no contention is written to the transmit lane FIFO at edge 5
(a write's data flit at edge 6). The request leaves S1 only when every
resource that it can need downstream is reserved, so S2 to S6 never stall.
A transmit reservation is released when its flit is written, when its request
turns out to be answered locally, or when its flit is dropped. A new session
drops the flits in S5 and S6, and a write whose header it drops in S5 loses
its data flit too and releases both of its reservations.

A flit written into an empty transmit FIFO at a core edge is on the lane pins
after the fourth ``link_clk`` edge that follows, at the latest: two
synchronizer stages for the write pointer, one more edge when the first stage
resolves late, and the output register. A word captured at an ``rxN_clk`` edge
is written to its FIFO at the next lane edge and is seen as present after the
third ``core_clk`` edge after that write, at the latest.

Admission
~~~~~~~~~

The request in S1 advances at the next edge only if all of these hold:

* the core domain is out of reset and the remap sweep has finished;
* the tracker has a free entry beyond those reserved by S2 and S3;
* for a read or write, the link is up, no replay or control flit is waiting,
  no NAK repeat falls due within 8 core cycles, and the link transmitter has
  room for the request's flits (one for a read, two for a write) beyond its
  reservations: replay buffer slots, transmit FIFO entries under the queue
  limit, and far-end credits above a control reserve of one credit
  (Credits), so ``C`` must cover the reservations, the request's flits and
  that credit. The transmitter
  registers one budget for each kind at every edge, so a read is never held
  back by the room that a write would need;
* for a configuration read, the local results queue has a free slot beyond
  those reserved;
* for a swap, the tracker is empty and S2 to S4 hold nothing;
* the request before it was not a write admitted at the previous edge.

The transmit queue limit (``TX_QUEUE_LIMIT``, 10 flits) bounds the transmit
FIFO's occupancy with flits in flight. The acknowledgement and credit counts
that a flit carries are filled at its FIFO write, so the limit also bounds how
old they are when they reach the far end.

Address hash
~~~~~~~~~~~~

The address is a byte address of a 32-byte line. The logical bank is the XOR
fold

``lbank = a[12:5] ^ a[20:13] ^ a[28:21] ^ a[36:29] ^ a[44:37] ^ {5'b0, a[47:45]}``

Remap and spare steer
~~~~~~~~~~~~~~~~~~~~~

The active remap copy holds one 34-bit entry per logical bank.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 33
     - valid
   * - 32
     - failed
   * - 31:28
     - reticle
   * - 27:16
     - bank
   * - 15:12
     - spare reticle
   * - 11:0
     - spare bank

Sixteen failed-bank registers hold ``{valid, reticle[3:0], bank[11:0]}``. The
primary target ``{reticle, bank}`` is failed when the entry's failed bit is
set or any valid failed-bank register equals it. The outcome is:

#. entry not valid: answered locally with status ``no valid map``;
#. primary not failed: sent to the primary target;
#. primary failed and the spare target equal to no valid failed-bank register:
   sent to the spare target;
#. primary and spare both failed: answered locally with ``no valid map``.

A request answered locally takes a tracker entry and is answered in order,
without a flit.

Configuration
~~~~~~~~~~~~~

Configuration packets are requests (interface document, Configuration). A
configuration write reaches the shadow macro or a failed-bank register in S3,
so the next request in S3 sees it. A configuration read reads the addressed
copy in S3 and pushes its 34-bit answer into ``local_results`` in S4.

A swap is held in S1 until every earlier request has retired and S2 to S4 are
empty. In S3 it flips the active copy, and every later request reads the new
copy. It is answered with status ``ok``.

After a core reset both copies are swept to zero entries (not valid) in 256
core cycles, with ``req_ready`` low. Until the first swap every request that
needs a map is answered with ``no valid map``.

Tracker and response path
-------------------------

The tracker is a 512-entry ring. Entries are allocated in S4 in request order
at the tail and retired in order at the head. Each entry has in flops a
completion bit, a 2-bit status, an awaiting bit (a far response is due) and a
9-bit data location. The metadata macros hold the tag and the entry type
(far read, far write, local with data, local without data), written through
the mask, two entries per row. With every response withheld the port takes
514 requests: 512 in the tracker and one each in the input register and the
skid buffer.

Response data
~~~~~~~~~~~~~

The eight ``fakeram_256x64`` macros form two single-port banks of 256 rows by
256 bits. Only far read responses are written. A response is written to a free
row of the bank that retirement does not read in that cycle (with no read,
the bank with more free rows), the lowest free row first, and the row is kept in the entry's location field. If that bank is
full, the row goes to the other bank and the write wins over the retirement
read, which then waits one cycle. A row is freed when its entry is read at
retirement. The two banks hold 512 rows, and at most 511 can be in use while a
response is written, so a write always finds a row.

Writing to the bank that retirement leaves free holds 0.8 reads per cycle for
every response order, including orders that return all even entries of a group
before all odd ones.

Response pipeline
~~~~~~~~~~~~~~~~~

Edge P is the edge at which the four receive FIFO heads are popped.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - P
     - pop of the four lane heads into the receive register
   * - P+1
     - CRC syndrome of the data and header shares registered
   * - P+2
     - seed share added, check and decode; the response (index, kind,
       status, data) registered at the tracker and the data macros
   * - P+3
     - data macro write, completion and status set; the head check sees this
       write as well as the bitmap
   * - P+4
     - data and metadata macro read of the head entry
   * - P+5
     - retire buffer (three entries) loaded
   * - P+6
     - response register loaded; ``rsp_valid`` is high after P+6

The response is registered at the tracker before it is used, because the
check at P+2 fans out to 512 tracker entries and eight macros, which does not
fit in one cycle after the CRC compare.

With ``rsp_ready`` high and the response at the head, ``rsp_valid`` is high
after edge P+6 and the response is taken at edge P+7, seven core cycles after
the pop, unless the bank that retirement leaves free is full, when the write
takes the other bank and the head read waits one cycle. A retirement reads its
data one cycle after the data's write. Data is not bypassed around the macro.

Retirement issues at most one entry per cycle. It issues the head entry when
its completion bit is set (or it is completed in this cycle) and fewer than
five retired entries are still to be transferred (in the read stages, the three
retire buffer slots and the response register with its skid slot), counting
every read in flight. An entry's tracker index can therefore be reused while
four answers wait ahead of it at the port. A place freed by a transfer at the
port in a cycle counts as free in that cycle. Counting the retire buffer alone would hold retirement to two
entries in three cycles, below the read rate. Local answers with data take the head of
``local_results``. Responses carry zero data unless the status is ``ok`` and
the request was a read or a configuration read.

A far response whose index is not awaiting (an old session, a duplicate) is
dropped.

Link protocol
-------------

Flits
~~~~~

A flit is 288 bits, sent in one link cycle on all four lanes: 256 payload
bits and 32 control bits. Lane N carries ``payload[64N+63:64N]`` on
``txN_data`` and control byte N on ``txN_ctrl``.

Bit 0 of each control byte is the word-valid bit. The other 28 control bits
form ``F = {crc[11:0], header[15:0]}``, and bits 7:1 of control byte N carry
``F[7N+6:7N]``. An idle word has all 72 bits zero and is never written to a
receive FIFO.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind
   * - 10:2
     - tracker index
   * - 11
     - status: far-side error (responses), zero in requests
   * - 13:12
     - acknowledgement count, low two bits
   * - 15:14
     - credit count, low two bits

.. list-table:: Kinds
   :header-rows: 1

   * - kind
     - port to neighbor
     - neighbor to port
   * - 0
     - link control
     - link control
   * - 1
     - read request
     - read response
   * - 2
     - write header
     - write response
   * - 3
     - write data
     - not used

Kinds 1 to 3 are sequenced. A request payload holds the address in bits 47:0,
the physical reticle in 51:48, the physical bank in 63:52 and, in a write
header, the byte mask in 95:64. The other bits are zero. A write data flit
carries the write data. A read response carries the read data, and a write
response a zero payload.

CRC
~~~

The CRC is 12 bits with polynomial x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F),
no reflection and no final XOR. The message is ``{payload[255:0],
header[15:0]}``, most significant bit first. The register starts at
``12'hFFF ^ {4'h0, seq[7:0]}`` for a sequenced flit and ``12'hEFF`` for a
control flit, so a flit counted under a wrong sequence number fails.

The CRC is linear, so it is computed as the XOR of three shares: the payload
share (payload followed by sixteen zero bits, from a zero start), the header
share (zero payload followed by the header, from a zero start), and the seed
share (272 zero bits from the start value). The transmitter computes the
payload share in S4 and the others in S5. The receiver computes the first two
at P+1 and adds the seed share at P+2.

Control flits
~~~~~~~~~~~~~

Control flits are not sequenced, take no replay buffer slot, and carry full
values in the payload.

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - 3:0
     - type: 1 training, 2 NAK, 3 replay start, 4 refresh
   * - 4
     - up: written in UP (training)
   * - 15:8
     - acknowledgement count (E)
   * - 23:16
     - credit count (the receive FIFO pop count P; training: the credits
       that the writer has spent since it came up)
   * - 31:24
     - sequence number (NAK: the expected one, replay start: the first
       replayed, refresh: zero, ignored)
   * - 25:24
     - echo: the far end's training round last received (training, in
       place of the sequence number)
   * - 32
     - new session (training)
   * - 33
     - seen (training)
   * - 35:34
     - training round (training)
   * - 64N+39:64N+36
     - training index, in every lane word of a training flit
   * - 64N+63:64N+40
     - training marker ``24'h5AC396``, in every lane word of a training flit

The header of a NAK, replay start or refresh has kind 0, index and status
zero, and the current low bits of both counts. A training flit has the header
``16'h0FFC``: kind 0, tracker index 511, status 1 and zero counts. Its payload
carries a zero acknowledgement count and, in the credit count field, the
number of non-training flits that its writer has written since it came up,
modulo 256 (Credits). A training flit written in TRAIN carries zero there.

A popped flit is a training flit when two or more of its lane words carry the
marker and at least two of its header's kind, status and index fields hold
their training values (kind 0, status 1, index 511), whether its CRC passes or
not. Requests carry status 0, and a response with far-side error carries a
zero payload, so no other flit is classed as a training flit, whatever data it
carries. One error spoils at most one marker word or one of the three fields,
so it never makes a training flit count as a pop. A flit whose data holds the
marker in two words can, with one error in its header, be taken for a training
flit that fails its CRC and go uncounted, which only under-counts.

Sequence numbers and acknowledgements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 8 bits. The transmitter assigns them in order (next
number ``N``) and keeps each sequenced flit in the replay buffer slot of its
number until it is acknowledged. ``A`` is the oldest unacknowledged number, and
at most 255 flits are unacknowledged.

The receiver keeps ``E``, the next number to accept, and ``R``, the number
under which the next sequenced flit is checked. A sequenced flit whose CRC
passes under ``R`` is accepted when ``R == E`` (then ``E`` advances) and
dropped as a duplicate otherwise. ``R`` advances on every good sequenced flit.
While a NAK is pending, or before the first replay start after training,
sequenced flits are dropped unchecked and ``R`` does not move.

The acknowledgement count is ``E``. Its low two bits go in every header. On a
good flit the transmitter advances ``A`` by ``(ack - A[1:0]) mod 4``, never
past ``N``. A full value from a control flit sets ``A`` when it lies between
``A`` and ``N``. The counts are filled when the flit is written to the lane
FIFO and are never stored for replay. An advance of four or more between two
flits is taken as less than it is, so the counts can only under-count.

Credits
~~~~~~~

The transmitter holds one credit per free entry of each far receive FIFO
(``C``). Every non-training flit takes one credit. The receiver counts every
non-training flit that it pops, good or bad (``P``, 8 bits). Training flits
are never counted, and their writer spends no credit on them. A port sets
``P`` to the credit count of every good training flit that it takes. A
training flit written in TRAIN carries zero. On a good flit the transmitter
adds
``(credit - V[1:0]) mod 4`` to ``C`` and to its view ``V`` of ``P``. A full
value adds ``(P - V) mod 256``.

A sequenced flit is written only while ``C`` is at least 2. A control flit is
written while ``C`` is at least 2, or with the last credit only when it reports
pops that the far end has not yet counted (``P`` differs from the far end's
view, below). Otherwise both ends could spend their last credits on flits that
report nothing and wait on each other for good. While a NAK is pending, a
refresh never takes the last credit, which is kept for the NAK repeat. The far
end advances its rebuilt view on the headers that the port then drops
unchecked, so it sends no refresh, and a port that had spent its last credit
could not repeat the NAK. A port in UP whose ``C`` stays below 2 for 1024 core
cycles retrains, which recovers a credit report lost to an error.

When the link comes up, ``C`` is set to the far FIFO depth less one and ``V``
to zero. The one entry left out covers a training flit that can still stand in
the far FIFO, because training flits are never counted and the deskew keeps
at most one of them on each lane (Training).

A port that comes up before the far end spends credits on flits that the far
end discards uncounted while it trains. Its answer in UP carries the credits
that it has spent since it came up, and every flit that it wrote before the
answer has left the far FIFO when the far end takes the answer, popped or
discarded, so the far end sets ``P`` to that count. The far end's next full
count, in its replay start or a refresh, then returns every credit that the
discarded flits took. A far end that takes the answer in UP has usually
counted every flit ahead of it, and the count then equals ``P``. It differs
after a reset during training, when the far end came up as it wrote its seen
flit, on a seen flit of the reset end's earlier training, and the reset end
discarded its replay start before coming up itself.

The receiver keeps a rebuilt view of the far end's ``V`` for the refresh rule
(below). A training flit sets it to zero, because its writer has taken no
count since it came up, except an answer taken in UP, which keeps it.

These are the rules of release 1.0, and they leave one case open (design
review, row 23). With a NAK pending, a port can reach its last credit on a NAK
or a replay start, which it must send. With no pops left to report, its NAK
repeat then waits for the credit timeout and the link retrains, which costs
time but no flit.

No rule local to the transmitter closes the case at the read rate of 0.8 per
core cycle within the legal range of ``LANE_FIFO_DEPTH`` (Lane FIFOs). The
credits are spent before the first error arrives, so credits held back only
while a NAK is pending come too late. A port must already hold two credits at
its first error, one for the NAK and one for its repeat, and every flit but a
NAK must therefore stop two credits higher than the rules above allow. In the
protocol model the rules that hold credits back only while a NAK is pending,
and one credit held back at all times, each leave a NAK repeat without a
credit. Two credits held back pass the safety checks and, with the training
answers of the link repairs, the liveness check too (Protocol model). Every credit held back is one FIFO entry less to cover the credit
round trip. Copies of the released RTL with the send thresholds of
``link_tx`` and its admission budget raised by the credits held back (the
credit timeout left as it is) give these read rates, in reads per 1000 core
cycles:

.. list-table::
   :header-rows: 1

   * - credits held back
     - ``LANE_FIFO_DEPTH``
     - ``workload``
     - ``even_odd``
   * - none (release 1.0)
     - 22
     - 800.0 (seeds 1 and 2)
     - 800.0 (seeds 1 and 2)
   * - 1
     - 22
     - 800.0 (seeds 1 to 4)
     - 800.0 (seeds 1 to 4)
   * - 2
     - 22
     - 760.0 (seeds 1 to 3), 720.0 (seed 4)
     - 752.0 to 753.5 (seeds 1 to 4), under the bench's 790
   * - 2
     - 23
     - 800.0 (seeds 1 to 4)
     - 800.0 (seeds 1 to 4)

Two credits held back keep the read rate only at a depth of 23, above the
legal range, so the credit rule of release 1.0 stands. The copies are patches
of the link RTL of release 2.0 (``make credit-reserve-rates`` at commit
``769f2ab``), with the neighbor of that release's testbench. These copies raise the
NAK's threshold too, so they measure the read rate only. In study runs each
of them still failed the bench case ``nak_credit`` (Protocol model) at seeds
1 to 4, which no make target repeats.

NAK credit wait
~~~~~~~~~~~~~~~

Release 1.2 keeps the credit rules above and shortens the wait of the case
that they leave open. Release 1.2 built the rule from spare gates in metal
(Spare cells, The release 1.2 fix); from release 2.0 on it is part of the RTL
of ``link_tx``, with the same function. In UP, a port whose ``C`` has stayed below 2 for
``T`` = 256 core cycles while its NAK is pending retrains, as it does at the
credit timeout. The repeat still finds no credit, so the case still ends in a
retrain, but after at most ``T`` core cycles from the moment the repeat falls
due instead of up to 1,024. No register counts the time since a repeat fell
due (the repeat timer of ``link_rx`` stops while the repeat waits), so the
rule reads the registers that measure the stretch itself:

.. list-table::
   :header-rows: 1

   * - register or net
     - in ``link_tx``
     - meaning in the rule
   * - ``credit_timer``
     - counts core cycles in UP with ``C`` below 2, cleared at 2 or more and
       at a link restart
     - bits 9 and 8: the stretch has reached 256
   * - ``fill_nak_pending``
     - the NAK-pending state of ``link_rx``, registered in ``link_tx``
     - the NAK is pending, one cycle late
   * - the enable of ``credit_timer``
     - UP, no link restart, no reset, and ``C`` below 2
     - the rule acts only where the credit timeout acts

The term is ORed into the next state of ``credit_timeout``, which
``link_rx`` already takes as a retrain in UP. It reads only registers and
nets local to ``link_tx``: the registered copy of the NAK state rather than
``nak_due``, which crosses the lane strip from ``link_rx``, and nothing that
depends on ``nak_go``, ``nak_sent`` or ``room``, whose FIFO level arrives late
in the cycle. A rule on the low bits of ``credit_timer`` would be wrong: they
wrap, and in an ordinary lost-NAK recovery the repeat falls due at about 110
counts and leaves on the kept credit while ``nak_due`` is still set.

While a NAK is pending, the port drops sequenced flits unchecked, so the
counts in their headers never reach ``C``. Credits then come back only on a
control flit of the far end: a replay start, a NAK, or a refresh after a pop
that no header of the far end has reported. ``T`` must therefore cover the
longest stretch of ``C`` below 2, with the NAK pending, in a recovery that ends
without a retrain under the release 1.0 rules:

.. list-table::
   :header-rows: 1

   * - part of the stretch
     - core cycles
   * - ``C`` below 2 before the first error, at most one credit round trip
       and the far end's 16 idle cycles before a refresh
     - 23 + 16 = 39
   * - the first NAK and the drain of the port's own sequenced flits to the
       kept credit
     - 1
   * - the repeat timer, from the NAK to the repeat
     - 128
   * - the repeat's flit choice and write
     - 2
   * - the repeat to the far end and its answer back, one credit round trip
       (18 link cycles, the transmit queue of 10 flits included)
     - 23
   * - the far end drains S2 to S6 before its replay start
     - 5
   * - a far end at its last credit answers only after its refresh path:
       16 idle cycles and the flight of the refresh
     - 16 + 11 = 27
   * - total
     - 225

``T`` = 256 leaves 31 core cycles over that stretch and is a quarter of the
credit timeout. The rule and the timeout share ``credit_timer``, so the rule
adds no register and is built from five spare gates (Spare cells, The release
1.2 fix).

The cases in which the rule can act against the intent end as follows:

* Both ends in the row 23 state at once: each port retrains at its own wait
  or at the far end's training flit, whichever comes first, and both come up
  in one new round, as after any retrain.
* The wait ends during a training or a replay start: outside UP
  ``credit_timer`` is cleared and the rule cannot act. A replay start that
  arrives in the cycle the wait ends clears the NAK a cycle too late for the
  registered copy, so the port retrains once. After the training the replay
  from ``A`` resends every unacknowledged flit, so no flit is lost.
* A credit report that arrives in the cycle the wait ends: the new credits
  reach ``C`` at the same edge as the rule, and the port retrains once, at a
  cost of time only.
* The rule with the credit timeout, the acknowledgement timeout or the
  retrain after three NAKs: ``link_rx`` takes every cause as one retrain, and
  the round advances once. The rule can hold ``credit_timeout`` for a second
  cycle, which falls in TRAIN, where ``link_rx`` ignores it.
* A far end whose FIFO stays full: a receive FIFO is popped whenever all four
  lanes hold a word, so it stays full only while its port is out of UP, and
  the port then retrains by its own training flits. Without a NAK pending the
  rule never acts.

The protocol model gets the rule as a variant of its own (Protocol model).
Its timers have no lengths, so it cannot test the derivation of ``T``. The
bench does, in the case ``nak_wait`` and by the count of the rule's firings
in every ordinary run (``runs/reports/bench_1_2.rst``).

Refresh
~~~~~~~

Each port keeps the values of ``E`` and ``P`` that the far end can have
rebuilt: they advance by the low-bit difference of every header sent and take
the full value of every control flit sent. A refresh flit is written when
``E`` or ``P`` is three or more ahead of that view, or, after 16 core cycles
with no flit written, when ``E`` is ahead at all or ``P`` is ahead by the pop
of any flit other than a good refresh flit, which includes a nonzero count
set from a training flit. Comparing with the rebuilt view,
not with the last value sent, catches counts that the two header bits aliased.
The pop of a refresh reaches the far end on the next flit but never calls for
a refresh in return, so an idle link goes quiet. The protocol model checks the
more eager rule of a refresh whenever a count is ahead. In steady traffic every flit carries the counts, so no refresh is
needed.

NAK and replay
~~~~~~~~~~~~~~

In UP, a flit whose CRC fails, of any kind, makes the receiver send a NAK
carrying ``E`` and enter the NAK-pending state, unless it is in that state
already. Flits that fail in TRAIN are dropped. While a NAK is pending, the NAK
is sent again every 128 core cycles. When no replay start has arrived 128 core
cycles after the third repeat, the link retrains.

A NAK with sequence number ``S`` acknowledges every flit before ``S`` and
starts a replay. The transmitter holds new requests, lets S2 to S6 drain, sends
a replay start carrying ``S`` and the full counts, and then sends every flit
from ``S`` to ``N - 1`` from the replay buffer with fresh counts and CRC. The
payload share of the CRC is kept in the replay buffer beside the payload. A
replay start sets ``R`` to ``S`` and ends the NAK-pending state.

A replay from ``A`` also starts when flits are unacknowledged and ``A`` has not
moved for 1024 core cycles, which covers a lost last flit, and after every
training, before any new flit.

The link also retrains, in place of a fourth NAK, when a flit fails after three
NAKs with no sequenced flit accepted since the first of them
(``NAKS_WITHOUT_PROGRESS``). A lost lane word leaves the lanes one word apart,
and a flit joined across the gap still passes its CRC when the skewed lane
carries the same word in both flits. Lane 1 carries no CRC bits, and its word
is the same in a replay start and in a read request or write response of
tracker entries 0 to 31 that carry the same acknowledgement count. A replay
start can then pass while the first replayed flit fails, round after round,
and every round refills the lanes well within the 32 cycles of the empty-lane
rule. Any other flit joined across the gap passes the CRC with a chance of 1
in 4096 and is taken with wrong contents. About ten joined flits can be
checked before the retrain after three NAKs ends it: the failing flit of each
NAK, and the replay starts and refreshes that answer each NAK and repeat. The
empty-lane rule ends it sooner once the far end pauses for 32 core cycles. A
lost lane word therefore lets a flit through with wrong contents with a chance
of about 1 in 400.

Training
~~~~~~~~

The link state in the core domain is DOWN, TRAIN or UP. Each entry to TRAIN
advances the port's 2-bit training round, and every training flit carries the
round, the round last received from the far end (the echo) and the seen bit.

* DOWN holds while the core domain, the link domain or any receive lane is in
  reset, or any lane FIFO reset handshake is incomplete. Then TRAIN follows.
* UP moves to TRAIN when a link-side reset is seen, when a good training flit
  arrives whose round differs from the far round that this UP began with, or
  whose new-session bit is set while its seen bit is clear or a flit other than
  a training flit has already arrived in this UP (New session), when some
  receive lanes hold words
  while another stays empty for 32 core cycles, when a third NAK repeat goes
  unanswered for 128 core cycles, at a failing flit after three NAKs with no
  flit accepted, or when ``C`` stays below 2 for 1024 core cycles, or, from
  release 1.2, for 256 core cycles with a NAK pending (NAK credit wait).

In TRAIN the port writes a training flit every 24 core cycles, with the
training index advanced each time. Seen is set once a good training flit has
arrived in this TRAIN (the training flit that ended UP counts). The port goes
UP when it has sent a training flit with seen set and receives a good training
flit with seen set whose echo equals its own current round, in either order. A
non-training flit never ends TRAIN, because flits of an earlier round can
still be in flight.

Every training flit carries an up bit, set when it is written in UP. In UP, a
good training flit of the far round that this UP began with, and that does not
end UP, is answered with one training flit when its up bit is clear. Its
writer still trains, so it has not taken a seen flit of this port that echoes
its round, for example because its own seen flit failed its CRC and this port
came up on an earlier one. The answer has seen set, echoes the far round and
has the up bit set. A flit with the up bit set is never answered, so two ports
in UP never answer each other, and the answers are spaced by the training
interval. The far end has discarded every flit that this port wrote since it
came up, so a replay from ``A`` follows the answer, as after training, and
the answer carries the credits spent on them (Credits). Neither kind of flit
changes anything else in UP.

A training flit must reach the far lanes alone, because a far end in TRAIN
discards each lane down to its newest word (below). The port writes no other
flit for 16 core cycles after a training flit (``QUIET_CYCLES``), and in UP
it writes an answer only once S2 to S6 and the transmit FIFO are empty, so
that the answer does not wait behind other flits. The 16 cycles cover the
skew between the lanes, the three core cycles in which a word becomes visible
and the two-cycle decision of the deskew.

In TRAIN, a good training flit whose round differs from the far round last
received clears the record that a training flit with seen set has been sent,
so the port must send one that echoes the new far round before it goes UP.
This covers a late new-session flit that sends a port back to TRAIN: the far
end then retrains into a new round, and without the rule the port could come
up on the far end's flit while its own flits echoed the old round, leaving
the far end in TRAIN for good. After a core reset of one end, the other end
can therefore train twice, and clear its session twice, before both are up.

Lane alignment is the deskew. In TRAIN the receiver discards, lane by lane,
every head word that lacks the training marker and every marked head word
with another word behind it, whatever the other lanes hold. When every lane
holds exactly one word and all four hold the marker, the four are popped
together if their indices are equal, and are otherwise kept until more words
arrive. A lane that missed its word of a training flit therefore never holds
the other lanes' words of it, or the words behind them, and each lane keeps
at most one stale training word. The far end writes a
training flit at most once in 24 core cycles, far longer than the skew between
lanes, so the newest word of every lane belongs to the same training flit, and
the lanes align on it whatever their heads held before: an index with an
error, data that looks like a training word, words that one lane missed, or
the words that the lanes kept while the port was DOWN, which pops nothing. In
UP the four heads are popped together whenever all four lanes hold a word.

The lanes may arrive up to 8 link cycles apart. In TRAIN the quiet cycles
after a training flit (16 core cycles, about 14.7 on the lanes) must cover the
skew, the core cycle of the two-word flag and the three core cycles from the
last lane's word to the pop, which allows 10.7 core cycles, 8.6 link cycles.
In UP the empty-lane rule of 32 core cycles allows about 23 link cycles, and
the FIFO depth any skew, because a lane ahead holds only words of flits that
are not yet popped, which the credits count. The read rate does not hold at
that skew: each link cycle by which the last lane trails adds a link cycle to
the credit round trip, and the rate has no margin beyond the minimal
neighbor's share (Credit round trip and FIFO depth). The testbench's lanes
arrive within about 0.6 link cycles.

New session
~~~~~~~~~~~

From a core reset until the link first comes up, every training flit that the
port sends has the new-session bit set. A port that receives a good training
flit with new session set while in TRAIN, or that leaves UP for it, clears
``E``, ``R``, ``N`` and ``A``, empties its replay buffer, completes every
tracker entry that awaits a far response with status ``far-side error``, and
sets the new-session bit in its own training flits until it next comes up, so
that the far end clears its session too. The clear is repeated for every such
flit while in TRAIN, which changes nothing after the first.

In UP a new-session flit ends UP only when its seen bit is clear, when its
round differs from the far round that this UP began with, or when a flit other
than a training flit has already arrived in this UP. A new-session flit with
seen set of that round was written before the far end came up in the session
that this UP has joined: the port came up on a seen flit of that round, which
follows every seen-clear flit of the round, and the far end writes its other
flits only once it is up. Such a late flit is handled as any training flit of
its round, so it never clears one end's session after the other end has taken
flits. A far end whose core is reset again starts its new TRAIN with seen
clear, and once it has written any flit in UP, a later new-session flit of its
own ends UP by the third condition. One sequence is left open: the far end's
only seen-clear flit fails its CRC, this port's answer to a late flit of the
old session then sets the far end's seen, and no flit that the far end wrote
in UP had reached this port. This port then keeps its session while the far
end starts a new one.

The neighbor drops every response of the old session. Every accepted request
is therefore answered unless this port's own core is reset, apart from the
sequence above.

Protocol model
~~~~~~~~~~~~~~

The link rules are checked in Murphi (``make model``). The link model joins two
ports by two ordered queues, each of which stands for the lanes and the far
receive FIFO of one direction, at the smallest sizes that still show wrap and
aliasing: sequence numbers modulo 4, 1-bit header counts, 2-bit pop counts and
2-bit training rounds. Port 0 is the requester and port 1 answers. The runs
carry one request identifier, or two in ``link_collide``, and a far FIFO depth
of 3 or 4. Each run allows one fault, or two where its case says so.

The model states the training rules of Training and New session, and the
training count of Credits, as follows.

* A core reset restarts the round at 0, so the round of the next TRAIN is 1
  whatever it was before.
* In UP a good training flit ends UP when its round differs from the far round
  of this UP, or when its new-session bit is set and either its seen bit is
  clear or a good non-training flit of the far end has arrived in this UP. Such
  a flit is a replay start, a NAK, a refresh or a sequenced flit whose CRC
  passes under ``R``.
* A port that clears its session for a new-session flit sets the new-session
  bit in its own training flits until it next comes up.
* A training flit written in UP has the up bit set. An end in UP answers once
  every good training flit of its far round that does not end UP and has the
  up bit clear.
* An end in TRAIN drops every non-training flit uncounted, as the deskew
  does.
* A training flit carries the number of non-training flits that its writer
  has written since it came up, modulo the pop count, and zero when written in
  TRAIN. A good training flit taken in TRAIN, or one with the up bit clear,
  sets ``P`` to that count and the rebuilt view of the far end's view of ``P``
  to zero. An answer taken in UP sets ``P`` to its count and keeps the
  rebuilt view.
* In TRAIN a good training flit of a new far round clears the record that a
  seen flit has been sent.

Besides the model's own rules, these checks apply in every run:

* every request is answered once, with its own data, and a request is
  delivered only if it was sent or was still in flight when its session was
  cleared;
* credits never exceed the far depth less one, and no FIFO overflows;
* with both ends UP, the lanes empty and no answer due, the credits of each
  end and the pops that the far end has counted but not yet reported add up to
  the far depth less one, so no credit is lost;
* no count runs ahead of the truth: no acknowledgement lies past the last flit
  sent or covers a flit that the far end did not accept;
* no state meets a flit it does not expect;
* a port sends at most 12 NAKs (three NAKs and three repeats of each) before it
  accepts a sequenced flit or trains;
* no NAK repeat is left without a credit because a refresh took the last one
  while the NAK was pending;
* no session is cleared with a request outstanding before the first fault, so
  a late new-session flit never answers a request with ``far-side error``;
* an end in UP writes a training flit only to answer one that the far end
  wrote in TRAIN;
* every state can still reach one in which both ends are UP and every request
  is answered, and one in which each end can send (liveness).

A further check holds that a port can send its NAK repeat when the repeat falls
due. It is waived in two states in which the RTL retrains before a repeat falls
due at 128 core cycles. In one the far end is out of UP, and its training flit
comes within 24 core cycles. In the other the port's own lanes are skewed, and
the empty-lane rule retrains at 32 cycles. The credit rule of release 1.0
passes the check with one error and fails it with two (Credits). ``link_nak``
and ``link_start`` therefore run without it, and ``link_nak_credit``, which
allows two errors with the check, is expected to fail.

Timing
^^^^^^

The model has no timer lengths, so it holds to the following orders, which the
lengths ensure.

* Timers expire only with the lanes empty and with no flit that an end in UP
  has the credit to send (a NAK, a replay start, a replayed flit, an answering
  training flit or a refresh that the port's refresh rule calls for), because
  every timer is longer than a round trip and than the 16 idle cycles of a
  refresh. Without that, the empty-lane timer would end every lost word at
  once. The refresh itself is sent on the more eager rule, whenever a count is
  ahead.
* At most one training flit is in flight in each direction, because training
  flits are written at most once in 24 core cycles, longer than their flight.
* An end leaves DOWN only when every flit that it launched before its reset has
  left the lanes, and only while no training flit that echoes its next round
  is in flight toward it or owed by the far end as an answer. A reset lasts at
  least 20 ns and its FIFO handshake about 10 ns more, while a flit's flight
  is about 7 ns and an owed answer is written within one training interval
  (16 ns).

Without the third order the model finds two failures, both ending with
credits above the far depth. In one the requester is reset just after its
seen flit and replay start leave, and trains again in round 1. The responder
takes the stale flits, comes up and reports the pop of the stale replay start,
while its training flit, which echoes the old round 1, brings the requester up.
The requester then takes credit for its own old replay start. In the other the
responder is reset during start-up and comes up on the requester's answer to
one of its stale training flits, written after the reset, and the requester's
replay start reports a pop of the responder's old life. Training after a core
reset therefore rests on the minimum reset length (Reset behaviour), because
the round restarts at 1.

A lost lane word is modeled in two ways. Either every flit fails until
training, or the skewed lane carries the same word in neighboring flits, and
then every control flit passes joined across the gap while every sequenced and
training flit fails.

Runs
^^^^

At a far depth of 3 a port that comes up holds two credits and spends one on
its replay start, so no request is taken before the far end's replay start,
which follows any late training flit of the far end, and an end in UP left
below two credits retrains at the credit timeout after a fault. Neither
``late_session`` nor ``lost_seen`` below can happen there, so runs at a far
depth of 4 cover the training rules. Those with requests grow past the
time limit under most faults, so ``reset_4`` takes a transmit link reset of
the requester alone and checks safety only, and the training runs carry
control flits only. ``link_start`` checks safety only, because with its
liveness check it ran for 299.6 s of the 300-second limit of a run.

The results of ``make model`` (``THREADS=4``) are:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - states
     - rules fired
     - time
   * - ``link_collide``
     - depth 3, two requests, no fault
     - 1,272,816
     - 2,534,012
     - 25 s
   * - ``link_crc``
     - depth 3, one request, one corrupted flit
     - 2,709,689
     - 5,770,576
     - 66 s
   * - ``link_lost``
     - depth 3, one request, one lost lane word of either kind
     - 3,150,301
     - 6,666,670
     - 80 s
   * - ``link_reset``
     - depth 3, one request, one link-side reset
     - 2,749,577
     - 5,947,908
     - 70 s
   * - ``link_session``
     - depth 3, one request, one core reset of either end
     - 4,304,259
     - 9,253,754
     - 104 s
   * - ``link_nak``
     - depth 3, one request, one corrupted flit and then a corrupted NAK
     - 4,425,029
     - 9,045,629
     - 109 s
   * - ``link_start``
     - depth 3, one request, one corrupted flit and then a corrupted replay
       start, safety only
     - 12,387,478
     - 25,550,484
     - 71 s
   * - ``start_4``
     - depth 4, one request, no fault
     - 107,956
     - 241,294
     - 2 s
   * - ``reset_4``
     - depth 4, one request, one transmit link reset of the requester, safety
       only
     - 14,889,717
     - 37,073,974
     - 100 s
   * - ``training_crc``
     - depth 4, no request, one corrupted flit
     - 106,354
     - 244,634
     - 1 s
   * - ``training_lost``
     - depth 4, no request, one lost lane word of either kind
     - 216,524
     - 478,614
     - 4 s
   * - ``training_reset``
     - depth 4, no request, one link-side reset
     - 36,040
     - 86,484
     - 1 s
   * - ``training_session``
     - depth 4, no request, one core reset of either end
     - 26,445
     - 60,396
     - 0 s
   * - ``pipeline``
     - the response pipeline, below
     - 3,066,592
     - 21,131,264
     - 175 s
   * - ``link_nak_credit``
     - as ``link_nak``, with a NAK or a replay start as the second error and
       the NAK repeat credit check, expected to fail
     - 5,960
     - 10,470
     - 0 s
   * - ``late_session``
     - ``start_4`` with the release 2.0 session rules, expected to fail
     - 1,885
     - 3,548
     - 0 s
   * - ``lost_seen``
     - ``training_crc`` with the release 2.0 answer and pop count rules,
       expected to fail
     - 111,050
     - 219,350
     - 4 s
   * - ``discarded_credits``
     - ``training_crc`` with the release 2.1 training count and pop count
       rules, expected to fail
     - 951
     - 1,718
     - 0 s
   * - ``answer_in_up``
     - ``training_reset`` with an answer taken in UP that leaves ``P``,
       expected to fail
     - 4,187
     - 9,933
     - 0 s

The whole command took 19 minutes 45 seconds. ``make model`` fails when a run
finds an error or runs out of time, and when an expected failure passes, runs
out of time or stops on another error than its own.

Release training rules
^^^^^^^^^^^^^^^^^^^^^^

In release 2.0 a good new-session flit ended UP whatever its seen bit, a
port that cleared its session did not set its own new-session bit, an end in
UP answered a training flit only when its echo differed from the end's own
round, and every good training flit cleared ``P``. In release 2.1 a training
flit carried no count, and only those with the up bit clear cleared ``P``. The
model puts these rules back as edits and keeps each failure as an expected
failure. No trace needs a reset.

``late_session`` fails on ``acknowledgement past the last flit sent``. Both
ends train in round 1 from start-up. The requester's seen-clear flit reaches
the responder, which writes a seen flit with the new-session bit. The
requester takes it, writes its own seen flit and comes up. The responder,
which does not have that flit yet, writes one more seen flit with the
new-session bit, then takes the requester's seen flit, comes up, and takes its
replay start and request (``E`` = 1). The late flit reaches the requester in
UP, which leaves UP, clears its session and answers the request with
``far-side error``. Its next training flits have a new round and no
new-session bit, so the responder retrains without a clear, and when both are
up the responder's replay start acknowledges a flit that the requester never
sent. The next request would be dropped as a duplicate. At a far depth of 3
the request cannot leave before the responder's replay start, which stands
behind the late flit, so the failure needs depth 4.

``lost_seen`` fails on its liveness check. The responder's seen-clear flit
gives the requester seen, the requester's seen flit gives the responder seen
and got-seen, and the responder comes up as it writes its own seen flit, which
is its only one and fails its CRC. The requester stays in TRAIN and writes
seen flits that echo the responder's round, and the responder in UP ignores
each one, because its echo equals the responder's own round. At a far depth of
3 the responder falls below two credits after its replay start and retrains at
the credit timeout, so the failure needs depth 4.

``discarded_credits`` fails on the idle credit check. Both ends train in
round 1. The requester takes the responder's seen flit, comes up as it writes
its own seen flit, which fails its CRC, and writes its replay start. The
responder, still in TRAIN, discards the replay start uncounted and writes
another seen flit, which the requester answers. The responder comes up on the
answer, which carries no count, and its ``P`` stays at zero. The requester
then holds two credits at idle, one short of the far depth less one, and no
count will return the missing one. The credit timeout does not act at two
credits, and at a far depth of 3 the same trace leaves one credit, which only
the credit timeout recovers.

Answers in UP
^^^^^^^^^^^^^

An answer taken in UP sets ``P`` to its count, because an end can come up as
it writes its seen flit after it has discarded flits that the far end wrote in
UP. The answer to that seen flit is then the only flit that carries their
count. ``answer_in_up`` keeps ``P`` at an answer taken in UP and fails on the
idle credit check after a transmit link reset. Both ends train in round 1, and
the requester takes the responder's seen flit. The responder is reset and
trains again in round 2, while the requester keeps its record of that seen
flit of round 1. The requester comes up as it writes a seen flit that echoes
round 2, and writes its replay start. The responder takes that seen flit but
has written none since its reset, so it stays in TRAIN, discards the replay
start uncounted, and then comes up as it writes its own seen flit. The requester answers that flit with a count of 1, and with
the answer left out of ``P`` the requester holds two credits at idle. With the
same edit, ``training_session``, ``link_reset`` and ``link_session`` fail in
the same way, after a core reset or a transmit link reset of the responder.

The answer leaves the rebuilt view of the far end's view of ``P`` as it is,
because the far end has already taken counts from this end's flits written in
UP. An answer counts every flit that the far end wrote ahead of it, and an end
already UP has counted each of them unless it discarded them in TRAIN, so the
answer changes ``P`` only in the case above.

Mutants
^^^^^^^

``make -C models mutants`` builds a copy of a run with one rule broken and
checks it on one thread, as the expected failures are checked, so that each
gives the same shortest trace every time. Every copy must fail, and the
twelve took 5 minutes 2 seconds with their builds:

.. list-table::
   :header-rows: 1

   * - mutant
     - rule broken
     - run
     - caught by
   * - ``link_mutant``
     - credits start at the far depth, not one less
     - ``link_collide``
     - credits within the far FIFO depth (29 states)
   * - ``link_stall_mutant``
     - the count of NAKs without progress never advances
     - ``link_lost``
     - NAKs without an accepted flit and without training (1,922,185 states)
   * - ``link_refresh_mutant``
     - a refresh may take the last credit while a NAK is pending
     - ``link_start``
     - NAK repeat without a credit after a refresh spent the last one
       (5,865 states)
   * - ``pipeline_mutant``
     - a head read is issued without counting the reads in flight against
       the retire buffer
     - ``pipeline``
     - retire buffer overflow (90,088 states)
   * - ``head_check_mutant``
     - the head check ignores the entry written in the same cycle
     - ``pipeline``
     - response at the head answered late (809,309 states)
   * - ``session_filter_mutant``
     - a new-session flit in UP always ends UP
     - ``start_4``
     - session cleared with a request outstanding and no fault (73 states)
   * - ``session_bit_mutant``
     - a port that clears its session does not set its new-session bit
     - ``reset_4``
     - acknowledgement past the last flit sent (28,310 states)
   * - ``up_bit_mutant``
     - a training flit with the up bit set is answered too
     - ``link_collide``
     - training flit in UP with no training flit to answer (134 states)
   * - ``answer_mutant``
     - an end in UP never answers a training flit
     - ``training_crc``
     - liveness: every request answered on a trained link (111,050 states)
   * - ``pop_clear_mutant``
     - every good training flit sets ``P`` and clears the rebuilt view of the
       far end's view of ``P``
     - ``link_crc``
     - deadlock (35,086 states)
   * - ``count_mutant``
     - a training flit carries no count
     - ``link_crc``
     - credits and unreported pops fill the far FIFO less one at idle
       (550 states)
   * - ``pop_set_mutant``
     - a training flit with the up bit set leaves ``P`` in TRAIN
     - ``link_crc``
     - credits and unreported pops fill the far FIFO less one at idle
       (866 states)

In ``session_bit_mutant`` the requester comes up with its request taken, and
a transmit link reset of the requester sends it to TRAIN while the
responder's late new-session flit of start-up is still in flight. The
requester clears its session on that flit in TRAIN, the responder keeps its
own, and the responder's replay start after the retrain acknowledges the
cleared request. In ``pop_clear_mutant`` the requester's answer to the
responder's late training flit reaches the responder in UP after the
responder has reported its pops in a refresh, and clears the responder's
rebuilt view while the requester keeps its own. The requester's next
refreshes bring ``P`` round to the cleared view modulo 4, so the responder
sees nothing to report, the requester is left without a credit, and without a
fault no timer acts. ``count_mutant`` fails with no fault. The responder takes
in UP the requester's answer to its late training flit, which now carries
zero, and ``P`` loses the pop of the requester's replay start.
``pop_set_mutant`` fails on the trace of ``discarded_credits``, here at a far
depth of 3.

A copy without the third condition of the session filter (a good non-training
flit already taken) runs without error, in ``link_session`` and
``training_session`` with the same states as the model. With one fault a
seen new-session flit of the far round of this UP never follows a good
non-training flit of the same UP. After its core reset the far end writes a
seen-clear flit before any answer of ours can reach it (Timing), and that flit
ends UP. The condition acts only with two faults, for example when that
seen-clear flit fails, which no run allows.

The two NAK mutants give these traces. In ``link_stall_mutant`` a lane word is
lost toward the responder among alike words just after training. Each replay
start that answers the responder's NAK passes joined across the gap and each
replayed request fails, so the responder NAKs again. In between, NAK repeats
answer rounds in which the requester spent on a refresh the credit that its
replay start needed. The responder reaches a thirteenth NAK with nothing
accepted and without training. In ``link_refresh_mutant`` a flit toward the
requester is corrupted just after training, and so is the replay start that
answers the requester's NAK. The requester counts the bad replay start's pop
and spends its last credit on a refresh. The responder takes the refresh,
which calls for no answer, the link goes quiet, and the NAK timer expires with
no credit left for the repeat.

The counterexamples of the NAK rules are bench cases. The lost word is ``lane_loss``, in which a
lane 1 word is lost toward each end among flits whose lane 1 words are alike.
It fails at seeds 1 to 4 when the retrain is removed from the RTL ("the port
did not retrain within 300 core cycles of the lost lane 1 word"). The
unanswered NAK on the last credit is the last case of ``crc_errors``. The
neighbor holds its answers to 96 reads, then sends them with the first one
corrupted and ignores the port's NAK, so the port drops the answers unchecked
and spends a credit on each refresh until one is left. It fails at seeds 1 to
4 when a refresh may take that credit ("0 NAK repeats after a NAK left
unanswered on the last credit"). Before this case no bench run failed at seeds
1 to 4 with that rule removed.

NAK repeat credit
^^^^^^^^^^^^^^^^^

The trace of ``link_nak_credit`` needs no request. Both ends come up with two
credits and send their replay starts. The responder counts the requester's
replay start and spends its last credit on a refresh that reports it. The
requester counts the responder's replay start and then the refresh, which
arrives corrupted. Its NAK is then due, and takes its last credit, which its
unreported pops allow. The NAK is corrupted too, so the responder has a NAK
due and no credit, the link goes quiet, and the requester's NAK repeat falls
due with no credit. The RTL then waits for the credit timeout and retrains. At
the RTL's depth a port reaches its last credit with a NAK pending and no pops
to report only with about 20 of its flits left unreported.

The bench case ``nak_credit`` reaches that state at the RTL's depth. The
neighbor holds its answers to 256 reads and sends them with the first one
corrupted. The port drops the others unchecked while its NAK is pending, so
the pops that the neighbor reports in their headers never reach its credits,
and its refreshes for the dropped answers take it down to one credit. The
neighbor rebuilds, in the order of its own flits, the pop count that the port
has taken, and from it the port's credits after each flit of the port. It
leaves the port's NAKs unanswered until one comes with the port at one credit
or none, at most three of them, and answers the next. The case fails when a
NAK left unanswered is not repeated within 136 core cycles (8 after the repeat
falls due), when the link retrains, or when the port sent no NAK or replay
start at its last credit with its NAK pending. Every request must still be
answered. With the release 1.0 RTL the port spends its last credit on the
first repeat. The neighbor reports that repeat's pop in the headers of answers
that the port drops, the second repeat finds no credit, and the port retrains
at the credit timeout. The case fails at seeds 1 to 4 ("NAK repeat not sent
within 8 core cycles of falling due"). The case is a patch of the bench
(``tests/cases/nak_credit_case.patch``) that ``make nak-credit-case`` applies
to a copy, and it stays a listed miss outside CI. The case has three known
weaknesses. The neighbor stands in for a lost NAK by taking it and not
answering, while a NAK that arrives corrupted draws a NAK back with full
counts, which returns credits. The case requires a NAK or replay start at one
credit or none, so a rule that keeps the port above that would fail the case
rather than pass it. The neighbor's rebuilt credit count is not exact after a
lost lane word or a training flit sent in UP, and it is not counted then. A
scratch copy in which a refresh needs three credits while a NAK is pending
passed the case at seeds 1 to 16, while the model shows a similar rule
deadlocking, so a pass of the case alone does not show a rule sound.

Copies of ``link_nak_credit`` with other credit rules give the results below.
The far depth grows with the credits held back, so that both ends can still
send after link up, and the copy with two held back counts pops modulo 8. Each
copy runs on one thread. The last has a limit of 1,200 seconds.

.. list-table::
   :header-rows: 1

   * - credit rule
     - far depth
     - result
   * - refreshes and replay starts keep the last credit while a NAK is pending
     - 3
     - NAK repeat due without a credit (5,910 states)
   * - as above, and a NAK may take the last credit with no pops to report
     - 3
     - NAK repeat due without a credit (6,691 states)
   * - one credit held back at all times from every flit but a NAK
     - 4
     - NAK repeat due without a credit (28,456 states)
   * - as above, and a refresh needs 3 credits
     - 4
     - deadlock with no fault just after link up (457 states)
   * - two credits held back at all times from every flit but a NAK
     - 5
     - no error, liveness included (17,555,039 states, 861 s)

With the release 2.0 training rules the last copy failed its liveness check
after one fault. A port came up, spent a credit on its replay start and was
left with three, while the seen flit that it wrote as it came up was
corrupted, so the far end stayed in training, and the credit timeout does not
act at three credits. That is the failure of ``lost_seen``, which the answer in
UP removes. ``make -C models credit-rules`` builds these copies as edits of
``link.m`` and checks that each ends as the table gives, and ``make
credit-reserve-rates`` applies the copies of the RTL with credits held back
(Credits), kept as patches in ``tests/cases/``, and prints their read rates.

Release 1.2 retrain
^^^^^^^^^^^^^^^^^^^

Release 1.2 adds its retrain (NAK credit wait) to every link run as edits of
``link.m`` (``make -C models rule-1-2``). The credit timer reads ``C`` and the
registered NAK state, and the link leaves UP two cycles later, so flits can
still be checked and sent in between. The model therefore arms the retrain in
UP while a NAK is pending and ``C`` is below 2, whatever is in the lanes, and
takes it at any later step while the port is still UP. Only a failed flit sets
the NAK state, so in ``link_collide``, ``link_reset`` and ``link_session`` the
rule never acts and the states equal those above. In the other runs a cover
statement on each new rule must be reached, or the run fails. The whole target
took 17 minutes 5 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``link_collide_1_2``
     - 1,272,816
     - 2,534,012
     - 28 s
     - no error, the rule never acts
   * - ``link_crc_1_2``
     - 3,098,641
     - 6,805,450
     - 83 s
     - no error, both covers reached
   * - ``link_lost_1_2``
     - 3,828,683
     - 8,869,528
     - 107 s
     - no error, both covers reached
   * - ``link_reset_1_2``
     - 2,749,577
     - 5,947,908
     - 77 s
     - no error, the rule never acts
   * - ``link_session_1_2``
     - 4,304,259
     - 9,253,754
     - 120 s
     - no error, the rule never acts
   * - ``link_nak_1_2``
     - 8,351,597
     - 21,201,244
     - 225 s
     - no error, both covers reached
   * - ``link_start_1_2``
     - 26,789,683
     - 65,731,346
     - 172 s
     - no safety error, both covers reached
   * - ``link_nak_credit_1_2``
     - 10,142
     - 19,313
     - 0 s
     - fails as expected: NAK repeat due without a credit

``link_nak_credit_1_2`` fails on the same 19-step trace as
``link_nak_credit``, because the rule retrains only after the repeat falls
due and gives it no credit. ``make -C models rule-1-2-mutants`` builds
``retrain_round_mutant``, in which the new retrain leaves UP without advancing
the training round, and its check ``credits above the far FIFO depth less
one`` catches it in 7,644 states. A retrain that keeps the NAK state is
equivalent, because after a training the sequenced flits are dropped until the
far end's replay start, which ends the NAK state anyway, and so is one that
acts outside UP, because the NAK state is cleared on every way out of UP.
``link_nak_1_2`` runs close to its 300-second limit on a loaded machine and
fails rather than passes if it runs out.

The model's timers have no lengths, so the variant cannot test the
derivation of ``T``, that the retrain comes sooner than the credit timeout,
or that the rule never acts in an ordinary recovery. The gap between the rule
and the retrain may last any number of steps, not just the two cycles of the
RTL. The bench tests the rule at the RTL's timing (Credits, NAK credit wait).

Findings
^^^^^^^^

The model found the round and echo rule (a port that retrained alone came up
on stale flits and counted credits twice), the rebuilt-view refresh rule (an
aliased count was never refreshed and the link deadlocked), the last-credit
rule and the credit timeout (both ends waited on each other), the rule that
classes a flit as training by its markers (a damaged training flit was counted
as a credit), the seen filter and the new-session bit of a clearing port
(``late_session``), the answer in UP with its up bit (``lost_seen``), the
count that a training flit carries (``discarded_credits``), and the answer
taken in UP that sets ``P`` (``answer_in_up``). ``late_session`` and
``lost_seen`` need a far depth of 4, and earlier runs at depth 3 passed with
the release 2.0 rules.

Two faults in one training can still leave credits short. A copy of
``training_session`` that allows a core reset and a corrupted flit, each
anywhere, fails the idle credit check (8,693 states). The requester is reset
after its seen flit has reached the responder, so the responder comes up as it
writes its next seen flit and then writes its replay start. The requester
takes that seen flit, discards the replay start in TRAIN, and comes up as it
writes its own seen flit, which fails its CRC. No answer follows, so the
requester never takes the count, and the responder holds one credit less
until a retrain, which the credit timeout brings only below two credits.
Without the idle credit check the copy runs without error, liveness included
(4,117,995 states), and a copy with two core resets passes with the check
(136,448 states). Each run of ``make model`` allows one fault, so these cases
stay outside the runs.

The third condition of the session filter covers a case with two faults. The
far end is reset while a training flit of ours that answers one of its stale
flits is in flight, so the answer reaches it after the reset, and the only
seen-clear flit that it writes before the answer fails its CRC. The copy
above, without the idle credit check, gives the same states with and without
the condition, so no run checks it.

Left out
^^^^^^^^

The model leaves out more than one lane, the deskew, the flit class by marker
and header, writes, far-side error status, the transmit queue limit,
admission and its transmit reservations, and the drain of the request stages.
It leaves out the lengths of the timers and their order among themselves,
reset lengths and handshakes apart from the orders under Timing, and the order
in which a port picks its control flits, so the model can send a refresh ahead
of a waiting NAK or replay start, which the RTL never does. Faults are not
combined with colliding requests, because two requests with one fault did not
finish in 74 million states. The second error of ``link_nak`` and
``link_start`` is placed only on a NAK or on a replay start. Requests at a far
depth of 4 meet no fault but a transmit link reset of the requester, and the
liveness of ``link_start`` and ``reset_4`` is not checked. The two-lane
variant was not built. Each direction is one queue in which a training flit
takes one entry, so the training words that the deskew keeps in a far FIFO
while one of its lanes is empty, and the entry left out for them at link-up,
are not checked by the model.

Pipeline model
^^^^^^^^^^^^^^

The pipeline model runs a 4-entry ring with two banks of two rows, the
two-entry retire buffer and a two-entry results queue. It checks in-order
retirement, the data of every entry, that no row is used twice or lost, no
deadlock, and the 7-cycle bound. With no read in a cycle it writes to bank 0,
where the RTL takes the bank with more free rows, so that choice is not
covered by the model. It found that the bound cannot hold when the
bank that retirement leaves free is full: the write then takes the bank being
read and the head read waits one cycle. The bound is stated with that
exception in the response pipeline.

Reset behaviour
---------------

Each clock domain has its own active-low reset input, synchronized in its
domain by two flops and one more register, and then used synchronously. The
domain's reset therefore follows its input at the third or fourth edge of the
domain's clock. Each domain's synchronized reset is passed to every domain
that it shares a FIFO with.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 20 ns
     - empties the tracker, replay buffer, credits and results queue, drops
       every outstanding request, clears both remap copies (256-cycle sweep)
       and the failed-bank registers, and trains the link with the new-session
       bit; ``req_ready`` and ``rsp_valid`` are low
   * - ``link_rst_n``
     - 20 ns
     - clears the transmit lane FIFOs, sends idle words while asserted, takes
       the link down and retrains it; requests stay outstanding and are
       replayed
   * - ``rxN_rst_n``
     - 20 ns
     - clears lane N's receive FIFO and capture registers, takes the link down
       and retrains it; the neighbor replays what was lost

The forwarded clocks run whenever ``link_clk`` runs, reset included.

Each lane FIFO has a reset handshake. A side whose domain enters reset stops
and holds its pointer. The other side sees the synchronized reset, stops too,
and returns its own stop flag. A side clears its pointer only while its own
stop flag and the synchronized stop flag of the other side are both up, and
resumes only when its own reset has ended and the other side's stop flag, seen
through the synchronizer, has fallen. The round trip is four synchronizer
delays of at most three cycles each of the slowest clock involved (833 ps),
about 10 ns, and each reset's minimum of 20 ns covers it twice with the clocks
at their functional periods.

Clock gating
------------

Clock gates are instances of ``clock_gate``, an integrated clock gate cell
with ``scan_en`` as its test enable, so every gate is open in ``shift``. A gate
is placed at the root of its registers' branch of the core tree, where the
clock arrives early, so its enable is built from registers through a few
levels of logic.

The tracker lookup and the free rows of the response banks hold their value
in most cycles and are gated in groups of 16 entries or rows. Each enable is
asserted in every cycle in which the group's next state can differ from its
value, so the gated registers follow exactly the values of ungated ones.

.. list-table::
   :header-rows: 1

   * - unit
     - registers of one group
     - flops
     - gates
     - enable
   * - ``tracker``
     - the group's 16 bits of ``lookup_select`` and its lookup register
       (``lookup_part``)
     - 960
     - 32
     - reset, a select bit of the group, a bit of the lookup register, or the
       select bit below the group
   * - ``rob_data``
     - the group's 16 bits of ``free_rows`` and its lowest pair
       (``group_first``, ``group_second`` and their valid bits)
     - 832
     - 32
     - reset, a write to the bank whose lowest free row is in the group, or a
       retirement read of the bank whose row is in the group

A closed tracker gate leaves a group whose select bits, lookup register and
select bit below are all zero. The turn of the select then gives zero again
and the lookup selects no entry, so both stay zero. The gate opens for the
group that holds the candidate, for one cycle in the group it has just left
and in the group below whenever the candidate is at that group's top. The
enable is an OR of 32 register bits.

A closed gate in ``rob_data`` means that no row of the group is written or
read, so the next row state equals the held rows. The read term leaves out the
blocked read, to keep the enable to registers through about five levels
(``rsp_accept``, the bank choice and a compare of ``lowest_free``, or the
retirement registers and a compare of the row), and a blocked read loads the
held value.

The lowest pair of a group is clocked with its rows, so it is the finder's
result on the rows at the last edge with the gate open, and the rows have not
changed since. Reset opens every gate, so from a reset on each pair equals the
finder's result on its group's rows. The assertion ``group_pair_kept`` checks
this in every simulation. Before the first reset a pair can disagree with its
rows, where an ungated pair would agree after one edge. From the first edge
with the core reset asserted on, the gated and ungated designs are in the same
state.

Every closed gate is checked against the ungated registers in simulation, at
every core clock edge after reset. The assertion ``free_rows_gate_exact``
compares a group's held rows with ``rows_next``, and ``lookup_gate_exact``
compares a group's lookup register with ``lookup_part_next`` and its select
bits with the next value of an ungated select, which turns when the candidate
of its half retires. Each assertion is the first failure of the workload on a
copy with a gate that misses a case. The copy of
``make free-rows-gate-broken`` leaves the read term out of the free-row enable,
and that of ``make lookup-gate-broken`` leaves the select bit below out of the
lookup enable.

Lane FIFOs
----------

``LANE_FIFO_DEPTH`` sets all eight lane FIFOs. It is 22, the top of its legal
range of 10 to 22, because the first synthesis at 20 gave about 73,000 placed
cells against the planned 80,000, and every step adds about 1,170. At 22 the
design places about 75,500 cells, and the planned size is corrected to that
figure rather than the function. The
pointers count the 2 x depth states in the middle of the Gray sequence of the
next power of two, codes ``2^k/2 - depth`` to ``2^k/2 + depth - 1`` (depth 22:
10 to 53), so every step, the wrap included, changes one bit. Storage is
addressed by the pointer less that offset, modulo the depth.

The four transmit lane FIFOs share one write pointer in ``core_clk`` and one
read control (``lane_tx_control``) in ``link_clk``, so all four lanes go from
idle to a flit on the same link cycle. The entry at the write address is
clocked in every core cycle, so that each entry's clock gate is enabled
straight from a flop, and the pointer alone marks the write. This is safe only
while ``TX_QUEUE_LIMIT`` is below ``LANE_FIFO_DEPTH``, because the entry at the
write address is then never unread. Each receive lane FIFO is written in
its own lane clock when the word-valid bit is set, and read in ``core_clk``.

Budgets
-------

Stage timing
~~~~~~~~~~~~

Each one-cycle stage counts the 5% derate, 20 ps of setup uncertainty, the
register setup and the local skew. At 666.67 ps the remap stage has 218 ps of
macro clock-to-output with its 10% derate, about 240 ps, leaving about 370 ps,
and (370 - 40) / 1.05, about 310 ps, for the sixteen 16-bit compares and the
steer mux with 40 ps of local skew. The compare, steer, CRC and head-check
cones are mapped in SLVT. They were planned at under a tenth of the cells, and
in run 18 the SLVT share is 10.0% of the 81,815 logic cells, against the limit
of 35%.

The macros are clocked ahead of the registers, not on the registers' leaves.
Each macro clock pin has a buffer of its own, hung on the core tree where the
clock arrives early, because the read paths out of the macros are longer than
the paths into them. A read path gains the difference between its register's
clock and its macro's beyond the budget above, and the path into the macro
loses it. In run 18 the macro clock pins are at 243 to 359 ps at SS and the
registers at 320 to 355 ps.

Credit round trip and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In steady reads both directions carry one flit per link cycle, so reads at
0.8 per core cycle hold as many credits in flight as the credit round trip is
long in link cycles. The round trip runs from the admission that reserves a
credit to the admission that can use it again, and is split at the lane pins
into two shares. The neighbor's share runs from the launch of a flit on this
port's lanes to the launch on all four of the neighbor's lanes of the first
flit whose credit count covers it. The port's share is the rest.

The figures are averages over the phases of the three clocks, with the range
in parentheses.

.. list-table:: The port's share
   :header-rows: 1

   * - part
     - core cycles
     - link cycles
   * - admission at S1 to the transmit FIFO write at S5
     - 4
     - 3.2
   * - transmit write pointer synchronizer and output register, to the launch
     -
     - 2.5 (2 to 3)
   * - capture, half a link cycle after the neighbor's launch, and receive
       FIFO write
     -
     - 1.5
   * - receive write pointer synchronizer and pop at P
     - 2.5 (2 to 3)
     - 2.0
   * - P+1, and the check at P+2, at which the count reaches ``C`` and both
       admission budgets
     - 2
     - 1.6
   * - admission budget register to the next admission
     - 1
     - 0.8
   * - total
     -
     - 11.6

.. list-table:: A minimal neighbor's share
   :header-rows: 1

   * - part
     - link cycles
   * - capture, half a link cycle after this port's launch, and receive FIFO
       write
     - 1.5
   * - receive write pointer synchronizer and pop
     - 2.0
   * - the pop counted into the next flit and its transmit FIFO write
     - 0.8
   * - transmit write pointer synchronizer and output register, to the launch
     - 2.5
   * - total
     - 6.8

``C`` is ``LANE_FIFO_DEPTH - 1`` (21) after link-up. A read is admitted while
``C`` covers the reservations, the read and the control reserve of one
credit, so reads hold at most 20 credits in flight from their admission, and
the two shares may add up to no more than that on the averages above. The
port's share is longer at some clock phases, and the rate holds with a
neighbor share of at most 6.8 link cycles (below).

In the cases that measure the read rate (``workload``, ``even_odd`` and
``read_rate``), the testbench's neighbor returns each count on its lane 0 no
sooner than a set time after this port's launch (``NEIGHBOR_SHARE_LINK_CYCLES``,
5.4 link cycles); the other cases set 6.0 (``CASE_SHARE_LINK_CYCLES``). The
count leaves on the first edge of the neighbor's lane clock
after that time, and its last lane about 0.6 link cycles later, so over the
clock phases the neighbor's share as measured here runs from about 6.1 to 7.1
link cycles, 6.8 on average, the minimal neighbor's. ``make read-rate`` holds
both answer orders to their goals at that setting and prints the rate at
other settings:

.. list-table:: Read rate against the testbench neighbor's setting (in order / even and odd groups)
   :header-rows: 1

   * - setting, link cycles
     - runs
     - reads per 1000 core cycles
   * - 4.6 to 5.4
     - seeds 1 to 28; netlists from four start states
     - 800.0 / 800.0 in every run
   * - 5.6 to 6.0
     - seeds 1 to 28
     - 800.0 / 800.0
   * - 5.6 and 6.0
     - synthesized netlist from random and all-ones start states
     - 800.0 / 750.5 in two of four starts
   * - 6.2 to 6.6
     - seeds 1 to 4
     - 800.0 / 750.0 to 800.0
   * - 7.0 to 7.6
     - seeds 1 to 4
     - 699.5 to 800.0 / 694.5 to 764.5
   * - 7.8 to 8.6
     - seeds 1 to 4
     - 665.5 to 700.5 / 669.5 to 713.5

The neighbor's share must therefore be at most the minimal neighbor's 6.8
link cycles, averaged over the clock phases, and the rate has no margin
beyond it: one link cycle more at some phases takes answers in even and odd
groups to 750 reads per 1000 core cycles. A port of this design as the
neighbor counts a pop at P+1 and fills it into the flit written at the next
edge, one core cycle more than the minimal neighbor, for a share of about 7.6
link cycles, which gives 765 to 800 reads per 1000 core cycles in order and
736 to 765 in even and odd groups. Each entry of ``LANE_FIFO_DEPTH`` below 22
takes one credit from the 20. With the minimal neighbor the round trip is
18.4 link cycles, so the rate falls to about 0.8 x (depth - 2) / 18.4 per
core cycle below a depth of 22.

Lane strip
~~~~~~~~~~

The eight lane FIFOs hold 8 x depth x 72 storage flops (12,672 at depth 22).
With their read multiplexers they were estimated at about 5,400 um2 of cells
at depth 20, under the 148 um of lane pins (94.3 to 242.1 um at the outline
below). A strip 60 to 65 um deep holds them at about 65% density.

Each receive FIFO stands as an array in front of its own lane's pins, so that
its clock tree stays short. The array is two tiles across the lane's 18 um of
pins and eleven tiles deep, one tile to an entry, with six registers to a row
of a tile (90% of the row) and the bits in order. It starts 5.4 um behind the
core edge and reaches about 42 um into the strip. The rows in front take the
capture registers, their delay cells, the port buffers and the lane's reset
synchronizer, and the read multiplexers and the rest of the lane are placed
around the array.

Receive lane trees
~~~~~~~~~~~~~~~~~~

Each receive lane has 150 ps of insertion at SS for every register of its
clock, 1,690 in all (72 capture registers, 22 entries of 71 registers behind
their clock gates, the write pointer and the reset synchronizer), and 25 ps of
skew across its capture registers. The flow builds each lane's tree itself, in
SLVT cells, in place of the tree builder's. A root buffer at the clock pin
drives the capture leaf, which also clocks the reset synchronizer, and six
trunks in the array. Each trunk drives the gates of three or four entries, and
each gate stands at the centre of its tile and drives its 71 registers
directly. The write pointer's leaf hangs on the nearest trunk. The root net,
which runs about 40 um to the far trunks, carries a rule of double width and
spacing.

The path to the farthest tile takes four cells. After the ECO stage it is
timed at SS with the 5% late derate as follows (lane 2, the latest).

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay (ps)
   * - input driver and pin wire
     - BUFx4 (RVT), as the constraints time it
     - 26
   * - root
     - BUFx16f
     - 30
   * - root wire to the far trunk
     -
     - 9
   * - trunk
     - BUFx24
     - 34
   * - trunk wire
     -
     - 4
   * - entry gate
     - ICGx8DC
     - 38
   * - gate wire, slew 60 ps at the registers
     -
     - 3
   * - total
     -
     - 144

The capture registers are clocked at 110 to 115 ps. The core tree's buffers
above its leaves are SLVT cells too, because in LVT its latest register came
within 1 ps of the 380 ps target after routing on one placement.

Outline
~~~~~~~

The starting utilization is the area of the standard cells and the macros
over the core area, counted on the netlist as it enters placement. The flops
are swapped for their scan twins first (each SDFH cell is 0.27 um wider than
its DFFHQN, 0.0729 um2 more), and the tap cells, which the floorplan adds
once the outline exists, are left out. Filler and decap cells do not exist
yet. The outline is derived from the RTL as follows (commit ``82c048e``).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard cells
     - 12,164.1 um2
   * - scan swap, 28,175 flops at 0.0729 um2
     - 2,054.0 um2
   * - standard cells as placed
     - 14,218.1 um2
   * - 15 macros
     - 10,089.9 um2
   * - core at 62%
     - 39,206 um2
   * - core height at an aspect of 2.5, in whole rows of 0.27 um
     - 464 rows, 125.28 um
   * - core width, in whole sites of 0.054 um
     - 5,795 sites, 312.930 um
   * - die, with a margin of 1.08 um
     - 315.090 x 127.44 um, 40,155 um2

The tap cells add 0.22 points, so the core holds 62.22% with them. The
floorplan check holds the figure without them to 62% within half a point,
and the aspect to 2.5 within 0.1, on the layout that placement starts from.

The chip holds the block at this outline, so later releases keep the core of
312.93 x 125.28 um (``core_size`` in ``flow/settings.tcl``) instead of
deriving it again from their netlists. The floorplan reports the starting
utilization that each netlist gives at this core, and the floorplan check
holds it to the same 62% within half a point.

The floorplan follows the data flow at this outline. The macro row fills the
north edge from the west with the replay pair, the third replay macro and the
remap pair, each facing a channel sized for its pins, and from the east with
the four response data pairs. The metadata pair is placed as near the middle
as the response data allows, so the room west of it, 27 um wider than at the
first outline, joins the tracker's home. The lane strip spans the lane pins
(94.3 to 242.1 um) and is 62.1 um deep, with link_tx west of it and link_rx
east of it. The response side stands under its data macros at the east end,
and the tracker takes the band over the strip, the room under the metadata
macros and the east end below the response side.

Static drop
~~~~~~~~~~~

The static drop is limited to 3% of the supply per rail at the workload's
power, with the macro powers given in the integration notes (Power). The
block is one level without partitions, so it takes the whole limit, counted
from the feed points under the chip's bumps to the cells. The chip's own drop
to the bumps adds to it and is budgeted at the chip level. The grid, the bump
model and the drop of run 18 are in the integration notes (Power).

Power
-----

Release 2.0 recovers power in every layer and keeps release 1.2's function.
Its targets rest on the power of release 1.2 (``runs/power_1_2.rst``),
measured by the sign-off's power check with its workload, period, activity
and power settings. The 15 macros have typical Liberty only, so their
leakage is 15 x 128.9 uW = 1.9335 mW at every corner, and both targets count
the cells alone:

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - release 1.2
     - bound
   * - T1, at TT (the sign-off's power corner)
     - ``power_mw`` less ``macro_power_mw``
     - 34.590 mW
     - 31.131 mW, 10% less
   * - T2, at SS, 100 C
     - ``leakage_power_mw`` less 1.9335 mW
     - 1.0769 mW
     - 0.7538 mW, 30% less

The goals stand in configurations of their own, ``signoff/mfp_power_typical.toml``
and ``signoff/mfp_power_slow.toml``, on the files and settings of
``signoff/mfp.toml``, which keeps the specification's targets alone.

At TT the flops and the clock trees took 69% of the cells' power in release
1.2, and about 3,700 flops had no clock gate, so T1 rests on clock gating
(Clock gating). At SS the SLVT cells gave 65% of the cells' leakage, most of
them on paths with slack to spare, so T2 rests on a threshold-voltage
recovery after the ECO. Each cell that is not held moves one flavour up
(SLVT to LVT, LVT to RVT) where its setup slack at SS is over the round's
threshold, from 200 ps down to 18 ps in ten rounds, and every moved cell
whose slack then falls under 12 ps moves back, until none does. A path whose
moved cells all came back is as it was, so the margin holds after every
round. The flavours of a cell share one footprint and pin shapes, so no cell
moves and no wire changes, and hold only gains from slower data paths.

The recovery holds the cells whose margins no register slack shows: the
clock trees (every cell that drives a clock net, the lift buffers and the
clock gates), the transmit lanes' word registers, their paths to the pins and
the forwarded clocks, the receive capture registers and their delay cells,
and the spares. The lane table at SS and FF and the clock check judge those
paths, and the recovery check (``make own-recovery``) shows that none of
these cells changed and that every change is a move up in flavour.

Spare cells
-----------

Release 1.1 adds spare clusters to the base layers of the release 1.0 layout,
so that a small logic fix after tape-out changes only the metal and via
masks. A spare is wired into the design by cutting its tie connections and
routing its pins to the nets of the fix. In release 1.1 the stage that adds
them started from the routed database of the ECO stage. Release 2.0 keeps
the same plan (the cluster, the count and the reach below) and places the
clusters in the flow itself (In release 2.0, below).

Cluster
~~~~~~~

Every cluster holds the same 17 cells, all SLVT. The setup margins that a fix
would most likely touch are the thinnest ones (the transmit pins and the remap
read, under 10 ps at SS), and those paths already use LVT and SLVT cells, so
a fix there needs the fastest threshold voltage. The SLVT share rises from
10.0% to 11.0% of the cells, against a limit of 35%.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per cluster
     - inputs held
   * - scan flop
     - ``SDFHx1_ASAP7_75t_SL``
     - 2
     - D, SE, SI, CLK
   * - exclusive or, for a parity or CRC bit
     - ``XOR2x1_ASAP7_75t_SL``
     - 1
     - A, B
   * - two-input mux, with one spare inverter for the select
     - ``AO22x1_ASAP7_75t_SL``
     - 1
     - A1, A2, B1, B2
   * - and-or-invert
     - ``AOI21x1_ASAP7_75t_SL``
     - 1
     - A1, A2, B
   * - or-and-invert
     - ``OAI21x1_ASAP7_75t_SL``
     - 1
     - A1, A2, B
   * - NAND
     - ``NAND2x1_ASAP7_75t_SL``
     - 2
     - A, B
   * - NOR
     - ``NOR2x1_ASAP7_75t_SL``
     - 2
     - A, B
   * - buffer
     - ``BUFx2_ASAP7_75t_SL``
     - 2
     - A
   * - inverter
     - ``INVx2_ASAP7_75t_SL``
     - 2
     - A
   * - constant 1 for a fix
     - ``TIEHIx1_ASAP7_75t_SL``
     - 1
     - none
   * - tie low, holding 16 inputs each
     - ``TIELOx1_ASAP7_75t_SL``
     - 2
     - none

The kit has no mux cell, so the mux of a fix is an AO22 whose second select
input comes from one of the cluster's inverters. The 15 cells above the tie
cells are the spares; the two tie cells hold all 32 spare inputs low, so no
input floats, and each spare output drives nothing. The high tie cell is
itself a spare, and its output is left open. Spares and tie nets are marked
``dont_touch``, so that no later repair sizes or removes them.

Joining the design
~~~~~~~~~~~~~~~~~~

A spare gate joins a fix by cutting the tie wire at its input pins and
routing the fix's nets to them on M2 to M4. A spare flop needs three more
connections, because the design has full scan and every register must stay
on a chain:

* its CLK is cut from the tie net and taken from the nearest leaf net of its
  domain's tree (a ``clknet_leaf`` net of ``core_clk`` or ``link_clk``, or
  ``lane_rxN_pointer_clock_net`` of a receive lane), on the clock layers M4
  to M7. One flop adds about 0.6 fF to a leaf that drives 20 sinks or more,
  which moves that leaf's arrival by well under the 35 ps of core skew
  margin, and the sign-off's clock check must still pass on the changed
  layout;
* its SE is taken from the ``scan_en`` net of a neighbouring flop of the
  same chain;
* it enters the chain of its domain between two neighbouring flops: the SI
  of the later flop is cut from the earlier flop's QN and connected to the
  spare's QN, and the spare's SI takes the earlier flop's QN. The chain grows
  by one flop and one inversion, and the scan flush bench reads the new
  length and parity from the netlist (``tb/scan_chains.py``).

Count and spread
~~~~~~~~~~~~~~~~

The spares are 1% of the 81,815 logic cells of release 1.0: 818 cells, or
55 clusters of 15 (825 spares and 110 tie cells, 935 cells in all). The
clusters go to the units in proportion to their logic, each unit at least
one, with the remainders given to the largest fractions. A logic cell belongs
to the unit of its name or fence; the gates that synthesis renamed (about
62% of them) belong to the unit of the nearest named cell.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - share of 55
     - clusters
   * - ``req_ingress``
     - 3,854
     - 2.59
     - 3
   * - ``bank_map``
     - 5,759
     - 3.87
     - 4
   * - ``tracker``
     - 24,647
     - 16.57
     - 16
   * - ``rob_data``
     - 8,330
     - 5.60
     - 6
   * - ``local_results``
     - 422
     - 0.28
     - 1
   * - ``rsp_egress``
     - 1,914
     - 1.29
     - 1
   * - ``link_tx``
     - 4,949
     - 3.33
     - 3
   * - ``link_rx``
     - 3,102
     - 2.09
     - 2
   * - transmit lanes
     - 13,978
     - 9.40
     - 9
   * - receive lanes
     - 14,860
     - 9.99
     - 10

Each unit's clusters are centred by k-means on its cells' places. A centre
inside a fence (lane strip, ``link_tx``, ``link_rx``) keeps its cells inside
that fence and in its group, and any other keeps them outside every fence.
Each cell takes the free site nearest its centre, within 4 um first, where a
site is free if only fill or decap covers it. No site within 5 um of a macro
is used, because the wires of the macro pins fill those rows: a trial cluster
placed in front of the response data macros made the router move 92 of their
wires. Nor is a site under a clock net's wire on M1 to M3, or next to one,
because a clock wire that the router moves aside moves its sinks' arrival.
Each site also costs 1 um for every released wire on M1 to M3 above it, so
the cells stand where the tie wires find free tracks. The two tie cells
stand amid the 16 inputs that each one holds.

With these rules every logic cell is within 49.3 um of a cluster centre (the
farthest is a macro clock buffer between the response data macros), 99% are
within 17.5 um and the mean is 8.1 um. A cluster spans 6.8 x 6.2 um on
average and 24.2 x 13.8 um at most, where a crowded region left no room
within 4 um. A 49 um connection is well below the 80 um
at which the flow buffers a wire, so any spare can serve a fix on any logic
cell without a new repeater.

The clusters add 110.7 um2 of cells, 0.28% of the core. In the sign-off of
the layouts, the cell area of release 1.0 is 15,799.4 um2 and that of
release 1.1 15,910.0 um2, and the routed utilization with the macros rises
from 66.26% to 66.54% of the core (``runs/release_1_1.rst``); the fill and
decap cells under the clusters give way.

Left out
~~~~~~~~

* No spare macro: a memory fix changes every layer anyway, and a macro
  is 300 to 700 um2.
* No spare clock gate: a new gate on a tree branch changes its insertion
  delay, which the trees are balanced against, and an enable can be built
  from a spare flop and the AO22 mux instead.
* No spares on the forwarded clocks or the lane trees, whose skew sets the
  lane windows, and none larger than x2: a fix that needs more drive uses
  two spares in parallel or a buffer chain.

The stage and its bounds
~~~~~~~~~~~~~~~~~~~~~~~~

The stage locks every released cell, takes out the 1,212 fill and decap cells
that the clusters overlap, places the clusters on the sites that the plan
gives, routes only the 110 tie nets and fills the gaps again with new fill
cells (``SPARE_FILL_`` names). No released cell moves or changes size. The
sign-off's ``[frozen]`` table (``signoff/mfp_spares.toml``) keeps the ports,
pins, pin order, outline, placement, clock tree and logic of release 1.0,
and excepts only the 110 spare flops (``spare_*_flop_*``), which it counts
as new registers and clock sinks. Its figures do not count fill cells. The
goals follow from the plan:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - 880 to 935
     - the 935 cells of 55 clusters; the sign-off leaves out the 55 high tie
       cells, whose pins carry no net, so 880 is the least
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - every released cell is locked, and fill is not counted
   * - ``nets_rerouted``
     - 270 or fewer
     - the 110 new tie nets, and at most the 160 released nets with wire on
       M1 or M2 over a spare cell, whose tracks the spare pins and the tie
       wires may need

The router moves released wire only to make way for the new pins and tie
wires. In the release 1.1 layout it changed the wire of 109 released nets,
none of them a clock net, because no spare stands under a clock wire on M1
to M3 (``runs/release_1_1.rst``).

In release 2.0
~~~~~~~~~~~~~~

``make spares`` runs between placement and the clock tree. The plan
(``flow/spare_plan.py --placed``) reads the placed DEF, which has no fill or
wire yet, so every site that no cell covers is free. It keeps the rules of
release 1.1 that still apply: 55 clusters in proportion to each unit's logic,
centred by k-means, each cell on the free site nearest its centre, within 4
um first and never within 5 um of a macro, and each tie cell amid the 16
inputs that it holds. A centre over a macro can leave no free site within 40
rows, and every row is then searched. The stage places the cells where the
plan says, ties their inputs, joins them to the region that they stand in and
locks them, so that no later legalization moves them. The gates and tie
nets are ``dont_touch`` at once. The spare flops get ``dont_touch`` once the
clock tree is built, because the tree builder stops on a ``dont_touch``
register, and their clock pins hang on a tie net, so the tree never sees
them.

The spare check (``make own-spares``, ``flow/check_spares.py``) reads the
final DEF against the plan: 55 clusters, the units' shares, every cluster's
mix, each cell inside its fence where the fence still stands (the guide
regions of placement are gone after the tree), every spare input on a tie
net of its own cluster, no spare output on a net, and every logic cell
within 49.3 um of a cluster centre, the reach of release 1.1. It must refuse
a cluster with a wrong cell, an untied input and an output that drives a net.
In the layout of release 2.0 the farthest logic cell is 42.6 um from a
cluster centre, and the plan put 99% of the placed cells within 18.5 um.

The release 1.2 fix
~~~~~~~~~~~~~~~~~~~

Release 1.2 wires five spares of cluster ``spare_32`` into the next state of
``u_link_tx.credit_timeout`` to build the NAK credit wait (Link protocol,
Credits). The cluster stands in the ``link_tx`` fence at (85.2, 24.6) um,
within 10 um of every cell that the fix reads or drives. The released
netlist already has each input of the term as a net:

.. list-table::
   :header-rows: 1

   * - released net
     - driver
     - value
   * - ``_030149_``
     - NAND2 ``remap23151``
     - ``C`` is 2 or more
   * - ``_028083_``
     - QN of ``u_link_tx.fill_nak_pending``
     - no NAK pending
   * - ``_060237_``
     - AND2 ``_096309_``
     - UP, no link restart, no reset
   * - ``_025867_``, ``_025866_``
     - QN of ``u_link_tx.credit_timer[9]`` and ``[8]``
     - the inverted timer bits
   * - ``_063314_``
     - AND4 ``_099386_``
     - the release 1.1 next state of ``credit_timeout``

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output net
     - function
   * - ``spare_32_nor2_0``
     - ``_030149_``, ``_028083_``
     - ``nak_wait_pending``
     - ``C`` below 2 and the NAK pending
   * - ``spare_32_nand2_0``
     - ``_060237_``, ``nak_wait_pending``
     - ``nak_wait_held_n``
     - not (UP, no restart, no reset, ``C`` below 2, NAK pending)
   * - ``spare_32_aoi21_0``
     - ``_025867_``, ``_025866_``; ``nak_wait_held_n``
     - ``nak_wait_fire``
     - the rule: timer at 256 or more and the term above
   * - ``spare_32_nor2_1``
     - ``_063314_``, ``nak_wait_fire``
     - ``credit_timeout_next_n``
     - inverted next state
   * - ``spare_32_inv_0``
     - ``credit_timeout_next_n``
     - ``credit_timeout_next``
     - next state, to the D pin of ``u_link_tx.credit_timeout``

The inputs of the five spares leave the tie nets ``spare_32_low_0`` and
``spare_32_low_1``, and the flop's D pin leaves ``_063314_``. No constant is
needed, so no high tie cell is given a net. The other ten spares and both
tie cells of the cluster stay as release 1.1 left them. The connections are
listed once, in ``eco/1_2/mapping.txt``, which the stage, the spare check
and the bound below all read.

The stage ``make metal-eco`` (``flow/metal_eco.tcl``) starts from the routed
database of the spare stage as ``make`` rebuilds it. It moves only the pins
of the mapping, destroys the wire of every net whose pins change, guides
those nets on M2 to M4 with the global router in incremental mode and routes
them with the detailed router. No cell, fill cell included, is placed,
removed, moved or resized. The sign-off's ``[frozen]`` table
(``signoff/mfp_eco_1_2.toml``) keeps the ports, pins, pin order, outline,
placement, base layers and clock tree of release 1.1, with no exception. It
does not keep the logic, which changes on purpose and which ``equiv`` proves
against the resynthesized 1.2 RTL. The goals follow from the mapping
(``flow/metal_eco_bound.py``):

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0
     - the fix uses placed spares and no tie cell
   * - ``nets_rerouted``
     - 17 or fewer
     - the 13 nets of the fix (five new nets, six released nets that gain
       or lose a pin, and the two tie nets cut) and the four released nets
       with wire on M1 or M2 over a cell whose pins change, which the pin
       access can push aside (the flop's clock leaf, QN, SI and scan enable)

The boxes around the pins of the 13 nets hold wire of 1,597 other released
nets on M2 to M4, 20 of them clock nets. The bound leaves them out: a route
that moves one of them fails the goal and is looked at.

In this kit the base layers end at V0: fins, active, gate, gate cut, the
local interconnect layers, V0, the implants and the threshold voltage
layers. M1 and V1 are metal masks like those above them. The masks that the
fix changes are counted from the GDS of both releases, layer by layer
(``flow/mask_compare.py``, ``make masks-1-2``); any change on a base layer
fails the count.
