Slice-r14: the 4-lane slice with a fanout cap before routing, and a Vt ECO for slew
===================================================================================

The build folder was empty at the start of this run, so the slice was built
again from synthesis: ``make slice-place``, ``make slice-route`` and ``make
slice slice-views`` at ``b481cba`` (the RTL of slice-r13; the repair stage
now caps fanout at 20 loads, ``SLICE_MAX_FANOUT``), then the Vt ECO, final
stage, GDS and views again at ``1792a3b`` (slice-r14b). Six threads for the
stages up to global route, twelve for detailed routing, as pinned in
``flow/slice/slice.mk``.

Why the cap
-----------

slice-r13's routed slew missed 0.32 ns on 26 nets of 26 to 101 loads
(``runs/slice-r13-route.rst``), buffer trees that placement built, whose
placement estimate had met the limit with the repair stage's 20% slew
margin. A routed net's slew grows with its span faster than the estimate
does, so the repair stage now limits every net to 20 loads before
``repair_design`` (``flow/slice/repair.tcl``; the limit holds in the flow
only, sign-off judges slew and load).

Repair and global route (b481cba)
---------------------------------

``logs/4_repair.log``: 84 slew, 1,343 fanout and 2 capacitance violations,
2,654 buffers inserted in 1,418 nets, 25 cells resized; setup repair on
1,041 endpoints; 5,048 hold buffers. ``reports/4_repair_timing.txt``
(placement parasitics, both corners in one session)::

    slow     setup WNS     18.8 ps  TNS        0.0 ps   hold WNS     33.0 ps
    fast     setup WNS    191.6 ps  TNS        0.0 ps   hold WNS     14.6 ps

Global route: 0 overflow, 38.27% of resources (36.45% in slice-r13),
695,539 um.

Detailed routing (b481cba)
--------------------------

Clean after five passes (``logs/5_route.log``, ``[INFO DRT-0199]`` and
``[INFO DRT-0267]``)::

    pass   violations
    0          30,005
    1           5,213
    2           3,796
    3             138
    4               0
    whole stage, 1 h 28 min 48 s at twelve threads, 29.46 GB peak

slice-r13 took seven passes and 3 h 44 min 33 s (29,105, 4,742, 3,712, 75,
7, 7, 0) on an earlier machine of the same kind, beside top runs. The first
pass finds as many violations as before and the later ones clear them in
fewer passes; how much of the time is the cap's and how much the machine's
was not measured apart. The stages from synthesis to global route took 21
minutes (the databases' times: synthesis 1.5 min, floorplan to detailed
placement 10, tree 2, repair 2.5, global route 5).

Timing and slew on the route's own extraction
---------------------------------------------

``reports/5_eco_before_timing.txt`` (both corners in one session)::

    slow     setup WNS    -55.3 ps  TNS    -2046.2 ps   hold WNS     21.2 ps
    fast     setup WNS    189.5 ps  TNS        0.0 ps   hold WNS      2.0 ps

Pins over a slew limit on that extraction, with test controls free (a short
session that sets ``set_max_transition`` in turn; not a sign-off figure)::

    limit (ps)      224     256     288     320
    SS             2628     618      70       5
    FF              242      68       7       0

