Own checks on the routed top-r17
================================

The top of run top-r17 was routed as a dirty first pass (CUGR global route
with overflow, two detailed routing iterations leaving 92,045 markers, see
``top-r16-r17-merge-stages.rst``). Its final stage reported, with extracted
parasitics::

    slow     top registers                8962    526.9   2241.4   1714.5
    slow     slice clock pins                8    431.4    454.7     23.4
    slow     setup WNS  -3094.0 ps  TNS -2214673.3 ps   hold WNS  -1681.5 ps  TNS  -436610.3 ps
    fast     setup WNS  -2440.0 ps  TNS -1244424.0 ps   hold WNS  -1447.8 ps  TNS  -408624.2 ps

The clock reaches some top registers 2.2 ns after the PLL, because the
global route took the clock nets on long detours. The figures below judge
that route, not the floorplan or the tree.

Flat timing
-----------

``make flat-timing`` on the routed top (commit 1c8fdf7's flow, top-r17) and
the routed slice of slice-r3, both with extracted SPEF, in about 7 minutes.
Step 1 now reads the top's database, and every session resolved its port
budgets::

    PASS parasitics: func ss, 8 slice instances, 0 driven nets without parasitics, 0 in part, 2556 drivers without loads
    MISS setup: func ss WNS -6267.5 ps, TNS -6275712.6 ps
    MISS hold: func ss WNS -1396.5 ps, TNS -2466963.9 ps
    MISS latency: func ss, 118802 clock pins from u_pll/clk_out, 579.5 to 2244.4 ps (at most 595), latest u_merge_6/u_slice_fifo.read_ptr[1]$_SDFFE_PN0P_/CLK
    MISS skew: func ss, 1664.9 ps (at most 100), earliest u_slice_5/u_cleaner/distance[625]$_DFF_P_/CLK
    MISS setup: func ff WNS -5141.7 ps, TNS -3533058.8 ps
    MISS hold: func ff WNS -1393.1 ps, TNS -2930760.5 ps
    MISS setup: shift ss WNS -2258.2 ps, TNS -6829.0 ps
    MISS hold: shift ss WNS -1311.8 ps, TNS -150809.0 ps
    MISS latency: shift ss, 74752 clock pins without a clk_test arrival
    MISS setup: shift ff WNS -1617.6 ps, TNS -4852.8 ps
    MISS hold: shift ff WNS -1281.0 ps, TNS -207157.6 ps
    FLAT TIMING FAIL

Every timing figure misses, as the top's own do. One miss is new and does not
come from the route: in shift mode 74,752 of the 118,802 register clock pins
have no arrival of ``clk_test``. It has not been traced. The forwarded clocks
are left out of the flat sessions, as before, and timed only by the top's
sign-off.

Scan shift
----------

``make scan-shift-sim`` on the routed netlists (top-r17's final netlist with
slice-r3's eight times, Verilator, four jobs), about 40 minutes::

    PASS shift: scan_in[0] to scan_out[0]: 3428 cycles, not inverting; netlist 3428 flops, not inverting
    ...
    36 chains, 3684 shift cycles, 0 misses

The final stage's port net renaming removed the assigns that had stopped
Verilator on the repaired database, so the top's 36 chains are now shifted on
a routed netlist for the first time, with no miss.
