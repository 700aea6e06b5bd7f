Runs
====

One row per run that decided something. Slack is at the SS corner with 5% OCV
and 30 ps setup uncertainty; before the clock tree it uses ideal clocks and
placement parasitics. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-r1
     - 7d50cc3
     - tmc_slice
     - detailed placement
     - +0.6
     - 0
     - not run
     - 0.33% of tiles at global placement
     - not run
     - 8,637
     - ``slice-r1-placement.rst``
   * - top-r1
     - 7d50cc3
     - tmc
     - global placement and repair
     - -1160
     - -1,186,669
     - not run
     - 0.26% of tiles
     - not run
     - 8,635
     - ``top-r1-placement.rst``
   * - sizing
     - 00a543f
     - tmc_slice
     - generic synthesis and bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sizing-lanes.rst``
   * - top-r2
     - 64dc5ef (patched)
     - tmc
     - global placement and repair
     - -3488
     - -5,680,000
     - not run
     - not recorded
     - not run
     - 15,560
     - ``top-r2-regions.rst``
   * - top-r3
     - 64dc5ef
     - tmc
     - detailed placement and repair
     - -400.1
     - -189,745
     - not run
     - 0.20% of tiles
     - not run
     - 6,577
     - ``top-r3-r5-placement.rst``
   * - top-r4
     - 64dc5ef
     - tmc
     - detailed placement and repair
     - -186.9
     - -2,006
     - not run
     - 0.69% of tiles
     - not run
     - 6,390
     - ``top-r3-r5-placement.rst``
   * - top-r6
     - 872bcf8
     - tmc
     - detailed placement and repair
     - +3.4
     - 0
     - not run
     - 0.60% of tiles
     - not run
     - 6,383
     - ``top-r3-r5-placement.rst`` (r5 is the same netlist)
   * - slice-r2
     - a2dc5db
     - tmc_slice
     - clock tree and repair; global routing stopped
     - -0.7
     - -1.3
     - +35.0 (SS), +14.6 (FF)
     - not converged after 30 minutes of global routing
     - not run
     - 9,686
     - ``slice-r2-clock-tree.rst``
   * - top-r7
     - 8ae75cb
     - tmc
     - global placement; repair stopped
     - -2265 (start of repair)
     - -504,336
     - not run
     - not recorded
     - not run
     - not recorded
     - ``top-r7-slice-views.rst``
   * - top-r8
     - 8ae75cb
     - tmc
     - detailed placement and repair
     - -285.0
     - -14,553
     - not run
     - not recorded
     - not run
     - 6,112
     - ``top-r8-r12-merge-regions.rst``
   * - top-r9
     - 8ae75cb
     - tmc
     - detailed placement and repair
     - -969.6
     - -1,738,415
     - not run
     - not recorded
     - not run
     - 8,167
     - ``top-r8-r12-merge-regions.rst``
   * - top-r11
     - 8ae75cb
     - tmc
     - detailed placement and repair; clock tree trials
     - -49.5
     - -13,740
     - not run
     - 0.19 at the end of global placement
     - not run
     - 6,487
     - ``top-r8-r12-merge-regions.rst``, ``top-r11-clock-tree.rst``
   * - top-r12
     - 8ae75cb
     - tmc
     - detailed placement failed (DPL-0036)
     - n/a
     - n/a
     - not run
     - not recorded
     - not run
     - n/a
     - ``top-r8-r12-merge-regions.rst``
   * - slice-r3
     - ae27bd6
     - tmc_slice
     - routed, fill, GDS
     - -30.4
     - -582
     - +21.3 (SS), -20.5 (FF)
     - 0
     - 0 (router)
     - 9,724
     - ``slice-r3-route.rst``
   * - top-r13
     - a2940db
     - tmc
     - clock tree and repair; global routing stopped (DRT-0073)
     - -794.9
     - -1,057,532
     - -438.7 (SS), -283.5 (FF)
     - not reached
     - not run
     - 7,602
     - ``top-r13-clock-tree-route.rst``
   * - slice sign-off
     - 7b4e08d
     - tmc_slice
     - full sign-off run: SIGNOFF OPEN (ir, slack, electrical)
     - -30.4
     - -582
     - -20.5 (FF)
     - 0
     - 0
     - 9,724
     - ``slice-r3-signoff.rst``
   * - top-r14
     - 70d873f
     - tmc
     - clock tree, repair, pin access; global routing stopped at extra iteration 14 of 50
     - -742.3
     - -740,635
     - -463.2 (SS), -301.8 (FF)
     - 1,190,158 (first pass only; final not reached)
     - not run
     - 8,352
     - ``top-r14-global-route.rst``, ``top-pin-access.rst``
   * - top-r15
     - 0c4b411
     - tmc
     - trunk bands of 46 and 50 um; repair; global routing stopped in its extra iterations
     - -912.8
     - -234,089
     - -436.2 (SS), -263.9 (FF)
     - 1,188,072 (first pass only; final not reached)
     - not run
     - 8,062
     - ``top-r14-global-route.rst``
   * - top-r16
     - 212e609
     - tmc
     - merge stages in the vertical channels; placement; stopped in repair after the review found two-wire links
     - -632.4 (placed, ideal clocks)
     - -733,396
     - not run
     - 907,242 (first pass on the global placement)
     - not run
     - 5,908
     - ``top-r16-r17-merge-stages.rst``
   * - top-r17
     - 306e537 to 1c8fdf7
     - tmc
     - merge stages kept as modules; routing view; CUGR global route with overflow; two detailed routing iterations; fill, extraction, GDS
     - -3094.0 (extracted; -299.8 after repair)
     - -2,214,673
     - -1681.5 (SS), -1447.8 (FF), extracted
     - 33,220 nets with overflow after CUGR (804,865 in FastRoute's first pass on the global placement)
     - 92,045 router markers
     - 7,115
     - ``top-r16-r17-merge-stages.rst``, ``top-r17-checks.rst``
   * - slice-r4
     - 1181d56
     - tmc_slice
     - routed, fill, GDS, views; sign-off power, ir (0.36% / 0.33%), slack and electrical
     - -18.4
     - -335
     - +28.7 (SS), -7.5 (FF)
     - 0
     - 0 (router)
     - 9,753
     - ``slice-r4-grid.rst``
   * - mutants
     - c90e025, 63c4802
     - tmc, tmc_slice
     - mutants check before and after the read checks and the slice bench: top 28/30 and 14/20, then 28/30 and 16/20; slice 26/30 and 20/20, then 28/30 and 20/20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants-survivors.rst``
   * - top-r18
     - 7f78867 to 913521b
     - tmc
     - detailed placement on the placeholder slice abstract; FastRoute's first pass on the routing view
     - -201.8 (placed, ideal clocks)
     - -119,400
     - not run
     - 1,250 in the first pass, estimate (161,027 before the buffers, top-r18a)
     - not run
     - 7,043
     - ``top-r18-trunk-buffers.rst``
   * - slice-r5
     - c90e025 (flow), 72d3860 (sign-off)
     - tmc_slice
     - rebuilt from synthesis on a new machine, routed, GDS, views; whole sign-off run OPEN on slack and electrical; ECO stage repair (routing of the ECO not ended at this record)
     - -18.4
     - -335
     - -7.5 (FF)
     - 0
     - 0 (router); sign-off DRC passes
     - 9,753
     - ``slice-r5-eco.rst``
   * - slice-r5 ECO
     - 72c1b18
     - tmc_slice
     - ECO on the routed slice (588 cells), routed again, final, GDS; whole sign-off run FAIL: routing, DRC and LVS on the router's patches lost to extraction, slew on 27 pins; slack met
     - +3.5
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router); sign-off 14,355 Min_Area on M2 and more, from the lost patches
     - 9,824
     - ``slice-r5-eco.rst``
   * - slice-r5 ECO, corrected
     - c5fb80b
     - tmc_slice
     - ECO with the database written before extraction and a 30% slew margin (948 cells), routed again, final, GDS, views; whole sign-off run: setup misses by 14.0 ps on 6 endpoints, every other item passes
     - -14.0
     - -20.6
     - +2.5 (FF)
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 9,916
     - ``slice-r5-eco.rst``
   * - slice-r5 Vt ECO
     - cbf9ab0
     - tmc_slice
     - Vt ECO on the routed ECO database (106 cells one Vt down, no wire changed), final, GDS, views; whole sign-off run: SIGNOFF PASS
     - +10.7
     - 0
     - +2.5 (FF)
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 9,916
     - ``slice-r5-eco.rst``
   * - top-r19
     - 2f06079
     - tmc
     - rebuilt on the signed-off slice's views: tree with local balance and port balance, repair in one two-corner session (13,443 hold buffers), FastRoute first pass; detailed routing not run
     - -83.5 (SS alone, placement parasitics)
     - -12,022
     - -79.9 (FF alone)
     - 13,678 in the first pass; CUGR 35,456 nets
     - not run
     - 8,347
     - ``top-r19-rebuild.rst``
   * - top-r19b
     - a9f11ae
     - tmc
     - as top-r19, with setup repair at SS alone and hold repair one corner a session (13,907 hold buffers); FastRoute first pass; detailed routing not run
     - -156.9 (SS alone, placement parasitics)
     - -41,882
     - -43.2 (FF alone); +9.9 at SS
     - 14,341 in the first pass
     - not run
     - 8,380
     - ``top-r19-rebuild.rst``
   * - top-r20
     - working tree (scan order alone)
     - tmc
     - as top-r19b with the scan chains restitched after the tree in order of clock arrival (14,523 hold cells); detailed routing not run
     - -151.4 (SS alone, placement parasitics)
     - -22,956.6
     - -120.7 (FF alone, one endpoint); +12.2 at SS
     - not run
     - not run
     - 8,397
     - ``top-r20-r21.rst``
   * - top-r21
     - c2fa2f9
     - tmc
     - clock gates on their leaves, tree stage at SS alone, scan order by clock arrival (3,343 hold cells); FastRoute extra iterations stopped at 32 of 50; detailed routing not run
     - -64.6 (SS alone, placement parasitics)
     - -2,817.8
     - +9.7 (FF alone); +10.9 at SS
     - 4,519 in the first pass
     - not run
     - 7,600
     - ``top-r20-r21.rst``
   * - slice-r6
     - 37908c5 (flow of cbf9ab0)
     - tmc_slice
     - rebuilt on a new machine to GDS and views; repeats slice-r5 and its ECO exactly; whole sign-off run at 8c8201a: SIGNOFF PASS, 28 checks (``top-r26-final.rst``)
     - +10.7
     - 0
     - +2.5 (FF)
     - 0
     - 0 router markers after the ECO's routing
     - as slice-r5
     - ``top-r22-rebuild.rst``
   * - top-r22
     - 37908c5 (flow of c2fa2f9); first-pass target and trial 0822d4a
     - tmc
     - rebuilt to the routing view, repeating top-r21 exactly; first pass alone, as built and with the slice-crossing trial; global and detailed routing not run
     - -64.6 (SS alone, placement parasitics)
     - -2,817.8
     - +9.7 (FF alone); +10.9 at SS
     - 4,519 in the first pass; 2,564 with the trial; after five extra passes 2,147 as built, 629 with the trial
     - not run
     - 7,600
     - ``top-r22-rebuild.rst``
   * - top-r23
     - f15146b, ad652ef, 6ca783e (placement of top-r22)
     - tmc
     - slice crossings split in the tree and repair stages; global route with ten extra passes; detailed routing from its overflow, stopped in iteration 21 without converging
     - -121.2 (SS alone, placement parasitics)
     - -14,367.0
     - +8.3 (FF alone); +14.0 at SS
     - first pass 2,390; 302 after ten extra passes (252 on one buffer's half across a slice); 1,419 in the first pass with 567a65b's test as a trial
     - 20,313 router markers after iteration 0, 74 at least (iteration 15), 94 when stopped in iteration 21 (89 shorts on M6); no database written
     - not recorded
     - ``top-r23-slice-crossings.rst``
   * - top-r24
     - 567a65b, 3edd912 (placement of top-r22)
     - tmc
     - wider slice-crossing test (15 nets split); global route; detailed routing stopped in iteration 2 on finding the upper slices' M6 obstructions misplaced
     - -141.9 (SS alone, placement parasitics)
     - -19,494.7
     - +9.6 (FF alone); +10.5 at SS
     - 32 after ten extra passes (with the misplaced obstructions)
     - 19,742 router markers after iteration 0, 3,566 after iteration 1; stopped
     - not recorded
     - ``top-r24-route.rst``
   * - top-r25
     - 78b92ab (tree and repair of top-r24)
     - tmc
     - routing view with the obstructions in place; global route
     - -182.7 (global route, both corners in one session)
     - -71,980.6
     - not judged (forwarded clocks' mixed latency)
     - 261 after ten extra passes (M6 221; 207 cells of capacity 0); 147 without pin access
     - detailed routing stopped in iteration 0
     - not recorded
     - ``top-r24-route.rst``
   * - top-r26
     - 8228c27 (routing view of top-r25)
     - tmc
     - global route at 0.25 on M2, M3 and 0.10 on M4 to M7; detailed routing
     - -151.1 (global route, both corners in one session)
     - -22,077.6
     - not judged (forwarded clocks' mixed latency)
     - 9 after ten extra passes, in two cells of capacity 0
     - 19,851 router markers after iteration 0, 209 after iteration 3, 18 after iteration 11 (all M6, ten nets at the slices' right edges, 8 of them on the slices' supply straps); routed database written
     - not recorded
     - ``top-r24-route.rst``
   * - top-r26 final
     - a2533fc (route of top-r26)
     - tmc
     - routing ECO, final database, GDS; sign-off run (all but mutants and drc), flat timing, scan shift
     - -125.8 (sign-off, extracted); flat -123.5
     - -26,938.2 (flat)
     - -30.7 (sign-off, FF); -32.5 at SS
     - 9 (global route, unchanged)
     - 16 router markers after the ECO (M6 at the slices' right edges, 7 on supply straps); DRC of the GDS not run
     - 7,621.4 (sign-off cell area)
     - ``top-r26-final.rst``
   * - top-r26 whole sign-off run
     - be34df6 (final database of 8c8201a)
     - tmc
     - every sign-off group in one run, mutants and DRC included: SIGNOFF OPEN, 21 groups passed
     - -125.8 (sign-off, extracted)
     - not recorded
     - -30.7 (sign-off, FF); -32.5 at SS
     - 9 (global route, unchanged)
     - on 608 of 3,036 windows: M4.W.3 4,566, M9.W.5 86, M6.AUX.3 14
     - 7,621.4 (sign-off cell area)
     - ``top-r26-signoff-full.rst``
   * - slice-r7
     - 7bc0c1f
     - tmc_slice
     - final database, GDS and views (sign-off run started)
     - +28.2 (final, extracted); -36.8 before the ECO
     - 0
     - +8.9 (FF, final); -0.9 before the ECO
     - 0
     - 0 (router)
     - not recorded
     - ``slice-r7-clock-tree.rst``
   * - top-r27 (grid)
     - 556359f
     - tmc
     - floorplan and grid, placeholder slice views
     - not run
     - not run
     - not run
     - not run
     - window of the kit's deck on M6 to M9 only
     - not recorded
     - ``top-r27-power-grid.rst``
   * - top-r27d (clock)
     - 230450a
     - tmc
     - clock tree, repair and hold, placeholder slice views
     - -159.4
     - -82,078.6
     - +10.0 (SS), +8.8 (FF)
     - not run
     - not run
     - not recorded
     - ``top-r27-clock-tree.rst``
   * - hand-off stand-in
     - 25d2152
     - both
     - ``make handoff`` on stand-in databases (placed top, slice after its tree)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
     - ``handoff-stand-in.rst``
   * - top-r28
     - 32e623f
     - tmc
     - clock tree, repair and hold with the new grid, placeholder slice views
     - -159.4
     - -82,078.6
     - +10.0 (SS), +8.8 (FF)
     - not run
     - not run
     - not recorded
     - ``top-r28-grid-and-tree.rst``
   * - slice-r7 sign-off
     - c44b853
     - tmc_slice
     - whole sign-off run on the GDS: SIGNOFF FAIL, 22 groups passed
     - +28.2 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - DRC passes
     - 10,165.8 (sign-off cell area)
     - ``slice-r7-signoff.rst``
   * - slice-r8
     - 945e1c5
     - tmc_slice
     - ``LANES`` = 4 in the 143.64 um core, repair with 20 ps hold margin (8,947 hold buffers, 64%); global route stopped in its twelfth overflow iteration
     - +20.3 (repair, before hold)
     - not recorded
     - +20.0 (repair)
     - overflow not removed after twelve extra iterations
     - not run
     - not recorded
     - ``rtl-reset-lanes.rst``, commit 44bc0c0's message
   * - slice-r9
     - 945e1c5 with delay cells in hold repair (not committed)
     - tmc_slice
     - repair with 15 ps hold margin and delay cells (3,861, 1,097 um2 of cells added); legalization doubled the wire length; stopped in global route
     - -175.4 (repair)
     - -14,347.5
     - +15.2 (SS), -13.2 (FF)
     - not reached
     - not run
     - 10,975.8
     - commit 44bc0c0's message
   * - slice-r10
     - 44bc0c0
     - tmc_slice
     - 150.12 um core for 53%, 5,289 hold buffers; legalization after repair moved the claim table's 25,215 cells 10 um on average (region at 69%) and doubled the wire length; stopped before global route
     - -201.9 (repair)
     - -10,043.7
     - +24.7 (SS), -8.2 (FF)
     - not reached
     - not run
     - 10,979.1
     - commit be323d7's message
   * - top-r29
     - 44bc0c0
     - tmc
     - reset stage and 712.8 x 443.61 um die, hold stages on placeholder slice views
     - -176.7
     - -96,063.7
     - +9.9 (SS), +8.1 (FF)
     - not run
     - not run
     - 7,611.6
     - ``top-r29-reset-stage.rst``
   * - slice-r11
     - be323d7
     - tmc_slice
     - 150.12 um core, claim-table region at half density; global route; detailed routing started
     - +23.0 (repair), -41.6 (global route)
     - 0 (repair), -842.8 (global route)
     - +33.0 (SS), +14.5 (FF) at repair; +2.0 (FF) at global route
     - 0
     - not run
     - 11,103.7
     - ``slice-r11-placement.rst``
   * - slice-r12a to r12d
     - be323d7 (scratch changes to the clock tree stage)
     - tmc_slice
     - clock tree stage on slice-r11's placement: leaf rehanging, larger leaves, ``-balance_levels``; none better than slice-r11 (267.1 ps)
     - not timed
     - not timed
     - not timed
     - not reached
     - not run
     - not measured
     - ``slice-r12-clock-tree-attempts.rst``
   * - top-r30
     - 2fd6c12 (scratch change, not kept)
     - tmc
     - reset gates moved onto their registers after global placement; hold stages on placeholder slice views
     - -98.7
     - -44,313.7
     - +9.9 (SS)
     - not run
     - not run
     - not measured
     - ``top-r30-r33-reset-copies.rst``
   * - top-r31
     - 15adc4d
     - tmc
     - one reset-stage copy per unit; hold stages on placeholder slice views
     - -176.5
     - -308.2
     - +11.6 (SS)
     - not run
     - not run
     - not measured
     - ``top-r30-r33-reset-copies.rst``
   * - top-r32
     - 57f1a6f
     - tmc
     - copies on their units' taps, setup repair after the crossing buffers
     - -61.3
     - -761.5
     - +10.4 (SS), +7.5 (FF)
     - not run
     - not run
     - not measured
     - ``top-r30-r33-reset-copies.rst``
   * - top-r33
     - 1e62d57
     - tmc
     - BUFx12f slice-crossing buffers; hold stages on placeholder slice views
     - -40.2
     - -684.0
     - +10.4 (SS), +7.5 (FF)
     - not run
     - not run
     - 7,575.3
     - ``top-r30-r33-reset-copies.rst``
   * - slice-r13
     - 2fd6c12, 84d625b, d6d1b3b
     - tmc_slice
     - detailed routing clean (3 h 44 min), ECO kept the routed database, Vt ECO, final, views; whole sign-off runs at 84d625b (FAIL: patches lost) and d6d1b3b (OPEN: electrical)
     - +10.0 (sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - 0
     - 0 (router), DRC and LVS pass at d6d1b3b
     - 11,103.7
     - ``slice-r13-route.rst``
   * - top-r34
     - ac1293c
     - tmc
     - hold stages on slice-r13's own views
     - -76.6
     - -1,453.4
     - +22.3 (SS), +7.2 (FF)
     - not run
     - not run
     - 7,596.3
     - ``top-r30-r33-reset-copies.rst``
   * - top-r35
     - b40dc7b
     - tmc
     - slice target capped at the top's latest register, setup recovery in the slow hold session; stopped in its repair stage (the top's latest register 597.7 ps at the tree stage)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
     - ``top-r35-r36-clock-and-recovery.rst``
   * - top-r36
     - 31a5b67, 8a5aa97
     - tmc
     - clock wires estimated at the trunk's double width; hold stages with setup recovery; global route with the crossing move and no capacity inside the slices; detailed routing started (33,873 markers after its first iteration)
     - +6.6
     - 0
     - +26.0 (SS), +8.0 (FF)
     - 0 (global route at f1fdcae; 436 at 8a5aa97)
     - not reached
     - 7,529.9
     - ``top-r35-r36-clock-and-recovery.rst``
   * - slice-r14
     - b481cba
     - tmc_slice
     - rebuilt from synthesis with the fanout cap of 20 before routing; detailed routing clean in five passes (1 h 29 min); Vt ECO, final, views; whole sign-off run OPEN: one net over the slew limit (5 pins at SS)
     - +10.2 (sign-off)
     - 0
     - +2.3 (FF, sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 11,281.0
     - ``slice-r14-fanout-and-slew.rst``
   * - slice-r14b
     - 1792a3b
     - tmc_slice
     - slice-r14's routed database; the Vt ECO moves the net's driver one Vt down before its setup rounds; final, GDS, views; whole sign-off runs at 1792a3b (electrical passes)
     - +10.2
     - 0
     - +2.3 (FF, sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 11,281.0
     - ``slice-r14-fanout-and-slew.rst``
   * - top-r37
     - 1792a3b, 3e06ecc, c859910
     - tmc
     - from synthesis on the signed-off slice's views, merge regions at density 0.5; hold stages; global route, then again with the stage's repair on its own parasitics at SS, then with the slew limit on every pin; detailed routing 34,352 and 10,598 markers after its first two iterations, not finished
     - +5.7 (hold stages); -43.9 (global route after its repair)
     - 0; -3,818.0
     - +25.0 (SS), +8.6 (FF); +24.6 (SS), +2.8 (FF) at global route
     - 0 before the repair; congestion left after its incremental route
     - not reached
     - 7,571.5
     - ``top-r37-route.rst``
