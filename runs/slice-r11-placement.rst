Slice-r11: the 4-lane slice in its 53% core, to global route
===========================================================

``make slice slice-views`` at ``be323d7`` (RTL of ``426f704``, ``LANES`` = 4),
six threads to global route, then detailed routing at twelve. The core is
150.12 um square (die 151.2 um) and the claim table's region is sized at half
its cells' density.

Utilization, SRAMs included, of the 22,536 um2 core::

    placed (3_place):   9,963.4 um2 of cells + 2,106.7 um2 of SRAM = 53.6%
    after repair:      11,103.7 um2 of cells (72,789 cells, 5,048 hold buffers) = 58.6%

Legalization after the repair stage (``logs/4_repair.log``)::

    total displacement       5129.6 u
    original HPWL          448635.1 u
    legalized HPWL         451897.9 u

In slice-r10 (``44bc0c0``, the same core with the region at 0.60) the same
step moved 25,215 of the claim table's cells 10 um on average and took the
wire length from 383,013 to 782,246 um, with setup at -201.9 ps after repair.

Timing after repair, placement parasitics, both corners
(``reports/4_repair_timing.txt``)::

    slow     setup WNS     23.0 ps  TNS        0.0 ps   hold WNS     33.0 ps  TNS        0.0 ps
    fast     setup WNS    191.6 ps  TNS        0.0 ps   hold WNS     14.5 ps  TNS        0.0 ps

Clock tree after repair (``reports/4_repair_clock.txt``), placement
parasitics::

    corner    sinks      min      max     mean     skew   port registers, farthest from the mean
    slow      14755    219.6    267.1    236.8     47.5   460, 30.3 ps (u_result_buffer/res_data[61]$_SDFF_PP0_/CLK)
    fast      14755    147.2    188.5    158.3     41.3   460, 30.2 ps (u_result_buffer/res_data[61]$_SDFF_PP0_/CLK)

The larger core lengthens the tree: the latest register is 17.1 ps over the
slice's 250 ps insertion budget and the skew 7.5 ps over its 40 ps, against
205.6 to 239.0 ps on the routed 3-lane slice (slice-r7). Both are open.

Global route (``logs/5_global_route.log``): no overflow after four extra
iterations, 36.45% of the resources used (M2 52.7%, M3 52.3%, M4 33.8%),
665,809 um of wire. Timing on global-route parasitics
(``reports/5_global_route_timing.txt``)::

    slow     setup WNS    -41.6 ps  TNS     -842.8 ps   hold WNS     20.5 ps  TNS        0.0 ps
    fast     setup WNS    186.9 ps  TNS        0.0 ps   hold WNS      2.0 ps  TNS        0.0 ps

The worst path runs from lane 2's ``remaining_even`` to lane 0's
``pointer_odd`` through the bank arbitration, launched 33.8 ps later than it is
captured: the tree's skew is most of the miss.

Detailed routing started at twelve threads at 20:57 and was stopped after its
first pass, because the session's time was up: the first pass took 57 minutes
and ended with 29,105 violations (``logs/5_route.log``, ``[INFO DRT-0199]``),
where slice-r7 took seven passes in 2 h 45 min at six threads. The slice is not
routed; it is to be built again from its global route, the tree's insertion
and skew first.
