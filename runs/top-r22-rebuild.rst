top-r22: both levels rebuilt on a new machine, and the slice-edge row of routing cells
====================================================================================

The build folder was empty on a new machine, so both levels were rebuilt from
the committed files at ``37908c5`` (flow of ``c2fa2f9``), the slice with
``make slice slice-views`` on its pinned six threads (twelve for its ECO) and
the top with ``make top-cts`` on eight.

Slice
-----

The rebuilt slice repeats slice-r5 and its ECO exactly: 66,331 cells after
repair, the detailed-routing trajectory 22,936, 2,912, 2,025, 72, 14, 11 and
0 violations, and the same timing before and after the ECO
(``build/tmc_slice/reports``)::

    5_eco_before   slow  setup WNS  -18.4 ps   hold WNS  30.0 ps
                   fast  setup WNS  223.6 ps   hold WNS  -7.5 ps
    6_final        slow  setup WNS   10.7 ps   hold WNS  33.9 ps
                   fast  setup WNS  221.5 ps   hold WNS   2.5 ps

These are the figures of the signed-off slice (``slice-r5-eco.rst``). The
sign-off command was not run again on the rebuilt slice in this session.
Synthesis to GDS and views took 3 h 55 min (16:26 to 20:21), of which
detailed routing about 2 h and the ECO with its routing about 1 h 10 min.

Top
---

``make top-cts`` (eight threads, 20:21 to 21:20) repeats top-r21 exactly:
placed WNS -215.5 ps with ideal clocks (as top-r19), SS setup -64.6 ps
(TNS -1,788.6 ps) after the tree and repair, FF hold -209.3 ps
(TNS -14,968.7 ps) before hold repair, and after it SS setup -64.6 ps
(TNS -2,817.8 ps), hold +10.9 ps at SS and +9.7 ps at FF
(``build/tmc/reports/4_*_timing.txt``). The routing view
(``5_route_view.odb``) was written by the flow's own target.

First global-route pass against the slice edges
-----------------------------------------------

top-r21's first pass left almost all of its overflow in the row of routing
cells (0.57 um, grid from the die origin) that straddles the lower slices'
top edge: y 223.44 to 224.01 um against the edge at 223.83 um. The upper
slices' bottom edge (235.71 um) lies in the row 235.41 to 235.98 um, where
0.30 um is free, against 0.18 um in the lower one. The idea carried from the
last run was to put both facing edges on row boundaries, so that no row is
shared between a slice and the channel.

That was tried on a placement of the top against the placeholder slice
abstract (same pin rows; scratch build, eight threads, before the tree), with
the slices moved in the database before FastRoute's first pass
(``global_route -congestion_iterations 0``, no pin access), overflow by
direction::

    slice edges                                  H       V      row 223.44 (H)
    as placed (223.83 and 235.71 um)           1,264   6,674        0 (2 cells)
    lower +0.18, upper -0.18 um                3,594   6,761    2,061
    lower +0.18, upper +0.27 um (both on rows) 4,174   6,700    2,057
    lower -0.39, upper -0.30 um (both on rows) 4,162   6,686    2,161 (row 222.87)

With the edge on a row boundary, the row that holds the pins lies wholly
inside the slice's obstruction, and the first pass runs the unbuffered
broadcast nets (``test_mode``, ``scan_en``) and the result bits along it
from pin to pin: about 2,000 overflow moves into it. So aligning the edges
makes the first pass worse, and the idea is dropped. (Its premise, that the
straddled row held most of the overflow, was a misreading of the report; see
the next section.) The vertical overflow
of this placement (about 6,700) is mostly nets drawn straight across slice 2
in the first pass, which the later passes move; it is not the straddled row.

What the straddled row held
---------------------------

The same first pass on the rebuilt routing view repeats top-r21's figures
exactly: M2 651, M3 12, M4 2,759, M5 13, M6 1,069, M7 15 (4,519). Read entry
by entry, the report's row at y 223.44 um holds 225 routing cells along
slice 2's top edge, each naming one net, ``clknet_0_clk_core_tree``, with
``capacity:3 usage:200``. That is the register tree's root net. It carries
the tree builder's non-default rule (double spacing, ``CTS_NDR_0``; ten nets
of the tree have it), and its two branch buffers stand in the first cell row
above the lower slices (y 223.83 um) and its driver at 224.91 um. The usage
figure is the net's doubled track cost on the scale that the router keeps
its capacities in (times 100), not 200 wires: summed per layer, the row is a
small part of the overflow. top-r20-r21.rst's reading ("almost all in one
row") summed those figures and was wrong.

On the routing view, in a scratch session each (first pass only)::

    variant                                           M2    M3    M4   M5    M6   M7   total
    as built                                         651    12  2,759  13  1,069  15   4,519
    tree buffers in the edge rows moved 1.6 um in    631    10  2,503   3    729   6   3,882
    tree's non-default rule removed                  636     6  2,511  10    730   1   3,894

Either clears the row; the overflow falls by 14%.

