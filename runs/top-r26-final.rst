Routing ECO, final database, GDS and checks of the routed top (top-r26)
======================================================================

top-r26 is the route of ``runs/top-r24-route.rst`` (global route at
``8228c27``, detailed routing to 18 markers). This record takes it from the
routed database to GDS at ``a2533fc`` (``make build/tmc/6_final.gds``, the
routing ECO bounded at ten iterations, twelve threads) and gives the checks
that ran on it.

Routing ECO
-----------

``route_eco.tcl`` read the 18 markers of ``5_route_drc.rpt``, found "18
markers of the detailed route name 12 nets, 10 of them signal nets", took
the wires off those ten nets and ran the detailed router again (log
``5_route_eco.log``, 1 h 10 min, peak 27.7 GB)::

    iteration   0    1    2    3    4    5    6    7    8    9
    markers     53   40   41   24   24   16   16   16   16   16

Iteration 0 visits the whole die (28.5 minutes); the later ones only the
cells with markers. The 16 markers left (``5_route_eco_drc.rpt``) are all
on M6, at x 340.53 to 340.79 um and 496.95 to 497.14 um: 15 shorts and one
spacing, on the M6 wires of nine of the ten nets, each running into a
slice's right-hand edge: 7 onto the slice's M6 VDD or VSS strap and 9 into
its obstruction (one of them the spacing marker). ``res_data[227]`` is
clean now, ``res_data[681]`` and the other eight kept theirs. The ECO moved the markers between the same nets and did
not remove them, so the cause lies in what the router sees at the slices'
right edges (the obstruction and the strap ends within a track of the
boundary), not in the order of routing. That stays open for the next route.

Final stage
-----------

``final.tcl`` placed no further filler (the rows were filled before
routing), found every supply pin connected and VDD, VSS and VDDA each in one
piece, wrote the database, DEF and netlist, extracted 52,508 nets (554,972
resistors, 806,933 coupling capacitances) and wrote the SPEF of both
corners. The GDS merge with the signed-off slice's GDS ended "No orphan
cells in the final layout" (``6_final.gds``, 236 MB).

The stage's own report (``6_final_timing.txt``, ``6_final_clock.txt``) reads
the SPEF back into the same session, and there sta did not find about a
thousand of the SPEF's nets and instances by name (STA-1648 and STA-1650 on
names such as ``u_east/_4434_`` and ``u_ingress/u_config.bounds\[154\]...``),
so its figures stand on part of the parasitics and are not used here. The
flat timing below reads the written netlist and SPEF in sta of its own and
finds every driven net annotated. The name mismatch inside the final session
is a listed weakness of the stage report.

The picture of the routed top (``doc/images/tmc_routed.png``, made by
``flow/top/image_routed.tcl`` on ``6_final.odb`` and scaled to 800 pixels)
shows the eight slices, the PLL at the bottom middle and the top's logic in
the north and south strips, the west column and the channels.

Flat timing
-----------

``make flat-timing`` (both netlists, each slice's SPEF by its instance path,
``scripts/flat_timing.tcl``) on top-r26's final netlist and SPEF and the
signed-off slice. It ran beside the sign-off run below. Verdict ``FLAT
TIMING FAIL``; lines (``build/checks/flat_timing.txt``)::

    MISS setup: func ss WNS -123.5 ps, TNS -26938.2 ps
    MISS hold: func ss WNS -34.0 ps, TNS -4245.0 ps
    MISS latency: func ss, 118802 clock pins from u_pll/clk_out, 402.0 to 699.2 ps (at most 595), latest u_ingress/beat_data[242]$_DFF_P_/CLK
    MISS skew: func ss, 297.2 ps (at most 100), earliest u_trunk_south/slice_track_valid[7]$_SDFF_PN0_/CLK
    PASS setup: func ff WNS 202.4 ps, TNS 0.0 ps
    MISS hold: func ff WNS -30.7 ps, TNS -1058.5 ps
    PASS latency: func ff, 118802 clock pins from u_pll/clk_out, 259.2 to 469.6 ps (at most 595)
    MISS skew: func ff, 210.4 ps (at most 100)
    PASS setup: shift ss WNS 214.1 ps, TNS 0.0 ps
    MISS hold: shift ss WNS -34.0 ps, TNS -4245.0 ps
    MISS latency: shift ss, 118802 clock pins from test_clk, 456.5 to 753.7 ps (at most 595)
    MISS skew: shift ss, 297.2 ps (at most 100)
    PASS setup: shift ff WNS 486.5 ps, TNS 0.0 ps
    MISS hold: shift ff WNS -30.7 ps, TNS -1053.3 ps
    PASS latency: shift ff, 118802 clock pins from test_clk, 285.3 to 495.8 ps (at most 595)
    MISS skew: shift ff, 210.5 ps (at most 100)

