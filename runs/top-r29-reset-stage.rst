Top-r29: the top with its reset stage and the 151.2 um slice outline
====================================================================

``make top-cts`` at ``44bc0c0`` (RTL of ``426f704``: the top's registers take
their resets through one more stage in ``tmc_clock_reset``), floorplan to the
hold stages on the placeholder slice views, eight threads. The slice views of
the rebuilt slice did not exist yet, so the placeholder stands for the slice
with the slice's 250 ps clock budget in its view.

The floorplan follows the slice outline::

    die 712.8 x 443.61 um, slices 151.2 x 151.2 um from x 40.176 every 162.864 um (channel 11.664 um), PLL at 338.418

Timing after the hold stages, placement parasitics, one corner a session
(``reports/4_hold_timing.txt``, ``reports/4_hold_fast_timing.txt``)::

    slow     setup WNS   -176.7 ps  TNS   -96063.7 ps   hold WNS      9.9 ps  TNS        0.0 ps
    fast     setup WNS    147.0 ps  TNS        0.0 ps   hold WNS      8.1 ps  TNS        0.0 ps

The worst setup paths run from the new reset stage
``u_clock_reset.cold_aligned_n`` to the sector bounds of the ingress
configuration (``u_ingress/u_config.bounds[159]``, -176.7 ps), the same class
of path as top-r28's -159.4 ps from the cold reset synchronizer: one register
in the central channel resets registers in the west strip through a buffer
chain. The hold repair added 3,643 buffers at SS and 207 at FF; the top holds
53,477 cells (7,611.6 um2).

Clock arrivals (``reports/4_hold_clock.txt``), the slices by their view::

    slow     all registers, both levels       8980    554.7    605.4    579.6     50.7
    fast     all registers, both levels       8980    348.7    408.0    365.7     59.3

The latest register of the slices arrives 605.4 ps after the PLL at SS, over
the 595 ps limit; the wider die lengthens the trunk (443.8 ps to the latest
top register's tap). Both are open; the top is not routed in this run.
