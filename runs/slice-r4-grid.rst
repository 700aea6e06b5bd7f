Slice power grid for the static drop (r4)
=========================================

The run was made on a working branch, whose commits landed here unchanged
as 1181d56 (grid), cd8395e and cde3d46 (records).

The sign-off run of slice-r3 failed ``ir`` against the slice's share of 0.6%::

    fail drop/VDD: 1.6531 % (at most 0.6), 11.6 mV at u_track_buffer.u_ram (72.36, 30.672)
    fail drop/VSS: 1.6969 % (at most 0.6), 11.9 mV at u_bank_s3_odd.u_ram (140, 129.504)

All nine SRAMs dropped 7.4 to 11.9 mV. The power check gives each
fakeregfile 5.52 mW from its Liberty at the workload, and the analysis adds
the 2 mW of the specification, so a bank draws 7.5 mW (10.7 mA). The solver
takes a macro's current from the middle of its M4 supply bars. The cell grid
crossed a bank with one or two 0.12 um M5 straps per net, so 18 to 36
two-cut vias and up to 3.7 um of each 0.096 um bar carried the whole bank. The track
buffer, crossed by one VDD strap, dropped most. The cells were at the limit
on their own: the largest clock buffers (``clkbuf_4_10__f``, 77 uW) dropped
4.1 to 4.2 mV, because the 18 nm rails reach M5 only through the via stacks
under its straps, 5.4 um apart. With the banks at exactly 2 mW the same grid drops 3.1 mV
at the banks and still 4.2 mV at the cells.

The fix is in ``flow/slice/pdn.tcl``. M5 and M6 straps now run at 2.7 um
instead of 5.4 um, with the same widths and offsets, so the old straps stay
where they were. Each bank gets M5 straps of its own, 0.216 um wide every
1.8 um (five per net), with vias to its M4 bars and to the M6 pins. VDD and
VSS each have 53 M6 pins instead of 27. The signal pins, die and macro
placement are unchanged.

Trials on the placement of slice-r3
-----------------------------------

We rebuilt the grid with pdngen on a copy of slice-r3's repaired database and
ran ``analyze_power_grid`` with the sign-off's layer resistances and each
instance's power from the sign-off's power table, the banks at 7.5 mW. On the
old grid this gives the sign-off's own figures (1.65% and 1.70%).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst at
   * - slice-r3 (M5 and M6 at 5.4 um)
     - 11.6
     - 11.9
     - banks
   * - M5 at 2.7 um
     - 5.5
     - 5.3
     - banks
   * - M5 at 2.7 um, bank straps every 2.4 um
     - 3.2
     - 3.0
     - banks
   * - M5 at 3.6 um, bank straps every 2.4 um
     - 3.8
     - 4.3
     - cells next to the east banks
   * - M5 and M6 at 2.7 um, bank straps every 1.8 um (taken)
     - 2.50
     - 2.46
     - cells; banks 1.0 and 1.6

Run slice-r4
------------

The flow ran at ``1181d56`` on six threads, from the synthesis and floorplan
of slice-r3 (the same netlist). Global routing ends without overflow after
two extra iterations (one in slice-r3). The grid takes 4.7% of the M3
resources (the via stacks), 7.9% of M5 and 13.3% of M6::

    M3              615842        283219           45.99%             0 /  0 /  0
    M5              462079         48471           10.49%             0 /  0 /  0
    M6              293076         17100            5.83%             0 /  0 /  0
    Total          2291433        687332           30.00%             0 /  0 /  0

Detailed routing then converged in 75 minutes (53 in slice-r3), with 22,936,
2,912, 2,025, 72, 14, 11 and 0 violations, and no pin without access.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r3
     - slice-r4
   * - Static drop VDD / VSS
     - 1.65% / 1.70% (sign-off, routed)
     - 0.43% / 0.38% (routed, estimate)
   * - Worst drop at
     - track buffer / ``u_bank_s3_odd``
     - ``clkbuf_4_10__f`` / ``clkbuf_4_11__f``; banks 1.0 / 1.6 mV
   * - Setup WNS at SS, global route
     - -24.6 ps
     - -23.0 ps
   * - Hold WNS at SS / FF, global route
     - +28.0 / -12.9 ps
     - +34.7 / -3.8 ps
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Cells
     - 65,943
     - 66,331

The drop of slice-r4 comes from ``analyze_power_grid`` on its routed database
(the same on the global-route one), set up as in the trials. 63,257 instances
take their power from slice-r3's table by name, and the 5,486 that its clock
tree and repair named differently take the median of their cell there, so the
figure is an estimate. The drop along the slice's M6 pins between the top's M7
straps falls in the top's share, because the analysis feeds each pin over its
whole length.