In every mode and corner: 8 slice instances, 0 driven nets without
parasitics, 0 registers without a clock, and the two forwarded clocks left
to the top's sign-off (``LEFT OUT``). The shift mode, whose clock gates
have SE held at 0 since ``8776d9e``, now finds a ``clk_test`` arrival at
every register clock pin (top-r17: 74,752 without one).

- Setup at SS, -123.5 ps: ``u_merge_2/u_out_fifo`` entry data. Flat, the
  worst setup is 28 ps better than the top's own at global route (-151.1).
- Hold, -34.0 ps at SS and -30.7 ps at FF: the merge stages' slice FIFOs
  (``u_merge_4/u_slice_fifo`` entry data at SS, ``u_merge_1/u_slice_fifo``
  scan inputs at FF), on paths from the slices' result outputs. The top's
  hold repair judged them on the slice's Liberty views and met them; flat,
  with the slices' own clock trees and wires, they miss.
- The clock: 402.0 to 699.2 ps at SS from the PLL output to every register
  and SRAM clock pin of both levels, 297.2 ps of skew; both budgets (595 ps,
  100 ps) miss, as the tree stage's figures foretold.

Scan shift
----------

``make scan-shift-sim THREADS=4`` on the final netlists (slice alone, Icarus;
the top with the eight slices, Verilator, four jobs), beside the sign-off
run::

    slice: 4 chains, 3684 shift cycles, 0 misses
    top:   36 chains, 3684 shift cycles, 0 misses
           (scan_in[32] to scan_out[32]: 2237 cycles, inverting; ...
            scan_in[35] to scan_out[35]: 2238 cycles, not inverting)

Every chain of the routed top shifts its pattern end to end, the 32 through
the slices and the top's own four.

Sign-off run
------------

``signoff run signoff/tmc.toml --only <every group but mutants and drc> -j 3
--out build/signoff/tmc-r26`` on this final database, netlist and GDS
(configuration and pending rows as of ``a2533fc``), from 14:13 to 15:23.
A first start at 14:04 with ``mutants`` in it was killed by the kernel for
memory at 14:11: the mutants check's Yosys proof stood at 30 GB beside the
flat timing run (four sta sessions of about 4 GB). ``mutants`` passed at
``3edd912`` on the same RTL (``runs/top-r24-route.rst``) and was left out of
this run; ``drc`` was left out as ``signoff help closing`` advises for a top
until the rest passes. Verdict::

    SIGNOFF FAIL tmc (not signed off): 11 passed; failed: structure, grid,
    power, corners, parasitics, sdc, constrained, exceptions; open: macros,
    routing, ir, lvs, slack, clocks, electrical, levels, record; not
    applicable: frozen, antenna, rebuilt, faults; not run: mutants, drc

Passed: lock, size, design, equiv, crossings, placement, bench, coverage,
gatesim, rtl, goals. Each of structure, grid, power, corners, parasitics,
sdc, constrained and exceptions failed on one item alone, "nothing fails
under the pending row ...: remove the row": every other item of those
checks passed, and their rows (written after the top-r17 run was killed)
are removed. Total power 24.958 mW; wire length 1,518,600 um.

