# TMC core

The TMC core is the track-muon correlator of a Level-1 trigger correlator ASIC,
in ASAP7 at 1.002 GHz (0.998 ns). It receives one whole event every 450 cycles,
projects every tracker track to four muon stations, keeps the closest stub in a
pt-dependent window at each station, gives a stub that two tracks claim to the
better match, and sends one 128-bit candidate per matched track. Eight
identical hardened slices (`tmc_slice`, 9 SRAM macros each) share the azimuth;
the top level (`tmc`) holds the input router, the merge chains, the duplicate
filter, the clock and reset unit and the PLL as a black box.

![The routed 4-lane slice (slice-r14b, 1792a3b, drawn by flow/slice/image.tcl from its final database): SRAM columns along the west and east edges, the track buffer near the input edge, the claim table in its region in the upper half](doc/images/tmc_slice_routed.png)

![Routed top (top-r26, a2533fc): the eight slices in two rows, the PLL at the bottom middle, the top's logic in the north and south strips, the west column and the channels](doc/images/tmc_routed.png)

The design is not signed off: the slice signs off, the top does not yet.
Two function faults at the top's ports changed the RTL after the top's last
routed layout (`runs/rtl-reset-lanes.rst`): a warm reset that only one core
edge samples left a candidate of the cut event in the next packet, because
the top's registers left reset one edge before the slices, and the second of
two back-to-back events of 256 tracks left its trailer 619 cycles after its
last beat. The top's registers now take the slices' reset stage, one
register per unit that it resets, `LANES` is 4, and the bench covers both
(426f704, 28ce7c2, 15adc4d). The slice is laid out on this RTL and signs off
with both tests in its gate-level simulation; the top of this RTL is built
to its global route, not routed.

The 4-lane slice (150.12 um core, 151.2 um die, within the locked outline
goal of 22,862 um2) signs off: its whole sign-off run at 1792a3b (slice-r14c,
`runs/slice-r14-fanout-and-slew.rst`) ends SIGNOFF PASS, with setup +10.2 ps
at SS and hold +2.3 ps at FF, gate-level simulation of the final netlist with
`warm_reset` and `overflow`, routing, DRC, LVS, equivalence, power and IR.
Its repair stage now caps fanout at 20 loads before routing
(`SLICE_MAX_FANOUT`), which took the nets over the slew limit after routing
from 26 (slice-r13) to one; detailed routing took five passes in 1 h 29 min
(seven in 3 h 44 min in slice-r13, on another machine of the same kind, so
not all of the gain is the cap's); the Vt ECO moves that one net's driver, a
register, to its LVT twin, which changes no wire. Its clock tree is 212.5 to
255.5 ps at SS (skew 43.1 ps), just over the slice's 250 ps and 40 ps, which
sign-off does not judge; three attempts at the tree (slice-r12a to r12d,
`runs/slice-r12-clock-tree-attempts.rst`) made it later, not earlier.

The top (712.8 x 443.61 um) of this RTL is built to its global route on the
signed-off slice's views (top-r37, c859910, `runs/top-r37-route.rst`):
after the hold stages setup +5.7 ps at SS and hold +25.0 ps at SS and +8.6
ps at FF on placement parasitics, clock 464.0 to 540.6 ps at SS over both
levels (skew 76.6 ps); the merge stages' regions are sized at density 0.5,
since most of top-r36's routing markers lay in them at 0.6. Its global route
stage now sets the requirements' 320 ps slew limit on every pin (the slice's
Liberty view sets none on its inputs, and 33 slice inputs had reached up to
807 ps unseen) and repairs slew, load and setup on its own parasitics at SS
alone (c859910): setup -43.9 ps at SS (TNS -3,818.0 ps, `u_merge_2`'s
output FIFO), hold +24.6 ps at SS and +2.8 ps at FF on those parasitics,
six pins still over 320 ps (five slice scan inputs, 377 to 483 ps), and the
incremental route after the repair ends with congestion (a listed miss).
Its detailed routing from that global route left 34,352 markers after its
first iteration (22 min) and 10,598 after its second (33 min), in the same
band between the rows of slices and the ingress column as top-r36's at
merge density 0.6, and was in its third of twelve when the session's time
ran out; no routed database of this RTL exists. It has the power grid of top-r27
(`runs/top-r27-power-grid.rst`), its own clock trunk
(`runs/top-r27-clock-tree.rst`, `runs/top-r28-grid-and-tree.rst`), sized link
buffers with one tie cell per input, and routes on the slice abstract with M6
as drawn. The last finished layout of each level: the slice's is slice-r14b
(1792a3b, signed off in slice-r14c); the top's is top-r26 (routed at
a2533fc, whole sign-off run at be34df6, SIGNOFF OPEN, on the earlier RTL),
and the figures of the routed top below are from that run. The table gives what is measured, with the commit and run
of each figure; `runs/runs.rst` lists the runs and their records.

