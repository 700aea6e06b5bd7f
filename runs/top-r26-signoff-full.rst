Whole sign-off run of the routed top (top-r26)
==============================================

The first sign-off run of ``tmc`` with every group in one run, mutants and
DRC included, on the final database and GDS of top-r26 (final stage at
``8c8201a``, unchanged since; configuration at ``be34df6``)::

    signoff run signoff/tmc.toml -j 14 --out build/signoff/tmc-full --record

Its folder was then moved to ``build/signoff/tmc``, where ``make
check-targets`` reads the top's run; ``runs/top-r26-signoff-full.txt`` is an
excerpt of its log (group lines, fail lines, verdict). It ran alone on the
machine from 19:37 to 21:27 (1 h 50 min) and ended::

    SIGNOFF OPEN tmc (not signed off): 21 passed; open: macros, routing, ir, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    faults, record

Every check that failed is on ``signoff/pending``. ``--record`` renewed the
top's figures in ``runs/signoff.csv``; the one that moved is the power, 703.2
mW, now with each slice counted at the 84.78 mW of the slice's own whole run
(the earlier top runs had no slice run to read and gave 24.96 mW).

A first attempt at ``-j 3`` (17:59 to 19:36) was stopped after 25 groups,
with the DRC at 27 of its 608 windows (about 1.5 minutes a window on two
or three cores, some 10 hours in all); its figures equal those below. The
mutants' Yosys proof grew to 54 GB of virtual memory in both attempts, over
the machine's 47 GB, and ran on swap space added for the run.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, structure, design, equiv, placement, crossings, bench,
       power, coverage, grid, parasitics, corners, exceptions, constrained,
       sdc, rtl, gatesim, levels, goals
     - pass (20 groups)
   * - mutants
     - pass, 2 of 2 items; six survivors listed by the run (slice arbiter,
       search lanes, track writer; the east unit's event number bit 14), not
       tried for equivalence because the proof had not ended after 45 minutes
   * - macros
     - open: ``lef/tmc_slice`` differs from the slice abstract on the M6
       obstructions (the final database keeps the routing view's master)
   * - routing
     - open: 1 M6 spacing and 15 M6 shorts at the slices' right edges, 7 of
       them VDD or VSS shorts on V6 (the 16 markers left by the routing ECO)
   * - ir
     - open: VDD 2.97% (20.8 mV at ``u_slice_5``, 268.92, 308.79 um), VSS 8.91%
       (62.3 mV at ``u_pll``), VDDA passes; limit 1.4% for the top
   * - drc
     - open, 3 of 6 items: M4.W.3 4,566 markers, M6.AUX.3 14, M9.W.5 86, on 608
       of the die's 3,036 windows (the run's sample); 415,498 markers in 19
       rules that stock blocks break too are not judged
   * - lvs
     - open: wells (2,608 n-wells without a tap, see below), shorts (VDD and
       VSS each to a chain of signal nets, the router's M6 markers); gds/wires,
       gds/cells, devices, ports, opens pass (0 of 52,510 nets open)
   * - slack
     - open: setup -125.8 ps at SS (``scan_in[32]`` to the ingress, 565 of
       20,975 endpoints); hold -32.5 ps SS, -25.6 ps TT, -30.7 ps FF (merge
       stages' slice FIFOs, 28, 45 and 104 endpoints); output hold -2.0 ps at
       FF on ``scan_out[33]``; the same in shift
   * - clocks
     - open: port skew 150.7 ps SS, 124.9 ps TT, 117.2 ps FF against 49.9 ps,
       18 of 516 port registers
   * - electrical
     - open: slew over 0.32 ns on 667 pins at SS (worst 0.898 ns), 420 at TT,
       372 at FF (0.992 ns), in both modes

DRC markers
-----------

The markers of the 608 windows (``drc/window*.lyrdb`` of the run) were
counted by rule and by x position:

- M9.W.5 (M9 at most 2 um wide): 86 markers (353 window hits), each a 6 x 6
  um square centred on one of the 340 bumps: the core of the 10 x 10 um M9 pin that the
  grid stage (``flow/top/pdn.tcl``, ``bump_size``) draws for each bump on its
  1.6 um strap. The bump pins must be no wider than 2 um, for instance
  1.6 um along the strap; that is a change of the top's grid stage.
- M4.W.3 (an M4 vertical width may not be an even multiple of the minimum
  width): 4,566 markers (5,960 window hits), at x positions that match the
  slices' register files (fakeregfile_64x64: at x 0.5 to 8.9, 68.2 to 76.5
  and 135.8 to 144.2 um of each slice). The first, (338.50, 204.77) um, is
  the M4 enclosure (0.216 x 0.096 um) of a via array of the slice's grid
  (``VIA_via4_5_216_96_2_1_250_58``) over ``u_bank_s3_odd.u_ram`` of
  ``u_slice_1``. The register file has no layout: its M4 pins exist only in
  its LEF. The slice's own run takes it "as its LEF pins", so there the
  enclosures merge with the pins and the slice passes M4.W.3; the top's run
  takes only the cells placed at its own level so (its note names
  ``tmc_pll`` alone), and the same enclosures stand alone, 0.096 um high, an
  even multiple of 0.024. ``make check-nested-blackbox`` maps every marker
  of the rule into its slice (the upper row mirrored) and finds all 4,566 on
  a register file's footprint::

      PASS M4.W.3: all 4566 markers lie on the footprints of the 9 fakeregfile_64x64 in each of the 8 tmc_slice instances

  The item stays open as a 'tool:' row; the check stands in, and ``make
  check-nested-blackbox-bad`` shows it failing on a marker off the
  register files (and passing one on a mirrored slice's). On the same
  marker list it rejects M9.W.5 (77 of 86 off the register files).
- M6.AUX.3 (M6 may not bend): 14 markers, at the same points as the routing
  markers at x 340.5 to 340.8 um.

The deck ran on a sample of windows, so the whole die has more of each.

Wells: the sign-off item and our own check
------------------------------------------

The run's lvs counts 2,608 n-wells without a tap. Each slice layout has 326
n-wells (``make check-wells`` on the slice's GDS), and 8 x 326 = 2,608; the
five points it names all lie in ``u_slice_7``, and the slice's own whole run
passes the same item on the same layout. The run's note says the slices are
"traced to their pins, and not checked inside", and the count fits a reading
of the slices' wells from the GDS without the slices' taps. ``make
check-wells`` reads the GDS flat through both levels and every orientation:

::

    PASS wells: 326 n-wells in tmc_slice, each reaching at least one of its 2412 taps
    PASS wells: 5629 n-wells in tmc, each reaching at least one of its 39151 taps

At the first point that the run names, (581.688, 372.6) um, the top's
GDS has a well strip from x 541.62 to 622.998 um under four tap cells, the
same strip and taps as at the mirrored point of the slice's own GDS. The
item stays open in ``signoff/pending`` with a reason starting 'tool:', and
``make check-wells`` stands in; ``make check-wells-bad`` shows it failing on
a layout with three untapped wells, one of them in a mirrored block.

VDD drop
--------

The run's ``ir/VDD.voltage.csv`` (a node for each supply pin, 470,722 of
them) gives its lowest voltages at the slices' own VDD pins, 0.6792 V at
``u_slice_5`` and 0.6793 V at ``u_slice_1`` and ``u_slice_4``, while the
lowest of the top's own cells is 0.6922 V (1.1%). Its log totals 0.695 W.
The drop is the slices' current (84.78 mW each) on its way through the top's
M7 to M9 grid into each slice's pins, so the next grid needs more straps or
vias into the slices, not more over the top's own logic.

Own checks after the run
------------------------

``make check-targets`` with this run's report: VDD slice 0.361% + top 2.97%
= 3.33% and VSS 0.325% + 8.91% = 9.23% miss 2%; VDDA 0.587% passes; slice
utilization 58.6%, SLVT 1.8% of all cells, routing layers and VDDA
isolation pass.

Pending rows by item
--------------------

After the run, ``signoff/pending`` names the lvs and drc items one by one
(``tmc:lvs:wells``, ``tmc:lvs:shorts``, ``tmc:drc:rule/M4.W.3`` and so on).
``signoff run signoff/tmc.toml --only lvs -j 8`` on the same layout (at
6473ea9, 1,235 s) gave lvs OPEN with each failed item under its own row:
wells under the 'tool:' row, shorts under the router's markers. The drc rows
use the same form with the item names that the run prints; they were not
run again.