What fails (items, figures from the log)::

    macros      lef/tmc_slice: 1 differences from the LEF that the layout was made with: the obstructions on M6
    electrical  slew/func/SS: 667 pins over; worst u_trunk_north/slice_cfg_data[61]$_DFF_P_/D 0.8983 ns (at most 0.32)
                slew/func/TT: 420 pins over; slew/func/FF: 372 pins over (worst 0.9923 ns); the same in shift
    slack       setup/func/SS: -0.1258 ns, scan_in[32] to u_ingress/beat_data[242]$_DFF_P_/SI; 565 of 20975 endpoints miss
                hold/func/SS: -0.032498 ns, ... to u_merge_6/u_slice_fifo.g_entry[1].entry_data[42]$_DFF_P_/SI; 28 endpoints
                hold/func/TT: -0.025608 ns; 45 endpoints
                hold/func/FF: -0.030687 ns, ... to u_merge_1/u_slice_fifo.g_entry[4].entry_data[94]$_DFF_P_/SI; 104 endpoints
                output_hold/func/FF: -0.002023 ns, u_trunk_south/slice_track_valid[7]$_SDFF_PN0_/QN to scan_out[33]; 1 of 143
                (shift: the same figures)
    clocks      port_skew/func/SS/clk_core: 0.15073 ns (at most 0.0499), 18 of 516 port registers over; TT 0.125, FF 0.117
    lvs         wells: 2608 n-wells reach no tap (fill every row): 581.688,372.6 um, 615.519,342.36 um, ... and 2603 more
                shorts: 2 shorts: VDD to link_entry_648_channel to net19109 to res_data[681], VSS to link_entry_153_channel to u_merge_1/net19441
    ir          drop on VSS: 8.8927 % (at most 1.4), 62.2 mV at u_pll (341.33, 15.08)
    routing     rules/Short/M6: 15; rules/Metal_Spacing/M6: 1; shorts: 7 on V6 (the router's 16 markers)
    levels      tmc_slice: no run of its own has judged this GDS
    record      runs/signoff.csv has no row for tmc

(The log names VDD ``_20671852ed550000_p_odb__dbNet_bump_99``, VSS
``_a0671852ed550000_...`` and VDDA ``_20681852ed550000_p_odb__dbNet_bump_1``;
see "Supply names" below.) The ir check's own logs: VDD 0.81% (5.67 mV),
VDDA 0.59% (4.11 mV), VSS 8.89% (62.2 mV, at the PLL).

Causes, as far as they were read:

- Slew: of the 667 pins at SS, 338 are on 286 ``link_entry_*_channel`` nets
  and 49 on 31 ``*_station_cfg_data_*`` nets, each driven by one of the
  fixed BUFx2 link and trunk buffers of top-r18 across a long routed wire;
  248 are on three tie nets (``_09_``, a TIELOx1 that drives 223 gate inputs
  across the die, ``u_ingress/_07780_`` with 33, and the TIEHI net ``_08_``).
  Neither kind is repaired after routing.
- Setup: the worst path is the scan input ``scan_in[32]`` to the ingress's
  first scan flop at the die's lower-left corner, whose clock is the latest
  of the top (the ``beat_data[242..246]`` registers, 824 ps after the tree).
- Hold: the merge stages' slice FIFOs, on paths from the slices' result
  outputs and from the merge stages' own registers (the same endpoints as
  flat timing's).
- IR drop on VSS: the worst node is at the PLL, whose VSS carries the VDDA
  return (total on VSS 25.0 mW against 17.0 mW on VDD), through the PLL's
  few connections to the grid.
- Macros: the routing view (``route_view_import.tcl``) reads the slices on
  ``tmc_slice_route.lef``, the abstract without its M6 obstruction, which
  the top then carries as its own; the final database keeps that master, so
  its LEF differs from the slice abstract that sign-off names. The final
  stage should put the slice's own master back.
- LVS wells: the five points given lie inside ``u_slice_7`` (an upper,
  flipped slice); the full list was not read.

Supply names
------------

pdn.tcl names each bump from the net's Tcl handle
(``_20671852ed550000_p_odb__dbNet_bump_0`` ...), and the final stage's
``restore_port_net_names`` then gives each supply net the name of one of its
bumps, since the bumps are its ports. So the run above names VDD, VSS and
VDDA by those handles, and ``check_targets.py`` finds no ``drop/VDD`` item
to add to the slice's. The final stage now gives each supply net the one pin
name that its instances' pins carry and numbers its bumps under it
(``VDD_bump_0`` ..., ``restore_supply_names`` in ``final.tcl``; "Supply net
VDD: 470722 pins, 169 bumps", VSS 470,723 and 169, VDDA 1 and 2). Only the
final stage ran again (``make build/tmc/6_final.gds``, 15:28 to 15:42); pdn.tcl
still names the bumps by handle in the stages before it, and changing it
would rerun every stage from the grid on.

Whole sign-off run of the slice on this build
---------------------------------------------

The top's ``levels`` check found no run of ``tmc_slice`` that had judged the
slice GDS of this machine (slice-r6, the rebuild of slice-r5 that repeats it
exactly), since the slice's whole run at ``cbf9ab0`` was made on the earlier
build. ``signoff run signoff/tmc_slice.toml -j 4 --out build/signoff/tmc_slice``
at ``8c8201a`` (15:27 to 16:20, beside the top's second run)::

    PASS  drc          3 of 3 items passed, 3076 s
    PASS  mutants      2 of 2 items passed, 3139 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9915.5 wire_length_um=4.0132e+05 power_mw=84.779
             period_ns=0.998 setup_slack_ns=0.010701 hold_slack_ns=0.002525 ...
    SIGNOFF PASS tmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's DRC ran in windows of about 9 MB of GDS, four at a time, from
15:29 to 16:16 (47 minutes for the slice).

DRC of the top
--------------

Not run. A run of ``--only drc`` on the top's GDS (232 MB, the eight slices
merged in) was started at 16:22 beside the top's second run and stopped by
hand at 16:33, still exporting the layout, once the slice's DRC figures were
read: the top holds about nine slices' worth of layout, so at the slice's
rate its DRC would need several hours, more than was left of the session.
The top's ``drc`` stays pending, to be run alone with the whole run.

Second sign-off run, with the supply names
------------------------------------------

``signoff run signoff/tmc.toml --only <every group but mutants and drc> -j 3
--record --out build/signoff/tmc`` at ``8c8201a`` on the final database
rewritten with the supply names (15:43 to 17:04), beside the slice's whole
run::

    SIGNOFF FAIL tmc (not signed off): 19 passed; failed: record; open: macros,
    routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen,
    antenna, rebuilt, faults; not run: mutants, drc

Every figure is the first run's; the rails now read ``drop/VSS: 8.8927 % (at
most 1.4), 62.2 mV at u_pll (341.33, 15.08)``, with VDD and VDDA passing, and
the shorts ``VDD to link_entry_648_channel to net19109 to res_data[681], VSS
to link_entry_153_channel to u_merge_1/net19441``. The routing check took
4,784 s of the run. ``record`` wrote the top's 16 figures to
``runs/signoff.csv`` (committed) and failed only on its pending row, now
removed. ``levels`` ran before the slice's whole run had ended; run again
alone afterwards (``--only levels --out build/signoff/tmc-levels``) it found
the slice's run and failed only on its pending row, now removed.

Targets that sign-off does not measure
--------------------------------------

``make check-targets`` on the final databases and these two runs' reports
(``build/checks/check_targets.txt``)::

    PASS utilization: slice 58.6% of the core (target 53%, band 45 to 60%)
    PASS routing_layers: slice: 67901 routed signal nets, 0 above M6
    PASS routing_layers: top: 52228 routed signal nets, 0 above M7
    PASS supply_layers: M8 carries VDD, VDDA, VSS
    PASS supply_layers: M9 carries VDD, VDDA, VSS
    PASS vdda: 1 pins on VDDA, 0 of them not VDDA pins, 0 VDDA pins on VDD
    PASS vdda: 2983 VDDA shapes, 0 touching VDD
    PASS slvt: slice: 1349 of 66655 cells (2.0%, at most 28%)
    PASS slvt: top: 0 of 50983 cells (0.0%, at most 28%)
    PASS slvt: all levels (8 slices): 10792 of 584223 cells (1.8%)
    PASS ir_drop: VDD: slice 0.361% + top 0.81% = 1.17% (at most 2%)
    MISS ir_drop: VSS: slice 0.325% + top 8.89% = 9.22% (at most 2%)
    PASS ir_drop: VDDA: slice 0% + top 0.587% = 0.587% (at most 2%)
    1 misses

The first run of the script on the final databases read the slice at 95.6%:
its utilization counted the fill and decap cells that fill every row of a
final database. It now leaves out CORE SPACER cells (``check_targets.py``),
reads 58.6%, as sign-off's placement figure does (cells, taps and SRAMs),
and still fails the too-full slice of ``make check-targets-bad`` (140.0%).
The plan's 53% is within the check's band; the routed figure stays above the
plan (README).