| Target | Required | Measured | Commit, run | Status |
| --- | --- | --- | --- | --- |
| Function, 12 bench runs on the RTL | all pass | all pass at both levels (top 16 of 16 items, slice 15 of 15), with the one-edge warm resets in `warm_reset`, the back-to-back pairs in `overflow` and the sector writes at the start of a reset in `config` | 28ce7c2, `signoff run --only bench` at each level (`runs/rtl-reset-lanes.rst`); the slice's final netlist passes both in its gate-level simulation (1792a3b, slice-r14c); the top's netlist is not yet simulated on this RTL | closed on the RTL |
| Mutants (all modules, control logic) | 26 of 30, 14 of 20 | top 28/30 and 16/20; slice 28/30 (27/30 by its own bench) and 20/20; the six top and two slice survivors left are explained in `runs/mutants-survivors.rst` | 63c4802, `signoff run --only mutants` at each level; the top's mutants pass again in its whole run (be34df6, `runs/top-r26-signoff-full.rst`) | closed |
| Coverage, lines and branches | 90% | top 100% and 99.5%; slice 100% and 99.1% | 8a0e9e3; slice sign-off run passes coverage | closed |
| Event interval | at most 450 cycles | 450 | 7b4e08d, slice sign-off run (bench `workload`) | closed |
| Output latency, last input beat to trailer | at most 600 cycles | 573 at worst, the second of two back-to-back events of 256 tracks (bench `overflow`); 428 in the workload of full events | 426f704, bench (`runs/rtl-reset-lanes.rst`); 616 to 620 with `LANES` = 3 | closed |
| Input latency, west port to bank of the farthest slice | at most 6 cycles | 5 | 7b4e08d, slice sign-off run | closed |
| `LANES` | 2 to 4, nearest 27,000 cells | 4: with 3 the second of two back-to-back events misses the output bound (619 cycles), with 2 a single burst does (608) | 426f704, `runs/sizing-lanes.rst` | closed |
| Slice size | estimated 27,000 cells | 65,014 in the synthesized netlist with `LANES` = 4 (58,399 with 3; estimate corrected) | 426f704, slice-r9 synthesis | corrected |
| Top size, own logic | estimated 15,000 cells | 52,753 cells after the hold stages (top-r37, 1792a3b); 46,155 placed (with the fixed trunk and link buffers of top-r18); 50,678 after the tree, repair and 3,343 hold buffers (top-r21); 61,283 with 13,907 hold buffers (top-r19b); 33,038 placed before repair in top-r17 | 2f06079, top-r19; a9f11ae, top-r19b (`runs/top-r19-rebuild.rst`); c2fa2f9, top-r21 (`runs/top-r20-r21.rst`) | corrected |
| Slice routing | no overflow, clean | 4-lane slice (slice-r14): 0 overflow at global route (38.27% of resources), detailed routing 0 violations after five passes (30,005, 5,213, 3,796, 138, 0) in 1 h 29 min at twelve threads; sign-off routing, DRC and LVS pass; slice-r13 before the fanout cap took seven passes and 3 h 44 min | b481cba, slice-r14; whole sign-off run at 1792a3b, slice-r14c (`runs/slice-r14-fanout-and-slew.rst`) | closed |
| Slice clock tree | insertion at most 250 ps, skew 40 ps, port registers within 30 ps of the mean | 4-lane slice on its routed extraction (final stage): 212.5 to 255.5 ps at SS (skew 43.1 ps), 142.8 to 184.7 ps at FF (41.9 ps), port registers within 26.8 ps at SS and 31.0 ps at FF; three attempts at the tree (leaf rehanging, larger leaves, `-balance_levels`) gave 276.9 to 283.2 ps | 1792a3b, slice-r14b (`runs/slice-r14-fanout-and-slew.rst`); be323d7, slice-r12a to r12d (`runs/slice-r12-clock-tree-attempts.rst`) | open: 5.5 ps over the insertion and 3.1 ps over the skew budget at SS, 1.0 ps over the port budget at FF; the tree builder hangs leaves by count, not by distance |
| Slice setup and hold, SS and FF, extracted | met | sign-off: setup +10.2 ps at SS, hold +2.3 ps at FF, every corner and mode passes; after routing setup was -55.3 ps at SS, and the Vt ECO moved 829 cells one Vt down with no wire changed | 1792a3b, slice-r14c whole sign-off run (`runs/slice-r14-fanout-and-slew.rst`) | met |
| Slice IR drop | 0.6% (the slice's share of 2%) | 0.447% (3.13 mV, static, workload power 89.20 mW at TT) | 1792a3b, slice-r14c whole sign-off run | met |
| Slice slew | 0.32 ns | every pin within the limit at SS, TT and FF in both modes; before the Vt ECO's slew step one net (a register driving four loads) was at 0.346 ns on 5 pins at SS (slice-r14), and before the fanout cap 26 nets at up to 0.456 ns (slice-r13) | 1792a3b, slice-r14b and r14c whole sign-off runs; b481cba, slice-r14 | closed |
| Slice utilization | 53% | 53.6% placed (slice-r11); 59.8% routed (11,281.0 um2 of cells and 2,106.7 um2 of SRAM in a 22,536 um2 core), after the clock tree, 2,654 fanout buffers and 5,048 hold buffers | be323d7, slice-r11; 1792a3b, slice-r14c sign-off figures | met at placement; 59.8% after the tree and repair |
| SLVT share | at most 28% of cells | slice 5.1% after the Vt ECO (3,836 of 75,208 cells), top 0% | 1792a3b, slice-r14b (`logs/6_final.log`); 1e62d57, top-r33 | closed |
| Top setup at SS, placed | WNS no worse than -50 ps | top-r37 on the signed-off slice's views (slice-r14b): +5.7 ps at SS after the hold stages (-34.7 ps before the slow session's recovery), hold +25.0 ps at SS and +8.6 ps at FF; top-r36 on slice-r13's own views: +6.6 ps at SS after the hold stages (the slow session's setup recovery took it from -71.3 ps after the fast session's 2,810 hold buffers), hold +26.0 ps at SS and +8.0 ps at FF; top-r34 before the recovery and the clock estimate: -76.6 ps (TNS -1,453.4 ps) on a merge link, launched 103 ps after its capture clock; on placeholder views -40.2 ps (top-r33), before it -176.7 ps (top-r29, the single reset-stage register into the ingress configuration), -98.7 ps (top-r30), -176.5 ps (top-r31), -61.3 ps (top-r32) | 1792a3b, top-r37 (`runs/top-r37-route.rst`); 8a5aa97, top-r36 (`runs/top-r35-r36-clock-and-recovery.rst`); ac1293c, top-r34; 1e62d57, top-r33 (`runs/top-r30-r33-reset-copies.rst`); 44bc0c0, top-r29 | met at placement |
| Insertion delay and skew from the PLL output | at most 595 ps, 100 ps | top-r37 on the signed-off slice's views (placement parasitics with the trunk's double-width wires): 464.0 to 540.6 ps at SS over both levels (skew 76.6 ps), the top's registers 464.0 to 513.4 ps, the slices' 472.7 to 540.6 ps (pins at 274.7 to 287.7 ps); top-r36 on the routed slice's own views (placement parasitics with the trunk's double-width wires, an estimate until routed): 464.1 to 540.2 ps at SS over both levels (skew 76.1 ps), the top's registers 464.1 to 514.2 ps, the slices' 472.8 to 540.2 ps (pins at 275.1 to 287.7 ps, no delay buffer ahead of them); top-r34 (single-width estimate): 545.2 to 612.0 ps, the slices' latest register 17 ps over 595 ps; top-r29 on the placeholder slice view with the wider die (an estimate, placement parasitics): 554.7 to 605.4 ps at SS (skew 50.7 ps), 348.7 to 408.0 ps at FF (59.3 ps), over 595 ps at the slices; flat across both levels, extracted (top-r26): 402.0 to 699.2 ps at SS, skew 297.2 ps; 259.2 to 469.6 ps at FF, skew 210.4 ps; in shift from `test_clk` 456.5 to 753.7 ps at SS; sign-off port skew 150.7 ps at SS against 49.9 ps; after the tree with placement parasitics the top's registers arrive at 466.0 to 824.4 ps at SS (top-r24), most between 450 and 700 ps by unit (`runs/top-r24-route.rst`), so the tree itself is too slow, not only its tail | 1792a3b, top-r37 (`runs/top-r37-route.rst`); 8a5aa97, top-r36 (`runs/top-r35-r36-clock-and-recovery.rst`); ac1293c, top-r34 (`runs/top-r30-r33-reset-copies.rst`); 44bc0c0, top-r29; a2533fc, top-r26, `make flat-timing` and sign-off run (`runs/top-r26-final.rst`); 567a65b, top-r24. With the top's own trunk (top-r28, placement parasitics, the placeholder slice view with the slice's 250 ps budget, an estimate): both levels 531.3 to 586.2 ps at SS (skew 54.9 ps) and 329.5 to 394.9 ps at FF (65.4 ps), port registers within 27.1 ps of the mean; in shift 599.8 to 654.6 ps from `test_clk` at SS (top-r27d) | 32e623f, top-r28 (`runs/top-r28-grid-and-tree.rst`); 230450a, top-r27d | open: shift insertion delay; routed figures not measured |
| Top setup and hold after the tree | met | top-r37 at global route after the stage's repair with the slew limit on every pin (global route parasitics, one corner a session): setup -43.9 ps at SS (TNS -3,818.0 ps; `u_merge_2`'s output FIFO, which the repair had met before legalization and the incremental route), hold +24.6 ps at SS and +2.8 ps at FF; without the slew limit -55.2 ps (3e06ecc), before any repair -63.8 ps at SS (320 endpoints); sign-off on the routed top-r26 (extracted, one corner at a time): setup -125.8 ps at SS (565 endpoints, the worst from `scan_in[32]` into the ingress's latest-clocked corner), hold -32.5 ps at SS, -25.6 ps at TT, -30.7 ps at FF (the merge stages' slice FIFOs), output hold -2.0 ps at FF; before routing, one corner a session, placement parasitics: top-r24 (the wider slice-crossing test, 15 nets split) setup -141.9 ps at SS (TNS -19,494.7), hold +10.5 ps at SS and +9.6 ps at FF with 3,650 hold buffers, the worst path launched 240 ps after its capture clock; at global route (both corners in one session) top-r26 setup -151.1 ps at SS; top-r23 (the slice-crossing buffers put the detour over the slices into the timing) setup -121.2 ps at SS (TNS -14,367.0), hold +14.0 ps at SS and +8.3 ps at FF; top-r21 (clock gates on their leaves, 3,343 hold buffers) setup -64.6 ps at SS, hold +10.9 ps at SS and +9.7 ps at FF; top-r19 (repair in one two-corner session, 13,443 hold buffers) setup -83.5 ps at SS, hold -69.8 ps at SS and -79.9 ps at FF; top-r19b (hold repair one corner a session, 13,907 hold buffers) setup -156.9 ps at SS, hold met at SS and -43.2 ps at FF | c859910 and 3e06ecc, top-r37 (`runs/top-r37-route.rst`); a2533fc, top-r26 sign-off run; 567a65b, top-r24; 8228c27, top-r26; 6ca783e, top-r23; c2fa2f9, top-r21; 2f06079, top-r19; a9f11ae, top-r19b. top-r28 after the hold stages (placeholder slice views): setup -159.4 ps at SS (TNS -82,078.6, the cold reset into the ingress configuration and the merge links), hold +10.0 ps at SS and +8.8 ps at FF; `scan_in[32]` now meets setup by 92.9 ps | 32e623f, top-r28 | open: SS setup |
| Top slew | 0.32 ns | top-r37 at global route: 34 pins over 320 ps, 33 of them slice inputs (up to 807 ps at `u_slice_5/scan_in[2]`), unseen by repair because the slice's view sets no slew limit on its inputs; with the limit set on every pin (c859910) six remain (five slice scan inputs, 377 to 483 ps, and one buffer input at 339 ps); top-r26 sign-off: 667 pins over at SS (worst 0.898 ns), 420 at TT, 372 at FF (0.992 ns): 387 on nets of the fixed BUFx2 link and trunk buffers across long wires, 248 on three tie nets (one TIELO drives 223 inputs across the die) | c859910, top-r37; a2533fc, top-r26 sign-off run. The link and trunk buffers are now sized and repeated by wire length and every tied input has its own tie cell; top-r27d finds no slew or capacitance miss at placement, and a post-route repair stage is written but not run | a2533fc, top-r26; 230450a, top-r27d (`runs/top-r27-clock-tree.rst`) | open until routed |
| Top routing | no overflow, clean | this RTL: top-r37 global route 0 overflow before its repair; after the repair with the slew limit the incremental route ends with congestion (GRT-0115, amount not reported; c859910); detailed routing 34,352 markers after its first iteration and 10,598 after its second (merge regions at 0.5; the same places and about as many as top-r36's at 0.6), not finished; top-r36 (f1fdcae): global route 0 overflow with no capacity inside the slices (436 on M7 without), detailed routing stopped after two of its twelve iterations at 9,634 markers, not routed; earlier RTL, top-r26: global route 9 overflow (M4 5, M6 4) in two routing cells of capacity 0 at the slices' right edges (listed miss); detailed routing (twelve iterations, 1 h 46 min at twelve threads) left 18 markers, and the routing ECO on their ten nets (ten iterations, 1 h 10 min) left 16, all M6 at the slices' right edges, 7 of them shorts with the slices' supply straps; sign-off routing finds the same 16 and 7 shorts on V6; final database and GDS written (`runs/top-r26-final.rst`, `runs/top-r24-route.rst`); earlier: top-r25 261, top-r24 and top-r23 routed with misplaced obstructions, 4,519 first pass (top-r21), 13,678 (top-r19), top-r17's dirty route (92,045 markers) | c859910, top-r37; a2533fc, top-r26 (routed from 8228c27's global route). The markers, the LVS shorts and the `macros` item came from routing on a view whose M6 differed from the slice abstract; the abstract now has M6 as drawn and the routing view is gone (f9146b3), not routed since | a2533fc, top-r26; f9146b3 | open: the top of this RTL is not routed (top-r36 stopped in detailed routing); top-r26's 9 overflow and 16 markers are of the earlier RTL |
| Flat timing across both levels, both modes | met | top-r26 with the signed-off slice, extracted: func SS setup -123.5 ps (TNS -26,938.2), hold -34.0 ps at SS and -30.7 ps at FF (the merge stages' slice FIFOs), in both modes; setup met at FF and in shift; every register clocked and every driven net annotated, and the shift mode now finds a `clk_test` arrival at every register (top-r17: 74,752 without) | a2533fc, top-r26, `make flat-timing` (`runs/top-r26-final.rst`) | open: SS setup, hold |
| Static IR drop per rail, both levels added | at most 2% | `make check-targets` on the slice's whole run and the top's whole run: VDD 0.361% + 2.97% = 3.33% (20.8 mV at `u_slice_5`, each slice drawing the 84.78 mW of its own run; the earlier top runs had no slice run to read and gave 0.81%), VSS 0.325% + 8.91% = 9.23% (62.3 mV at the PLL, whose VSS carries the VDDA return), VDDA 0% + 0.587% | be34df6, slice whole run and top-r26 whole run (`runs/top-r26-signoff-full.rst`). The new grid (top-r27, OpenROAD's analysis of the grid stage fed at the bumps, slices loaded as sign-off loads them, an estimate): VDD 7.9 mV (1.13%), VSS 6.8 mV (0.97%) over the slices, VSS 6.0 mV at the PLL, VDDA 2.7 mV (0.38%); with the slice's 0.36% that sums to 1.49% on VDD | be34df6; 556359f, top-r27 (`runs/top-r27-power-grid.rst`) | open until a sign-off run judges the new grid |
| Scan shift through every chain | every chain shifts | routed slice of this RTL (slice-r14b, final netlist): 4 chains, 3,941 shift cycles, 0 misses; routed top-r26 with the routed slices (earlier RTL): 36 chains (32 through the slices), 3,684 shift cycles, 0 misses; the top of this RTL is not routed | 32b92a8, `scripts/scan_shift_sim.py slice` on slice-r14b's final netlist; a2533fc, top-r26, `make scan-shift-sim` (`runs/top-r26-final.rst`) | closed for the slice; open for the top of this RTL |
| Four-state reset simulation | no control output unknown | slice RTL and top netlist pass (`RESET PASS` twice, 22 outputs known within 200 cycles), the top on its synthesized netlist of this RTL (top-r37) with the slice's synthesized netlist | 32b92a8, `make reset-sim` | closed |
| DRC, LVS with the PLL abstract | clean | slice: DRC and LVS pass (cbf9ab0); top-r26 whole run: DRC on the run's 608 of 3,036 windows finds M9.W.5 86 (the 10 um M9 bump pins, now 1.6 um wide in top-r27's grid, not yet run by DRC), M6.AUX.3 14 (the router's M6 markers) and M4.W.3 4,566, every one on a register file nested in a slice (a tool row: the top's run does not take those layout-less cells as their LEF pins, as the slice's run does; `make check-nested-blackbox` places every marker); LVS with the PLL as a black box on its LEF pins finds 0 of 52,510 nets open and every port labelled, but 2 supply shorts (the router's markers); its wells item counts the slices' 8 x 326 n-wells as untapped (a tool row: the slice's own run passes the same layout), and `make check-wells`, reading the GDS flat, finds all 5,629 of the top's n-wells tapped | cbf9ab0, slice sign-off run; be34df6, top-r26 whole run (`runs/top-r26-signoff-full.rst`) | open for the top |
| Full sign-off run of each level | SIGNOFF PASS | 4-lane slice (slice-r14c, whole run at 1792a3b, 27 minutes at eight jobs beside the top's layout): SIGNOFF PASS, 28 groups (`runs/slice-r14c-signoff.txt`); the run before the Vt ECO's slew step (slice-r14, b481cba) was OPEN on electrical alone (one net at 0.346 ns); top-r26, whole run on the earlier RTL (be34df6): SIGNOFF OPEN, 21 groups passed; open: macros, routing, ir, drc, lvs, slack, clocks, electrical | 1792a3b, slice-r14c (`runs/slice-r14-fanout-and-slew.rst`); be34df6, top-r26 whole run (`runs/top-r26-signoff-full.rst`) | slice signed off; top not routed on the current RTL |

Every open item of the sign-off runs stands in `signoff/pending` with its
figure. The RTL was frozen at commit 872bcf8. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. Two such changes followed: 8ae75cb drops the slice's constant zero
bits from the merge chain, because the top's flow found 240 unconstrained
endpoints once it read the slice's own Liberty view; 426f704 gives the top's
registers the slices' reset stage and sets `LANES` to 4, because bench cases
failed (a warm reset that one edge samples left a candidate of the cut event
in the next packet, and the second of two back-to-back events of 256 tracks
left its trailer 619 cycles after its last beat; `runs/rtl-reset-lanes.rst`).
The slice is laid out again for it; the top is built to its global route. 15adc4d gives that reset stage one
register for each unit that it resets, because a timing report showed the
single register 98.7 ps short of setup into the ingress's configuration
(top-r30, `runs/top-r30-r33-reset-copies.rst`); the bench, design, coverage
and mutants groups pass on it as before.

The slice's routing ECO (repair of hold, slew and load on the routed
database, then a route of the touched nets) stays in `flow/slice/eco.tcl`
behind `SLICE_ECO_REPAIR`, which is 0 since 84d625b, outside the build and
CI: its incremental detailed route took every net's guide (754,705 guides
and 1,217,848 violations at half of its first pass for 41 nets, when tried
on slice-r14's routed database with a 10% slew margin and no setup repair), so the routed database is kept, and the Vt ECO,
which moves no wire, takes the last slew and setup misses.

