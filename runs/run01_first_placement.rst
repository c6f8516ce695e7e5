Run 01: first synthesis and placement at full size
==================================================

The whole RTL at ``LANE_FIFO_DEPTH`` 20 went through synthesis, floorplan,
power grid, scan swap, placement and scan stitch. Synthesis gave 58,775 cells
(26,103 logic cells without buffers, 24,574 flops, 712 clock gates) and
10,901 um2 of cells beside 9,881 um2 of macros. The core came out at
290.95 x 116.37 um, aspect 2.50, and placement ended at 70,713 cells and
70.4% utilization.

Size and depth
--------------

Each depth step adds about 572 flops and 1,170 placed cells. At 20 the
design places about 73,000 cells with taps, short of the planned 80,000, and a
depth below 20 lowers the read rate. The depth was set to 22, the top of the
legal range, for about 75,500 placed cells, and the planned size is corrected
to that figure.

Timing
------

``core_clk`` missed by 192 ps, with 2,413 failing endpoints. The link and
receive clocks met. The worst groups were:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - path
   * - -192
     - 25
     - tracker head to the retire location (512-way select and issue in one
       cycle)
   * - -189
     - 1
     - tracker free count to the link budget
   * - -188
     - 48
     - four-lane pop decision to every receive read pointer
   * - -187
     - 30
     - response check to the tracker ring count
   * - -165
     - 140
     - transmit read pointer synchronizer to the FIFO words (fullness check in
       the write enable)
   * - -162
     - 581
     - response check to the data bank choice and free count
   * - -154
     - 1,460
     - receive acknowledgement count to the transmit FIFO words across the
       strip
   * - -152
     - 15
     - 256-bit lowest-free-row search
   * - -127
     - 19
     - remap macro output to the S3 steer

The response check fed 512 tracker entries and eight macros in the same
cycle. The specification now registers the response at the tracker, which
moves ``rsp_valid`` to P+6, still within the seven-cycle bound. The other
groups are restructured in the RTL by precomputing and registering.

Placement
---------

The lane strip held only the lane registers at first, because its instance
patterns matched no FIFO, and placement failed at 114% utilization. With the
FIFOs and their read multiplexers in it, the strip was 59% full. The tracker
split into three parts around the strip, with most of its flops at the east
edge, and the free-row bitmap of the response data landed at the far west.
Removing the taps under the macro channels left 7.7% of the rows beyond
30 um from a tap and failed the early tap rule, so the rows are now cut out of
the channels instead.

The early sign-off on the placed DEF then gave lock, placement, sdc,
constrained and exceptions passing (SIGNOFF PARTIAL).

Not run: clock tree to the final netlist, routing, hold.
