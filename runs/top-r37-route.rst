Top-r37: the top on the signed-off slice's views, merge regions at 0.5
======================================================================

``make build/tmc/5_global_route.odb`` then ``make top-gds`` at ``1792a3b``
(flow as at ``b62a850`` for the top: the merge stages' regions sized at
density 0.5, was 0.6), from synthesis, on slice-r14b's views (the slice
that signs off in slice-r14c). Eight threads up to global route, twelve for
detailed routing, as pinned in ``flow/top/top.mk``; the slice's sign-off
runs ran beside the stages up to the hold stages.

Floorplan
---------

The six merge regions are 61.8 to 62.4 um high in the 11.7 um channels
(``logs/2_floorplan.log``; about 52 um at 0.6).

Clock tree, repair and hold stages
----------------------------------

``logs/4_cts.log``: slice insertion from ``tmc_slice_SS.lib`` 198.0 to 252.9
ps; the top's registers' mean 497.3 ps, latest 517.6 ps; slice clock pins
due at 264.7 ps. Clock arrivals after the hold stages
(``reports/4_hold_clock.txt``, SS, placement parasitics with the trunk's
double-width estimate)::

    all registers, both levels       8992    464.0    540.6    493.9     76.6
    slice clock pins                    8    274.7    287.7    281.2     13.0
    slice registers (pin + view)        8    472.7    540.6    506.7     67.9
    top registers                    8976    464.0    513.4    493.8     49.4

Timing, one corner a session where named, placement parasitics::

    stage                          SS setup     SS hold      FF hold
    repair (SS session)             +0.1 ps    -47.4 ps
    fast hold (FF session)                                   +8.6 ps   2,878 hold buffers
    slow hold, before recovery     -34.7 ps    +25.0 ps
    slow hold, after recovery       +5.7 ps    +25.0 ps

52,753 cells (8,976 flops), 7,571.5 um2, 54.3% RVT and 45.7% LVT, no SLVT
(``logs/4_hold.log``).

Global route
------------