Other points that stay open: the locked `cells` figures (54,000 for the
slice, 30,000 for the top) are twice the requirements' estimates, so the size
check is looser than the requirements state, though nothing fails under it.
The locked limits no longer add 4 mW to the PLL, which its Liberty already
carries on VDDA. In test mode the clock gates are held
open, so gated registers reload in every capture cycle; test mode serves scan
shift and capture only.
After a cold reset the top sends each slice its default sector and that write
lands in the slice at the edge at which the first accepted beat reaches it,
with no cycle to spare (seen in a simulation of the top outside the bench; the bench's
`pll_reset` run passes). A slice whose results the merge leaves waiting longer
than the interface's 900 cycles loses results without any flag. The parent's router had refused the slice's pins (DRT-0073) because the
slices stood off the top's M5 tracks and the abstract's obstruction came
within 0.048 um of each pin; a reduced case found both
(`runs/top-pin-access.rst`).

## Exit criteria

Each exit criterion of the requirements with the run, commit and figure that
show it. A row without such a run is open.

| Criterion | Run, commit | Figure | Status |
| --- | --- | --- | --- |
| The slice signs off | slice-r14c whole sign-off run, 1792a3b (`runs/slice-r14-fanout-and-slew.rst`, `runs/slice-r14c-signoff.txt`) | SIGNOFF PASS on the 4-lane slice, 28 groups, gate-level simulation of the final netlist with `warm_reset` and `overflow` among them | met |
| The top signs off | top-r26 whole sign-off run, be34df6 (`runs/top-r26-signoff-full.rst`) | SIGNOFF OPEN, 21 groups pass; macros, routing, ir, drc, lvs, slack, clocks and electrical open | open |
| Flat timing meets every target in both modes | `make flat-timing` on top-r26, a2533fc (`runs/top-r26-final.rst`) | func setup -123.5 ps at SS; hold -34.0 ps at SS and -30.7 ps at FF in both modes; insertion delay up to 699.2 ps and skew 297.2 ps at SS | open |
| LVS passes with the PLL abstract | slice-r6 whole run, 8c8201a; top-r26 whole run, be34df6, with `tmc_pll` a black box on its LEF pins | slice passes; top 0 of 52,510 nets open, but 2 supply shorts at the router's markers | open for the top |
| VDDA is never joined to VDD | `make check-targets` on top-r26's final database, 8c8201a and be34df6 | 2,983 VDDA shapes, none touching VDD; the PLL's pin the only one on VDDA; the top's LVS shorts join VDD and VSS to signal nets, not VDDA | met |
| The lock synchronizer is clean | crossings group of the top-r26 whole run, be34df6 | 5 of 5 items pass, the `pll_rst_n` reset crossing through three stages among them | met |
| Event interval, measured in the testbench | bench `workload` in the top-r26 whole run, be34df6 (`runs/signoff.csv`) | `bench_event_interval_cycles` 450 (at most 450) | met |
| Last input beat to last candidate, full occupancy, no bank contention | bench `workload` (eight full events, every track in the last beats) and `overflow` (two back-to-back pairs of 256-track events), 426f704 | 428 in the workload and 573 at worst in `overflow`, to the trailer, which follows the last candidate (at most 600) | met on the RTL |
| West port to the farthest slice's bank | bench `workload`, every stub beat against its bank write in every slice (`tb/tmc_bank_probe.sv`), be34df6 | `bench_input_latency_cycles` 5 (at most 6) | met |
| `rst_n` alone, in mid-traffic, with an access in the first cycle after it | bench `warm_reset` in the bench and gatesim groups of the top-r26 whole run, be34df6 | resets in mid-event, mid-output and while the slices search; `check_output` finds no `cand_valid` from edge 4 of the reset until four edges after its release; ten one-edge resets in a search and in a 256-candidate packet (426f704), and every word before and after equal to the model's, the event opening at the first accepted edge included; `check_writes` finds its first beats in the banks within 6 cycles | met |
| `pll_rst_n` alone (loss of lock), in mid-traffic, with an access in the first cycle after it | bench `pll_reset`, as above | at the same points; `pll_pulse` finds `pll_locked`, `cand_valid`, `cand_first` and `cand_last` low at once and both forwarded clocks stopped low, `wait_lock` finds lock back three to four core edges after the clock, and `check_output` and `check_writes` judge the event at the first accepted edge | met |

