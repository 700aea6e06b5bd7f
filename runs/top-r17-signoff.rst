Sign-off run of the top on its first route (top-r17)
====================================================

``signoff run signoff/tmc.toml -j 3`` on top-r17's final database, netlist
and GDS (flow at 1c8fdf7, configuration and pending rows as of 1c8fdf7),
with slice-r3's views, started at 17:28. The route is the dirty first pass
of ``top-r16-r17-merge-stages.rst``: CUGR's global route with 33,220 nets
in overflow and 92,045 markers after two detailed routing iterations.

Checks that reported
--------------------

Passed, or failed only because a pending row had nothing left to hold::

    PASS  size         2 of 2 items passed, 98 s
    PASS  design       14 of 14 items passed, 130 s
    FAIL  equiv        6 of 7 items passed, 150 s
            fail pending/*: nothing fails under the pending row tmc:equiv: remove the row
    FAIL  antenna      0 of 1 items passed, 252 s
            fail pending/*: nothing fails under the pending row tmc:antenna: remove the row
    FAIL  placement    4 of 5 items passed, 435 s
    PASS  bench        16 of 16 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 496 s
    FAIL  gatesim      24 of 25 items passed, 579 s
    FAIL  rtl          7 of 8 items passed, 657 s
    FAIL  crossings    5 of 6 items passed, 1814 s
    PASS  mutants      2 of 2 items passed, 2029 s

The rows of equiv, antenna, placement, gatesim, rtl and crossings are gone
from ``signoff/pending``. The bench therefore passes on the routed top's
netlist with the eight slice netlists, the final netlist is proved equal to
the synthesized one and to the RTL (8 of 30,741 compare points rest on
20,000 random cycles), and the crossings check finds the lock synchronizer
and every other crossing with its listed scheme.

Open::

    OPEN  structure    5 of 6 items passed, 121 s
            fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": cand_data[68], ...

Bits 92:68 of ``cand_data`` are 0 in both beat formats. They are listed
under ``[[allow]]`` since this run, and the check has not run again.

The mutants check passes at its bar but names eight survivors, in the bank
arbiter, the east end's event counter, the slice control, the search lane
and the track writer. Its equivalence trial of the survivors stopped when
Yosys was killed (exit -9). The survivors have no better test yet.

The rest of the run
-------------------

The run did not end. At 18:28 the kernel killed the sign-off's own process
for memory, with the process at 48 GB on this 47 GB machine, while routing,
timing, macros, grid, power, ir, DRC and LVS were under way (DRC in KLayout
on the 514 MB GDS)::

    Out of memory: Killed process 4723 (python3) total-vm:52921436kB, anon-rss:48127512kB
    rc=137

None of those checks reported, so each of them counts as failed, and each
row in ``signoff/pending`` says why. The routed top holds 3.8 million filler
instances in its empty rows (the final database is 1 GB), which is the
first thing to look at before the next run: a run needs either a machine
with more memory or a database that the checks can hold.
