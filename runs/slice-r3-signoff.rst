Full sign-off run of the routed slice
=====================================

``signoff run signoff/tmc_slice.toml --record`` on the routed slice of run
slice-r3 (database, GDS and netlist from the flow at ``a2940db``,
configuration at ``7b4e08d``), four jobs, 28 minutes. The verdict::

    SIGNOFF OPEN tmc_slice (not signed off): 24 passed; open: ir, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Every check of function, structure, layout and timing ran. Passed among
them: bench, gatesim, equiv, rtl, coverage, mutants, crossings, placement,
macros, grid, routing, drc, lvs (metal and vias traced to the cells' pins,
since ASAP7 has no LVS deck), power (84.7 mW), corners, parasitics, clocks,
sdc, constrained and exceptions. The first run of the day failed the same
checks only on stale rows of ``signoff/pending`` and on ``structure``, whose
constant outputs and unread inputs are now listed under ``[[allow]]`` with
their reasons from the interface.

The open checks, each with its row in ``signoff/pending``::

    fail drop/VDD: 1.6531 % (at most 0.6), 11.6 mV at u_track_buffer.u_ram
    fail drop/VSS: 1.6969 % (at most 0.6), 11.9 mV at u_bank_s3_odd.u_ram
    fail setup/func/SS: -0.030362 ns, cleaner_distance[7]$_DFF_P_/QN to
         u_cleaner/g_entry[19].entry_claim[1]$_SDFFE_PP0P_/D; 35 of 28615 endpoints miss
    fail hold/func/FF: -0.020485 ns, u_result_buffer/g_entry[28].stored[24]$_SDFF_PN0_/QN
         to u_cleaner/stub_id[941]$_DFF_P_/SI; 322 of 28615 endpoints miss
    fail slew/func/SS: 1095 pins over; worst u_cleaner/difference[14]$_DFF_P_/SE
         0.475 ns (at most 0.32)

The drop sits at the SRAMs, which the analysis takes at 2 mW each, fed over
the 27 M6 pin shapes of a grid that was sized for the cells. The hold misses
are on scan paths from the result buffer into the cleaner at FF, and the
setup misses end in the claim table. The slew miss is the scan enable's
fan-out in the claim table region, which repair left with long branches.
The figures are in ``runs/signoff.csv``.
