Slice, first placement (r1)
===========================

Commit ``7d50cc3`` (flow), RTL as of ``00a543f``, ``make slice`` on 8 threads.

The first synthesis gave 54,627 cells and 13,710 flops, against the plan's
27,000 and 11,000. The stored tables make the difference: the claim table
(32 x 138 bits), the result buffer (32 x 93) and the track queue (32 x 39). We
sized the slice from these counts instead of the plan's 120 um: 13,600 scan
flops (4,960 um2), 3,760 um2 of other cells and 2,110 um2 of SRAM over 0.53
give about 20,400 um2, a 142.56 um core in a 144.72 um die.

Detailed placement came in 307 ps short, mostly in the lane's merge stage, and
repair closed it with 144 resizes and 2 buffers::

    Iter | ... |    WNS   |   StTNS  |  EnTNS   | Viol | Worst
       0*| ... | -307.554 | -50724.1 | -90111.4 |  681 | g_lane\[0\].u_lane.merg
    final| ... |    0.614 | -50400.0 |      0.0 |    0 | g_station\[0\].u_writer
    Cells: 54127, flops: 13710, cell area: 8636.8 um2
      RVT cells: 49625 (91.7%)  LVT cells: 4431 (8.2%)  SLVT cells: 71 (0.1%)

The next worst path ran from ``rst_n`` with 0.97 ps to spare. The slice used
the reset port directly, so its tree had only what the 600 ps input budget left
of the cycle, and it met only after the reset pins were moved to the middle of
the north edge. We registered both resets at the boundary (commit ``2fe0f92``), which gives
their trees a whole cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (cells, taps and macros over the core)
     - 53.2%
   * - Global placement overflow
     - 0.33% of tiles (210)
   * - WNS / TNS at SS after repair, ideal clocks
     - +0.6 ps / 0
   * - Scan chains
     - 4 of 3,427 or 3,428 flops

Not checked in this run: hold, the clock tree, routing and IR drop. The
claim-table region held only the cleaner's flops, because flat synthesis drops
its logic's module name, which left the lower part of the region empty.