Nets drawn across a whole slice
-------------------------------

The rest of the report (``capacity:0 usage:1`` entries, 3,947 routing cells
in the as-built pass) is 101 nets, and 13 of them hold 3,276 of those cells:
each is drawn straight across one whole slice (252 cells, 144 um) at a height
inside the slice, where no horizontal layer is free (M2, M4 and M6 are the
slice's). Seven are signal nets between two repeaters that repair put in the
vertical channels on either side of a slice at the same height, for example
``net22192`` (``wire22204`` at x 194.2 um to ``wire22203`` at 345.8 um,
y 185 um), ``net21569`` (``max_length21577``) and ``net22109``
(``load_slew22121``). Six are clock nets of the register tree: five leaf
nets of its fifth level and ``clknet_2_0_0_clk_core_tree``, whose driver
and loads stand in the channels or strips on either side of a slice, for
example ``clknet_5_4__leaf_clk_core_tree_regs`` from x 190.1 um to the west
strip at 37.4 um.

Eleven of the thirteen have every pin within the slice's height, and such a
net has no route inside its bounding box (the other two,
``clknet_5_24__leaf_clk_core_tree_regs`` and ``clknet_2_0_0_clk_core_tree``,
have a pin in the central channel). The shortest legal one
leaves the slice's height, 40 to 100 um, through the central channel or a
trunk band. FastRoute's later passes look for routes in a box around each
net that they widen step by step, at two to five minutes a pass on this
die; the passes of top-r19 and top-r21 ran for hours without ending, which
fits nets whose only route lies far outside their boxes. This is the
working cause for the next run, not yet shown by a run that converges.

The repair stage and the tree builder place these repeaters on the straight
line between driver and load, and placement parasitics time the straight
wire too, so the timing of these nets is also optimistic by the detour.

Trial: a channel buffer for each crossing net
---------------------------------------------

``flow/top/slice_crossings.tcl`` (``0822d4a``, a trial, not yet a stage of
the flow) finds each net whose pins all lie within one slice's height, on
both sides of it, and gives it a buffer above its driver in the nearer
channel (1.2 um above the slice row's edge, or 1.5 um below it), so that
each half has a route inside its box. ``make top-first-pass`` runs the first
pass with the stage's settings on the routing view, and
``TOP_TRIAL=flow/top/slice_crossings.tcl`` applies the trial in the same
session first (eight threads, about two minutes each)::

    first pass on top-r22's routing view     M2    M3    M4    M5    M6   M7   total   cells at capacity 0
    as built                                651    12  2,759   13  1,069  15   4,519   3,947 (101 nets)
    with the slice-crossing trial           155    12  1,244   19  1,120  14   2,564   1,999 (97 nets)

The trial split 13 nets and left none: the eleven above (four of them
clock nets of the register tree's fifth level) and two in the upper row,
``u_ingress/net21732`` and ``u_merge_4/net21725``, that the first pass had
not drawn across their slice. Five nets are still drawn across a whole slice in
the first pass: ``clknet_5_24__leaf_clk_core_tree_regs``,
``clknet_2_0_0_clk_core_tree`` and three of the new halves. Each has a pin in
a channel beside the slice's height, so a route around the slice lies inside
its box for the later passes to find. The rest are short stretches, up to 38
cells, where nets of the merge stages end at the slice's side edge.

The moved tree buffers and the removed rule above were scratch sessions; the
trial and the two first passes in this table are the committed target.

Five extra passes
-----------------

The same session with ``-congestion_iterations 5`` in place of 0 (a scratch
copy of ``first_pass.tcl``; seven threads each, both side by side, about six
minutes)::

    after five extra passes                  M2    M3    M4    M5    M6   M7   total   cells at capacity 0
    as built                                782     2  1,076    3    283   1   2,147   2,046 (23 nets)
    with the slice-crossing trial            31     0    553    0     45   0     629     540 (19 nets)

As built, eight nets are still drawn across a whole slice after five passes,
the same nets as before at other heights (``net22198`` now at y 217 um in
place of 186 um, ``net22192`` at 199 to 218 um): the passes move them along
the slice but not off it, as nets without a route inside their boxes would
behave. With the trial, two are left (``slice_crossing_1_net`` and
``slice_crossing_9_net``, the halves of two leaf clock nets with loads on
both sides of a slice), and the other 17 nets touch at most five cells at a
slice's side edge.

Next
----

Make the trial a stage: before the tree's timing is final, so that the
clock nets' new buffers are balanced with the rest (the tree stage, after
its own repair), and for signal nets after repair with a timing update;
then a check before global routing that no net is left without a route in
its box. Judge it at the first pass, then let the flow's global route run.
Adding a buffer on a leaf net of the tree after hold repair would move its
registers' clock by one buffer, so the trial cannot simply be run on the
held database.

Not run
-------

Global routing with extra passes, detailed routing, final, GDS, the top's
sign-off run, the flat timing script and the routed scan shift of the top.
A first pass with pin access on the rebuilt routing view was started and
stopped to land.
