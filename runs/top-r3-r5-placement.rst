Top level, placement closure (r3 to r5)
=======================================

All runs at SS with 5% OCV, 30 ps setup uncertainty and ideal clocks, with a
placeholder slice abstract of the routed slice's size (144.72 um) in a
686.9 x 390.4 um die, 4 threads. RTL ``64dc5ef``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Overflowed tiles
     - Cells
     - Area (um2)
   * - r3
     - station regions only
     - -400.1
     - -189,745
     - 1,737
     - 0.20%
     - 38,721
     - 6,577
   * - r4
     - ingress and east units kept as modules, in strip regions during global placement; adders without the stock map
     - -186.9
     - -2,006
     - 49
     - 0.69%
     - 40,604
     - 6,390
   * - r5
     - r4 with the configuration output register (patched RTL copy)
     - +3.4
     - 0
     - 0
     - 0.60%
     - 40,501
     - 6,383

In r3 the placer scattered the small ingress over the die: the configuration
registers landed beside the PLL and the order counter in a vertical channel,
so the worst paths were ingress to trunk (-878 ps after global placement) and
inside the ingress (-795 ps). Ripple-carry adders of the stock map (about
350 ps) sat on the merge end-marker counts. Repair stopped at -400 ps::

    [WARNING RSZ-0062] Unable to repair all setup violations.

For r4 the ingress and east units keep their module names through synthesis,
so every cell of theirs can join a region in its strip, and the regions are
deleted after global placement so that repair buffers may land anywhere.
Synthesis uses no adder map, as the slice does. Global placement reached
-344 ps and repair -187 ps. All 49 failing endpoints then came from one RTL
path: the configuration registers, through the delivery decode (about 680 ps)
and about 450 um of wire (about 360 ps) to the trunk stations' configuration
registers. The write had no register at the configuration unit's output.

r5 tried the register in a copy of the RTL and met timing. The change is in
commit ``872bcf8``; the bench passes unchanged. The run on the committed RTL
is recorded in ``runs.rst`` as r6.

Not judged here: hold (ideal clocks), the clock tree, routing.