The stage moved two crossing drivers out of the lower slices' height
(``net11766`` and ``net11765``, the slices' resets) and then found no slice
crossing. 0 overflow after the extra iterations, 13.00% of resources,
1,722,201 um (``logs/5_global_route.log``).

The stage's own report holds both corners in one session and reads setup
-70.6 ps at SS and hold -195.5 ps at SS and -189.2 ps at FF. Short sessions
with one corner each on the same database and the global route's
parasitics (``estimate_parasitics -global_routing``) read::

    slow     setup WNS    -63.8 ps  TNS    -3738.6 ps   hold WNS     24.6 ps
    fast     setup WNS    115.8 ps  TNS        0.0 ps   hold WNS      2.8 ps

so the hold misses of the stage's report come from loading both corners in
one session, and setup misses at SS are real on these parasitics. The
worst endpoints at SS: ``u_slice_5/scan_in[2]`` -63.8 ps (a port-to-slice
path), then the output FIFO of ``u_merge_3`` (``entry_data[8..12]``, -61.4
to -51.9 ps). On the reset path, the slice crossing buffer
``slice_crossing_signal_1`` (BUFx12f) drives 40 fF to ``_45_/A`` with a slew
of 290.7 ps at SS on these parasitics, near the 320 ps limit.

A detailed route of this global route was started and stopped in its pin
access, once the setup misses were read: routing starts from timing nearly
met.

Global route with repair (3e06ecc)
----------------------------------

The stage now loads the slow corner alone and, after the route, repairs
slew, load and setup on the global route's parasitics, legalizes only the
new, resized and moved cells and routes their nets again
(``flow/top/global_route.tcl``). Its first run stopped in legalization
(DPL-0033: two fixed link buffers that repair had resized overlapped their
neighbours); such buffers are now released to legalization, as in the hold
stages. The second (``logs/5_global_route.log``)::

    repair_design   51 slew violations, 49 buffers, 2 resized
    repair_timing   434 endpoints, -64.8 ps to -55.2 ps, 4 left at its end;
                    28 buffers, 102 resized (57 up, 45 Vt), 1 clone, 8 pin swaps
    global route repair: 78 cells added, 0 slice crossings split or moved
    slice crossings: none; no overflow after the incremental route
    Total wirelength: 1722406 um

Its report at SS on the global route's parasitics after the incremental
route, and a session at FF on the same database::

    slow     setup WNS    -55.2 ps  TNS    -5800.0 ps   hold WNS     24.6 ps
    fast     setup WNS    117.8 ps  TNS        0.0 ps   hold WNS      2.8 ps

The repair's own last line read 4 failing endpoints (TNS -102.6 ps); after
legalization and the incremental route 40 endpoints of ``clk_core`` fail,
most in ``u_merge_2``'s output FIFO (-43.4 to -34.2 ps), so the route of the
moved cells' nets costs more than the repair's estimate of it.

The worst endpoint is still ``u_slice_5/scan_in[2]`` (-55.2 ps): the port
repeater ``wire5295`` (BUFx16f) stands by the port ``scan_in[22]`` at
(310.0, 13.0) um and drives the slice's pin at (203.0, 242.2) um alone, 266.7
ps of wire and 802.3 ps of slew at the pin. Repair leaves the net because
the slice's Liberty view has no slew limit on its inputs (the cells' own
320 ps comes from their libraries' ``default_max_transition``), so no check
in the flow sees the slew at a slice pin. A slew limit on the slice's inputs
(in its view or in the top's constraints) would let repair buffer it; that
changes the top's inputs and starts it again from synthesis.

A detailed route of this global route was started and stopped in its first
minutes, when a session with the requirements' slew limit (320 ps) set on
the whole design found 33 slice inputs over it on these parasitics
(``u_slice_5/scan_in[2]`` 807 ps, then other ``scan_in`` pins, ``rst_n``,
``cfg_rst_n`` and ``res_ready``, down to 345 ps), where the flow's own check
had found one pin.

Global route with the slew limit on every pin
---------------------------------------------

The stage and the route repair stage now set ``set_max_transition`` 320 ps
on the design (``TOP_MAX_TRANSITION``). The first run's repair found 82 slew
violations and inserted 96 buffers in 82 nets, and its setup repair took
437 endpoints from -49.3 ps to +3.6 ps with 27 buffers, 103 resized and one
clone; its incremental route then ran single-threaded for 27 minutes and
stopped with GRT-0232 (routing congestion too high). With
``-allow_congestion`` on the incremental route the second run ended in 10
minutes with GRT-0115 (finished with congestion), which writes no congestion
report; the stage's overflow check had read only that report, so it did not
see it. The stage now reads the incremental route's own output for the
warning as well. That run, at SS on the global route's parasitics::

    global route repair: 124 cells added, 0 slice crossings split or moved
    slow     setup WNS    -43.9 ps  TNS    -3818.0 ps   hold WNS     24.6 ps

With that check (this commit) the same run wrote
``reports/5_global_route_repair_overflow.rpt`` and warned FLW-0031; the
congestion's amount is not printed by the incremental route. On its
database, one corner a session with the global route's parasitics::

    slow     setup WNS    -43.9 ps  TNS    -3818.0 ps   hold WNS     24.6 ps
    fast     setup WNS    186.6 ps  TNS        0.0 ps   hold WNS      2.8 ps

and six pins over 320 ps at SS: five slice inputs (``u_slice_6/scan_in[1]``
483 ps, ``u_slice_1/scan_in[3]`` 443 ps, ``u_slice_2/scan_in[1]`` 411 ps,
``u_slice_3/scan_in[1]`` 393 ps, ``u_slice_1/scan_in[2]`` 377 ps) and
``wire19280/A`` 339 ps. The worst setup endpoints are ``u_merge_2``'s output
FIFO (``entry_data[72..77]`` and ``[15]``, -43.9 to -37.4 ps), which the
repair had met before legalization and the incremental route.

Detailed routing of this global route
-------------------------------------

``make top-gds`` from 02:48, twelve threads, at c859910. The first
iteration took about 22 minutes and left 34,352 markers; the second about
33 minutes and left 10,598 (top-r36: 33,873 in 65 minutes and 9,634 in about
85, on an earlier machine of the same kind). The second iteration's markers
(``reports/5_route_drc.rpt-1.rpt``, read by a short script while the run
went on)::

    10598 markers: Lef58EolKeepOut 4388, Metal Spacing 2293, Short 1875,
                   Lef58SpacingEndOfLine 999, Lef58CutSpacingTable 546
    layers: M3 4153, M2 3495, M4 1694, M5 574, V3 394, V4 140, M6 42
    100 um bins (x, y): (300, 200) 2556, (500, 200) 2242, (100, 200) 1444,
                        (0, 100) 1396, (600, 200) 789
    nets: VSS 803, VDD 722, then u_merge_2/net11523 75, u_ingress nets 56
          and 54, clk_trunk_spine_2_clock 45

So the merge regions at density 0.5 did not move the markers: they lie in
the same band between the two rows of slices (y 200 to 300 um) and in the
ingress column as top-r36's did at 0.6, and as many remain. The cause lies
in that band's local wiring on M2 and M3, not in the merge regions' density
alone. The run was still in its third iteration when the session's time
ran out, so no routed database of this RTL exists.

The worst of those paths (``u_merge_1/u_out_fifo.read_ptr`` over the
channel's link buffers into ``u_merge_2``'s output FIFO) is launched at 560.7
ps and captured at 477.8 ps on the global route's parasitics, 82.9 ps of
skew against it, where the hold stages' clock report (placement parasitics,
the trunk at its double width) had ``u_merge_1``'s registers at 492.7 to
506.2 ps. The global route's parasitics take the trunk at single width, so
part of that skew, and of the setup that the stage repairs, may not be in
the routed trunk; the extraction after detailed routing is the test.
