Slice power grid for the static drop (r4)
=========================================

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

The flow ran at ``ef7bd57`` on six threads, from the synthesis and floorplan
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

Not checked
-----------

The sign-off's ``ir`` check has not run on slice-r4. It needs the final
database and the workload's power, and the final stage was not run, so
``tmc_slice:ir`` stays pending. Timing after routing was not extracted. The
kit's DRC deck has not run on the new straps and vias. The slice's views for
the top were not rebuilt, so the top still sees 27 M6 pins a net.
