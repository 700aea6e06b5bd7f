Own checks on the placed databases
==================================

These are the project's own checks of what the sign-off command does not
measure, run on the placed databases of both levels.

Scan shift
----------

``scripts/scan_shift_sim.py`` on the slice's ``3_place.odb`` of 17:26 (commit
``b2c9605`` flow) in Icarus, and on the top's ``3_place.odb`` of 17:38 linked
with it, in Verilator (two-state, with a check that each output follows its
input). Its first run, before ``b2c9605``, found every ``scan_out`` port
driven twice in the written netlist: the stitching had moved the port to the
chain's last flop but left the tie cell and the assign buffer of the RTL's
tied output on the old net::

    MISS netlist: scan_out[0] traced back over 3427 flops, net scan_out[0] has 2 drivers (_92085_/Y, assign/\scan_out[0]6035)

After the fix::

    PASS shift: scan_in[0] to scan_out[0]: 3428 cycles, not inverting; netlist 3428 flops, not inverting
    PASS shift: scan_in[1] to scan_out[1]: 3428 cycles, not inverting; netlist 3428 flops, not inverting
    PASS shift: scan_in[2] to scan_out[2]: 3428 cycles, not inverting; netlist 3428 flops, not inverting
    PASS shift: scan_in[3] to scan_out[3]: 3428 cycles, not inverting; netlist 3428 flops, not inverting
    (top) 36 chains, 3684 shift cycles, 0 misses

The chains do not invert end to end: every link takes the previous flop's
QN, and an even number of inversions per chain leaves the port in phase.

Four-state reset
----------------

``scripts/reset_sim.sh`` at commit ``872bcf8``: the slice as RTL, the top as
its synthesized netlist linked with the slice's (Icarus 13 cannot read the
top's RTL, which indexes packed arrays with a loop variable before a part
select). Every register starts unknown; both resets are held and released::

    slice: RESET PASS
    top: PASS lines 20
    top: RESET PASS

Each check rejects its bad input in ``tests/cases`` (``make checks-bad``, run
in CI). Not run yet: flat timing and the insertion delay on routed views, the
IR sum of both levels, and the scan shift of the routed netlists.