The five pins at 320 ps are one net: ``g_lane[1].u_lane.bins_odd[1]``, an
SDFHx1 at RVT, drives four loads (one of them the next scan flop's SI) at
346.4 ps on the routed extraction, where the repair stage's placement
estimate had 245 ps.

Whole sign-off run on this layout
---------------------------------

``signoff run signoff/tmc_slice.toml -j 10 --record --out
build/signoff/slice-r14`` on the GDS of b481cba (19 minutes): SIGNOFF OPEN,
27 groups passed, electrical open on that net alone (``slew/func/SS`` and
``slew/shift/SS``: 5 pins over, worst ``place6572/A`` 0.3464 ns); TT and FF
pass. Slack, routing, DRC, LVS, gate-level simulation (24 of 24, with
``warm_reset`` and ``overflow``), equivalence, power (89.20 mW) and IR pass.

Routing ECO, tried and stopped
------------------------------

The routing ECO (``flow/slice/eco.tcl`` with ``SLICE_ECO_REPAIR`` = 1),
changed for the run to repair slew with a 10% margin and no setup, found
16 slew violations, inserted 25 buffers and gave 41 nets to route again.
Its detailed route read 754,705 guides, every net's, and reported 1,217,848
violations at half of its first pass after 14 minutes; it was stopped, and
the change to ``eco.tcl`` was not kept. ``SLICE_ECO_REPAIR`` stays 0.

Vt ECO for slew (1792a3b, slice-r14b)
-------------------------------------

The LVT twin of the register has the same outline and pins; on the same
extraction it drives the net at 284.5 ps (SLVT: 247.8 ps). The Vt ECO
(``flow/slice/eco_vt.tcl``) now first moves the driver of each net with a
pin over its slew limit one Vt down, registers too, clock nets excepted,
and then runs its setup rounds as before (``logs/5_eco_vt.log``)::

    ECO Vt slew round 1: 5 pins over the slew limit
    ECO Vt slew round 1: 1 drivers one Vt down
    ECO Vt slew round 2: 0 pins over the slew limit
    ECO Vt round 1: SS setup WNS -55.3 ps    277 cells one Vt down
    ECO Vt round 2: SS setup WNS -12.1 ps    209 cells one Vt down
    ECO Vt round 3: SS setup WNS -3.9 ps     342 cells one Vt down
    ECO Vt round 4: SS setup WNS 10.2 ps
    ECO Vt: 829 swaps

Final stage (``reports/6_final_timing.txt``, ``reports/6_final_clock.txt``,
``logs/6_final.log``)::

    slow     setup WNS     10.2 ps  TNS        0.0 ps   hold WNS     21.2 ps
    fast     setup WNS    189.5 ps  TNS        0.0 ps   hold WNS      2.0 ps

    corner    sinks      min      max     mean     skew   port registers
    slow      14755    212.5    255.5    228.8     43.1   460, 26.8 ps
    fast      14755    142.8    184.7    153.7     41.9   460, 31.0 ps

    Cells: 75208, flops: 14737, cell area: 11281.0 um2
    RVT 60044 (79.8%), LVT 11328 (15.1%), SLVT 3836 (5.1%)

The tree is as in slice-r13: 5.5 ps over the slice's 250 ps insertion budget
and 3.1 ps over its 40 ps skew at SS.

The FF view's own session (``reports/tmc_slice_FF_timing.txt``, one corner,
the view SDC without a driving cell) reads hold -0.2 ps on the input
``in_stub_data[17]`` into ``port_stub_data[17]``, a port path that the Vt
ECO did not touch; sign-off's slack group times the same layout with the
sign-off SDC.

``signoff run signoff/tmc_slice.toml -j 8 --record --out
build/signoff/slice-r14b`` on the new GDS: electrical passes every item, and
fails only on its pending row, which says that nothing fails under it; the
row is removed (1792a3b).

Whole sign-off run at 1792a3b (slice-r14c)
------------------------------------------

``signoff run signoff/tmc_slice.toml -j 8 --record --out
build/signoff/slice-r14c`` with the pending row removed, 27 minutes beside
the top's layout stages: SIGNOFF PASS, 28 groups passed, none open
(``runs/slice-r14c-signoff.txt``, the run's summary lines without its
notes). Figures (``runs/signoff.csv``): setup +10.2 ps at SS, hold +2.3 ps
at FF (+20.9 ps at SS, +11.7 ps at TT), the same in shift; clock skew 43.1
ps, port skew 31.0 ps; 75,208 placed cells, 11,281.0 um2, utilization 59.8%;
wire 559,315 um; power 89.20 mW at TT on the workload; IR drop 0.447% (3.13
mV); gate-level simulation 24 of 24 items on the final netlist with
``warm_reset`` and ``overflow``; mutants 96.7% and 100% of control mutants.

Own checks on this RTL
----------------------

``python3 scripts/scan_shift_sim.py slice build/tmc_slice/6_final.v --out
build/checks/scan`` on slice-r14b's final netlist (5 min 24 s): ``PASS
shift`` on all four chains (3,684, 3,684, 3,684 and 3,685 flops, the last
inverting), ``4 chains, 3941 shift cycles, 0 misses``. ``make reset-sim`` at
32b92a8 (the slice's RTL, and the top's synthesized netlist of top-r37 with
the slice's synthesized netlist): ``RESET PASS`` at both levels, every
control output known within 200 cycles.