The hand-off views (`make handoff`, described in *Integration notes*) have
not been built from routed databases of both levels, and the release is not
made.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, port budgets, design review |
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `slice/`, `top/` |
| `views/` | PLL abstract, Liberty and model; SRAM simulation model |
| `model/`, `tb/`, `tests/cases/` | reference model, case generator, bench and generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | ORFS synthesis settings, our own Tcl stages, checks of our own |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout, and the installed
sign-off command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS at every level, with our own scripts passing, signs the design
off.

One item of the command cannot serve the top as it stands: its LVS wells
item counts every n-well inside the slices as untapped (2,608, the slices'
8 x 326), though the slices are traced to their pins and not checked inside,
and the slice's own run passes the same layout. It stays open in
`signoff/pending` as a row whose reason starts with 'tool:', and our own
`make check-wells` stands in: it reads the GDS flat through both levels and
every orientation and fails on any n-well that no tap reaches
(`make check-wells-bad` shows it failing on a small layout with a mirrored
block; `runs/top-r26-signoff-full.rst`). Likewise its DRC at the top reads
the register files inside the slices as empty cells, without the LEF pins
that the slice's own run puts in their place, and finds 4,566 M4.W.3 markers
on the slice's via enclosures over those pins; that item is a 'tool:' row
too, and `make check-nested-blackbox` stands in: it fails on any marker of
the rule that lies off a nested register file's footprint.

