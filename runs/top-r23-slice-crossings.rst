top-r23: slice crossings as a flow step, a bounded global route and the first detailed route since top-r17
=========================================================================================================

top-r23 starts from top-r22's placement (``3_place.odb``, unchanged) with
the slice-crossing step of ``f15146b`` in the tree and repair stages, the
bounded global route of ``ad652ef`` and the two-flavour fill of ``6ca783e``,
at eight threads, on slice-r6's views.

The slice-crossing step
-----------------------

``flow/top/slice_crossings.tcl`` became a set of procedures that the stages
call:

- the tree stage (``cts.tcl``) splits the clock nets that cross a slice
  right after the tree builder, before the balancing steps, and again after
  its last legalization;
- the repair stage (``repair.tcl``) splits the signal nets that cross a
  slice after its legalization;
- the global-route stage (``global_route.tcl``) fails if any net still has
  every pin within a slice's height on both sides of it
  (``check_slice_crossings``, FLW-0041). Seen to fail on top-r22's routing
  view: "13 nets cross a slice and have no route in their bounding box".

Where the crossings come from (a detection pass over each of top-r22's
databases): 2 nets after placement, 6 after the tree stage, 13 after repair,
the same 13 after hold repair. A first version split the nets straight after
the tree builder and straight after repair's ``repair_design`` and found only
2 and 0: the tree builder and repair put their repeaters on the straight line
from driver to load, over a slice too, and legalization then moves each to
the channel on one side or the other. The step therefore runs after
legalization and legalizes its own buffers again.

In top-r23 it split, by log (``4_cts.log``, ``4_repair.log``):

- after the tree builder: ``clknet_5_28`` and ``clknet_5_31`` leaves (8 and
  12 loads);
- after the tree stage's legalization: ``clknet_5_4``, ``clknet_5_5`` (one
  load each, the tree builder's repeaters ``wire21568`` and the like) and
  ``net21569`` (``max_length21577``, one load);
- after repair's legalization: nine repeater nets (eight with one load, one
  with three).