Final stage and sign-off checks
-------------------------------

Commit ``cd8395e`` changed only a comment in ``flow/slice/pdn.tcl``, which
would have sent make back to the power grid. We checked out that file from
``1181d56`` for this run, reran the project's hash script for every stage into
a scratch folder and found each stamp from synthesis to detailed routing
unchanged, so the final stage ran on the files of ``1181d56``. The branch's
file was restored afterwards. ``make SLICE_THREADS=6 slice slice-views``
then ran the final stage, the GDS, the abstract and the three Liberty views
in 7 minutes. The abstract has 53 M6 pins a net. The flow's own timing of the
final database::

    slow     setup WNS    -18.4 ps  TNS     -335.2 ps   hold WNS     30.0 ps  TNS        0.0 ps
    fast     setup WNS    223.6 ps  TNS        0.0 ps   hold WNS     -7.5 ps  TNS      -95.9 ps

``signoff run signoff/tmc_slice.toml --only power,ir -j 6`` took 14 minutes.
The grid now meets the slice's share on both rails, and the check failed only
on the pending row, which nothing fails under any more::

    PASS  power        3 of 3 items passed, 637 s
    pass drop/VDD: 0.36171 % (at most 0.6), 2.53 mV at clkbuf_4_10__f_clk_buffered (29.646, 112.59)
    pass drop/VSS: 0.32686 % (at most 0.6), 2.29 mV at clkbuf_4_2__f_clk_buffered (96.498, 121.5)
    fail pending/*: nothing fails under the pending row tmc_slice:ir: remove the row
    note: static, with ideal supplies: VDD over its 53 pin shapes on M6; VSS over its 53 pin shapes on M6

The banks draw 7.52 mW each (Liberty's 5.52 mW at the workload and the 2 mW
that the analysis adds), and their worst drop in the check's voltage table
is 1.00 mV on VDD and 1.60 mV on VSS, as estimated above. The figures rest
on the fakeregfile's typical model, so they are estimates.

``signoff run signoff/tmc_slice.toml --only slack,electrical -j 6`` took
3 minutes::

    fail setup/func/SS: -0.018396 ns (at least 0), cleaner_index[4]$_DFF_P_/QN to
         u_cleaner/g_entry[6].entry_claim[0]$_SDFFE_PP0P_/D; 41 of 28616 endpoints miss, by 0.3352 ns in all
    fail hold/func/FF: -0.00748 ns (at least 0), u_cleaner/stub_id[1005]$_DFF_P_/QN to
         u_cleaner/stub_id[809]$_DFF_P_/SI; 38 of 28616 endpoints miss, by 0.09586 ns in all
    fail slew/func/SS: 1874 pins over; worst u_result_buffer/_18355_/A 0.4325 ns (at most 0.32)

Setup still misses into the claim table, and hold only on scan inputs inside
the cleaner. The worst slew is now on the 80-pin net of the placement buffer
``u_result_buffer/place5628``. Of the 1,874 pins over the limit at SS,
1,306 are scan enable pins in the cleaner and the result buffer (worst
0.404 ns at ``u_cleaner/stub_id[251]``), so more pins miss than in slice-r3
but by less.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-r3
     - slice-r4
   * - Static drop VDD
     - 1.65% (11.6 mV, track buffer)
     - 0.36% (2.53 mV, ``clkbuf_4_10__f``)
   * - Static drop VSS
     - 1.70% (11.9 mV, ``u_bank_s3_odd``)
     - 0.33% (2.29 mV, ``clkbuf_4_2__f``)
   * - Worst bank drop VDD / VSS
     - 11.6 / 11.9 mV
     - 1.00 / 1.60 mV
   * - Power at the workload
     - 84.7 mW
     - 84.75 mW
   * - Setup WNS at SS
     - -30.4 ps (35 endpoints)
     - -18.4 ps (41 endpoints)
   * - Hold WNS at FF
     - -20.5 ps (322 endpoints)
     - -7.5 ps (38 endpoints)
   * - Worst slew at SS
     - 0.475 ns (1,095 pins)
     - 0.433 ns (1,874 pins)

Not checked
-----------

Only ``power``, ``ir``, ``slack`` and ``electrical`` ran, each with
``--only``, so this is no sign-off of slice-r4. The kit's DRC deck, LVS,
routing, clocks and the function checks have not run on the new grid, and
the top has not read the new views. The drop along the slice's M6 pins
between the top's M7 straps falls in the top's share and is not analysed.
