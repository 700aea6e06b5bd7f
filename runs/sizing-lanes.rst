Sizing parameter LANES
======================

The requirements ask for the ``LANES`` value between 2 and 4 that brings the
slice nearest its estimate of 27,000 cells. Generic Yosys synthesis of the slice
(``synth -flatten``, then ``abc`` to simple gates, macros and clock gates as
black boxes) on commit ``00a543f``:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
   * - 2
     - 36,739
     - 10,285
   * - 3
     - 42,046
     - 11,268
   * - 4
     - 46,263
     - 12,243

``LANES`` = 2 is nearest, so we ran the bench with it. The ``overflow`` run
failed the output bound::

    %Error: tmc_tb.sv:135: Assertion failed in tmc_tb.fail: trailer 11 left 608 cycles after its last input beat

That run sends back-to-back bursts of 32 tracks to every slice, which is legal
traffic, so two lanes cannot hold the 600-cycle bound. With ``LANES`` = 3 every
run passes, the workload's worst trailer leaves 471 cycles after the last
input beat and the overflow run's 448. ``LANES`` stays 3, the smallest value
that meets the requirements, and the planned slice size is corrected to the
synthesized count (about 55,000 cells with ASAP7 mapping).