## Building and testing

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each and then our own checks, and ends with a line per step. `make handoff`
then writes the hand-off views into `build/handoff/` from the final databases
(`doc/integration.rst`).

Stage times of the latest runs on this machine (15 cores):

| Level and stages | Threads | Time | Run |
| --- | --- | --- | --- |
| slice, synthesis to detailed placement | 6 | 11 min (slice-r14: synthesis 1.5 min, floorplan to detailed placement 10 min) | slice-r14 |
| slice, clock tree, repair and global route | 6 | 10 min (slice-r14: tree 2, repair 2.5, global route with pin access 5) | slice-r14 |
| slice, detailed routing | 12 | 1 h 29 min for the 4-lane slice with the fanout cap (five passes, slice-r14); 3 h 44 min before it (seven passes, slice-r13, on an earlier machine) | slice-r14, slice-r13 |
| slice, ECO (routed database kept), Vt ECO, final stage, GDS and views | 12 and 6 | about 10 min | slice-r14b |
| slice, whole sign-off run | 8 to 10 jobs | 19 min at ten jobs alone, 22 to 27 min at eight beside the top's layout | slice-r14, slice-r14b, slice-r14c |
| top, synthesis to the hold stages | 8 | 55 min beside the slice's sign-off runs (synthesis 6, floorplan to detailed placement 20, tree 6, repair 12, fast hold 6, slow hold with setup recovery 5; top-r37); top-r36 from the tree stage 40 min | top-r37, top-r36 |
| top, global route with pin access | 8 | 14 min without repair (top-r37 at 1792a3b); 6.5 min with the repair on its own parasitics (3e06ecc) | top-r37 |
| top, detailed routing and the routing ECO | 12 | 1 h 46 min and 1 h 10 min on the earlier RTL; on this RTL the first two iterations took 22 and 33 min (top-r37, 34,352 and 10,598 markers), 65 and about 85 min on an earlier machine (top-r36) | top-r26, top-r36, top-r37 |
| top, whole sign-off run | 14 | 1 h 50 min | top-r26 |

