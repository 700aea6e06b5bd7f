Own checks on the routed slice and the repaired top
===================================================

Scan shift
----------

``make scan-shift-sim`` on the routed slice (``6_final.odb`` of run
slice-r3, netlist written by the flow's final stage)::

    PASS shift: scan_in[0] to scan_out[0]: 3428 cycles, not inverting; netlist 3428 flops, not inverting
    ...
    4 chains, 3684 shift cycles, 0 misses

Before the final stage renamed the port nets, the same netlist drove
``scan_out[2]`` from two places and the simulation showed ``x`` on it.

On the top's repaired database (run top-r13) the Verilator build stopped on
``assign clk_out_east = clk_out_east_port``, which only the final stage
turns into a plain port net::

    %Error: .../top.v:235674:22: Wire inputs its own output, creating circular logic (wire x=x)
    MISS simulation: verilator could not build the netlist simulation

The top's 36 chains were last shifted on its placed database (commit
``b2c9605``); they are not shifted on a routed top, which does not exist.

Flat timing
-----------

``make flat-timing-estimate`` was started on the top's repaired database and
the routed slice, with placement parasitics at both levels. Its estimate
mode keeps the clocks ideal, since it was written for placed databases
without a tree, so it cannot judge insertion delay or skew, and its first
session (function mode, SS) was still reading the constraints after 22
minutes. It was stopped and gave no figures. The flat run on extracted
parasitics needs the routed top. Flat timing is therefore not measured, and
stands in ``signoff/pending`` under ``flat_timing``.
