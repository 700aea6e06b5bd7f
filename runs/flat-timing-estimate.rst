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

Flat timing in two steps
------------------------

The port budgets of the SDC come from ``at_mean_arrival``, which measures
every register's clock arrival. Over the flat design's 118,730 register
clock pins (top-r13's netlist with the routed slice eight times) that ran
past 30 minutes in sta and in OpenROAD alike; on the top's own 8,962 it
takes 11 s in OpenROAD. Since commit b4c590b each session first reads the
mode's SDC on the top alone in OpenROAD, with the slice as its abstract, as
the top's sign-off does, and writes it with the reference pins resolved;
sta then times the flat netlists with every SPEF against that file.

A trial of the second step on top-r13's netlist (with a stand-in top SPEF)
read the slices' parasitics in 2.5 minutes and the resolved constraints at
once, but its first timing update had not ended after 50 minutes; with
clock reconvergence pessimism removal turned off it was no faster. The same
netlists with one ideal clock and no other constraint took 2.5 minutes. The
cause is not found. The fault case still runs in 20 s and fails as listed.

Later trials
------------

The cause of the slow first timing update was bisected on the constraints:
with the clocks generated on the forwarded clock ports (``clk_fwd_west``,
``clk_fwd_east``) and the port delays that refer to them taken out, the
same flat netlists timed in 2.3 minutes, and every one of the 118,730
register clock pins had a clock. Since commit 04e8963 the flat session
leaves those two clocks and their 12 constraint lines out, and says so in
its summary; they time only the top's ports and port registers, which the
top's sign-off covers.

The first step is not solved. Reading the top's SDC in OpenROAD took 11 s
on the top's placed database with placement parasitics (top-r13), but over
15 minutes on the same netlist read from Verilog with a stand-in SPEF, with
or without the slice's Liberty view. The trial of the whole script on
top-r13's netlist was stopped there. A flat timing run therefore needs the
routed top's own SPEF, and may still need the top's database in place of
its netlist in the first step.
