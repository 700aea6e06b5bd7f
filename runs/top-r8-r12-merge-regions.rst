Top placement with merge-stage regions (r8 to r12)
==================================================

RTL ``8ae75cb``. Every run used the slice's early views (abstract and Liberty
from its repaired clock-tree database, run slice-r2) and stopped after
detailed placement and setup repair, with ideal clocks at SS.

In run top-r7 one merge stage spread over the whole south strip and its
request loop took 1.6 ns of wire. Each merge stage now has a region in the
central channel along its slice's inner edge, the lower row's stages in the
channel's lower half and the upper row's in its upper half.

.. list-table::
   :header-rows: 1

   * - Run
     - Region holds
     - Density
     - WNS (ps)
     - TNS (ps)
     - Cell area (um2)
   * - r8
     - the stage's flops
     - 0.55
     - -285.0
     - -14,553
     - 6,112
   * - r9
     - flops and their fan-in logic
     - 0.55
     - -969.6
     - -1,738,415
     - 8,167
   * - r11
     - flops and their fan-in logic that feeds no other unit
     - 0.75
     - -49.5
     - -13,740
     - 6,487
   * - r12
     - the stage's flops
     - 0.75
     - legalization failed (DPL-0036, 35 cells)
     -
     -

Synthesis keeps the names of a flattened unit's flops only, so in r8 the
region held 713 flops and left the stage's 1,600 logic cells free. The worst
path ran from ``u_merge_1.u_slice_fifo.read_ptr[0]`` through the slice FIFO's
read mux and the end-marker adder, and placement had put that logic about
100 um away in the vertical channel between slices 0 and 1::

    _28419_   342.6 146.1  OA21x2_ASAP7_75t_L
    _28450_   195.0 113.4  XNOR2x2_ASAP7_75t_L
    ...
    -285.00   slack (VIOLATED)

In r9 the floorplan added each flop's fan-in cone, up to the next register,
macro or port, to the region. At the global density of 0.55 the channel's
half could not hold a stage's 2,300 cells (about 53% of its area), so they
were spread along the full 144 um, and repair added 9,000 buffers. With the
density raised to 0.75 (r11), which changes only the crowded channels since
the top is about 6% full, the worst path fell to -49.5 ps. The rest are the
warm reset's fan-out to the top's own registers (449 endpoints, worst
-49.3 ps) and a few paths in ``u_merge_6``, left to repair after the clock
tree. Logic shared with another unit, such as reset and test-control
buffering, stays out of the regions (run r10 was stopped once this rule was
added, and r11 includes it).

The floorplan and density of r11 are now the flow's. Not judged in these
runs: hold, the clock tree and routing.
