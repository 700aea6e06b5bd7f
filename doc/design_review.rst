Design review
=============

The plan was reviewed three times against the requirements by reviewers who had no
part in it. Each row below is a fault that was shown with a concrete case,
the change made to the specification, and the bench run or flow result that
covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A lone stub was held until its bin closed, and two stubs of two bins of one bank in one beat needed two writes, so stubs queued for about 10 cycles and the six-cycle input bound failed.
     - high
     - A beat never holds two bins. Each beat is one word to one bank in its own cycle, with no queue. Stub B of another bin is dropped and counted.
     - ``workload`` and ``sparse`` measure ``input_latency_cycles`` on every stub beat; ``overflow`` checks the ordering count.
   * - A track in a sector's first bin was copied to the neighbour, which could not see its whole window, and the filter kept the neighbour's incomplete candidate.
     - high
     - Copies are marked and void at stations whose window leaves the stored bins. With the second review's changes below, copies never give candidates.
     - ``overlap``, at every boundary including the 7 to 0 wrap, checked exactly against the model.
   * - A light event after a full one overwrote result buffers still being drained.
     - high
     - The table is copied into the result buffer only after the merge has taken the slice's previous end marker.
     - ``full_empty_full``.
   * - Per-bank round robin could livelock two out-of-step lanes that each held one bank of a station.
     - high
     - A lane takes its even and odd words independently, and the slot priority of the second review bounds every wait.
     - ``contention``, under the bench watchdog.
   * - Configuration was never accepted at full rate, and a core reset cleared it.
     - medium
     - Configuration is accepted only with no event in flight, and only the cold reset restores the defaults.
     - ``config`` (after a pause, dropped during traffic, kept over a core reset) and ``pll_reset`` (defaults restored).
   * - A station with no stubs sent no packet, so the event never completed, and zero words were stored as stubs at phi 0.
     - high
     - One framed packet per stream and event, valid bits on stubs and tracks, beats discarded until a first after reset.
     - ``framing``, ``full_empty_full`` and ``sparse``.
   * - Loss of lock was not reported and the core froze with a valid output beat that the link captured at restart.
     - medium
     - The lock synchronizer clears asynchronously, ``pll_locked`` falls at once, and the cold reset clears the output controls asynchronously.
     - ``pll_reset`` and the four-state reset simulation.
   * - A 115 um slice could not hold the plan's storage with nine SRAMs at 53%.
     - medium
     - The slice is sized from its flop count at the first synthesis.
     - First synthesis counts and the utilization check on the placed slice.
   * - The latency table left out the track queue and overstated the result buffer margin; with 2 lanes merge hand-overs must not idle.
     - low
     - Table corrected, hand-over without idle cycles required, track queue sized.
     - ``workload`` measures ``output_latency_cycles`` with every track in the last 16 beats.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Track A loses all its stubs to track C in its own slice 0, but A's copy in slice 1 has no rival there, keeps the stubs, and the filter sends it because it never saw A's ID. A cancelled track came back.
     - high
     - Copies take part in cleaning but never give candidates. With three stored bins on each side the owner sees every competitor whole, so its own result is the final one.
     - ``overlap``, case (a).
   * - Core reset ends between the first of stub0 and the firsts of the other streams. Stub0 skips event N and the core pairs tracks of N with station-0 stubs of N + 1 for good, with no error counted.
     - high
     - An event opens only on a common first of all six streams. Any other first is a framing error, and all streams discard until the next common first.
     - ``framing`` (reset between firsts, a lone first) and ``warm_reset``.
   * - Event N has 32 tracks for one slice in its last 16 beats and event N + 1 another 32 in its first 16 beats. A 16-entry queue loses about 16 tracks.
     - high
     - The track queue holds 32 entries, and tracks beyond a slice's 32nd of an event are dropped and counted before it.
     - ``overflow``, two back-to-back bursts of 32 tracks to one slice.
   * - Sparse bins put three lanes out of step, and word-by-word round robin makes them collide at every station, so a track takes 40 cycles, the search overruns the buffer release and the trailer misses the configuration pause.
     - high
     - Bank slots rotate every four cycles, and the lane that holds a bank's slot always wins it. A track takes at most 16 cycles under any contention, so the event timing is a worst case.
     - ``contention``, with each trailer checked against the 600-cycle bound, and in its last four events each track's bank reads held to 16 cycles.
   * - Tracks in neighbouring slices, three bins apart, both reach one stub. The owner of one never sees the other, so both owners keep the stub.
     - medium
     - 80 bins, 10 owned per slice and 3 stored on each side, with tracks copied over 3 bins. A copy claims stubs at every station whose window is stored.
     - ``overlap``, case (b).
   * - Warm reset falls just before an edge of ``clk_out_east`` and clears ``cand_valid`` asynchronously inside the link's capture window, while the clock keeps running.
     - medium
     - The warm reset is synchronized in both directions and applied synchronously everywhere. Only the cold reset, when the clock may stop, clears the output controls asynchronously.
     - ``warm_reset`` checks the output edge timing at the ports; the crossings check of sign-off holds the reset structure.

Third review: merge stages in the vertical channels
---------------------------------------------------

