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

Two events back to back
-----------------------

The bound of one event alone is not the binding case. The merge sends one
entry a cycle in event order, so an event's packet can only follow the trailer
of the event before. Two events of 256 tracks, the first with its tracks in its
last 128 cycles (slice 0's last) and the second with its tracks in its first
128 cycles, leave the second event's trailer within 600 cycles of its last
beat only if the first trailer leaves within 600 + 128 - 257 = 471 cycles of
the first event's last beat. The bench run ``overflow`` now ends with two such
pairs, one with stubs near most projections and one with empty stations, and
a configuration word 600 cycles after the second event's last beat.

With ``LANES`` = 3 (RTL at ``f73843c``) the run fails::

    BENCH FAIL trailer 17 left 619 cycles after its last input beat

With ``LANES`` = 4 the four trailers of the pairs leave 444, 573, 432 and 561
cycles after their last input beats, every configuration word is written, and
every run passes. ``LANES`` is therefore 4, the largest value that the
requirements accept. Synthesis of the slice with ASAP7 mapping gives 65,014
cells (58,399 with ``LANES`` = 3).