The top's final stage was not timed in a record. From an empty build
folder, the slice reached its views in about two hours (slice-r14, its
detailed routing 1 h 29 min; the Vt ECO's slew step and the final stage
another ten minutes) and the top its global route about 1 h 10 min later; the top's detailed routing of this RTL has
not been timed to its end (top-r36 took two and a half hours for two of its
twelve iterations, before the merge regions were widened), and its routing
stages and sign-off run (1 h 50 min on the earlier RTL) follow it, so a
clean `make signoff` is not yet known to fit the six and a half hours that
it should. Each level's
thread count is fixed (`SLICE_THREADS`, `TOP_THREADS`), because a run
repeats exactly only at one count. The top's whole sign-off run needs about
54 GB of memory at its peak (the mutants' Yosys proof) and most of two hours
at 14 cores, most of it DRC; on a 47 GB machine it ran on added swap space
(`runs/top-r26-signoff-full.rst`).

`make top-first-pass` runs FastRoute's first pass alone on the repaired top
(about two minutes) and lists the nets drawn over routing cells without
capacity; `TOP_TRIAL=script` applies a trial change to the database in that
session first, to judge it before the flow's global route.

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench and coverage checks at both levels and the mutant check of
the slice (the top's mutant check takes over 20 minutes alone and runs in its
whole sign-off run), the slice flow
through placement (without timing) with its floorplan and scan check, the bad
inputs of our own checks, and the early sign-off run of each level. It ends
on a line `N passed, M failed`. `make` rebuilds every result from the committed files into `build/`.