The global-route check found no crossing net left ("slice crossings:
none").

Cost in timing and clock spread
-------------------------------

The buffers put the detour into the timing, which placement parasitics had
drawn as a straight wire over the slice. The tree stage's balancing saw only
the first two; the three split after its last legalization came after the
balancing. ``clknet_5_4`` drives one repeater, ``wire21568``, with 36 leaf
buffers on the far side of a slice; its buffer added 65 ps to every register
below it. ``4_repair_clock.txt`` / ``4_hold_clock.txt``::

    SS top registers              top-r21/r22          top-r23
    min to max                    466.0 to 749.6 ps    468.0 to 826.4 ps
    spread                        283.6 ps             358.5 ps
    forwarded clock ports         593.2 to 595.7 ps    597.7 to 644.9 ps

The latest registers (826 ps, ``u_ingress/beat_data[242..246]``) sit under
``max_length21577``, the split buffer and two more repeaters
(``wire21576``, ``wire21575``): a cluster of the tree builder's across the
slice. Setup at SS after repair went from -64.6 to -118.5 ps (TNS -1,484.8);
after hold repair -121.2 ps (TNS -14,367.0). The worst path runs from
``u_ingress/count_push`` (clocked at 755 ps, under ``clknet_5_4``) through
three die-crossing repeaters to a clock gate in ``u_east`` clocked at
537 ps. Hold after repair: +14.0 ps at SS, +8.3 ps at FF, with 3,462 hold
buffers.

Global route
------------

``make top-first-pass`` on the new routing view::

    first pass                M2    M3    M4    M5    M6   M7   total   cells at capacity 0
    top-r22 as built         651    12  2,759  13  1,069  15   4,519   3,947 (13 crossing nets)
    top-r22 with the trial   155     -  1,244   -  1,120   -   2,564   1,999
    top-r23                  131    15  1,161   3  1,049  31   2,390   1,819

(- : not recorded; the three together held 45.)

In a scratch session, the same pass with ten extra iterations and no pin
access left 108 (M2 34, M3 1, M4 47, M5 2, M6 24): 21 routing cells at
capacity 0 on 13 nets, all beside the slices' pin edges at x 339 to 340 and
496 to 497 um, and single-track overflow in the north trunk station
(x 317 um).

The flow's global route (pin access, then up to 50 extra iterations) took
one to four minutes a pass and grew slower; it was stopped at pass 27 after
about 55 minutes. The stage now runs ten extra passes
(``TOP_ROUTE_ITERATIONS``) and writes any overflow left to
``5_global_route_overflow.rpt`` as a listed miss, and detailed routing
starts from it. top-r23's global route (20 minutes with pin access) left
**302**: M2 6, M3 1, M4 266, M5 3, M6 26, of which 252 are one net,
``slice_crossing_clock_1_net`` (the buffer's half of ``clknet_5_28``), drawn
straight across the slice at y 217 um. Its buffer stands in the band above
the slice and its loads on both sides of the slice, so a route exists inside
its box, along the band, but FastRoute did not take it: the Steiner tree
joins loads on the two sides directly. The rest are single cells at the
slices' pin edges.

Next: loads on both sides
-------------------------

The step's first test was too narrow. It took a net as crossing only when
every pin lay within the slice's height, so a half whose buffer stands in
the band passed, and so did the register tree's ``clknet_2_0_0`` and
``clknet_2_1_0`` (gate tree), whose pins lie on both sides of a slice and
above it. ``567a65b`` tests the pins within the slice's height alone: loads on
both sides make a crossing. The far side's loads get the buffer; a clock
net's other loads get a second buffer beside it, so that every register
stays one buffer from the driver; a tie cell's net (``_08_``, a TIEHI with
16 loads in two merge stages and the reset synchronizers) gets a tie cell of
its own. The global-route check uses the same test; on top-r23's routing view
it fails with 6 nets (FLW-0041): those two, the three halves and ``_08_``.

Applied as a trial to top-r23's routing view (``first_pass.tcl`` with
``TRIAL``, six threads, scratch session), it split those 6 nets with 10 new
cells, legalized them, found no crossing left, and the first pass fell from
2,390 to **1,419** (M2 140, M3 20, M4 410, M5 3, M6 825, M7 21; 832 cells at
capacity 0 on 99 nets, the largest 121 cells on ``net14203`` beside the lower
slices' top edge and the rest on result bits into the slice pin edges). It
has not run as a stage: the tree, repair and hold stages, and the global
route after them, run again on it.

Detailed routing
----------------

From the 302-overflow global route, with the rows filled first (400,114
fill and decap instances), eight threads, about 22 GB (peak 25.5 GB)::

    iteration   violations   elapsed
    0           20,313       53 min
    1            3,655       67 min
    2            3,214       16 min
    3              320       10 min
    4              172        5 min
    5              141        3 min
    6              136        2 min
    7 to 20     135, 126, 118, 104, 98, 88, 88, 76, 74, 74, 100, 95, 94, 94

Pin access and the router's setup before iteration 0 took about 7 minutes.
From iteration 13 the router was in its stubborn-tile passes at four to five
minutes each, and the count had stopped falling (74 at its least, 94 at the
last). Of the last 94, 89 are shorts on M6, 2 shorts on M5, 2 spacing and 1
cut spacing. M6 is the layer whose slice obstruction the routing view holds
as a top-level obstruction. Which nets the shorts are on was not read: the
router writes its marker report only when it ends. The run was stopped at
04:45 in iteration 21 of 64, since it was not converging and would not have
ended inside the session. It wrote no database, so there is no final
database or GDS of top-r23.

Wire length after iteration 0: 1,538,698 um (M2 689,873, M3 389,985, M4
256,791, M5 109,961, M6 66,407, M7 25,678); 593,511 vias. Most of iteration
0's violations are on M2 and M3 (eolKeepOut 4,527 on M2, shorts 1,879 on M2
and 1,002 on M3).