The merge stages moved out of the central channel, where the first global
route of the top found twice the channel's horizontal capacity in use
(top-r15). The review worked the move through on the placed top of run
top-r16.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Synthesis merged the last level of a stage's output FIFO read mux into the next stage's select, so the link between stages carried both entries, 181 to 190 nets a hop where the plan counts 96.
     - high
     - Each merge stage stays a module in synthesis, so its read mux stays whole.
     - Nets between regions on top-r17's floorplan: 98 a hop.
   * - With two wires a bit on each link, about 600 wires cross the central channel over slices 2 and 6 against 509 tracks at the routing adjustment of 0.25 (118%).
     - high
     - The same change brings the count to about 426 (84%).
     - First-pass routing use of the central channel on top-r17's placement, and top-r17's global route.
   * - The link from stage 2's read pointer through the next stage's end-marker adder to its output FIFO misses by 72 ps with ideal clocks (199 um of wire).
     - medium
     - None in the plan. The flow's repair buffers and sizes the link.
     - top-r17's repair and routed timing.
   * - The warm reset reaches the stages' control registers through test-mode bypass gates placed up to 1,100 um apart, -620 ps at placement.
     - medium
     - None in the plan. The flow's repair buffers the reset nets.
     - top-r17's repair and routed timing.
   * - The budgets said a result takes about 130 ps of the top's 600 ps. ``res_valid`` runs through the FIFO's count logic and took 470 ps.
     - low
     - Budget text corrected. The 600 ps budget holds.
     - The top's sign-off port timing.
   * - The specification gave 12 um for every channel and said the central channel carries only results and links.
     - low
     - Channel widths (11.664 and 11.88 um) and the channel's contents corrected.
     - ``check_top_floorplan.py`` channel check.

Closure of the clocks and the grid
----------------------------------

These faults were found in the measured results of routed runs. Each changed
the specification.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The slice's clock gates, lifted into the places of their leaf buffers, took the arrival of the nets above them, which lay 40 ps apart, and the slice had 65.9 ps of skew against 40 ps.
     - high
     - The tree builder makes a subtree under every gate and balances it. Leaf buffers are sized to the registers' mean, and each SRAM clock pin gets a buffer of its own on the net that meets the mean.
     - slice-r7: 33.5 ps of skew at SS on the routed slice's extraction (``runs/slice-r7-clock-tree.rst``).
   * - The top's tree builder reached the far strips through long-wire repeaters, and the top's registers arrived 466 to 824 ps after the PLL, so flat timing read 297.2 ps of skew against 100 ps.
     - high
     - The top has a trunk of its own design from the clock select to 29 taps, with a budget per part of the path in the specification.
     - top-r27 and top-r28 at the tree stage, 54.9 ps over both levels on the placeholder slice view (``runs/top-r28-grid-and-tree.rst``); not yet routed.
   * - The shift clock reaches the clock select 75 ps later than the PLL output, so shift-mode insertion delay is 599.8 to 654.6 ps at SS.
     - medium
     - None yet. The trunk needs to be faster in shift.
     - top-r27d (``runs/top-r27-clock-tree.rst``), listed in ``signoff/pending``.
   * - The fixed link buffers drove up to 400 um of wire, 387 pins over the slew limit after routing, and one tie cell drove 223 inputs across the die.
     - medium
     - The drive rule for long wires (at most 100 um a buffer, sized by length) and one tie cell per input are in the specification.
     - top-r27d at placement; the post-route repair stage is not yet run.
   * - The PLL's return reached the core's VSS through two M7 straps, 62.1 mV of drop, and the bump pins were 10 um wide against M9's 2 um.
     - high
     - The grid is derived from each region's current in the specification. M8 and M9 are filled with 1.6 um straps, bump pins are 1.6 um wide, and the PLL's VSS joins the core's on M8.
     - top-r27's grid estimate, 6.0 mV at the PLL (``runs/top-r27-power-grid.rst``); DRC and the sign-off ir not yet run.
   * - The top routed on a slice view whose M6 differed from the abstract it signs off with, and left 16 M6 markers and two supply shorts at the slices' edges.
     - high
     - The slice abstract has M6 as drawn, supply straps open as pins, and the top routes on it.
     - Not yet routed.

Resets across the levels and events back to back
-------------------------------------------------

Both faults were shown by legal inputs at the top's ports after the design had
been laid out, and both changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A warm reset that only one core edge samples reset the top's registers one edge before the slices, which register ``rst_n`` at their boundary. A slice still answered a request made before the reset, the merge stage, already out of reset, took the answer, and a candidate of the cut event led the next event's packet.
     - high
     - The top's own registers take both resets through one more register stage, so both levels enter and leave each reset at the same edge.
     - ``warm_reset``: ten one-edge resets at points of a search and of a 256-candidate packet, each followed by an event at the first accepted edge.
   * - Two events of 256 tracks back to back, the first with its tracks at its end and the second with its tracks at its start. With 3 lanes the second trailer left 616 to 620 cycles after its last beat, and a configuration word 600 cycles after that beat was dropped.
     - high
     - ``LANES`` = 4. The specification's timing section derives the bound for two events.
     - ``overflow``: two such pairs, with stubs and with empty stations, each followed by a configuration word 600 cycles after the second event's last beat.
   * - The fourth lane took the 143.64 um slice to 64% once its hold buffers were in, and its global route did not converge. In a core sized for 53%, the claim table's region reached 69% after repair, and legalization moved its 25,215 cells 10 um on average, which doubled the wire length and left setup at -201.9 ps.
     - high
     - The core is sized for 53% placed utilization with 4 lanes (150.12 um, die 151.2 um), and the claim table's region for half its cells' density.
     - slice-r11: legalization after repair adds 0.7% of wire length, setup +23.0 ps at SS and hold +14.5 ps at FF before routing; not yet routed.
